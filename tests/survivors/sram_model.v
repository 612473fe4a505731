// Behavioural single-port SRAMs with the pins of the kit's 512 x 64 and 64 x 64 macros.
module sram_model #(
    parameter WORDS = 512,
    parameter BITS = 64,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,
    input  wire                    enable,
    input  wire                    write,
    input  wire                    read,
    input  wire [ADDRESS_BITS-1:0] address,
    input  wire [BITS-1:0]         write_data,
    input  wire [BITS-1:0]         mask,
    output reg  [BITS-1:0]         read_data
);

    reg [BITS-1:0] memory [0:WORDS-1];

    wire [BITS-1:0] merged = (memory[address] & ~mask) | (write_data & mask);

    // Write with read enable high is the write-through of the operation table
    always @(posedge clk) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read)
                read_data <= merged;
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

endmodule

// The BIST port is not modelled. The design ties A_BIST_EN low, so the
// functional port always owns the array.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_model #(
        .WORDS        (512),
        .BITS         (64),
        .ADDRESS_BITS (9)
    ) array (
        .clk        (A_CLK),
        .enable     (A_MEN),
        .write      (A_WEN),
        .read       (A_REN),
        .address    (A_ADDR),
        .write_data (A_DIN),
        .mask       (A_BM),
        .read_data  (A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_model #(
        .WORDS        (64),
        .BITS         (64),
        .ADDRESS_BITS (6)
    ) array (
        .clk        (A_CLK),
        .enable     (A_MEN),
        .write      (A_WEN),
        .read       (A_REN),
        .address    (A_ADDR),
        .write_data (A_DIN),
        .mask       (A_BM),
        .read_data  (A_DOUT)
    );

endmodule
