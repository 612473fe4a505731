// Original and mutated canceller side by side on shared inputs, from the core reset.
module canceller_miter #(
    parameter NUM_LANES = 3,
    parameter RESET_CYCLES = 3
) (
    input  wire        clk,
    input  wire        adapt_enable,
    input  wire [3:0]  step_shift0,
    input  wire [3:0]  step_shift1,
    input  wire        smp_valid,
    input  wire [63:0] smp_data,
    input  wire        smp_boundary,
    input  wire [15:0] smp_offset,
    input  wire        fe_realign,
    input  wire        z0_valid,
    input  wire [31:0] z0_data,
    input  wire        z1_valid,
    input  wire [31:0] z1_data,
    input  wire        r_valid,
    input  wire [63:0] r_data,
    input  wire        r_boundary,
    input  wire        rb_request,
    input  wire [3:0]  rb_memory,
    input  wire [5:0]  rb_word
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

    // Scan shift is held off, as in functional mode
    wire scan_en = 1'b0;

    // UNITS

    localparam OUTPUT_BITS = 1 + 1 + 8 + 64 + 1 + 16 + 1 + 1 + 9
                           + 1 + 64 + 1 + 1 + NUM_LANES + 1 + 64;

    wire [OUTPUT_BITS-1:0] original_outputs;
    wire [OUTPUT_BITS-1:0] mutant_outputs;

    original_unit #(
        .NUM_LANES (NUM_LANES)
    ) original (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .adapt_enable  (adapt_enable),
        .step_shift0   (step_shift0),
        .step_shift1   (step_shift1),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_boundary  (smp_boundary),
        .smp_offset    (smp_offset),
        .smp_pop       (original_outputs[0]),
        .fe_realign    (fe_realign),
        .slot_start    (original_outputs[1]),
        .slot_cycle    (original_outputs[9:2]),
        .slot_sample   (original_outputs[73:10]),
        .slot_boundary (original_outputs[74]),
        .slot_offset   (original_outputs[90:75]),
        .sample_taken  (original_outputs[91]),
        .sweep         (original_outputs[92]),
        .sweep_addr    (original_outputs[101:93]),
        .z0_valid      (z0_valid),
        .z0_data       (z0_data),
        .z1_valid      (z1_valid),
        .z1_data       (z1_data),
        .r_valid       (r_valid),
        .r_data        (r_data),
        .r_boundary    (r_boundary),
        .e_valid       (original_outputs[102]),
        .e_data        (original_outputs[166:103]),
        .e_boundary    (original_outputs[167]),
        .e_realign     (original_outputs[168]),
        .lane_update   (original_outputs[168+NUM_LANES:169]),
        .rb_request    (rb_request),
        .rb_memory     (rb_memory),
        .rb_word       (rb_word),
        .rb_done       (original_outputs[169+NUM_LANES]),
        .rb_data       (original_outputs[233+NUM_LANES:170+NUM_LANES])
    );

    mutant_unit #(
        .NUM_LANES (NUM_LANES)
    ) mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .adapt_enable  (adapt_enable),
        .step_shift0   (step_shift0),
        .step_shift1   (step_shift1),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_boundary  (smp_boundary),
        .smp_offset    (smp_offset),
        .smp_pop       (mutant_outputs[0]),
        .fe_realign    (fe_realign),
        .slot_start    (mutant_outputs[1]),
        .slot_cycle    (mutant_outputs[9:2]),
        .slot_sample   (mutant_outputs[73:10]),
        .slot_boundary (mutant_outputs[74]),
        .slot_offset   (mutant_outputs[90:75]),
        .sample_taken  (mutant_outputs[91]),
        .sweep         (mutant_outputs[92]),
        .sweep_addr    (mutant_outputs[101:93]),
        .z0_valid      (z0_valid),
        .z0_data       (z0_data),
        .z1_valid      (z1_valid),
        .z1_data       (z1_data),
        .r_valid       (r_valid),
        .r_data        (r_data),
        .r_boundary    (r_boundary),
        .e_valid       (mutant_outputs[102]),
        .e_data        (mutant_outputs[166:103]),
        .e_boundary    (mutant_outputs[167]),
        .e_realign     (mutant_outputs[168]),
        .lane_update   (mutant_outputs[168+NUM_LANES:169]),
        .rb_request    (rb_request),
        .rb_memory     (rb_memory),
        .rb_word       (rb_word),
        .rb_done       (mutant_outputs[169+NUM_LANES]),
        .rb_data       (mutant_outputs[233+NUM_LANES:170+NUM_LANES])
    );

    // COMPARISON

    // Outputs count in every cycle, valid or not, the reset included
    always @(*)
        if (loaded)
            assert (original_outputs == mutant_outputs);

endmodule
