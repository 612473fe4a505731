# ANTENNA MISSES ON THE ROUTED LAYOUT
# The routed layout read into OpenROAD, whose antenna check sign-off runs,
# and checked as it checks it. Each pin that breaks a rule is listed, one
# line each (instance/pin), for the final stage's ECO. The router's own check
# passed a net that this one fails (an SRAM address pin fed on Metal4).
source $env(SETUP_DIR)/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $env(CHECK_DESIGN)

set report $env(ANTENNA_REPORT)
check_antennas -report_file $report

# Net: NAME, then Pin: INST/PIN (MASTER) and its layers; a pin is listed when
# a line of its own section reads VIOLATED.
set pins {}
set nets {}
set net ""
set pin ""
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
        set net $name
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[string match *VIOLATED* $line]} {
        if {$pin eq ""} {
            error "antenna_list: a violation of net $net outside any pin's section"
        }
        if {[lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
            lappend nets $net
        }
    }
}
close $handle

set handle [open $env(ANTENNA_PINS) w]
foreach pin $pins {
    puts $handle $pin
}
close $handle
puts "antenna_list: [llength $pins] pins on [llength [lsort -unique $nets]] nets break an antenna rule, written to $env(ANTENNA_PINS)"
