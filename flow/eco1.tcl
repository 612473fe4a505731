set previous final
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl
set eco_dir $env(ECO_FLOW_DIR)

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# QUERIES
# Registers keep their RTL names, with the suffix that synthesis adds. The
# database keeps the DEF's escapes before bus brackets.
proc register {name} {
    set prefix "[string map {[ \\[ ] \\]} $name]\$_"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: register $name matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco1: [$inst getName] has no output"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# FREE SITES
# The layout has no spare cells, so a new cell takes the place of fill cells
# in the row next to its loads. No other cell moves. A cell of a fenced unit
# stays inside its fence, any other cell outside every fence.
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

proc site_allowed {group x y} {
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        return [inside_region $group $x $y]
    }
    return [expr {![inside_any_region $x $y]}]
}

# Sites under other nets' Metal1 and Metal2 wiring are left out, since the
# router would move that wiring to reach the new pins.
set wired {}
set handle [open $env(ECO_WIRED_SITES)]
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

# Sites left out for one cell, in microns. Routed from its first site, the
# lane 0 capture gate's input moved a core_clk leaf wire by one track.
set avoid_sites {
    eco1_u_canceller_lanes_0_lane_readback_capture {{897.60 548.10}}
}
set avoid {}
dict for {name sites} $avoid_sites {
    foreach site $sites {
        dict lappend avoid $name [list [expr {round([lindex $site 0] * $dbu)}] [expr {round([lindex $site 1] * $dbu)}]]
    }
}

proc place_in_fill {inst x y group} {
    set width [[$inst getMaster] getWidth]
    set avoided [expr {[dict exists $::avoid [$inst getName]] ? [dict get $::avoid [$inst getName]] : {}}]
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
                    if {[lsearch -exact $avoided [list $cell_x $row]] >= 0} continue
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
        error "eco1: no free sites for [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $best distance row cell_x

    # The fill cells under the new cell go, and fill is placed again at the end.
    set kept {}
    set orient R0
    foreach fill [dict get $::fill_spans $row] {
        lassign $fill fill_x fill_end fill_inst
        if {$fill_end > $cell_x && $fill_x < $cell_x + $width} {
            set orient [$fill_inst getOrient]
            lappend ::removed_fill [$fill_inst getName]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    dict set ::fill_spans $row $kept
    $inst setOrient $orient
    $inst setLocation $cell_x $row
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lappend ::placed [list [$inst getName] [expr {$cell_x / double($::dbu)}] [expr {$row / double($::dbu)}] \
                          [expr {$distance / double($::dbu)}]]
}

# NEW CELLS
# Each new gate is named after the register or net it serves, and each new
# net after its gate.
set added {}
set touched_nets {}
set removed_fill {}
set placed {}

proc new_gate {name master inputs near} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_y]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend ::touched_nets $net
    }
    [output_of $inst] connect $output
    lappend ::touched_nets $output
    lappend ::added $inst
    set box [$near getBBox]
    place_in_fill $inst [$box xCenter] [$box yCenter] [$near getGroup]
    return $output
}

# A gate in front of a register's D pin, fed by the D pin's old net.
proc gate_register {register master pin_of_old_net inputs} {
    set d_pin [$register findITerm D]
    set old [$d_pin getNet]
    dict set inputs $pin_of_old_net $old
    set name eco1_[regsub -all {[^A-Za-z0-9]+} [string range [$register getName] 0 [string first {$_} [$register getName]]-1] _]
    set output [new_gate $name $master $inputs $register]
    $d_pin disconnect
    $d_pin connect $output
    lappend ::touched_nets $old
    return $output
}

global_route -start_incremental

# REGISTER FILE
# An answer is taken only when neither the write nor the request that it
# sends out is in flight: rb_answer = rb_done && !rb_request && !write_readback.
# rb_done is the net that joins the canceller's and the equalizer's answers,
# and write_readback the D input of rb_request.
set rb_request [register u_regs.rb_request]
set write_readback [pin_net $rb_request D]

# rb_request already drives four loads, and the change adds seven, past the
# library's fanout limit of 8, so the new ones hang on a buffer of their own.
set rb_request_q [new_gate eco1_rb_request_buffer sg13g2_buf_2 [dict create A [pin_net $rb_request Q]] $rb_request]
set lane_answer [pin_net [register u_canceller.rb_done] Q]
set equalizer_answer [pin_net [register u_equalizer.readback_2] Q]

# The lane answer reaches that gate through a few buffers and inverters.
set reached {}
set pending [list $lane_answer]
for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lappend reached $inst
            if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                lappend next [[output_of $inst] getNet]
            }
        }
    }
    set pending $next
}
set rb_done {}
foreach iterm [$equalizer_answer getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $reached $inst] >= 0} {
        lappend rb_done [[output_of $inst] getNet]
    }
}
if {[llength $rb_done] != 1} {
    error "eco1: [llength $rb_done] gates join the lane and equalizer answers"
}
set rb_done [lindex $rb_done 0]
puts "eco1: rb_done is [$rb_done getName]"

