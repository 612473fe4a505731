// Original and mutated equalizer side by side on shared inputs, from the core reset.
module equalizer_miter #(
    parameter RESET_CYCLES = 3,
    parameter CANCELLER_SWEEP = 0,         // 1: sweep inputs as the canceller drives them
    parameter SETTLE_CYCLES = 15           // first cycle from which prepare.py may ask for equal registers
) (
    input  wire        clk,
    input  wire        free_sweep,
    input  wire [8:0]  free_sweep_addr,
    input  wire        car_valid,
    input  wire [63:0] car_data,
    input  wire        car_side,
    input  wire [8:0]  car_index,
    input  wire        car_first,
    input  wire        car_last,
    input  wire        symbol_skipped,
    input  wire [2:0]  smoothing,
    input  wire [4:0]  soft_shift,
    input  wire [4:0]  weight_shift,
    input  wire        rb_request,
    input  wire [3:0]  rb_memory,
    input  wire [8:0]  rb_word,
    input  wire        ring_release
);

    // RESET SEQUENCE

    // Registers that no reset sets take their power-up value on the first
    // edge (prepare.py), and the outputs are compared from then on.
    reg       loaded = 1'b0;
    reg [3:0] reset_count = 4'd0;
    wire      rst_n = (reset_count == RESET_CYCLES);

    always @(posedge clk) begin
        loaded <= 1'b1;
        if (!rst_n)
            reset_count <= reset_count + 4'd1;
    end

    reg [3:0] settle_count = 4'd0;
    (* keep *)
    wire      settled = (settle_count == SETTLE_CYCLES);

    always @(posedge clk)
        if (!settled)
            settle_count <= settle_count + 4'd1;

    // Scan shift is held off, as in functional mode
    wire scan_en = 1'b0;

    // SWEEP SOURCE

    reg       canceller_sweep;
    reg [8:0] canceller_sweep_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            canceller_sweep <= 1'b1;
            canceller_sweep_addr <= 9'd0;
        end else if (canceller_sweep) begin
            canceller_sweep_addr <= canceller_sweep_addr + 9'd1;
            if (canceller_sweep_addr == 9'd511)
                canceller_sweep <= 1'b0;
        end
    end

    wire       sweep = CANCELLER_SWEEP ? canceller_sweep : free_sweep;
    wire [8:0] sweep_addr = CANCELLER_SWEEP ? canceller_sweep_addr : free_sweep_addr;

    // UNITS

    localparam OUTPUT_BITS = 1 + 64 + 1 + 1 + 1 + 64 + 64 + 1 + 1;

    wire [OUTPUT_BITS-1:0] original_outputs;
    wire [OUTPUT_BITS-1:0] mutant_outputs;

    original_unit original (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sweep          (sweep),
        .sweep_addr     (sweep_addr),
        .car_valid      (car_valid),
        .car_data       (car_data),
        .car_side       (car_side),
        .car_index      (car_index),
        .car_first      (car_first),
        .car_last       (car_last),
        .symbol_skipped (symbol_skipped),
        .smoothing      (smoothing),
        .soft_shift     (soft_shift),
        .weight_shift   (weight_shift),
        .rb_request     (rb_request),
        .rb_memory      (rb_memory),
        .rb_word        (rb_word),
        .rb_done        (original_outputs[0]),
        .rb_data        (original_outputs[64:1]),
        .symbol_written (original_outputs[65]),
        .symbol_dropped (original_outputs[66]),
        .ring_valid     (original_outputs[67]),
        .ring_lower     (original_outputs[131:68]),
        .ring_upper     (original_outputs[195:132]),
        .ring_user      (original_outputs[196]),
        .ring_last      (original_outputs[197]),
        .ring_release   (ring_release)
    );

    mutant_unit mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sweep          (sweep),
        .sweep_addr     (sweep_addr),
        .car_valid      (car_valid),
        .car_data       (car_data),
        .car_side       (car_side),
        .car_index      (car_index),
        .car_first      (car_first),
        .car_last       (car_last),
        .symbol_skipped (symbol_skipped),
        .smoothing      (smoothing),
        .soft_shift     (soft_shift),
        .weight_shift   (weight_shift),
        .rb_request     (rb_request),
        .rb_memory      (rb_memory),
        .rb_word        (rb_word),
        .rb_done        (mutant_outputs[0]),
        .rb_data        (mutant_outputs[64:1]),
        .symbol_written (mutant_outputs[65]),
        .symbol_dropped (mutant_outputs[66]),
        .ring_valid     (mutant_outputs[67]),
        .ring_lower     (mutant_outputs[131:68]),
        .ring_upper     (mutant_outputs[195:132]),
        .ring_user      (mutant_outputs[196]),
        .ring_last      (mutant_outputs[197]),
        .ring_release   (ring_release)
    );

    // COMPARISON

    // Outputs count in every cycle, valid or not, the reset included
    always @(*)
        if (loaded)
            assert (original_outputs == mutant_outputs);

endmodule
