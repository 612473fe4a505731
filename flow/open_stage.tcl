source $env(BLOCK_SETTINGS)
source $env(SETUP_DIR)/kit.tcl
source $env(SETUP_DIR)/margins.tcl

# A stage that repairs hold names its corners first.
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $liberty(slow) {
        read_liberty $lib
    }
}
read_db $env(FLOW_DIR)/$previous.odb
read_sdc $env(SDC)
source $env(SETUP_DIR)/layer_rc.tcl
source $env(TOOL_HOOKS)/estimates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New buffers join no group, so the legalizer keeps them out of the regions,
# and one on a lane SRAM's output then lands beyond the far side of the SRAM.
# A buffer or inverter whose loads all lie in one group joins it, if its
# driver lies there too or is an SRAM. A chain of them behind an SRAM output joins the
# group of the loads at its end, and one in front of an SRAM input the group
# of its driver, or the group around its driver's pin band.
proc is_buffer {inst} {
    return [expr {[$inst getGroup] eq "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                lappend loads [$other getInst]
            }
        }
    }
    return $loads
}

# A tree of buffers that the placer or the repairs build inside a region
# joins no group, so the legalizer pushes every one of its buffers out to the
# region's edge, and each branch then runs from the edge to its loads and
# back. A tree whose driver and end loads all lie in one region joins it
# whole, and each of its buffers outside the region moves to the middle of
# its loads, deepest first.
proc tree_ends {root} {
    set tree {}
    set ends {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        if {[lsearch -exact $tree $inst] >= 0} continue
        lappend tree $inst
        foreach load [loads_of $inst] {
            if {[is_buffer $load]} {
                lappend pending $load
            } elseif {[[$load getMaster] isBlock]} {
                lappend ends BLOCK
            } else {
                lappend ends [$load getGroup]
            }
        }
    }
    return [list $tree [lsort -unique $ends]]
}

proc driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
    }
    return NULL
}

