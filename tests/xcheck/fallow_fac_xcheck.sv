`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE fallow_fac
`endif

module fallow_fac_xcheck;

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

    // CLOCKS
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

    // CHECK
    reg     armed = 1'b0;
    integer unknown_cycles = 0;
    integer checked_cycles = 0;

    always @(posedge core_clk) begin
        if (armed) begin
            checked_cycles = checked_cycles + 1;
            if ($isunknown({fe_tready, sym_tvalid, sym_tlast, sym_tuser, axil_awready, axil_wready,
                            axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp})) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5)
                    $error("unknown control output at %0t: fe_tready %b sym_tvalid %b sym_tlast %b sym_tuser %b aw %b w %b b %b/%b ar %b r %b/%b",
                           $time, fe_tready, sym_tvalid, sym_tlast, sym_tuser, axil_awready, axil_wready,
                           axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp);
            end
            if (axil_rvalid === 1'b1 && $isunknown(axil_rdata)) begin
                unknown_cycles = unknown_cycles + 1;
                $error("unknown axil_rdata at %0t", $time);
            end
        end
    end

    // STIMULUS
    // Every flop starts unknown; the resets fall 1 ns in so asynchronous clears see an edge.
    integer beat;
    integer waited;

    initial begin
        #100000;
        $fatal(1, "XCHECK FAIL: watchdog, %0d unknown cycles", unknown_cycles);
    end

    initial begin
        #1;
        core_rst_n = 1'b0;
        axil_aresetn = 1'b0;
        fe_aresetn = 1'b0;

        // a reset acts within three edges of each clock
        #120;
        armed = 1'b1;
        #216;
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        axil_aresetn = 1'b1;
        fe_aresetn = 1'b1;

        // the sweep, then a few beats, a write and a read
        repeat (700)
            @(posedge core_clk);
        for (beat = 0; beat < 4; beat = beat + 1) begin
            @(posedge fe_aclk);
            #1;
            fe_tdata = {$random, $random};
            fe_tuser = {16'd0, beat == 0};
            fe_tvalid = 1'b1;
            @(posedge fe_aclk);
            waited = 0;
            while (fe_tready !== 1'b1 && waited < 100) begin
                @(posedge fe_aclk);
                waited = waited + 1;
            end
            #1;
            fe_tvalid = 1'b0;
        end
        @(posedge axil_aclk);
        #1;
        axil_awaddr = 12'h008;
        axil_wdata = 32'h00000D0D;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        axil_araddr = 12'h020;
        axil_arvalid = 1'b1;
        repeat (8)
            @(posedge axil_aclk);
        #1;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        repeat (800)
            @(posedge core_clk);

        if (unknown_cycles != 0)
            $fatal(1, "XCHECK FAIL: %0d unknown cycles out of %0d", unknown_cycles, checked_cycles);
        $display("XCHECK PASS: %0d core cycles, no unknown control output", checked_cycles);
        $finish;
    end

endmodule
