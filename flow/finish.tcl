set previous 7_route
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl

# FINAL DATABASE
write_db $env(FLOW_DIR)/final.odb
write_def $env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $env(FLOW_DIR)/final.v
