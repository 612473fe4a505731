set previous final
set corners $env(CORNER)
set clock_tree_built 1
source flow/open_stage.tcl
set out $env(VIEWS_DIR)
set_propagated_clock [all_clocks]

# TIMING MODEL
# One session a corner, from constraints without driving cells, so that the
# model holds this corner's delays alone and no input's driver twice.
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_timing_model -library_name ${top}_$env(CORNER) $out/${top}_$env(CORNER).lib

# ABSTRACT, PARASITICS AND CONSTRAINTS
if {$env(CORNER) eq "slow"} {
    write_abstract_lef $out/$top.lef
    write_sdc $out/$top.sdc
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/$top.spef
}
