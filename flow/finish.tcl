set previous 7_route
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl

# ECO
# Only where the routed layout has nets over their slew limit or register
# data pins under zero hold slack on the kit's extraction (flow/slew_list.tcl,
# flow/hold_list.tcl), or pins that break an antenna rule
# (flow/antenna_list.tcl); else the final files are the routed ones.
set misses [file size $env(SLEW_NETS)]
foreach path [concat $env(HOLD_PINS) $env(ANTENNA_PINS)] {
    incr misses [file size $path]
}
if {$misses > 0} {
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use_cells
    source flow/final_eco.tcl
}

# FINAL DATABASE
write_db $env(FLOW_DIR)/final.odb
write_def $env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $env(FLOW_DIR)/final.v
