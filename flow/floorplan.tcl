source $env(BLOCK_SETTINGS)
source $env(SETUP_DIR)/kit.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $top
read_sdc $env(SDC)
source $env(SETUP_DIR)/layer_rc.tcl
source $env(TOOL_HOOKS)/estimates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# SRAMS BY ROLE
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
proc index_of {inst} {
    regexp {(\d+)[^0-9]*$} [regsub -all {_macro|_sram} [$inst getName] {}] -> index
    return [expr {[info exists index] ? $index : 0}]
}
foreach role {delay fft equalizer lane} {
    set found($role) {}
    foreach inst $srams {
        if {[string match $sram_pattern($role) [$inst getName]]} {
            lappend found($role) $inst
        }
    }
    set found($role) [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $found($role)]
    puts "floorplan: $role SRAMs: [lmap inst $found($role) {$inst getName}]"
}
set num_lanes [llength $found(lane)]
if {[llength $found(delay)] != 1 || [llength $found(fft)] != 4 || [llength $found(equalizer)] != 2 || $num_lanes < 2} {
    error "floorplan: expected 1 delay, 4 FFT, 2 equalizer and 2 to 5 lane SRAMs"
}
if {[llength $srams] != 7 + $num_lanes} {
    error "floorplan: [llength $srams] SRAMs, of which [expr {7 + $num_lanes}] have a role"
}

# The equalizer SRAMs sort lower before upper by name.
if {![string match *lower* [[lindex $found(equalizer) 0] getName]]} {
    set found(equalizer) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found(equalizer)]
}

# CELL AREA
# Each lane's cells share the path of its SRAM down to the lane instance.
set cell_area 0.0
set macro_area 0.0
foreach l [lsearch -all $found(lane) *] {
    regexp {^(.*lane[^.]*)\.} [[lindex $found(lane) $l] getName] -> lane_path($l)
    set lane_area($l) 0.0
    set lane_insts($l) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach l [array names lane_path] {
        if {[string first "$lane_path($l)." [$inst getName]] == 0} {
            set lane_area($l) [expr {$lane_area($l) + $area}]
            lappend lane_insts($l) $inst
            break
        }
    }
}
puts [format "floorplan: cell area %.0f um2, SRAM area %.0f um2" $cell_area $macro_area]

# CORE SIZE
# The core holds the cells grown by the tree and repairs plus the SRAMs at the
# target utilization. The die, margins included, is a 3:2 rectangle to within
# one site, so the core's own ratio follows from the margins. The core grows
# by rows where the SRAM stack and the row of lanes do not fit one above the
# other. The lanes take all the height that the stack leaves.
set big [[lindex $found(delay) 0] getMaster]
set big_width [um [$big getWidth]]
set big_height [um [$big getHeight]]
set small [[lindex $found(lane) 0] getMaster]
set small_width [um [$small getWidth]]
set small_height [um [$small getHeight]]
foreach lib [[ord::get_db] getLibs] {
    if {[set found_site [$lib findSite $site]] ne "NULL"} {
        set row_height [um [$found_site getHeight]]
        set site_width [um [$found_site getWidth]]
    }
}

set lane_max 0.0
foreach l [array names lane_area] {
    set lane_max [expr {max($lane_max, $lane_area($l))}]
}
set lane_room [expr {$lane_max * (1 + $growth) / $lane_density + ($small_width + 2 * $halo) * ($small_height + $halo)}]
set stack [expr {3 * $big_height + $pin_channel + $back_gap + $equalizer_channel + $error_channel}]
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
lassign $core_margin margin_x margin_y
set per_row [expr {($num_lanes + $lane_rows - 1) / $lane_rows}]

