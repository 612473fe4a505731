set previous 5_cts
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl
source flow/reports.tcl
set reports $env(FLOW_DIR)/6_groute

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ROUTING CAPACITY
# Metal2 carries the pin access of the dense rows, and a crowded Metal2
# slows detailed routing most.
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjustment(upper)

# GLOBAL ROUTE
global_route -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $reports.first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $margin(grt,setup)
adopt_buffers
detailed_placement
estimate_parasitics -global_routing
repair_hold $margin(grt,hold)
estimate_parasitics -global_routing
buffer_weak_drivers
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# REPORTS
estimate_parasitics -global_routing
report_stage $reports
report_clock_spread {core_clk axil_aclk} $reports.clocks.rpt
check_antennas -report_file $reports.antenna.rpt

# CHECKPOINT
write_guides $reports.guide
write_db $env(FLOW_DIR)/6_groute.odb
