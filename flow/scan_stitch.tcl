set chain_count 16
set lockup_penalty [expr {100 * $dbu}] ;# wire that one more lockup latch is worth

set handle [open $env(SETUP_DIR)/scan_flops.txt]
foreach name [split [string trim [read $handle]]] {
    set is_scan_flop($name) 1
}
close $handle

# PORT BEHIND A NET
# Buffers, inverters and clock gates are followed back to the input port, so
# a gated clock belongs to its root. An odd number of inverters gives "!".
proc root_port {net} {
    global root_of clock_gate_cell
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {$cell eq $clock_gate_cell} {
            set root [root_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $cell -> kind]} {
            set root [root_port [[$inst findITerm A] getNet]]
            if {$kind eq "inv" && $root ne ""} {
                set root [expr {[string index $root 0] eq "!" ? [string range $root 1 end] : "!$root"}]
            }
        }
    }
    set root_of($net) $root
    return $root
}

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set root [root_port [[$inst findITerm SCE] getNet]]
    if {$root ne "scan_en"} {
        error "scan: clock gate [$inst getName] has SCE on '$root', not on scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates open on scan_en"

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![info exists is_scan_flop([[$inst getMaster] getName])]} continue
    set name [$inst getName]
    set root [root_port [[$inst findITerm SCE] getNet]]
    if {$root ne "scan_en"} {
        error "scan: $name has SCE on '$root', not on scan_en"
    }
    set clock_net($inst) [[$inst findITerm CLK] getNet]
    set domain($inst) [root_port $clock_net($inst)]
    if {$domain($inst) eq ""} {
        error "scan: the clock of $name comes from no input port"
    }
    set q_net($inst) [[$inst findITerm Q] getNet]
    if {$q_net($inst) eq "NULL"} {
        error "scan: $name drives nothing"
    }
    set box [$inst getBBox]
    set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops $inst
}
foreach inst $flops {
    incr domain_size($domain($inst))
}
puts "scan: [llength $flops] scan flops, [join [lmap d [lsort [array names domain_size]] {
    format "%s %d" $d $domain_size($d)}] {, }]"

# SYNCHRONIZERS
# A first stage is shifted straight into its own second stage, so it never
# ends a chain or feeds a lockup latch, and its output reaches one flop only.
set units {}
foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} continue
    set next ""
    foreach iterm [$q_net($inst) getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($other)] && $other ne $inst} {
            set next $other
        }
    }
    if {$next eq "" || $domain($next) ne $domain($inst)} {
        error "scan: synchronizer stage [$inst getName] feeds no flop of its own clock"
    }
    set second_of($inst) $next
    set glued($next) 1
}
foreach inst $flops {
    if {[info exists glued($inst)]} continue
    set members [expr {[info exists second_of($inst)] ? [list $inst $second_of($inst)] : [list $inst]}]
    lappend units [list $flop_x($inst) $members]
}

# COLUMNS
# The flops are cut west to east into columns of equal count. Each column
# holds one chain, which the chain whose pins lie furthest west takes first.
set units [lsort -integer -index 0 $units]
set column 0
set total [llength $flops]
set count 0
set columns [lrepeat $chain_count {}]
foreach unit $units {
    set members [lindex $unit 1]
    if {$column < $chain_count - 1 && $count + [llength $members] / 2.0 > ($column + 1) * double($total) / $chain_count} {
        incr column
    }
    lset columns $column [concat [lindex $columns $column] $members]
    incr count [llength $members]
}

