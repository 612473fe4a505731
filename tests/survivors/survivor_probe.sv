// Watches the conditions under which survivors 12, 92 and 107 would differ.
module survivor_probe;

    // SURVIVOR 12
    // The mutant sends the first slot's error. It counts only where that
    // error carries data or a boundary.
    wire canceller_first_slot = fallow_fac_tb.dut.u_canceller.sample_held === 1'b1
                              && fallow_fac_tb.dut.u_canceller.error_active === 1'b0;
    integer first_slots = 0;
    integer first_slots_with_data = 0;

    always @(posedge fallow_fac_tb.dut.u_canceller.clk)
        if (canceller_first_slot && fallow_fac_tb.dut.u_canceller.slot_start) begin
            first_slots = first_slots + 1;
            if (fallow_fac_tb.dut.u_canceller.received_next !== 64'd0
                    || fallow_fac_tb.dut.u_canceller.received_next_boundary !== 1'b0)
                first_slots_with_data = first_slots_with_data + 1;
        end

    integer nonzero_chain = 0;

    always @(posedge fallow_fac_tb.dut.u_canceller.clk)
        if (fallow_fac_tb.dut.u_canceller.error_active === 1'b0
                && fallow_fac_tb.dut.u_canceller.sample_held === 1'b1
                && (fallow_fac_tb.dut.u_canceller.chain_re !== 40'd0
                    || fallow_fac_tb.dut.u_canceller.chain_im !== 40'd0))
            nonzero_chain = nonzero_chain + 1;

    // SURVIVOR 92
    integer reset_edges = 0;
    integer reset_edges_without_sweep = 0;

    always @(posedge fallow_fac_tb.dut.u_equalizer.clk)
        if (fallow_fac_tb.dut.u_equalizer.rst_n === 1'b0) begin
            reset_edges = reset_edges + 1;
            if (fallow_fac_tb.dut.u_equalizer.sweep !== 1'b1)
                reset_edges_without_sweep = reset_edges_without_sweep + 1;
        end

    // SURVIVOR 107
    wire collision = fallow_fac_tb.dut.u_equalizer.update_request
                   & fallow_fac_tb.dut.u_equalizer.update_side
                   & ~fallow_fac_tb.dut.u_equalizer.sweep_active
                   & fallow_fac_tb.dut.u_equalizer.carrier_upper
                   & ~fallow_fac_tb.dut.u_equalizer.ring_write_upper;
    integer collisions = 0;
    integer cycle = 0;
    integer pass_start = -1;
    integer pass_end = -1;
    integer longest_pass = 0;
    integer shortest_gap = -1;
    integer passes = 0;
    reg     carrier_seen = 1'b0;
    reg     update_mode_q = 1'b0;

    always @(posedge fallow_fac_tb.dut.u_equalizer.clk) begin
        cycle = cycle + 1;
        if (collision === 1'b1)
            collisions = collisions + 1;
        if (fallow_fac_tb.dut.u_equalizer.update_mode === 1'b1 && update_mode_q !== 1'b1)
            pass_start = cycle;
        if (fallow_fac_tb.dut.u_equalizer.update_mode !== 1'b1 && update_mode_q === 1'b1) begin
            pass_end = cycle;
            passes = passes + 1;
            if (cycle - pass_start > longest_pass)
                longest_pass = cycle - pass_start;
        end
        if (fallow_fac_tb.dut.u_equalizer.car_valid === 1'b1 && !carrier_seen && pass_end >= 0) begin
            if (shortest_gap < 0 || cycle - pass_end < shortest_gap)
                shortest_gap = cycle - pass_end;
        end
        carrier_seen = fallow_fac_tb.dut.u_equalizer.car_valid === 1'b1;
        update_mode_q = fallow_fac_tb.dut.u_equalizer.update_mode;
    end

    final begin
        $display("PROBE 12: %0d first slots, %0d with received data or boundary, %0d cycles of nonzero chain",
                 first_slots, first_slots_with_data, nonzero_chain);
        $display("PROBE 92: %0d reset edges, %0d without sweep", reset_edges, reset_edges_without_sweep);
        $display("PROBE 107: %0d collisions, %0d passes, longest %0d cycles, shortest gap to the next carrier %0d cycles",
                 collisions, passes, longest_pass, shortest_gap);
    end

endmodule
bind fallow_fac_tb survivor_probe probe ();
