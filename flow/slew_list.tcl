# SLEW MISSES AFTER EXTRACTION
# The routed layout timed at the slow corner on the kit's extraction, as
# sign-off times it (scripts/extract.tcl wrote the SPEF). Each net with a pin
# over its slew limit is listed, one line each, for the final stage's ECO.
# The stage estimates can read a long net low, most of all one without timing
# such as scan_en in func mode, which the global-route stage's resizing of
# weak drivers passes over.
set corners {slow}
source scripts/open_layout.tcl

with_output_to_variable text {report_check_types -max_slew -violators}
set nets {}
set pins 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "slew_list: no pin or port $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            error "slew_list: $name is on no net"
        }
        lappend nets [get_full_name $net]
        incr pins
    } elseif {[string match *VIOLATED* $line]} {
        error "slew_list: unread line '$line'"
    }
}
set nets [lsort -unique $nets]
set handle [open $env(SLEW_NETS) w]
foreach net $nets {
    puts $handle $net
}
close $handle
puts "slew_list: $pins pins over their slew limit on [llength $nets] nets, written to $env(SLEW_NETS)"
