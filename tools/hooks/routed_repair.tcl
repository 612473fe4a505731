# Hold repair on the extracted routed design, with the delay cells that the
# calling stage leaves free.
repair_routed_timing -skip_design -hold_margin $::margin(grt,hold) -extract_args [list -ext_model_file $::rcx_rules]
