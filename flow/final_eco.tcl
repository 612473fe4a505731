# ECO ON THE ROUTED LAYOUT
# Sourced by the final stage when slew_list.tcl found nets over their slew
# limit, or hold_list.tcl register data pins under zero hold slack, on the
# kit's extraction, or antenna_list.tcl pins that break an antenna rule. Each
# such net keeps its loads and its name, and gets a strong buffer at its
# driver: the driver now drives a short new net into the buffer, and the
# buffer the old net. Each such data pin gets a delay cell in front of it, on
# a new net, as the global-route stage gives the ingress synchronizers' first
# stages. Each such antenna pin gets the block's antenna diode on its net,
# as near the pin as fill allows. A new cell takes the place of fill cells
# near the cell or pin it serves, in that cell's fence or outside every fence
# (a diode: in any, and it joins the fence of its site), and off the rows that other nets'
# Metal1 and Metal2 wiring covers. Only the touched nets are routed again;
# every other wire is held.
set slew_buffer sg13g2_buf_8
set hold_cell sg13g2_dlygate4sd2_1

proc read_lines {path} {
    set lines {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    close $handle
    return $lines
}
set slew_nets [read_lines $env(SLEW_NETS)]
set hold_pins [concat {*}[lmap path $env(HOLD_PINS) {read_lines $path}]]
set antenna_pins [read_lines $env(ANTENNA_PINS)]

# FREE SITES
set fill_spans {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend fill_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row fills} $fill_spans {
    dict set fill_spans $row [lsort -integer -index 0 $fills]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc inside_any_region {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# The fence whose region holds a point, or none.
proc group_at {x y} {
    foreach group [$::block getGroups] {
        if {[$group getRegion] ne "NULL" && [inside_region $group $x $y]} {
            return $group
        }
    }
    return "NULL"
}

proc site_allowed {group x y} {
    if {$group eq "ANY"} {
        return 1
    }
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        return [inside_region $group $x $y]
    }
    return [expr {![inside_any_region $x $y]}]
}

set wired {}
set handle [open $env(SLEW_WIRED_SITES)]
while {[gets $handle line] >= 0} {
    set spans [lassign $line row]
    set lows {}
    set highs {}
    foreach {low high} $spans {
        lappend lows $low
        lappend highs $high
    }
    dict set wired $row [list $lows $highs]
}
close $handle

proc wired_over {row low high} {
    if {![dict exists $::wired $row]} {
        return 0
    }
    lassign [dict get $::wired $row] lows highs
    set index [lsearch -bisect -integer $lows [expr {$high - 1}]]
    return [expr {$index >= 0 && [lindex $highs $index] > $low}]
}

proc place_in_fill {inst x y group} {
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row fills} $::fill_spans {
        if {abs($row - $y) > 12 * $::row_height} continue
        set start {}
        set previous_end {}
        foreach fill [concat $fills [list {{} {} {}}]] {
            lassign $fill fill_x fill_end fill_inst
            if {$start ne "" && ($fill_x eq "" || $fill_x != $previous_end)} {
                for {set cell_x $start} {$cell_x + $width <= $previous_end} {incr cell_x $::site_width} {
                    set distance [expr {abs($cell_x + $width / 2 - $x) + abs($row - $y)}]
                    if {[llength $best] && $distance >= [lindex $best 0]} continue
                    if {[wired_over $row $cell_x [expr {$cell_x + $width}]]} continue
                    if {![site_allowed $group [expr {$cell_x + $width / 2}] [expr {$row + $::row_height / 2}]]} continue
                    set best [list $distance $row $cell_x]
                }
                set start {}
            }
            if {$fill_x eq ""} break
            if {$start eq ""} {
                set start $fill_x
            }
            set previous_end $fill_end
        }
    }
    if {![llength $best]} {
        error "final_eco: no free sites for [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $best distance row cell_x
    set kept {}
    set orient R0
    foreach fill [dict get $::fill_spans $row] {
        lassign $fill fill_x fill_end fill_inst
        if {$fill_end > $cell_x && $fill_x < $cell_x + $width} {
            set orient [$fill_inst getOrient]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    dict set ::fill_spans $row $kept
    $inst setOrient $orient
    $inst setLocation $cell_x $row
    $inst setPlacementStatus PLACED
    if {$group eq "ANY"} {
        # a diode joins the fence of the site it takes
        set group [group_at [expr {$cell_x + $width / 2}] [expr {$row + $::row_height / 2}]]
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return [expr {$distance / double($::dbu)}]
}

# BUFFERS
global_route -start_incremental
set touched_nets {}
set number 0
foreach name $slew_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "final_eco: net $name is not in the layout"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "final_eco: net $name has no cell driver"
    }
    set driver_inst [$driver getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer] slew_eco_$number]
    set feed [odb::dbNet_create $block slew_eco_${number}_a]
    set distance 0
    $driver disconnect
    $driver connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    set box [$driver_inst getBBox]
    set distance [place_in_fill $buffer [$box xCenter] [$box yCenter] [$driver_inst getGroup]]
    puts [format "final_eco: %s on net %s behind %s (%s), %.1f um from it" [$buffer getName] $name \
              [$driver_inst getName] [[$driver_inst getMaster] getName] $distance]
    lappend touched_nets $net $feed
    incr number
}
set delays 0
foreach name [lsort -unique $hold_pins] {
    if {![regexp {^(.*)/D$} $name -> inst_name]} {
        error "final_eco: $name is no data pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "final_eco: register $inst_name is not in the layout"
    }
    set pin [$inst findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "final_eco: $name is not connected"
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] hold_eco_$delays]
    set fed [odb::dbNet_create $block hold_eco_${delays}_x]
    $pin disconnect
    $pin connect $fed
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $fed
    set box [$inst getBBox]
    set distance [place_in_fill $cell [$box xCenter] [$box yCenter] [$inst getGroup]]
    puts [format "final_eco: %s (%s) in front of %s, %.1f um from it" [$cell getName] $hold_cell $name $distance]
    lappend touched_nets $net $fed
    incr delays
}
set diodes 0
foreach name [lsort -unique $antenna_pins] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        error "final_eco: $name is no pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "final_eco: instance $inst_name is not in the layout"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "final_eco: $name is not a connected pin"
    }
    set net [$pin getNet]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] antenna_eco_$diodes]
    [$diode findITerm A] connect $net
    set box [$pin getBBox]
    set distance [place_in_fill $diode [$box xCenter] [$box yCenter] ANY]
    set group [$diode getGroup]
    puts [format "final_eco: %s (%s) on net %s at %s, %.1f um from it, %s" [$diode getName] $antenna_cell \
              [$net getName] $name $distance [expr {$group eq "NULL" ? "outside every fence" : "in [$group getName]"}]]
    lappend touched_nets $net
    incr diodes
}
global_connect
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
check_placement

# DETAILED ROUTE OF THE TOUCHED NETS
set_dont_touch [get_nets *]
foreach net $touched_nets {
    unset_dont_touch [get_nets [$net getName]]
}
detailed_route -output_drc $env(FLOW_DIR)/final_eco.drc.rpt -verbose 1
unset_dont_touch [get_nets *]

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $env(FLOW_DIR)/final_eco.drc.rpt
check_antennas -report_file $env(FLOW_DIR)/final_eco.antenna.rpt
puts "final_eco: $number buffers, $delays delay cells, $diodes antenna diodes, [llength [lsort -unique $touched_nets]] nets routed again"