# A block whose lanes reach past the stack's foot takes the outline from its
# area alone, and the lanes take what the stack leaves.
if {![info exists lanes_set_height]} {
    set lanes_set_height 1
}
if {![info exists west_lane_reach]} {
    set west_lane_reach 0.0
}
if {![info exists equalizer_reach]} {
    set equalizer_reach 0.0
}
set rows [expr {int(sqrt($core_area / $aspect) / $row_height)}]
if {!$lanes_set_height} {
    # The margins make the core wider than 3:2, so the fewest rows lie below.
    set rows [expr {$rows - 20}]
}
while 1 {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
    set core_width [expr {$die_width - 2 * $margin_x}]
    set region_width [expr {($core_width - $error_column) / $per_row}]
    if {$core_width * $core_height >= $core_area
        && (!$lanes_set_height || $stack + $lane_rows * $lane_room / $region_width <= $core_height)
        && $region_width >= $small_width + $halo + $lane_gap
        && $core_width >= 3 * $big_width + 2 * $halo + $register_gap} {
        break
    }
    incr rows
}

# DIE BOUND
# Where the row count that holds the planned area gives a die over the
# specification's bound, the largest row count within it is kept, as long as its
# planned utilization stays within planned_utilization_max (0.3 points over the
# target unless the block names its own).
if {[info exists die_area_max] && $die_width * $die_height > $die_area_max} {
    set over [format "%.2f x %.2f um" $die_width $die_height]
    while {$die_width * $die_height > $die_area_max} {
        incr rows -1
        set core_height [expr {$rows * $row_height}]
        set die_height [expr {$core_height + 2 * $margin_y}]
        set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
        set core_width [expr {$die_width - 2 * $margin_x}]
    }
    set region_width [expr {($core_width - $error_column) / $per_row}]
    set planned [expr {($cell_area * (1 + $growth) + $macro_area) / ($core_width * $core_height)}]
    if {![info exists planned_utilization_max]} {
        set planned_utilization_max [expr {$utilization + 0.003}]
    }
    if {$planned > $planned_utilization_max} {
        error [format "floorplan: die %s is over %.0f um2, and %d rows plan %.2f%%" \
                   $over $die_area_max $rows [expr {100 * $planned}]]
    }
    puts [format "floorplan: die %s is over %.0f um2, so the core keeps %d rows" $over $die_area_max $rows]
}
set region_height [expr {floor(($core_height - $stack) / $lane_rows / $row_height) * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.2f mm2), planned utilization %.1f%%" \
          $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
          [expr {100 * ($cell_area * (1 + $growth) + $macro_area) / ($core_width * $core_height)}]]

