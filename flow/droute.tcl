set previous 6_groute
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl
source flow/reports.tcl
set reports $env(FLOW_DIR)/7_route

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
read_guides $env(FLOW_DIR)/6_groute.guide

# DETAILED ROUTE
detailed_route -output_drc $reports.drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at some ports reads worse on extracted wires than on the global
# routes. The last misses are padded here, with delay cells alone.
set buffers [get_lib_cells {*/sg13g2_buf_* */sg13g2_inv_*}]
set_dont_use $buffers
unset_dont_use $hold_cells
source $env(TOOL_HOOKS)/routed_repair.tcl
set_dont_use $hold_cells
unset_dont_use $buffers
set_dont_use $dont_use_cells

# FILL
# Plain fill cells only, since decap cells break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports.drc.rpt
check_antennas -report_file $reports.antenna.rpt

# CHECKPOINT
# Extraction drops the router's patches, so the database is written first.
write_db $env(FLOW_DIR)/7_route.odb
write_def $env(FLOW_DIR)/7_route.def

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage $reports
report_clock_spread {core_clk axil_aclk} $reports.clocks.rpt
report_wire_length -summary -detailed_route