set loads [lmap iterm [$rb_done getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set near [[lindex $loads 0] getInst]
set quiet [new_gate eco1_rb_quiet sg13g2_nor2_1 [dict create A $rb_request_q B $write_readback] $near]
set rb_answer [new_gate eco1_rb_answer sg13g2_and2_1 [dict create A $rb_done B $quiet] $near]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $rb_answer
}
lappend touched_nets $rb_done

# CANCELLER
# rb_done <= readback_answer && !rb_request && !(|readback_request)
set lane_requests {}
for {set lane 0} {$lane < 3} {incr lane} {
    lappend lane_requests [pin_net [register u_canceller.readback_request\[$lane\]] Q]
}
set canceller_done [register u_canceller.rb_done]
set readback_answer [pin_net $canceller_done D]
set requests_quiet [new_gate eco1_requests_quiet sg13g2_nor4_1 \
    [dict create A $rb_request_q B [lindex $lane_requests 0] C [lindex $lane_requests 1] D [lindex $lane_requests 2]] \
    $canceller_done]
gate_register $canceller_done sg13g2_and2_1 A [dict create B $requests_quiet]

# A dropped answer keeps the target: readback_target is cleared only on
# readback_answer && !(|readback_request), so it holds where
# hold = readback_answer & (|readback_request) & !rb_request, and then
# target' = target_next | (hold & target).
set lanes_idle [new_gate eco1_lane_requests_idle sg13g2_nor3_1 \
    [dict create A [lindex $lane_requests 0] B [lindex $lane_requests 1] C [lindex $lane_requests 2]] $canceller_done]
set lane_request_only [new_gate eco1_lane_request_only sg13g2_nor2_1 [dict create A $lanes_idle B $rb_request_q] \
    $canceller_done]
set target_hold [new_gate eco1_target_hold sg13g2_and2_1 [dict create A $readback_answer B $lane_request_only] \
    $canceller_done]
for {set lane 0} {$lane < 3} {incr lane} {
    set target [register u_canceller.readback_target\[$lane\]]
    gate_register $target sg13g2_a21o_1 B1 [dict create A1 $target_hold A2 [pin_net $target Q]]
}

# LANES
# readback_access <= readback_issue && !readback_request
# readback_capture <= readback_access && !readback_request
for {set lane 0} {$lane < 3} {incr lane} {
    set request [lindex $lane_requests $lane]
    gate_register [register u_canceller.lanes\[$lane\].lane.readback_access] sg13g2_nor2b_1 B_N [dict create A $request]
    gate_register [register u_canceller.lanes\[$lane\].lane.readback_capture] sg13g2_nor2b_1 B_N [dict create A $request]
}

# EQUALIZER
# readback_1 <= (readback_lower | readback_upper) & ~rb_request
# readback_2 <= readback_1 & ~rb_request
gate_register [register u_equalizer.readback_1] sg13g2_nor2b_1 B_N [dict create A $rb_request_q]
gate_register [register u_equalizer.readback_2] sg13g2_nor2b_1 B_N [dict create A $rb_request_q]

# A request of another memory clears readback_pending:
# pending' = pending_next & ~(rb_request & ~(memory == 4'b100x)).
set pending [register u_equalizer.readback_pending]
set memory {}
for {set bit 1} {$bit < 4} {incr bit} {
    lappend memory [pin_net [register u_regs.rb_memory\[$bit\]] Q]
}
set low_bits_clear [new_gate eco1_eq_low_clear sg13g2_nor2_1 [dict create A [lindex $memory 0] B [lindex $memory 1]] $pending]
set other_memory [new_gate eco1_eq_other sg13g2_nand2_1 [dict create A [lindex $memory 2] B $low_bits_clear] $pending]
set keep_pending [new_gate eco1_eq_keep sg13g2_nand2_1 [dict create A $rb_request_q B $other_memory] $pending]
gate_register $pending sg13g2_and2_1 A [dict create B $keep_pending]

# FANOUT
# No touched net may pass the library's limit of 8 loads.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads > 8} {
        error "eco1: [$net getName] drives $loads loads, over the limit of 8"
    }
}

# POWER AND WIRES
global_connect
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
check_placement

# REPORT OF THE EDIT
set handle [open $eco_dir/eco1.changes w]
foreach entry $placed {
    lassign $entry name x y distance
    set inst [$block findInst $name]
    puts $handle [format "added %s %s at (%.2f, %.2f), %.1f um from its load" \
                      $name [[$inst getMaster] getName] $x $y $distance]
}
foreach name $removed_fill {
    puts $handle "fill_removed $name"
}
foreach net $touched_nets {
    puts $handle "net [$net getName]"
}
close $handle
puts "eco1: [llength $added] cells added, [llength $removed_fill] fill cells removed, [llength $touched_nets] nets touched"

# DETAILED ROUTE
# Only the touched nets are routed. The router may move any other wire to
# make way, so every other net is held with dont_touch for this step.
set_dont_touch [get_nets *]
foreach net $touched_nets {
    unset_dont_touch [get_nets [$net getName]]
}
detailed_route -output_drc $eco_dir/eco1.drc.rpt -verbose 1
unset_dont_touch [get_nets *]

# FILL
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $eco_dir/eco1.drc.rpt
check_antennas -report_file $eco_dir/eco1.antenna.rpt

# CHECKPOINT
write_db $eco_dir/eco1.odb
write_def $eco_dir/eco1.def
write_verilog -remove_cells $fill_cells $eco_dir/eco1.v
