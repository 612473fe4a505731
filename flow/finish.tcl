set previous 7_route
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl

# SLEW ECO
# Only where the routed layout has nets over their slew limit on the kit's
# extraction (flow/slew_list.tcl); else the final files are the routed ones.
if {[file size $env(SLEW_NETS)] > 0} {
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use_cells
    source flow/slew_eco.tcl
}

# FINAL DATABASE
write_db $env(FLOW_DIR)/final.odb
write_def $env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $env(FLOW_DIR)/final.v