proc pin_point {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_pins {}
for {set i 0} {$i < $chain_count} {incr i} {
    set in_point($i) [pin_point "scan_in\[$i\]"]
    set out_point($i) [pin_point "scan_out\[$i\]"]
    lappend by_pins [list [expr {[lindex $in_point($i) 0] + [lindex $out_point($i) 0]}] $i]
}
set by_pins [lmap entry [lsort -integer -index 0 $by_pins] {lindex $entry 1}]

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point {inst} {
    return [list $::flop_x($inst) $::flop_y($inst)]
}

# Length of a chain from its input pin through the flops to its output pin.
proc chain_length {chain from to} {
    set length 0
    set last $from
    foreach inst $chain {
        set here [point $inst]
        incr length [distance $last $here]
        set last $here
    }
    return [expr {$length + [distance $last $to]}]
}

# SERPENTINE
# Each column is walked in upright strips, alternately up and down. The
# strip count and the corner the walk starts from are chosen for the least
# wire, pins included.
proc serpentine {members strips from_east from_top} {
    set x0 [tcl::mathfunc::min {*}[lmap inst $members {set ::flop_x($inst)}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $members {set ::flop_x($inst)}]]
    set width [expr {max(1, $x1 - $x0 + 1)}]
    set keyed {}
    foreach inst $members {
        set strip [expr {min($strips - 1, ($::flop_x($inst) - $x0) * $strips / $width)}]
        if {$from_east} {
            set strip [expr {$strips - 1 - $strip}]
        }
        set up [expr {($strip % 2 == 0) != $from_top}]
        lappend keyed [list $strip [expr {$up ? $::flop_y($inst) : -$::flop_y($inst)}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order [lmap entry $keyed {lindex $entry 2}]
    return $order
}

# A synchronizer pair comes out of the sort in either order; put each first
# stage back ahead of its second stage.
proc join_pairs {order} {
    set joined {}
    foreach inst $order {
        if {[info exists ::glued($inst)]} continue
        lappend joined $inst
        if {[info exists ::second_of($inst)]} {
            lappend joined $::second_of($inst)
        }
    }
    return $joined
}

# DOMAINS
# The chain keeps the order of its largest clock domain. Every other domain
# goes in as one block where it adds the least wire, counting each new
# change of clock as lockup_penalty.
# The scan ports are timed against core_clk, so a block of another clock
# never opens or closes a chain. One front-end block did, and the link from
# its scan input became a crossing into fe_aclk that missed by 4.6 ns. For
# the same reason the port domain's flops keep the chain's order wherever it
# has any, even where another domain is the column's largest: a derivative
# column with more fe_aclk flops than core_clk ones opened its chain with
# fe_aclk, and the link from scan_in missed by 5.6 ns at placement.
set port_domain core_clk

proc domain_at {chain k} {
    return [expr {$k < 0 || $k >= [llength $chain] ? "" : $::domain([lindex $chain $k])}]
}

proc place_domains {order from to} {
    set sizes {}
    foreach inst $order {
        dict incr sizes $::domain($inst)
    }
    set ranked [lmap entry [lsort -integer -decreasing -index 1 [lmap {d n} $sizes {list $d $n}]] {lindex $entry 0}]
    if {[lsearch -exact $ranked $::port_domain] > 0} {
        set ranked [linsert [lsearch -all -inline -not -exact $ranked $::port_domain] 0 $::port_domain]
    }
    set chain {}
    set blocks {}
    foreach inst $order {
        if {$::domain($inst) eq [lindex $ranked 0]} {
            lappend chain $inst
        } else {
            dict lappend blocks $::domain($inst) $inst
        }
    }
    foreach name [lrange $ranked 1 end] {
        set block [dict get $blocks $name]
        set best ""
        foreach candidate [list $block [join_pairs [lreverse $block]]] {
            set head [point [lindex $candidate 0]]
            set tail [point [lindex $candidate end]]
            for {set k 0} {$k <= [llength $chain]} {incr k} {
                if {$k > 0 && [info exists ::second_of([lindex $chain [expr {$k - 1}]])]} continue
                if {($k == 0 || $k == [llength $chain]) && $name ne $::port_domain} continue
                set before [expr {$k == 0 ? $from : [point [lindex $chain [expr {$k - 1}]]]}]
                set after [expr {$k == [llength $chain] ? $to : [point [lindex $chain $k]]}]
                set previous [domain_at $chain [expr {$k - 1}]]
                set next [domain_at $chain $k]
                set changes [expr {($previous ne "") + ($next ne "")
                                   - ($previous ne "" && $next ne "" && $previous ne $next)}]
                set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]
                                + $changes * $::lockup_penalty}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $k $candidate]
                }
            }
        }
        lassign $best cost k candidate
        set chain [linsert $chain $k {*}$candidate]
    }
    return $chain
}

for {set column 0} {$column < $chain_count} {incr column} {
    set i [lindex $by_pins $column]
    set members [lindex $columns $column]
    set best ""
    foreach strips {1 2 3 4 5 6 7 8 9 10 11 12} {
        foreach from_east {0 1} {
            foreach from_top {0 1} {
                set order [join_pairs [serpentine $members $strips $from_east $from_top]]
                set length [chain_length $order $in_point($i) $out_point($i)]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $order]
                }
            }
        }
    }
    set chain($i) [place_domains [lindex $best 1] $in_point($i) $out_point($i)]
}

# LOCKUP LATCHES AND TIES
# A latch is opened by the low phase of the clock that launches into it, so
# the next domain samples a value held for half a period.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] ax ay
    $inst setLocation $ax $ay
    $inst setPlacementStatus PLACED
    set group [$anchor getGroup]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}

proc add_lockup {source} {
    global block lockup_master tie_master lockups clock_net q_net
    incr lockups
    set name scan_lockup_$lockups
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    place_beside $latch $source
    place_beside $tie $source
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net($source)
    [$latch findITerm D] connect $q_net($source)
    set out [odb::dbNet_create $block ${name}_out]
    [$latch findITerm Q] connect $out
    return $out
}

# STITCHING
set report {}
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $bterm connect $net
    }
    set previous ""
    set first_lockup [expr {$lockups + 1}]
    foreach inst $chain($i) {
        if {$previous ne "" && $domain($previous) ne $domain($inst)} {
            set net [add_lockup $previous]
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net $q_net($inst)
        set previous $inst
    }

    # The output port loses its tie-off. A buffer that drives the port alone
    # is moved onto the chain, else the port gets a buffer of its own.
    set port [$block findBTerm "scan_out\[$i\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [expr {$port_net eq "NULL" ? {} : [$port_net getITerms]}] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
            && [llength [$port_net getITerms]] == 1} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        $port disconnect
        set port_net [odb::dbNet_create $block scan_out_$i]
        $port connect $port_net
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$i]
        place_beside $driver $previous
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $port_net
    }

    # A tie cell left with nothing to drive goes too.
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    lappend lengths [llength $chain($i)]
    set domains [lsort -unique [lmap inst $chain($i) {set domain($inst)}]]
    set length [chain_length $chain($i) $in_point($i) $out_point($i)]
    lappend report [format "%-6d %6d %7d  %-28s %8.0f  %s" $i [llength $chain($i)] \
                        [expr {$lockups - $first_lockup + 1}] [join $domains ,] [expr {$length / double($dbu)}] \
                        [[lindex $chain($i) end] getName]]
}

# REPORT
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set handle [open $reports.scan.rpt w]
puts $handle [format "%-6s %6s %7s  %-28s %8s  %s" chain flops lockups domains wire_um last_flop]
puts $handle [join $report \n]
close $handle
puts [format "scan: %d chains of %d to %d flops (%.1f%% apart), %d lockup latches" \
          $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $lockups]
if {$longest > 1.05 * $shortest} {
    error "scan: chain lengths differ by more than 5%"
}

# The SDC was read before the latches stood, so its cut of their links is
# made again here.
read_sdc $env(SDC)
