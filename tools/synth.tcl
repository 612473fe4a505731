source $env(SETUP_DIR)/kit.tcl
source $env(SETUP_DIR)/margins.tcl
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# The mapper knows no scan flop, so the plain flops with reset stay free here
# and the scan swap after synthesis replaces every one of them.
set_dont_use [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dfrbp*]

# REGISTERS AND HIERARCHY
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$env(UNITS)

# DESIGN
# An empty NUM_LANES keeps the RTL's own default.
set parameters [expr {$env(NUM_LANES) ne "" ? [list -parameter NUM_LANES=$env(NUM_LANES)] : {}}]
read_rtl -top $env(TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# Aim past the constraints' 0.235 ns by the stage margin.
set_clock_uncertainty -setup [expr {0.235 + $margin(synth,setup)}] [all_clocks]

# BUILD
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -violators > $out/violators.rpt

# ENDPOINT SLACK
# Each endpoint's worst setup slack against the constraints alone, the stage
# margin given back, under flat names as the layout has them, for the stage
# losses. Kept modules print their cells with a slash.
report_checks -group_path_count 1000000 -format end > $out/endpoints.rpt
set report [open $out/endpoints.rpt]
set handle [open $out/endpoint_slack.txt w]
set count 0
while {[gets $report line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack (\S+),} $line -> name value]} continue
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set cell [string map {/ .} [string range $name 0 [expr {[string last / $name] - 1}]]]
    puts $handle [format "%s/%s %.4f" $cell $pin [expr {$value + $margin(synth,setup)}]]
    incr count
}
close $report
close $handle
if {!$count} {
    error "synthesis: no endpoint slack read from report_checks"
}

# NETLISTS
write_netlist $out/$env(TOP).hier.v
write_netlist -flat -paths $out/$env(TOP).mapped.v
