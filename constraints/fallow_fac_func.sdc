source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 7.843 [get_ports core_clk]

# AXI4-LITE CLOCK
# axil_aclk is the chip's divide-by-two of core_clk and enters edge-aligned on
# its own pin, so it is a clock of its own with matching edges and is timed
# together with core_clk.
create_clock -name axil_aclk -period 15.686 -waveform {0 7.843} [get_ports axil_aclk]

# FRONT-END CLOCK
create_clock -name fe_aclk -period 20.996 [get_ports fe_aclk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Held low in func: clock gates follow their enables and the reset
# synchronizers stay in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FRONT-END STREAM
set outside [at_mean_arrival fe_aclk]
set_input_delay {*}$outside -max 8.4 [get_ports {fe_tdata* fe_tuser* fe_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_tdata* fe_tuser* fe_tvalid}]
set_output_delay {*}$outside -max 8.4 [get_ports fe_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fe_tready]

# SYMBOL STREAM
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.5 [get_ports sym_tready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_tready]
set_output_delay {*}$outside -max 3.5 [get_ports {sym_tdata* sym_tuser sym_tlast sym_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_tdata* sym_tuser sym_tlast sym_tvalid}]

# AXI4-LITE
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
                            axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata*
                             axil_rresp* axil_rvalid}]
set outside [at_mean_arrival axil_aclk]
set_input_delay {*}$outside -max 7.8 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 7.8 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# SCAN PORTS
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.9 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESETS
# The resets are asynchronous: each asserts at once and is released through
# a two-flop synchronizer. They carry no input delay, since no clock launches
# them. Every path from the pins is bounded to one core period, and their
# hold and removal checks are dropped.
set_max_delay 7.843 -ignore_clock_latency -from [get_ports {core_rst_n fe_aresetn axil_aresetn}]
set_false_path -hold -from [get_ports {core_rst_n fe_aresetn axil_aresetn}]

# FRONT END INTO CORE
# The Gray write pointer, the flush request and the port state enter the core
# through two-flop synchronizers. Each path is bounded to one core period with
# no hold check, which keeps the pointer bits within one destination cycle.
set into_core [get_cells {u_ingress.g_write_sync*.u_sync.first_stage* u_ingress.u_request_sync.first_stage*
                          u_ingress.u_port_sync.first_stage*}]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks fe_aclk] -to $into_core
set_false_path -hold -from [get_clocks fe_aclk] -to $into_core

# The FIFO words are written on fe_aclk and read on core_clk only after the
# synchronized write pointer has passed them, so they stand still for two
# core cycles at least. They are bounded like the pointer.
set_max_delay 7.843 -ignore_clock_latency -from [get_cells u_ingress.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_ingress.storage*] -to [get_clocks core_clk]

# CORE INTO FRONT END
# The Gray read pointer, the flush answer and the core's open state, bounded
# like the crossings above.
set into_front_end [get_cells {u_ingress.g_read_sync*.u_sync.first_stage* u_ingress.u_ack_sync.first_stage*
                               u_ingress.u_open_sync.first_stage*}]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to $into_front_end
set_false_path -hold -from [get_clocks core_clk] -to $into_front_end

# SCAN CHAINS
# The Liberty checks a scan flop's SCD whatever SCE holds, so in func the
# link where a chain passes from one clock to another is a crossing. Each
# such link leaves a lockup latch, which exists only once the layout has
# stitched the chains.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    # scan links between clocks, bounded like the crossings above
    set_max_delay 7.843 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
