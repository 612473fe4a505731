# Setup repair on global routes takes only the steps that change a few cells
# at a time. Without -few_cells the router sizes every cell together before
# detailed routing, also on paths that met, and on the layout of the die
# outline change that pass added 8,316 buffers (3.3% of the cell area) and
# slowed the reset tree past the constraints.
proc repair_setup_on_global_routes {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}
