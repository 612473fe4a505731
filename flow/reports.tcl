# Clock arrival at the sinks of the given clocks: flip-flop and latch clock
# pins and SRAM clock pins, midway between early and late, at one corner.
proc sink_arrivals {clocks corner} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] in $clocks} {
                lappend pins $pin
                break
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::macro_cells} {
            lappend pins [get_pins [$inst getName]/A_CLK]
        }
    }
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        foreach clock $clocks {
            if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
                if {$rise_early ne "---"} {
                    dict set arrivals [get_full_name $pin] [expr {($rise_early + $rise_late) / 2}]
                } elseif {$fall_early ne "---"} {
                    dict set arrivals [get_full_name $pin] [expr {($fall_early + $fall_late) / 2}]
                }
                break
            }
        }
    }
    return $arrivals
}

# One line a corner: insertion and spread over every sink of the clocks
# together, the earliest and latest sink, and each SRAM against the mean of
# the registers on its pins.
proc report_clock_spread {clocks file} {
    set handle [open $file w]
    foreach corner $::corners {
        set arrivals [sink_arrivals $clocks $corner]
        set ranked [lsort -real -stride 2 -index 1 $arrivals]
        set values [dict values $arrivals]
        set low [lindex $ranked 1]
        set high [lindex $ranked end]
        set line [format "clocks %s corner %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f, spread %.3f (earliest %s, latest %s)" \
                      [join $clocks +] $corner [llength $values] $low $high \
                      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}] \
                      [lindex $ranked 0] [lindex $ranked end-1]]
        puts $line
        puts $handle $line
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ni $::macro_cells} continue
            set registers {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    set pin [get_pins -quiet "[[$other getInst] getName]/CLK"]
                    if {[$other getInst] ne $inst && [llength $pin] && [dict exists $arrivals [get_full_name $pin]]} {
                        lappend registers [dict get $arrivals [get_full_name $pin]]
                    }
                }
            }
            if {![llength $registers]} continue
            set sram [dict get $arrivals [get_full_name [get_pins [$inst getName]/A_CLK]]]
            puts $handle [format "  %s A_CLK %.3f ns, its %d pin registers %.3f ns on average" [$inst getName] $sram \
                              [llength $registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
        }
    }
    close $handle
}

# Timing and limits of a stage, printed and written beside its database.
proc report_stage {stem} {
    report_design_area
    foreach corner $::corners {
        puts "$corner: setup WNS [format %.3f [worst_slack -max -scene $corner]] TNS [format %.3f [total_negative_slack -max -scene $corner]],\
              hold WNS [format %.3f [worst_slack -min -scene $corner]] TNS [format %.3f [total_negative_slack -min -scene $corner]]"
    }
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $stem.worst.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary > $stem.hold.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stem.paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
}
