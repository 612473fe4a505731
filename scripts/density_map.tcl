# Cell density of a placed or routed layout, by area of the floorplan.
#
# Reads $FLOW_DIR/$DENSITY_STAGE.odb and writes $DENSITY_REPORT: the density
# of every region and pin band, of the unfenced areas named below, and a map
# of tiles of $DENSITY_TILE um. Density is the area of the standard cells
# whose middle lies in an area, fill cells left out, over the area's rows
# that no SRAM or halo covers. Unfenced cells are counted once, in the first
# named area that holds their middle.
set previous $env(DENSITY_STAGE)
source flow/open_stage.tcl

set tile [expr {round($env(DENSITY_TILE) * $dbu)}]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]

# Blocked boxes: each SRAM with its halo.
set blocked {}
set ffts {}
set delays {}
set lane_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set h [expr {round($halo * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
                         [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]]
    foreach role {delay fft} {
        if {[string match $sram_pattern($role) [$inst getName]]} {
            lappend ${role}s [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

# Free area of a box: core rows less the blocked boxes (halos may overlap
# between SRAMs that stand closer than two halos; their overlap is small and
# counted once as blocked).
proc free_area {box} {
    global cx0 cy0 cx1 cy1 blocked
    set box [list [expr {max([lindex $box 0], $cx0)}] [expr {max([lindex $box 1], $cy0)}] \
                 [expr {min([lindex $box 2], $cx1)}] [expr {min([lindex $box 3], $cy1)}]]
    set area [overlap $box $box]
    set parts {}
    foreach b $blocked {
        set clipped [list [expr {max([lindex $b 0], [lindex $box 0])}] [expr {max([lindex $b 1], [lindex $box 1])}] \
                         [expr {min([lindex $b 2], [lindex $box 2])}] [expr {min([lindex $b 3], [lindex $box 3])}]]
        if {[overlap $clipped $clipped] <= 0} continue
        set area [expr {$area - [overlap $clipped $clipped]}]
        foreach p $parts {
            set area [expr {$area + [overlap $clipped $p]}]
        }
        lappend parts $clipped
    }
    return [expr {max($area, 0.0)}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Regions and their boxes.
set areas {}
foreach region [$block getRegions] {
    set boxes [lmap b [$region getBoundaries] {list [$b xMin] [$b yMin] [$b xMax] [$b yMax]}]
    lappend areas [list [$region getName] $boxes]
}

# Unfenced areas, from the SRAMs' places: the lane rows' top is the highest
# lane region edge; the front-end area lies above it, west of the FFT column
# and under the delay SRAM's halo; the stack area above it from the FFT
# column east; the west column west of the lane regions.
set lane_top $cy0
set lane_west $cx1
foreach region [$block getRegions] {
    if {![regexp {^lane\d+$} [$region getName]]} continue
    foreach b [$region getBoundaries] {
        set lane_top [expr {max($lane_top, [$b yMax])}]
        set lane_west [expr {min($lane_west, [$b xMin])}]
    }
}
set fft_west [tcl::mathfunc::min {*}[lmap b $ffts {lindex $b 0}]]
set h [expr {round($halo * $dbu)}]
set named [list \
    [list front_end [list [list $cx0 $lane_top [expr {$fft_west - $h}] $cy1]]] \
    [list stack [list [list [expr {$fft_west - $h}] $lane_top $cx1 $cy1]]] \
    [list west_column [list [list $cx0 $cy0 $lane_west $lane_top]]] \
    [list lane_rows_unfenced [list [list $lane_west $cy0 $cx1 $lane_top]]]]

# Cells.
foreach entry [concat $areas $named] {
    set cells([lindex $entry 0]) 0.0
    set count([lindex $entry 0]) 0
}
set nx [expr {($cx1 - $cx0 + $tile - 1) / $tile}]
set ny [expr {($cy1 - $cy0 + $tile - 1) / $tile}]
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set tile_cells($i,$j) 0.0
    }
}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set a [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $a}]
    set i [expr {min(($x - $cx0) / $tile, $nx - 1)}]
    set j [expr {min(($y - $cy0) / $tile, $ny - 1)}]
    set tile_cells($i,$j) [expr {$tile_cells($i,$j) + $a}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set name [[$group getRegion] getName]
        set cells($name) [expr {$cells($name) + $a}]
        incr count($name)
        continue
    }
    foreach entry $named {
        lassign $entry name boxes
        if {[inside $x $y [lindex $boxes 0]]} {
            set cells($name) [expr {$cells($name) + $a}]
            incr count($name)
            break
        }
    }
}

set um2 [expr {double($dbu) * $dbu}]
set handle [open $env(DENSITY_REPORT) w]
puts $handle "# density of $previous: cell area over free area (rows less SRAMs and halos), fill cells left out"
puts $handle [format "core %.2f x %.2f um, cells %.0f um2" [expr {($cx1 - $cx0) / double($dbu)}] \
                  [expr {($cy1 - $cy0) / double($dbu)}] [expr {$total / $um2}]]
puts $handle "area cells cell_um2 free_um2 density"
# Fenced regions count their own boxes; a pin band inside a lane region is
# carved out of it, so no area is counted twice.
foreach entry $areas {
    lassign $entry name boxes
    set free 0.0
    foreach b $boxes {
        set free [expr {$free + [free_area $b]}]
    }
    puts $handle [format "%s %d %.0f %.0f %.3f" $name $count($name) [expr {$cells($name) / $um2}] [expr {$free / $um2}] \
                      [expr {$free > 0 ? $cells($name) / $free : 0}]]
}
# Unfenced areas: their free area less the regions inside them.
foreach entry $named {
    lassign $entry name boxes
    set box [lindex $boxes 0]
    set free [free_area $box]
    foreach region_entry $areas {
        foreach b [lindex $region_entry 1] {
            set clipped [list [expr {max([lindex $b 0], [lindex $box 0])}] [expr {max([lindex $b 1], [lindex $box 1])}] \
                             [expr {min([lindex $b 2], [lindex $box 2])}] [expr {min([lindex $b 3], [lindex $box 3])}]]
            if {[overlap $clipped $clipped] > 0} {
                set free [expr {$free - [free_area $clipped]}]
            }
        }
    }
    puts $handle [format "%s %d %.0f %.0f %.3f" unfenced_$name $count($name) [expr {$cells($name) / $um2}] \
                      [expr {$free / $um2}] [expr {$free > 0 ? $cells($name) / $free : 0}]]
}
# Map: north row first, one figure a tile, the density in tenths (9 for 90%
# and over), '#' for a tile that SRAMs and halos cover to over nine tenths.
puts $handle "map of [expr {$tile / $dbu}] um tiles, north first: density in tenths, # under SRAMs"
for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $nx} {incr i} {
        set box [list [expr {$cx0 + $i * $tile}] [expr {$cy0 + $j * $tile}] \
                     [expr {min($cx0 + ($i + 1) * $tile, $cx1)}] [expr {min($cy0 + ($j + 1) * $tile, $cy1)}]]
        set whole [overlap $box $box]
        set free [free_area $box]
        if {$free < 0.1 * $whole} {
            append line "#"
        } else {
            append line [expr {min(9, int(10.0 * $tile_cells($i,$j) / $free))}]
        }
    }
    puts $handle $line
}
close $handle
puts "density: written $env(DENSITY_REPORT)"