proc inside_region {group x y} {
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc nearest_in_region {group x y} {
    set best {}
    foreach box [[$group getRegion] getBoundaries] {
        set nx [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set ny [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
        }
    }
    return [lrange $best 1 2]
}

proc adopt_buffer_trees {} {
    set adopted 0
    set moved 0
    foreach root [$::block getInsts] {
        if {![is_buffer $root]} continue
        set driver [driver_of $root]
        if {$driver eq "NULL" || [is_buffer $driver] || [[$driver getMaster] isBlock]} continue
        set group [$driver getGroup]
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
        set input [lindex [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
        if {$input eq "" || [[$input getNet] getSigType] ne "SIGNAL"} continue
        lassign [tree_ends $root] tree ends
        if {$ends ne [list $group]} continue
        foreach inst $tree {
            $group addInst $inst
            incr adopted
        }
        foreach inst [lreverse $tree] {
            set box [$inst getBBox]
            if {[inside_region $group [$box xCenter] [$box yCenter]]} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach load [loads_of $inst] {
                set load_box [$load getBBox]
                set sum_x [expr {$sum_x + [$load_box xCenter]}]
                set sum_y [expr {$sum_y + [$load_box yCenter]}]
                incr count
            }
            if {!$count} continue
            lassign [nearest_in_region $group [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] x y
            $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            incr moved
        }
    }
    puts "adopt_buffer_trees: $adopted buffers joined the group of their tree, $moved moved into it"
}

# A tree that spans several regions, such as the reset tree across the lanes,
# joins none of them, so the legalizer pushes its buffers out of the regions
# and its branches crowd the channels where the regions meet. Each buffer
# that stands in the region where its whole branch ends joins it, a pin band
# counting as its lane. One outside joins it and moves in only where its
# driver stands in the region too: moving every one in lengthened the lanes'
# own paths by 0.2 ns.
proc adopt_subtrees {} {
    set ends_of {}
    proc subtree_ends {inst} {
        upvar ends_of ends_of
        set name [$inst getName]
        if {[dict exists $ends_of $name]} {
            return [dict get $ends_of $name]
        }
        dict set ends_of $name {}
        set ends {}
        foreach load [loads_of $inst] {
            if {[is_buffer $load]} {
                lappend ends {*}[subtree_ends $load]
                continue
            }
            set group [$load getGroup]
            if {$group eq "NULL"} {
                lappend ends NULL
                continue
            }
            set group_name [$group getName]
            if {[regexp {^(.*)_pins$} $group_name -> outer] && [$::block findGroup $outer] ne "NULL"} {
                set group_name $outer
            }
            lappend ends $group_name
        }
        set ends [lsort -unique $ends]
        dict set ends_of $name $ends
        return $ends
    }
    set adopted 0
    set moved 0
    foreach inst [$::block getInsts] {
        if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
        if {$input eq "" || [[$input getNet] getSigType] ne "SIGNAL"} continue
        set ends [subtree_ends $inst]
        if {[llength $ends] != 1 || $ends eq "NULL"} continue
        set group [$::block findGroup $ends]
        set box [$inst getBBox]
        if {[inside_region $group [$box xCenter] [$box yCenter]]} {
            $group addInst $inst
            incr adopted
            continue
        }
        set driver [driver_of $inst]
        if {$driver eq "NULL" || [set driver_group [$driver getGroup]] eq "NULL"} continue
        if {[regexp {^(.*)_pins$} [$driver_group getName] -> outer]} {
            set driver_group [$::block findGroup $outer]
        }
        if {$driver_group ne $group} continue
        set sum_x 0.0
        set sum_y 0.0
        set loads [loads_of $inst]
        foreach load $loads {
            set load_box [$load getBBox]
            set sum_x [expr {$sum_x + [$load_box xCenter]}]
            set sum_y [expr {$sum_y + [$load_box yCenter]}]
        }
        lassign [nearest_in_region $group [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]] x y
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $group addInst $inst
        incr adopted
        incr moved
    }
    puts "adopt_subtrees: $adopted buffers joined the region of their branch, $moved moved into it"
}

proc adopt_buffers {} {
    adopt_buffer_trees
    if {[info exists ::adopt_subtrees] && $::adopt_subtrees} {
        adopt_subtrees
    }
    set adopted 0
    foreach inst [$::block getInsts] {
        if {![is_buffer $inst]} continue
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} {
                    lappend drivers [[$other getInst] getGroup]
                }
            }
        }
        set group [lsort -unique [lmap load [loads_of $inst] {$load getGroup}]]
        if {[llength $group] == 1 && $group ne "NULL" && [lsearch -not -exact $drivers $group] < 0} {
            $group addInst $inst
            incr adopted
        }
    }
    foreach sram [$::block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        foreach start [loads_of $sram] {
            set chain {}
            set ends {}
            set pending [list $start]
            while {[llength $pending]} {
                set pending [lassign $pending inst]
                if {[is_buffer $inst] && [lsearch -exact $chain $inst] < 0} {
                    lappend chain $inst
                    lappend pending {*}[loads_of $inst]
                } elseif {![is_buffer $inst]} {
                    lappend ends [$inst getGroup]
                }
            }
            set group [lsort -unique $ends]
            if {[llength $chain] && [llength $group] == 1 && $group ne "NULL"} {
                foreach inst $chain {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
        foreach iterm [$sram getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"
                || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set chain {}
            set net [$iterm getNet]
            while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
                set buffer [$driver getInst]
                lappend chain $buffer
                foreach input [$buffer getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set net [$input getNet]
                    }
                }
            }
            if {![llength $chain] || $driver eq "NULL" || [set group [[$driver getInst] getGroup]] eq "NULL"} continue

            # Hold cells in front of an SRAM stay out of its pin band, which
            # would pass its planned density after the tree with them. In a
            # lane they join the lane around the band, elsewhere no group.
            if {[regexp {^(.*)_pins$} [$group getName] -> outer]} {
                set group [$::block findGroup $outer]
            }
            if {$group ne "NULL"} {
                foreach inst $chain {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
    }
    puts "adopt_buffers: $adopted buffers joined the group of their loads"
}

# Hold is padded with delay cells alone, which the other repairs may not use.
proc repair_hold {margin} {
    set buffers [get_lib_cells {*/sg13g2_buf_* */sg13g2_inv_*}]
    set_dont_use $buffers
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
    unset_dont_use $buffers
    set_dont_use $::dont_use_cells
    adopt_buffers
    detailed_placement
}

# repair_design also buffers every net into reset pins against crosstalk,
# which no limit asks for, and slows the reset tree by a nanosecond. The few
# slew and load misses that hold repair leaves, behind weak delay cells, get
# a strong buffer at the driver instead.
proc buffer_weak_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [llength [set pin [get_pins -quiet $name]]]} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }

    # A block may hold its SRAM inputs under a slew of its own, since the
    # estimate reads low on long nets behind delay cells.
    if {[info exists ::sram_input_slew]} {
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && [get_property $pin slew_max] > $::sram_input_slew} {
                    lappend nets [get_full_name $net]
                }
            }
        }
    }
    # Likewise its SRAM outputs under a load of its own, since sign-off's
    # extraction reads their wires some 20% above the estimate.
    if {[info exists ::sram_output_load]} {
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && [get_property $net capacitance] > $::sram_output_load} {
                    lappend nets [get_full_name $net]
                }
            }
        }
    }
    foreach net [lsort -unique $nets] {
        set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        set inst [sta::sta_to_db_inst [get_property $driver instance]]
        set box [$inst getBBox]

        # At an SRAM's corner the buffer would stand up to 900 um from the
        # output pin, so there it goes to the pin.
        if {[info exists ::sram_input_slew] && [[$inst getMaster] isBlock]} {
            set box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    }
    puts "buffer_weak_drivers: [llength [lsort -unique $nets]] nets"
    adopt_buffers
    detailed_placement
}

# Worst setup slack of every endpoint at the slow corner, one line each, for
# the stage losses.
proc write_endpoint_slack {file} {
    set slack {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set value [get_property $path slack]
        if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
            dict set slack $name $value
        }
    }
    set handle [open $file w]
    dict for {name value} $slack {
        puts $handle "$name $value"
    }
    close $handle
    puts "write_endpoint_slack: [dict size $slack] endpoints in $file"
}
