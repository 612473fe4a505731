# HOLD MISSES AFTER EXTRACTION
# The routed layout timed at the fast corner on the kit's extraction, in the
# mode of CHECK_SDC, as the kit-Liberty check times it. Each register data
# pin with negative hold slack is listed, one line each, for the final
# stage's ECO. Shift mode times the synchronizers' first stages against the
# other clock, where hold rests on the balance of the two trees alone.
set corners {fast}
source scripts/open_layout.tcl

set handle [open $env(HOLD_PINS) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $path slack] >= 0} continue
    if {![regexp {/D$} $name]} {
        error "hold_list: $name misses hold, and only data pins of registers are mended here"
    }
    puts $handle $name
    incr count
}
close $handle
puts "hold_list: $count register data pins under zero hold slack in mode $mode, written to $env(HOLD_PINS)"
