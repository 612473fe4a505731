`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE fallow_fac
`endif

module fallow_fac_reset_order;

    // PORTS
    reg         core_clk = 1'b0;
    reg         axil_aclk = 1'b0;
    reg         fe_aclk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         axil_aresetn = 1'b1;
    reg         fe_aresetn = 1'b1;
    reg  [63:0] fe_tdata = 64'd0;
    reg  [16:0] fe_tuser = 17'd0;
    reg         fe_tvalid = 1'b0;
    wire        fe_tready;
    wire [31:0] sym_tdata;
    wire        sym_tuser;
    wire        sym_tlast;
    wire        sym_tvalid;
    reg         sym_tready = 1'b1;
    reg  [11:0] axil_awaddr = 12'd0;
    reg         axil_awvalid = 1'b0;
    wire        axil_awready;
    reg  [31:0] axil_wdata = 32'd0;
    reg  [3:0]  axil_wstrb = 4'hF;
    reg         axil_wvalid = 1'b0;
    wire        axil_wready;
    wire [1:0]  axil_bresp;
    wire        axil_bvalid;
    reg         axil_bready = 1'b1;
    reg  [11:0] axil_araddr = 12'd0;
    reg         axil_arvalid = 1'b0;
    wire        axil_arready;
    wire [31:0] axil_rdata;
    wire [1:0]  axil_rresp;
    wire        axil_rvalid;
    reg         axil_rready = 1'b1;
    wire [15:0] scan_out;

    `DUT_MODULE dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .axil_aclk    (axil_aclk),
        .axil_aresetn (axil_aresetn),
        .fe_aclk      (fe_aclk),
        .fe_aresetn   (fe_aresetn),
        .fe_tdata     (fe_tdata),
        .fe_tuser     (fe_tuser),
        .fe_tvalid    (fe_tvalid),
        .fe_tready    (fe_tready),
        .sym_tdata    (sym_tdata),
        .sym_tuser    (sym_tuser),
        .sym_tlast    (sym_tlast),
        .sym_tvalid   (sym_tvalid),
        .sym_tready   (sym_tready),
        .axil_awaddr  (axil_awaddr),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_araddr  (axil_araddr),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // INSIDE THE DUT
    wire        core_reset_n = dut.rst_n;           // output of u_core_reset
    wire        fe_port_open = dut.fe_port_open;
    wire        axil_port_open = dut.axil_port_open;

    // CLOCKS
    // core_clk 127.5 MHz (7.843 ns), axil_aclk its divide-by-two, edge-aligned,
    // fe_aclk 47.628 MHz (20.996 ns), asynchronous, at its own phase.
    always begin
        #3.922;
        core_clk = 1'b1;
        axil_aclk = ~axil_aclk;
        #3.921;
        core_clk = 1'b0;
    end

    initial begin
        #3.271;
        forever begin
            fe_aclk = 1'b1;
            #10.498;
            fe_aclk = 1'b0;
            #10.498;
        end
    end

    // SETTINGS
    // Four groups of pulses. The first falls while the FIFO fills after the
    // ports open, the second while the stream runs at the rate the core takes
    // samples, both at a delay after fe_tready rises that steps through
    // several core_clk periods. At these rates the fe port's report is the
    // last to come back unless the pin falls just after an axil_aclk edge and
    // less than about 5 ns before an fe_aclk edge, so the third group places
    // the pin there, at a delay after the axil_aclk edge that steps through
    // that gap. The fourth falls during the sweep, with both ports already
    // closed.
    localparam integer OPENING_PULSES = 64;
    localparam integer OPENING_PS = 10000;       // 64 steps of 613 ps cover 39 ns, five core periods
    localparam integer OPENING_STEP_PS = 613;
    localparam integer STREAMING_PULSES = 32;
    localparam integer STREAMING_PS = 2000000;   // 32 steps of 1931 ps cover 60 ns, eight core periods
    localparam integer STREAMING_STEP_PS = 1931;
    localparam integer AXIL_LAST_PULSES = 16;
    localparam integer AXIL_LAST_PS = 100;       // 16 steps of 290 ps after the axil_aclk edge
    localparam integer AXIL_LAST_STEP_PS = 290;
    localparam integer AXIL_LAST_GAP_PS = 5000;  // largest gap from that edge to the next fe_aclk edge
    localparam integer CLOSED_PULSES = 8;
    localparam integer CLOSED_PS = 1000000;      // from the last release, inside the 512-cycle sweep
    localparam integer CLOSED_STEP_PS = 2459;
    localparam integer FIRST_STREAMING = OPENING_PULSES;
    localparam integer FIRST_AXIL_LAST = FIRST_STREAMING + STREAMING_PULSES;
    localparam integer FIRST_CLOSED = FIRST_AXIL_LAST + AXIL_LAST_PULSES;
    localparam integer PULSES = FIRST_CLOSED + CLOSED_PULSES;
    localparam integer RESET_PS = 336000;        // minimum reset length, 16 fe_aclk cycles
    localparam integer OPEN_LIMIT = 2000;        // core cycles for the ports to open after release
    localparam integer REPORT_LIMIT = 5;         // failures printed per check

    // Clock periods in ps, as generated above.
    localparam integer AXIL_PERIOD_PS = 15686;
    localparam integer FE_PERIOD_PS = 20996;

    // STREAM
    // fe_tvalid is high from the release of fe_aresetn on, and each beat taken
    // is followed at once by the next.
    reg  [31:0] beat_number = 32'd0;

    always @(posedge fe_aclk) begin
        if (!fe_aresetn) begin
            fe_tvalid <= 1'b0;
        end else begin
            fe_tvalid <= 1'b1;
            if (fe_tvalid && fe_tready === 1'b1) begin
                beat_number <= beat_number + 32'd1;
                fe_tdata <= {~beat_number, beat_number};
            end
        end
    end

    // AXI4-LITE
    // Reads run back to back through ID, CONTROL, STEP, STATUS and
    // SAMPLE_COUNT: arvalid stays high and the next address follows each
    // handshake at once. Writes rewrite STEP with its reset value. After each
    // handshake AW waits 0, 1 or 2 cycles and W 0, 2, 1 or 3, so address and
    // data meet the port in changing order.
    localparam [11:0] ADDR_STEP = 12'h008;
    localparam [31:0] STEP_RESET = 32'h00000C0C;

    reg  [2:0]  read_index = 3'd0;
    reg  [1:0]  aw_turn = 2'd0;
    reg  [1:0]  w_turn = 2'd0;
    reg  [1:0]  aw_wait = 2'd0;
    reg  [1:0]  w_wait = 2'd0;

    function [11:0] read_address;
        input [2:0] index;
        begin
            case (index)
                3'd0:    read_address = 12'h000;
                3'd1:    read_address = 12'h004;
                3'd2:    read_address = 12'h008;
                3'd3:    read_address = 12'h020;
                default: read_address = 12'h024;
            endcase
        end
    endfunction

    function [1:0] w_gap;
        input [1:0] turn;
        begin
            case (turn)
                2'd0:    w_gap = 2'd0;
                2'd1:    w_gap = 2'd2;
                2'd2:    w_gap = 2'd1;
                default: w_gap = 2'd3;
            endcase
        end
    endfunction

    always @(posedge axil_aclk) begin
        if (!axil_aresetn) begin
            axil_arvalid <= 1'b0;
            axil_awvalid <= 1'b0;
            axil_wvalid <= 1'b0;
        end else begin
            axil_arvalid <= 1'b1;
            if (!axil_arvalid || axil_arready === 1'b1) begin
                read_index <= read_index == 3'd4 ? 3'd0 : read_index + 3'd1;
                axil_araddr <= read_address(read_index);
            end

            if (axil_awvalid && axil_awready === 1'b1) begin
                axil_awvalid <= 1'b0;
                aw_wait <= aw_turn;
                aw_turn <= aw_turn == 2'd2 ? 2'd0 : aw_turn + 2'd1;
            end else if (!axil_awvalid) begin
                if (aw_wait == 2'd0) begin
                    axil_awvalid <= 1'b1;
                    axil_awaddr <= ADDR_STEP;
                end else begin
                    aw_wait <= aw_wait - 2'd1;
                end
            end

            if (axil_wvalid && axil_wready === 1'b1) begin
                axil_wvalid <= 1'b0;
                w_wait <= w_gap(w_turn);
                w_turn <= w_turn + 2'd1;
            end else if (!axil_wvalid) begin
                if (w_wait == 2'd0) begin
                    axil_wvalid <= 1'b1;
                    axil_wdata <= STEP_RESET;
                    axil_wstrb <= 4'hF;
                end else begin
                    w_wait <= w_wait - 2'd1;
                end
            end
        end
    end

    // COUNTS
    integer fe_handshakes = 0;
    integer aw_handshakes = 0;
    integer w_handshakes = 0;
    integer ar_handshakes = 0;
    integer b_responses = 0;
    integer r_responses = 0;
    integer fe_window = 0;                   // taken with the pin low, core reset not yet asserted
    integer aw_window = 0;
    integer w_window = 0;
    integer ar_window = 0;
    integer fe_reset_edges = 0;              // (a) fe_aclk edges checked with the core reset asserted
    integer fe_reset_fails = 0;
    integer axil_reset_edges = 0;            // (b) axil_aclk edges checked the same way
    integer axil_reset_fails = 0;
    integer assertions = 0;                  // (c) falls of the core reset
    integer open_fails = 0;
    integer pulses_done = 0;                 // (d) pulses and those that reached the core
    integer pulses_reached = 0;
    integer other_fails = 0;
    real    first_fail_ns = -1.0;
    string  first_fail = "";

    task automatic note_fail(input string what);
        begin
            if (first_fail_ns < 0.0) begin
                first_fail_ns = $realtime;
                first_fail = what;
            end
        end
    endtask

    // (a) FRONT END
    // Values are read at the edge before the edge's own updates, as the
    // flops behind the port see them.
    always @(posedge fe_aclk) begin
        if (fe_tvalid === 1'b1 && fe_tready === 1'b1) begin
            fe_handshakes = fe_handshakes + 1;
            if (core_rst_n === 1'b0 && core_reset_n === 1'b1)
                fe_window = fe_window + 1;
        end
        if (core_reset_n === 1'b0) begin
            fe_reset_edges = fe_reset_edges + 1;
            if (fe_tvalid === 1'b1 && fe_tready !== 1'b0) begin
                fe_reset_fails = fe_reset_fails + 1;
                note_fail("(a) fe handshake with the core reset asserted");
                if (fe_reset_fails <= REPORT_LIMIT)
                    $display("reset order: (a) fe handshake (fe_tready %b) at %0.3f ns with the core reset asserted",
                             fe_tready, $realtime);
            end
        end
    end

    // (b) AXI4-LITE
    wire aw_taken = axil_awvalid === 1'b1 && axil_awready === 1'b1;
    wire w_taken = axil_wvalid === 1'b1 && axil_wready === 1'b1;
    wire ar_taken = axil_arvalid === 1'b1 && axil_arready === 1'b1;

    always @(posedge axil_aclk) begin
        if (aw_taken)
            aw_handshakes = aw_handshakes + 1;
        if (w_taken)
            w_handshakes = w_handshakes + 1;
        if (ar_taken)
            ar_handshakes = ar_handshakes + 1;
        if (axil_bvalid === 1'b1 && axil_bready)
            b_responses = b_responses + 1;
        if (axil_rvalid === 1'b1 && axil_rready)
            r_responses = r_responses + 1;
        if (core_rst_n === 1'b0 && core_reset_n === 1'b1) begin
            if (aw_taken)
                aw_window = aw_window + 1;
            if (w_taken)
                w_window = w_window + 1;
            if (ar_taken)
                ar_window = ar_window + 1;
        end
        if (core_reset_n === 1'b0) begin
            axil_reset_edges = axil_reset_edges + 1;
            if ((axil_awvalid === 1'b1 && axil_awready !== 1'b0)
                || (axil_wvalid === 1'b1 && axil_wready !== 1'b0)
                || (axil_arvalid === 1'b1 && axil_arready !== 1'b0)) begin
                axil_reset_fails = axil_reset_fails + 1;
                note_fail("(b) AXI4-Lite handshake with the core reset asserted");
                if (axil_reset_fails <= REPORT_LIMIT)
                    $display("reset order: (b) AXI4-Lite handshake (aw %b/%b w %b/%b ar %b/%b) at %0.3f ns with the core reset asserted",
                             axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_arvalid, axil_arready,
                             $realtime);
            end
        end
    end

    // (c) PORTS CLOSED BEFORE THE CORE RESET
    // Both reports must read closed when the core reset asserts, and already
    // before the core_clk edge that asserts it: a report that falls on that
    // same edge was still open for the flops that started the reset.
    // Armed at the first release: the port-open synchronizers have no reset
    // and read unknown through the power-up reset. An unknown port state at
    // a later assertion counts as open.
    reg         order_armed = 1'b0;
    reg  [1:0]  ports_before_edge = 2'bxx;    // {fe, axil} as the last core_clk edge found them

    always @(posedge core_clk)
        ports_before_edge = {fe_port_open, axil_port_open};

    always @(negedge core_reset_n) begin
        if (order_armed)
            assertions = assertions + 1;
        if (order_armed && ({fe_port_open, axil_port_open} !== 2'b00 || ports_before_edge !== 2'b00)) begin
            open_fails = open_fails + 1;
            note_fail("(c) core reset asserted with a port open");
            if (open_fails <= REPORT_LIMIT)
                $display("reset order: (c) core reset asserted at %0.3f ns with fe_port_open %b axil_port_open %b (%b %b before the core_clk edge)",
                         $realtime, fe_port_open, axil_port_open, ports_before_edge[1], ports_before_edge[0]);
        end
    end

    always @(posedge fe_port_open or posedge axil_port_open) begin
        if (order_armed && core_reset_n !== 1'b1) begin
            open_fails = open_fails + 1;
            note_fail("(c) a port opened with the core reset asserted");
            if (open_fails <= REPORT_LIMIT)
                $display("reset order: (c) port opened at %0.3f ns with the core reset %b",
                         $realtime, core_reset_n);
        end
    end

    // (d) EACH PULSE REACHES THE CORE
    // Also notes which port's report fell last in the pulse, that both were
    // closed before the pin fell, or that one was still open (a failure of (c)).
    reg     pulse_active = 1'b0;
    reg     pulse_reached = 1'b0;
    real    pulse_fall_ns = 0.0;
    real    delay_min_ns = 1.0e9;
    real    delay_max_ns = 0.0;
    real    fe_port_fall_ns = 0.0;
    real    axil_port_fall_ns = 0.0;
    integer fe_last = 0;
    integer axil_last = 0;
    integer both_last = 0;
    integer closed_before = 0;
    integer still_open = 0;

    always @(negedge fe_port_open)
        fe_port_fall_ns = $realtime;

    always @(negedge axil_port_open)
        axil_port_fall_ns = $realtime;

    always @(negedge core_reset_n) begin
        if (pulse_active && !pulse_reached) begin
            pulse_reached = 1'b1;
            if ($realtime - pulse_fall_ns < delay_min_ns)
                delay_min_ns = $realtime - pulse_fall_ns;
            if ($realtime - pulse_fall_ns > delay_max_ns)
                delay_max_ns = $realtime - pulse_fall_ns;
            if (fe_port_open !== 1'b0 || axil_port_open !== 1'b0)
                still_open = still_open + 1;
            else if (fe_port_fall_ns < pulse_fall_ns && axil_port_fall_ns < pulse_fall_ns)
                closed_before = closed_before + 1;
            else if (fe_port_fall_ns > axil_port_fall_ns)
                fe_last = fe_last + 1;
            else if (axil_port_fall_ns > fe_port_fall_ns)
                axil_last = axil_last + 1;
            else
                both_last = both_last + 1;
        end
    end

    // PORTS OPEN AGAIN
    // Waits until fe_tready and an AXI4-Lite ready have been high since the
    // last release of core_rst_n, within OPEN_LIMIT core cycles.
    reg     axil_seen_open = 1'b0;

    always @(posedge axil_aclk) begin
        if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)
            axil_seen_open = 1'b1;
    end

    // AXI4-LITE REPORT LAST
    // Waits for an fe_aclk edge that follows an axil_aclk edge by more than
    // offset_ps + 100 ps and at most AXIL_LAST_GAP_PS, and returns at
    // offset_ps after that axil_aclk edge. Both clocks are periodic, so the
    // next edges are known from the last ones.
    real    axil_rise_ns = 0.0;

    always @(posedge axil_aclk)
        axil_rise_ns = $realtime;

    task automatic wait_axil_last(input integer offset_ps);
        integer fe_next_ps;
        integer axil_before_ps;
        integer gap_ps;
        reg     found;
        begin
            found = 1'b0;
            while (!found) begin
                @(posedge fe_aclk);
                fe_next_ps = $rtoi($realtime * 1000.0 + 0.5) + FE_PERIOD_PS;
                axil_before_ps = $rtoi(axil_rise_ns * 1000.0 + 0.5);
                while (axil_before_ps + AXIL_PERIOD_PS < fe_next_ps)
                    axil_before_ps = axil_before_ps + AXIL_PERIOD_PS;
                gap_ps = fe_next_ps - axil_before_ps;
                found = gap_ps > offset_ps + 100 && gap_ps <= AXIL_LAST_GAP_PS;
            end
            #((axil_before_ps + offset_ps) / 1000.0 - $realtime);
        end
    endtask

    task automatic wait_open(input integer pulse);
        integer cycles;
        begin
            cycles = 0;
            while ((fe_tready !== 1'b1 || !axil_seen_open) && cycles < OPEN_LIMIT) begin
                @(posedge core_clk or posedge fe_tready);
                if (core_clk)
                    cycles = cycles + 1;
            end
            if (cycles >= OPEN_LIMIT) begin
                other_fails = other_fails + 1;
                note_fail($sformatf("ports did not open within %0d core cycles before pulse %0d",
                                    OPEN_LIMIT, pulse));
            end
        end
    endtask

    // SEQUENCE
    integer pulse;
    integer delay_ps;

    initial begin
        #2000000;
        $display("RESET_ORDER FAIL watchdog at %0.3f ns after %0d pulses", $realtime, pulses_done);
        $fatal(1, "reset order: watchdog");
    end

    initial begin
        // Every reset low for at least 336 ns with every clock running, then released.
        #1;
        core_rst_n = 1'b0;
        axil_aresetn = 1'b0;
        fe_aresetn = 1'b0;
        #400;
        core_rst_n = 1'b1;
        axil_aresetn = 1'b1;
        fe_aresetn = 1'b1;
        order_armed = 1'b1;

        for (pulse = 0; pulse < PULSES && other_fails == 0; pulse = pulse + 1) begin
            if (pulse < FIRST_STREAMING) begin
                wait_open(pulse);
                delay_ps = OPENING_PS + pulse * OPENING_STEP_PS;
                #(delay_ps / 1000.0);
            end else if (pulse < FIRST_AXIL_LAST) begin
                wait_open(pulse);
                delay_ps = STREAMING_PS + (pulse - FIRST_STREAMING) * STREAMING_STEP_PS;
                #(delay_ps / 1000.0);
            end else if (pulse < FIRST_CLOSED) begin
                wait_open(pulse);
                wait_axil_last(AXIL_LAST_PS + (pulse - FIRST_AXIL_LAST) * AXIL_LAST_STEP_PS);
            end else begin
                delay_ps = CLOSED_PS + (pulse - FIRST_CLOSED) * CLOSED_STEP_PS;
                #(delay_ps / 1000.0);
            end
            pulse_reached = 1'b0;
            pulse_active = 1'b1;
            pulse_fall_ns = $realtime;
            core_rst_n = 1'b0;
            #(RESET_PS / 1000.0);
            core_rst_n = 1'b1;
            axil_seen_open = 1'b0;
            pulse_active = 1'b0;
            pulses_done = pulses_done + 1;
            if (pulse_reached) begin
                pulses_reached = pulses_reached + 1;
            end else begin
                note_fail($sformatf("(d) pulse %0d did not reach the core", pulse));
                if (pulses_done - pulses_reached <= REPORT_LIMIT)
                    $display("reset order: (d) pulse %0d from %0.3f ns did not assert the core reset",
                             pulse, pulse_fall_ns);
            end
        end
        wait_open(PULSES);
        repeat (20)
            @(posedge core_clk);

        if (fe_handshakes == 0 || aw_handshakes == 0 || w_handshakes == 0 || ar_handshakes == 0) begin
            other_fails = other_fails + 1;
            note_fail("a channel saw no handshake");
        end
        if (fe_window == 0 || aw_window + w_window + ar_window == 0) begin
            other_fails = other_fails + 1;
            note_fail("no handshake fell in the closing window, so the order was not exercised");
        end
        if (fe_last == 0 || axil_last == 0) begin
            other_fails = other_fails + 1;
            note_fail("one port's report never came back last, so its wait was not exercised");
        end

        $display("reset order: (a) %0d fe_aclk edges with the core reset asserted, %0d handshakes",
                 fe_reset_edges, fe_reset_fails);
        $display("reset order: (b) %0d axil_aclk edges with the core reset asserted, %0d handshakes",
                 axil_reset_edges, axil_reset_fails);
        $display("reset order: (c) %0d core reset assertions, %0d with a port open",
                 assertions, open_fails);
        $display("reset order: (d) %0d of %0d pulses reached the core, %0.3f to %0.3f ns after the pin",
                 pulses_reached, pulses_done, delay_min_ns, delay_max_ns);
        $display("reset order: handshakes fe %0d aw %0d w %0d ar %0d, responses b %0d r %0d",
                 fe_handshakes, aw_handshakes, w_handshakes, ar_handshakes, b_responses, r_responses);
        $display("reset order: handshakes with the pin low before the core reset: fe %0d aw %0d w %0d ar %0d",
                 fe_window, aw_window, w_window, ar_window);
        $display("reset order: last report back: fe %0d axil %0d together %0d, both closed before the pin %0d, one still open %0d",
                 fe_last, axil_last, both_last, closed_before, still_open);

        if (fe_reset_fails != 0 || axil_reset_fails != 0 || open_fails != 0
            || pulses_reached != PULSES || other_fails != 0) begin
            $display("RESET_ORDER FAIL %s at %0.3f ns; a %0d b %0d c %0d d %0d/%0d, other %0d",
                     first_fail, first_fail_ns, fe_reset_fails, axil_reset_fails, open_fails,
                     pulses_reached, pulses_done, other_fails);
            $fatal(1, "reset order: failed");
        end
        $display("RESET_ORDER PASS %0.1f us simulated; pulses %0d reached %0d (%0.3f to %0.3f ns); fe edges in core reset %0d, handshakes 0; axil edges in core reset %0d, handshakes 0; core reset assertions %0d, ports open 0; last report fe %0d axil %0d together %0d, closed before %0d; handshakes fe %0d aw %0d w %0d ar %0d, in the closing window fe %0d aw %0d w %0d ar %0d",
                 $realtime / 1000.0, pulses_done, pulses_reached, delay_min_ns, delay_max_ns, fe_reset_edges, axil_reset_edges,
                 assertions, fe_last, axil_last, both_last, closed_before, fe_handshakes, aw_handshakes, w_handshakes, ar_handshakes, fe_window, aw_window, w_window, ar_window);
        $finish;
    end

endmodule
