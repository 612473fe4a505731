set previous 3_pdn
source flow/open_stage.tcl
set reports $env(FLOW_DIR)/4_place

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Stitched by location on the first global placement, ahead of the repairs,
# so that scan_en and the chain nets get their buffers below.
source flow/scan_stitch.tcl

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
