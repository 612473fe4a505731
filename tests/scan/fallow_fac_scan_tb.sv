`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE fallow_fac
`endif

module fallow_fac_scan_tb;

    localparam int CHAINS = 16;
    localparam real HALF_PERIOD = 25.0;     // 20 MHz shift clock

    // PORTS
    // The tester drives the three clock pins in step.
    reg         shift_clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        fe_tready;
    wire [31:0] sym_tdata;
    wire        sym_tuser;
    wire        sym_tlast;
    wire        sym_tvalid;
    wire        axil_awready;
    wire        axil_wready;
    wire [1:0]  axil_bresp;
    wire        axil_bvalid;
    wire        axil_arready;
    wire [31:0] axil_rdata;
    wire [1:0]  axil_rresp;
    wire        axil_rvalid;

    `DUT_MODULE dut (
        .core_clk     (shift_clk),
        .core_rst_n   (1'b1),
        .axil_aclk    (shift_clk),
        .axil_aresetn (1'b1),
        .fe_aclk      (shift_clk),
        .fe_aresetn   (1'b1),
        .fe_tdata     (64'd0),
        .fe_tuser     (17'd0),
        .fe_tvalid    (1'b0),
        .fe_tready    (fe_tready),
        .sym_tdata    (sym_tdata),
        .sym_tuser    (sym_tuser),
        .sym_tlast    (sym_tlast),
        .sym_tvalid   (sym_tvalid),
        .sym_tready   (1'b0),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (1'b0),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (1'b0),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #(HALF_PERIOD) shift_clk = !shift_clk;

    // STIMULUS AND CAPTURE
    // Every chain gets its own random bits. The flops start unknown, and a
    // chain of length L shows sent[t - L] at the strobe before edge t.
    int         expected[CHAINS];
    int         measured[CHAINS];
    int         longest;
    int         pattern_bits;
    int         cycles;
    int         failures;
    logic [15:0] sent[];
    logic [15:0] seen[];

    initial begin
        string lengths_file;
        int handle;
        int count;
        int seed;

        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "SCAN no +lengths=FILE given");
        end
        handle = $fopen(lengths_file, "r");
        if (handle == 0) begin
            $fatal(1, "SCAN cannot open %s", lengths_file);
        end
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            count = $fscanf(handle, "%d", expected[c]);
            if (count != 1) begin
                $fatal(1, "SCAN %s holds fewer than %0d lengths", lengths_file, CHAINS);
            end
            longest = expected[c] > longest ? expected[c] : longest;
        end
        $fclose(handle);
        if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
            pattern_bits = 256;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Twice the longest chain plus the pattern, so that a chain up to
        // twice as long as expected is still measured.
        cycles = 2 * longest + pattern_bits;
        sent = new[cycles];
        seen = new[cycles];
        foreach (sent[t]) begin
            sent[t] = 16'($urandom);
        end

        #(HALF_PERIOD / 2);
        for (int t = 0; t < cycles; t++) begin
            seen[t] = scan_out;
            scan_in = sent[t];
            @(negedge shift_clk);
        end

        // LENGTHS
        // A chain's length is the least delay at which every bit it sent
        // comes back, over at least pattern_bits strobes.
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            measured[c] = 0;
            for (int length = 1; length <= cycles - pattern_bits && measured[c] == 0; length++) begin
                bit match;
                match = 1'b1;
                for (int t = length; t < cycles && match; t++) begin
                    match = seen[t][c] === sent[t - length][c];
                end
                if (match) begin
                    measured[c] = length;
                end
            end
            if (measured[c] == 0) begin
                $error("SCAN chain %0d is broken: no delay up to %0d cycles returns its pattern", c,
                       cycles - pattern_bits);
                failures++;
            end else if (measured[c] != expected[c]) begin
                $error("SCAN chain %0d is %0d flops long, the stitch gave %0d", c, measured[c], expected[c]);
                failures++;
            end else begin
                $display("SCAN chain %0d: %0d flops", c, measured[c]);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS %0d chains, %0d shift cycles at 20 MHz", CHAINS, cycles);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
