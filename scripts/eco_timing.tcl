# One corner a session, since with several loaded the fast corner can take
# slow delays.
set corners [list $env(ECO_CORNER)]
source scripts/open_layout.tcl

# ENDPOINTS
# Every timing endpoint behind a net that the ECO touched. The list is made on
# the ECO layout and timed again on the start layout, where the endpoints
# that it already had are looked up by name.
set endpoint_file $env(ECO_ENDPOINTS)
if {[info exists env(ECO_NETS)]} {
    set handle [open $env(ECO_NETS)]
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^net (\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    if {![llength $names]} {
        error "eco_timing: no net in $env(ECO_NETS)"
    }
    set endpoints {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_timing: touched net $name is not in $design"
        }
        # The database's escaped name is a pattern that matches the net alone.
        set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        foreach driver $drivers {
            foreach pin [get_fanout -from $driver -endpoints_only -flat] {
                lappend endpoints [get_full_name $pin]
            }
        }
    }

    # Behind a clock net the endpoints are its sinks' captures and launches.
    set data_endpoints {}
    foreach name $endpoints {
        if {![regexp {^(.*)/(CLK|A_CLK)$} $name -> cell]} {
            lappend data_endpoints $name
            continue
        }
        set cell [get_cells $cell]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![regexp {/(CLK|A_CLK)$} [get_full_name $pin]]} {
                lappend data_endpoints [get_full_name $pin]
            }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                lappend data_endpoints [get_full_name $end]
            }
        }
    }
    set endpoints $data_endpoints
    set endpoints [lsort -unique $endpoints]
    set handle [open $endpoint_file w]
    puts $handle [join $endpoints \n]
    close $handle
} else {
    set handle [open $endpoint_file]
    set endpoints [split [string trim [read $handle]] \n]
    close $handle
}
if {![llength $endpoints]} {
    error "eco_timing: no endpoint behind the touched nets"
}

# SLACK
set corner [lindex $corners 0]
set report $env(ECO_TIMING_REPORT)
set handle [open $report w]
puts $handle "# layout $design, mode $mode, corner $corner_name($corner), parasitics $env(CHECK_PARASITICS)"
puts $handle "# endpoint setup_ns hold_ns"
set missing 0
set worst_setup ""
set worst_hold ""
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        puts $handle "$name absent absent"
        incr missing
        continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $handle [format "%s %s %s" $name $setup $hold]
    if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
        set worst_setup [list $setup $name]
    }
    if {[string is double -strict $hold] && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
        set worst_hold [list $hold $name]
    }
}
close $handle
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "eco_timing: no slack read at any of [llength $endpoints] endpoints"
}

# WORST PATHS
set paths [file rootname $report].paths
with_output_to_variable text {
    report_checks -to [get_pins [lindex $worst_setup 1]] -path_delay max -fields {slew cap fanout} -digits 3
    report_checks -to [get_pins [lindex $worst_hold 1]] -path_delay min -fields {slew cap fanout} -digits 3
}
set handle [open $paths w]
puts $handle $text
close $handle

set status [expr {[lindex $worst_setup 0] < 0 || [lindex $worst_hold 0] < 0 ? "FAIL" : "ok"}]
puts [format "eco_timing: %s %s %s: %d endpoints (%d absent), setup %.4f ns at %s, hold %.4f ns at %s" \
          $status $mode $corner_name($corner) [llength $endpoints] $missing \
          [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
if {$status eq "FAIL"} {
    exit 1
}