# LANE COLUMNS
# The west column's lanes may reach west_lane_reach above the others, into
# the front end under DLY. The column is then narrower by as much as keeps
# every lane's area the same.
for {set column 0} {$column < $per_row} {incr column} {
    set column_height($column) $region_height
    set column_left($column) [snap [expr {$error_column + $column * $region_width}] $site_width]
    set column_right($column) [snap [expr {$error_column + ($column + 1) * $region_width}] $site_width]
}
if {$west_lane_reach > 0} {
    set column_height(0) [expr {$region_height + floor($west_lane_reach / $lane_rows / $row_height) * $row_height}]
    set share [expr {$region_height / ($region_height + ($per_row - 1) * $column_height(0))}]
    set west_width [expr {$per_row * $region_width * $share}]
    set column_right(0) [snap [expr {$error_column + $west_width}] $site_width]
    for {set column 1} {$column < $per_row} {incr column} {
        set width [expr {($core_width - $error_column - $west_width) / ($per_row - 1)}]
        set column_left($column) [snap [expr {$error_column + $west_width + ($column - 1) * $width}] $site_width]
        set column_right($column) [snap [expr {$error_column + $west_width + $column * $width}] $site_width]
    }
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(SETUP_DIR)/tracks.tcl

# SRAM PLACEMENT
# R0 faces the pins south, MX north. x goes on the site grid and y on the rows.
proc put {inst x y orientation} {
    set x [expr {$::margin_x + [snap $x $::site_width]}]
    set y [expr {$::margin_y + [snap $y $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo_dbu [expr {round($::halo * $::dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set top_row [expr {$core_height - $big_height}]
set fft_east [expr {$core_width - $big_width}]
set fft_west [expr {$fft_east - 2 * $halo - $big_width}]
set mirrored_row [expr {$top_row - $pin_channel - $big_height}]
set equalizer_row [expr {$mirrored_row - $back_gap - $big_height}]

put [lindex $found(delay) 0] 0 $top_row R0
put [lindex $found(fft) 0] $fft_west $top_row R0
put [lindex $found(fft) 1] $fft_east $top_row R0
put [lindex $found(fft) 2] $fft_west $mirrored_row MX
put [lindex $found(fft) 3] $fft_east $mirrored_row MX
put [lindex $found(equalizer) 0] $fft_west $equalizer_row R0
put [lindex $found(equalizer) 1] $fft_east $equalizer_row R0

# LANE SRAMS
# With one row, the lanes run along the south edge in chain order from west
# to east. Lane 0 then lies under the neighbors that feed it the replicas, and
# the last lane, which the error unit reads and writes back, under the
# equalizer and next to the FFT that takes the cancelled samples. Of the wide
# buses only the received samples cross the die, from the delay SRAM. Each
# SRAM stands on its region's south edge, pins north, at the end or middle
# that lane_sram_ends names, or on the north edge, pins south.
# With two rows the chain runs as a U: west to east in the upper row under the
# SRAM stack, then back west along the south edge, so that its first and last
# lane meet at the west column.
foreach l [lsort -integer [array names lane_path]] {
    set row [expr {$l / $per_row}]
    set column [expr {$row % 2 ? $per_row - 1 - $l % $per_row : $l % $per_row}]
    set y0 [expr {($lane_rows - 1 - $row) * $column_height($column)}]
    set x0 $column_left($column)
    set x1 $column_right($column)
    set y1 [expr {$y0 + $column_height($column)}]

    # Half a channel comes off each side that faces another lane, so that
    # buffers of no group find room between the fences.
    set side [expr {ceil($lane_channel / 2.0 / $site_width) * $site_width}]
    set rows_off [expr {ceil($lane_channel / 2.0 / $row_height) * $row_height}]
    if {$column > 0} {
        set x0 [expr {$x0 + $side}]
    }
    if {$column < $per_row - 1} {
        set x1 [expr {$x1 - $side}]
    }
    if {$row > 0} {
        set y1 [expr {$y1 - $rows_off}]
    }
    if {$row < $lane_rows - 1} {
        set y0 [expr {$y0 + $rows_off}]
    }

    set lift [expr {[info exists lane_sram_lift] ? [lindex $lane_sram_lift $l] : 0.0}]
    switch [lindex $lane_sram_ends $l] {
        west {
            put [lindex $found(lane) $l] [expr {$x0 + $halo}] [expr {$y0 + $lift}] MX
        }
        middle {
            put [lindex $found(lane) $l] [expr {($x0 + $x1 - $small_width) / 2}] [expr {$y0 + $lift}] MX
        }
        north {
            put [lindex $found(lane) $l] [expr {($x0 + $x1 - $small_width) / 2}] \
                [expr {$y1 - $halo - $small_height}] R0
        }
        default {
            put [lindex $found(lane) $l] [expr {$x1 - $halo - $small_width}] $y0 MX
        }
    }
    set lane_box($l) [lmap value [list [expr {$margin_x + $x0}] [expr {$margin_y + $y0}] \
                                      [expr {$margin_x + $x1}] [expr {$margin_y + $y1}]] {
        expr {round($value * $dbu)}
    }]
}

proc make_region {name boxes insts} {
    set region [odb::dbRegion_create $::block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# The parts of a box that a hole inside it leaves.
proc carve {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set parts [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] \
                   [list $x0 $hy0 $hx0 $hy1] [list $hx1 $hy0 $x1 $hy1]]
    return [lsearch -all -inline -not [lmap part $parts {
        lassign $part a b c d
        expr {$c > $a && $d > $b ? $part : ""}
    }] {}]
}

# PIN BANDS
# The registers that an SRAM pin reads or drives stand in a band along its pin
# edge, between the halo and pin_reach, which keeps the read path and the pin
# loads short. Tie nets and nets of more than eight pins are left out, since
# they reach far beyond the SRAM.
set reach [expr {round($pin_reach * $dbu)}]
set keep [expr {round($halo * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set origin_y [expr {round($margin_y * $dbu)}]
foreach role {delay fft equalizer lane} {
    foreach sram $found($role) index [lsearch -all $found($role) *] {
        set members {}
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
            set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $sram]
            if {[lsearch -glob [lmap inst $others {[$inst getMaster] getName}] sg13g2_tie*] >= 0} continue
            foreach inst $others {
                if {[[$inst getMaster] isSequential] && [lsearch -exact $members $inst] < 0} {
                    lappend members $inst
                }
            }
        }
        set box [$sram getBBox]
        if {[$sram getOrient] eq "R0"} {
            set low [expr {[$box yMin] - $reach}]
            set high [expr {[$box yMin] - $keep}]
        } else {
            set low [expr {[$box yMax] + $keep}]
            set high [expr {[$box yMax] + $reach}]
        }
        set low [expr {$origin_y + ($low - $origin_y) / $row_dbu * $row_dbu}]
        set high [expr {$origin_y + ($high - $origin_y + $row_dbu - 1) / $row_dbu * $row_dbu}]
        set band($role$index) [list [$box xMin] $low [$box xMax] $high]
        make_region ${role}${index}_pins [list $band($role$index)] $members
        foreach inst $members {
            set in_band([$inst getName]) 1
        }
        set area 0.0
        foreach inst $members {
            set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
        puts [format "floorplan: region %s_pins %d registers, planned density %.1f%%" $role$index \
                  [llength $members] [expr {100 * $area / ([um [$box dx]] * [um [expr {$high - $low}]])}]]
    }
}

# LANE REGIONS
# The lane's SRAM joins its group too: buffers that repair puts on a net take
# the group of its driver, and those on the SRAM outputs would else be pushed
# out of the lane.
foreach l [lsort -integer [array names lane_path]] {
    set insts [lmap inst $lane_insts($l) {expr {[info exists in_band([$inst getName])] ? "" : $inst}}]
    lappend insts [lindex $found(lane) $l]
    make_region lane$l [carve $lane_box($l) $band(lane$l)] [lsearch -all -inline -not $insts {}]
    lassign $lane_box($l) x0 y0 x1 y1
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    set free [expr {$width * $height - ($small_width + 2 * $halo) * ($small_height + $halo)}]
    puts [format "floorplan: region lane%d (%s) %.0f x %.0f um, %d cells, planned density %.1f%% with growth" \
              $l $lane_path($l) $width $height [llength $lane_insts($l)] \
              [expr {100 * $lane_area($l) * (1 + $growth) / $free}]]
}

# ERROR UNIT AND EQUALIZER REGIONS
# The error unit, its output registers with their logic cones, may get a
# region at the front end's east side, on top of the west column's lanes,
# between the lane that feeds it partial sums and the FFT, since neither hop
# has a register of its own. The sequencer stays beside the derotator. The
# equalizer's logic may get a region along the foot of its SRAMs, from the
# core's east edge west, and at most equalizer_reach past the FFT's west
# halo. Its patterns may name other units that share the channel: the region
# keeps every other cell out.
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    return $area
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc members_of {patterns} {
    set members {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [info exists ::in_band($name)] || ![matches_any $patterns $name]} continue
        if {[lsearch -glob [lmap l [array names ::lane_path] {expr {[string first "$::lane_path($l)." $name] == 0}}] 1] >= 0} continue
        lappend members $inst
    }
    return $members
}

# The error unit is its output registers and their logic cones back to the
# registers that feed them, within the patterns' unit.
proc cone_of {patterns scope} {
    set members {}
    set pending {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend pending $inst
                break
            }
        }
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[info exists ::in_band($name)]} continue
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ni {D}} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]
                || ![string match $scope [$source getName]] || [llength [members_of_lane [$source getName]]]} continue
            lappend pending $source
        }
    }
    return $members
}

proc members_of_lane {name} {
    return [lsearch -all -inline [lmap l [array names ::lane_path] {expr {[string first "$::lane_path($l)." $name] == 0 ? $l : ""}}] ?*]
}

set rows_off [expr {ceil($lane_channel / 2.0 / $row_height) * $row_height}]
if {[info exists error_region_height]} {
    set members [cone_of $error_registers $error_scope]
    set height [expr {ceil($error_region_height / $row_height) * $row_height}]
    set width [snap [expr {[area_of $members] * (1 + $growth) / $error_density / $height}] $site_width]
    set x1 [expr {$fft_west - $halo}]
    set y0 [expr {$lane_rows * $column_height(0) + $rows_off}]
    if {[info exists error_region_at] && $error_region_at eq "fft_channel"} {
        # Level with the FFT datapath channel, where its word goes.
        set y0 [snap [expr {($mirrored_row + $big_height + $top_row - $height) / 2}] $row_height]
    }
    make_region error [list [lmap value [list [expr {$margin_x + $x1 - $width}] [expr {$margin_y + $y0}] \
                                              [expr {$margin_x + $x1}] [expr {$margin_y + $y0 + $height}]] {
        expr {round($value * $dbu)}
    }]] $members
    puts [format "floorplan: region error %.0f x %.0f um at (%.1f, %.1f), %d cells, planned density %.1f%% with growth" \
              $width $height [expr {$x1 - $width}] $y0 [llength $members] [expr {100 * $error_density}]]
}
if {[info exists equalizer_region_density]} {
    set members [members_of $equalizer_pattern]
    set y0 [expr {$lane_rows * $region_height + $rows_off}]
    set y1 [expr {$equalizer_row - $halo}]
    # The pin bands, and the west column's lanes, which may reach under the
    # stack's west end, come out of the region, each lane box with half a
    # channel around it.
    set holes [list $band(equalizer0) $band(equalizer1)]
    set side_dbu [expr {round(ceil($lane_channel / 2.0 / $site_width) * $site_width * $dbu)}]
    set rows_dbu [expr {round($rows_off * $dbu)}]
    foreach l [array names lane_box] {
        lassign $lane_box($l) lx0 ly0 lx1 ly1
        lappend holes [list [expr {$lx0 - $side_dbu}] [expr {$ly0 - $rows_dbu}] [expr {$lx1 + $side_dbu}] [expr {$ly1 + $rows_dbu}]]
    }
    # The region's rows, less its holes, hold its cells with their growth at
    # equalizer_region_density. It grows west from the core's east edge until
    # they do, by whole sites, and at most equalizer_reach past the FFT's west
    # halo.
    set need [expr {[area_of $members] * (1 + $growth) / $equalizer_region_density}]
    set width_max [expr {$core_width - $fft_west + $halo + $equalizer_reach}]
    set width [snap [expr {$need / ($y1 - $y0)}] $site_width]
    while 1 {
        set width [expr {min($width, $width_max)}]
        set box [lmap value [list [expr {$margin_x + $core_width - $width}] [expr {$margin_y + $y0}] \
                                 [expr {$margin_x + $core_width}] [expr {$margin_y + $y1}]] {
            expr {round($value * $dbu)}
        }]
        set parts [list $box]
        foreach hole_box $holes {
            set parts [concat {*}[lmap part $parts {
                lassign $part px0 py0 px1 py1
                lassign $hole_box hx0 hy0 hx1 hy1
                set hole [list [expr {max($px0, $hx0)}] [expr {max($py0, $hy0)}] [expr {min($px1, $hx1)}] \
                              [expr {min($py1, $hy1)}]]
                expr {[lindex $hole 2] > [lindex $hole 0] && [lindex $hole 3] > [lindex $hole 1]
                      ? [carve $part $hole] : [list $part]}
            }]]
        }
        set free 0.0
        foreach part $parts {
            lassign $part px0 py0 px1 py1
            set free [expr {$free + double($px1 - $px0) * ($py1 - $py0) / $dbu / $dbu}]
        }
        if {$free >= $need || $width >= $width_max} {
            break
        }
        set width [expr {$width + max([snap [expr {($need - $free) / ($y1 - $y0)}] $site_width], $site_width)}]
    }
    make_region equalizer $parts $members
    puts [format "floorplan: region equalizer %.0f x %.0f um, %.0f um2 of rows, %d cells, planned density %.1f%% with growth" \
              $width [expr {$y1 - $y0}] $free [llength $members] [expr {100 * [area_of $members] * (1 + $growth) / $free}]]
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHECKPOINT
write_db $env(FLOW_DIR)/1_floorplan.odb
write_def $env(FLOW_DIR)/1_floorplan.def
