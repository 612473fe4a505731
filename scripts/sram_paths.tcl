if {![info exists env(SETUP_DIR)]} {
    set env(SETUP_DIR) build/setup
}
set corner $env(CHECK_CORNER)
set label "$corner corner"

proc fail {message} {
    global label
    puts "sram_paths: $label FAIL, $message"
    exit 1
}

# INPUTS
if {![file readable $env(SETUP_DIR)/kit.tcl]} {
    fail "cannot read $env(SETUP_DIR)/kit.tcl"
}
source $env(SETUP_DIR)/kit.tcl
if {![info exists liberty($corner)]} {
    fail "the kit set-up has no corner '$corner'"
}
set sdc $env(CHECK_SDC)
if {![regexp {([^_/]+)\.sdc$} $sdc -> mode]} {
    fail "cannot take the mode from the SDC name $sdc"
}
if {![regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $liberty($corner) 0] -> corner_label]} {
    fail "cannot take the corner name from [lindex $liberty($corner) 0]"
}
set label "$mode $corner_label"
foreach file [list $env(CHECK_DESIGN) $env(CHECK_PARASITICS)/$corner_label.spef $sdc {*}$liberty($corner)] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}

# LAYOUT
# One corner a session, as sign-off times them.
set corners [list $corner]
if {[catch {source scripts/open_layout.tcl} message]} {
    fail "cannot open the layout: $message"
}

proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc row {check group slack_end} {
    global label handle
    if {$slack_end eq ""} {
        fail "no $check path for $group"
    }
    lassign $slack_end slack endpoint
    puts $handle [format "slack %s %s %s %s %+.3f %s" [lindex $label 0] [lindex $label 1] $check $group $slack $endpoint]
}

# SRAM PATHS
# Reads launch at the SRAM's clock pin, writes end at its inputs.
set handle [open $env(CHECK_ROWS) w]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macro_cells ? [$inst getName] : [continue]}}]] {
    set cell [get_cells $inst]
    set name [regsub -all {\\} $inst {}]
    foreach {pattern short} {{^u_canceller\.lanes\[(\d)\].*} {lane\1} {^u_fft\.bank\[(\d)\].*} {fft\1}
                             {^u_delay\..*} delay {^u_equalizer\.u_eq(\d)\..*} {eq\1}} {
        set name [regsub $pattern $name $short]
    }
    row setup read:$name [worst max -from $cell]
    row setup write:$name [worst max -to $cell]
    row hold read:$name [worst min -from $cell]
    row hold write:$name [worst min -to $cell]
}

# ERROR UNIT HOPS
# Neither hop has a register of its own: lane 3's partial sums into the error
# unit, and the error unit's word into the FFT banks.
set error_cells [get_cells -quiet {u_canceller.held_* u_canceller.rounded_*}]
set error_outputs [get_cells -quiet {u_canceller.e_*}]
set fft_words [get_cells -quiet {u_fft.bank*.write_word*}]
set lane3 [get_cells -quiet {u_canceller.lanes\[3\].lane.*}]
if {![llength $error_cells] || ![llength $error_outputs] || ![llength $fft_words] || ![llength $lane3]} {
    fail "cannot find the error unit's registers, the FFT's write words or lane 3"
}
row setup hop:lane3_to_error [worst max -from $lane3 -to $error_cells]
row setup hop:error_to_fft [worst max -from $error_outputs -to $fft_words]
close $handle
puts "sram_paths: $label done"
