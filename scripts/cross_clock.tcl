if {![info exists env(SETUP_DIR)]} {
    set env(SETUP_DIR) build/setup
}
set corner $env(CHECK_CORNER)
set label "$corner corner"

proc fail {message} {
    global label
    puts "cross_clock: $label FAIL, $message"
    exit 1
}

# INPUTS
# Every file is looked for before the layout is opened, so a missing one is
# named and not left to a tool error halfway through.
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
set spef $env(CHECK_PARASITICS)/$corner_label.spef
foreach file [list $env(CHECK_DESIGN) $spef $sdc {*}$liberty($corner)] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}

# Clock pairs that must have paths (launch>capture)
set required(func) {axil_aclk>core_clk core_clk>axil_aclk core_clk>core_clk}
set required(shift) {axil_aclk>core_clk core_clk>axil_aclk fe_aclk>core_clk core_clk>fe_aclk}
if {![info exists required($mode)]} {
    fail "no clock pairs are known for mode $mode"
}

# LAYOUT
# One corner a session. With several corners loaded, the fast corner can be
# timed with slow delays.
set corners [list $corner]
if {[catch {source scripts/open_layout.tcl} message]} {
    fail "cannot open the layout: $message"
}
foreach name {core_clk axil_aclk fe_aclk} {
    if {![llength [get_clocks -quiet $name]]} {
        fail "$sdc defines no clock $name"
    }
}

# ANNOTATION
# Inputs that nothing reads have no wire and no SPEF entry. Only drivers with
# a load count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    fail "cannot parse the parasitic annotation report"
}
set unannotated {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"
        || [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] loaded drivers and $partial partly have no parasitics from $spef,\
          such as [lindex $unannotated 0]"
}

# WORST PATHS
# Slack, launch and capture clock, startpoint and endpoint. A path from a
# reset pin has no launch clock and shows '-'.
proc describe {path} {
    set ends {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $path $property]
        lappend ends [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    return [list [get_property $path slack] {*}$ends [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# find_timing_paths gives the worst path of each path group. A pair of clocks
# can have paths in several groups (the capture clock, asynchronous, and
# path delay for the scan links bounded by set_max_delay), so the least of
# them is taken and never the first.
proc worst_path {side from to} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "cannot parse the slack '$slack' of a path from $from to $to"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [describe $path]
        }
    }
    return $worst
}

proc least {paths} {
    set found {}
    foreach path $paths {
        if {[llength $path] && (![llength $found] || [lindex $path 0] < [lindex $found 0])} {
            set found $path
        }
    }
    return $found
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set rows {}
set misses {}
foreach {side check} {max setup min hold} {
    set crossings {}
    foreach from $clocks {
        foreach to $clocks {
            set pair $from>$to
            set worst [worst_path $side $from $to]
            if {![llength $worst]} {
                if {$pair in $required($mode)} {
                    lappend misses "no $check path from $from to $to"
                }
                continue
            }
            lassign $worst slack launch capture start end
            puts [format "cross_clock: %s %s %s %+.3f ns, %s to %s" $label $check $pair $slack $start $end]
            if {$mode eq "func" && $pair in $required(func)} {
                lappend rows [list $check $pair {*}$worst]
            }
            if {$from ne $to} {
                lappend crossings $worst
            }
        }
    }
    if {$mode eq "shift"} {
        set crossing [least $crossings]
        if {![llength $crossing]} {
            lappend misses "no $check path between two clocks"
            continue
        }
        lappend rows [list $check crossing {*}$crossing]
    }

    # Least of any path, for comparison
    set all {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend all [describe $path]
    }
    set worst [least $all]
    if {![llength $worst]} {
        lappend misses "no $check path at all"
        continue
    }
    if {![string is double -strict [lindex $worst 0]]} {
        fail "cannot parse the slack '[lindex $worst 0]' of the worst $check path"
    }
    lappend rows [list $check all {*}$worst]
}

# VERDICT
if {[llength $misses]} {
    fail [join $misses {; }]
}
set handle [open $env(CHECK_ROWS) w]
puts $handle "read $env(CHECK_DESIGN) $spef $sdc"
foreach row $rows {
    lassign $row check paths slack launch capture start end
    puts $handle [format "slack %s %s %s %s %+.3f %s %s %s %s" $mode $corner_label $check $paths $slack \
                      $launch $capture $start $end]
}
close $handle
puts "cross_clock: $label done, [llength $rows] rows in $env(CHECK_ROWS)"
