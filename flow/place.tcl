set previous 3_pdn
source flow/open_stage.tcl
set reports $env(FLOW_DIR)/4_place

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Timing-driven placement may buffer a long net, and a buffer behind a
# synchronizer's first stage breaks the pair that the scan stitching below
# shifts straight through, so the first stages' outputs are held for it.
set held_nets {}
foreach inst [$block getInsts] {
    if {[string match *first_stage* [$inst getName]] && [set q [$inst findITerm Q]] ne "NULL"
        && [$q getNet] ne "NULL"} {
        lappend held_nets [$q getNet]
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
global_placement -timing_driven -routability_driven -density $place_density
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "place: [llength $held_nets] synchronizer first stages held through global placement"

# SCAN CHAINS
# Stitched by location on the first global placement, ahead of the repairs,
# so that scan_en and the chain nets get their buffers below.
source flow/scan_stitch.tcl

# TIE CELLS
# Synthesis ties the reset pins of the flops without a reset to one cell and
# buffers that net into trees of weak cells, whose slew sign-off checks while
# the flow's timer, which skips constant nets, does not. Each buffer or
# inverter that a tie cell drives goes, its loads move to a tie net of the
# value they had, and every load then gets a tie cell of its own.
proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [expr {[[$driver getMTerm] getName] eq "L_HI"}]
}

set constant_net(1) ""
set constant_net(0) ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [set value [tie_value [$iterm getNet]]] ne ""} {
            set constant_net($value) [$iterm getNet]
        }
    }
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master kind] || [$inst isDoNotTouch]} continue
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL" || [set value [tie_value [$input getNet]]] eq ""} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} continue
        if {[string match *inv* $master]} {
            set value [expr {!$value}]
        }
        if {$constant_net($value) eq ""} continue
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {$load ne $output} {
                    $load disconnect
                    $load connect $constant_net($value)
                }
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "tie cells: $removed buffers and inverters on tie nets removed"
repair_tie_fanout -separation 1.0

# PORT BUFFERS
# Each switching port gets a buffer of its own, which the repairs keep.
buffer_ports

# REPAIR AND LEGALIZE
# The test controls are freed for the electrical repair alone, because a net
# held constant keeps all its loads and scan_en reaches every scan flop. The
# timing repair after it works in func again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
adopt_buffers
detailed_placement
estimate_parasitics -placement
write_endpoint_slack $reports.start.slack
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports.start.paths.rpt
repair_timing -setup -setup_margin $margin(place,setup)
adopt_buffers
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports.worst.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
write_endpoint_slack $reports.end.slack

# Each region's density counts every cell whose middle lies in it, over the
# room that its rows leave.
set lines {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box $boxes {
            set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
            set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + double($width) * $height}]
            }
        }
    }
    set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
    lappend lines [format "%s %.3f" [$region getName] $density]
    puts [format "place: region %s density %.1f%%" [$region getName] [expr {100 * $density}]]
    if {$density > $region_density_limit} {
        puts "place: region [$region getName] is over [expr {100 * $region_density_limit}]%"
    }
}
set handle [open $reports.regions.rpt w]
puts $handle [join $lines \n]
close $handle

# CHECKPOINT
write_db $env(FLOW_DIR)/4_place.odb
write_def $env(FLOW_DIR)/4_place.def
write_verilog $env(FLOW_DIR)/4_place.v
