source scripts/open_layout.tcl

set insertion_limit 3.0 ;# ns, at every sink
set skew_limit 0.6      ;# ns, between any two sinks of a group
set groups {{core_clk axil_aclk} {fe_aclk}}

# CLOCK SLEW
# The SDC sets no transition limit on clock paths, so clock slew is left to
# sign-off's own clock check. A limit added there must be measured here.
set handle [open $env(CHECK_SDC)]
set sdc [read $handle]
close $handle
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc]} {
    error "check_clocks: $env(CHECK_SDC) limits clock-path slew, which this check does not measure"
}
puts "check_clocks: the SDC sets no clock-path slew limit, so clock slew is not measured"

# SINKS
# Register and latch clock pins, SRAM A_CLK pins among them. Clock gates are
# part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks]} {
        dict set sinks [get_full_name $pin] [list $pin $clocks]
    }
}
set misses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} continue
    set pin [get_pins [$inst getName]/A_CLK]
    if {![dict exists $sinks [get_full_name $pin]]} {
        lappend misses "SRAM clock pin [get_full_name $pin] is reached by no clock"
    }
}

# Latency is the arrival of the clock's rising edge, midway between early and
# late, as sign-off measures it.
proc latency {pin clocks corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    foreach clock $clocks {
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
            if {$rise_early ne "---"} {
                return [expr {($rise_early + $rise_late) / 2.0}]
            }
            if {$fall_early ne "---"} {
                return [expr {($fall_early + $fall_late) / 2.0}]
            }
        }
    }
    return ""
}

# SPREAD
foreach group $groups {
    set members {}
    dict for {name entry} $sinks {
        lassign $entry pin clocks
        foreach clock $clocks {
            if {$clock in $group} {
                lappend members $name $pin $clocks
                break
            }
        }
    }
    set label [join $group +]
    if {![llength $members]} {
        lappend misses "$label has no sinks"
        continue
    }
    foreach corner $corners {
        set times {}
        set unclocked 0
        foreach {name pin clocks} $members {
            set time [latency $pin $group $corner]
            if {$time eq ""} {
                incr unclocked
            } else {
                lappend times $name $time
            }
        }
        set ranked [lsort -real -stride 2 -index 1 $times]
        set values [dict values $times]
        set low [lindex $ranked 1]
        set high [lindex $ranked end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        set verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit && !$unclocked ? "ok  " : "MISS"}]
        set line [format "%s %s %s %s: %d sinks, latency %.3f to %.3f ns, mean %.3f, skew %.3f (limits %.1f, %.1f)" \
                      $verdict $label $mode $corner_name($corner) [llength $values] $low $high $mean $skew \
                      $insertion_limit $skew_limit]
        puts $line
        puts "     earliest [lindex $ranked 0], latest [lindex $ranked end-1]"
        if {$unclocked} {
            puts "     $unclocked sinks without an arrival of $label"
        }
        if {$verdict eq "MISS"} {
            lappend misses $line
        }
    }
}

# SRAM CLOCK ORDER
# Where the block's settings ask for it, each SRAM's clock pin must arrive
# ahead of every register on its pins, through buffers, at every corner.
proc pin_registers {sram} {
    set registers {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]] || $depth > 8} continue
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $sram} continue
            if {[[$inst getMaster] isSequential]} {
                set pin [get_pins -quiet "[$inst getName]/CLK"]
                if {[llength $pin]} {
                    lappend registers [get_full_name $pin]
                }
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach through [$inst getITerms] {
                    if {$through ne $other && [$through getSigType] eq "SIGNAL" && [$through getNet] ne "NULL"} {
                        lappend pending [list [$through getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

if {[info exists env(CHECK_SRAM_ORDER)] && $env(CHECK_SRAM_ORDER)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_cells} continue
        set registers [pin_registers $inst]
        if {![llength $registers]} {
            lappend misses "[$inst getName] has no registers on its pins"
            continue
        }
        foreach corner $corners {
            set sram [latency [get_pins [$inst getName]/A_CLK] core_clk $corner]
            set times [lmap name $registers {latency [get_pins $name] core_clk $corner}]
            if {$sram eq "" || "" in $times} {
                lappend misses "[$inst getName] or a register on its pins has no core_clk arrival at $corner_name($corner)"
                continue
            }
            set earliest [tcl::mathfunc::min {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set verdict [expr {$sram < $earliest ? "ok  " : "MISS"}]
            set line [format "%s %s %s %s: clock pin %.3f ns, %d pin registers %.3f ns earliest, %.3f ns mean" \
                          $verdict [$inst getName] $mode $corner_name($corner) $sram [llength $times] $earliest $mean]
            puts $line
            if {$verdict eq "MISS"} {
                lappend misses $line
            }
        }
    }
}

if {[llength $misses]} {
    puts "check_clocks: FAIL, [llength $misses] misses"
    foreach miss $misses {
        puts "  $miss"
    }
    exit 1
}
puts "check_clocks: PASS"
