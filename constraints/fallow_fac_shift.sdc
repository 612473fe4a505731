source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the tester drives all three clocks at 20 MHz from their own pins,
# in step, so they are timed together.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name axil_aclk -period 50.0 [get_ports axil_aclk]
create_clock -name fe_aclk -period 50.0 [get_ports fe_aclk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Held high in shift: every scan flop takes its scan input, every clock gate
# is open through its scan enable and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FRONT-END PORTS
set outside [at_mean_arrival fe_aclk]
set_input_delay {*}$outside -max 12.5 [get_ports {fe_tdata* fe_tuser* fe_tvalid fe_aresetn}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_tdata* fe_tuser* fe_tvalid fe_aresetn}]
set_output_delay {*}$outside -max 12.5 [get_ports fe_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fe_tready]

# AXI4-LITE PORTS
set axil_inputs [get_ports {axil_aresetn axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid
                            axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata*
                             axil_rresp* axil_rvalid}]
set outside [at_mean_arrival axil_aclk]
set_input_delay {*}$outside -max 12.5 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 12.5 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# CORE PORTS
set core_inputs [get_ports {core_rst_n sym_tready scan_en scan_mode scan_in*}]
set core_outputs [get_ports {sym_tdata* sym_tuser sym_tlast sym_tvalid scan_out*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 12.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 12.5 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
