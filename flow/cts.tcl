set previous 4_place
set corners {slow fast}
source flow/open_stage.tcl
source flow/reports.tcl
set reports $env(FLOW_DIR)/5_cts

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# REGIONS OFF
# The tree builder keeps its cells out of every region, and would put the
# lanes' clock buffers outside the lane row. The regions come off for the
# tree and go back after it.
set saved_regions {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set group [lindex [$region getGroups] 0]
    $region removeGroup $group
    lappend saved_regions [list [$region getName] $boxes [$group getName]]
    odb::dbRegion_destroy $region
}

# CLOCK GATES
# The placer puts a clock gate beside the logic of its enable, which can
# stand far from the registers that it clocks, and the gated branch then runs
# out to the gate and back. Where the settings ask for it, each gate moves to
# the middle of its registers before the tree is built.
if {[info exists clock_gates_to_loads] && $clock_gates_to_loads} {
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr count
        }
        if {!$count} continue
        set box [$inst getBBox]
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        puts [format "cts: %s moves %.0f um to the middle of its %d registers" [$inst getName] \
                  [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}] $count]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    }
    detailed_placement
}

# TRUNKS
# core_clk and axil_aclk enter side by side at the southwest corner. Each runs
# up the west edge of the lane row, west of lane 0's SRAM, and along the top
# of the row to the core centre, on buffers placed by script, at double width
# and spacing. The buffers and the nets into them are held, so the tree
# builder starts at the centre.
create_ndr -name clock_trunk -width *2 -spacing *2
set held {}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach port {core_clk axil_aclk} offset [list 0.0 $trunk_offset] {
    set x0 [expr {[$core xMin] / double($dbu) + 20.0 + $offset}]
    set y0 [expr {[$core yMin] / double($dbu) + 40.0}]
    set y1 [expr {$centre_y + $offset}]
    set length [expr {($y1 - $y0) + abs($centre_x - $x0)}]
    set count [expr {int(ceil($length / $trunk_step))}]
    set loads [[$block findBTerm $port] getNet]
    set trunk {}
    for {set i 0} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= $y1 - $y0} {
            set point [list $x0 [expr {$y0 + $along}]]
        } else {
            set point [list [expr {$x0 + ($centre_x > $x0 ? 1 : -1) * ($along - ($y1 - $y0))}] $y1]
        }
        set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $trunk_cell -net [$loads getName] \
            -location $point -buffer_name ${port}_trunk_ -net_name ${port}_trunk_]]]
        lappend trunk $buffer
        set loads [[$buffer findITerm X] getNet]
    }
    set trunk_end($port) [lindex $trunk end]
    foreach buffer $trunk {
        set input [[$buffer findITerm A] getNet]
        lappend held [$buffer getName] [$input getName]
        assign_ndr -ndr clock_trunk -net [$input getName]
    }
    puts "cts: $port trunk of [expr {$count + 1}] buffers over [format %.0f $length] um"
}
set_dont_touch $held

# TREE
# The front-end clock enters on the west edge and gets a tree of its own.
clock_tree_synthesis -buf_list [concat $clock_buffers $clock_inverters] -sink_clustering_size $clock_cluster \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports.tree.rpt

# REGIONS BACK
# The tree builder gives its buffers the group of most of their sinks, also
# to one that it has placed far outside that group's region, which the
# legalizer would then pull across the die. Each clock buffer joins the
# region that it stands in, or none.
set clock_cells [concat $clock_buffers $clock_inverters]
set boxes_of {}
foreach entry $saved_regions {
    lassign $entry name boxes group
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        lappend boxes_of [concat $box $group]
    }
    $region addGroup [$block findGroup $group]
}
set regrouped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_cells} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found NULL
    foreach entry $boxes_of {
        lassign $entry x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set found [$block findGroup $group]
            break
        }
    }
    set group [$inst getGroup]
    if {$group ne $found} {
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        if {$found ne "NULL"} {
            $found addInst $inst
        }
        incr regrouped
    }
}
puts "cts: $regrouped clock buffers changed group to the region they stand in"
adopt_buffers
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a branch of their own and pads it to the
# registers' mean arrival, so an SRAM's clock pin can arrive after registers
# on its pins. That costs hold into its inputs and setup out of its outputs.
# Each SRAM's last buffer moves up its branch, past the padding, until the pin
# arrives sram_clock_lead ahead of the earliest register on its pins at both
# corners. Buffers left without a load go.
proc pin_registers {sram} {
    set registers {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![string match A_CLK [[$iterm getMTerm] getName]]} {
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
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential]} {
                set pin [get_pins -quiet "[$inst getName]/CLK"]
                if {[llength $pin]} {
                    lappend registers $pin
                }
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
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

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r (\S+):(\S+) f} $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2}]
    }
    error "cts: no rising clock arrival at [get_full_name $pin]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A clock net reached from the trunk through buffers alone, no gate.
proc ungated {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver isDoNotTouch]} {
            return 1
        }
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The port or gate output that a clock net is buffered from.
proc clock_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc hang_sram_clocks {lead max_lead} {
    global block corners macro_cells clock_cluster clock_buffers

    # An SRAM that shares its last buffer with other sinks gets a buffer of
    # its own beside its clock pin, driven from the same net.
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set split 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_cells} continue
        set clock_term [$inst findITerm A_CLK]
        set net [$clock_term getNet]
        set leaf [driver_of $net]
        if {[llength [$net getITerms]] <= 2 || $leaf eq "NULL"} continue
        set upper_net [[$leaf findITerm A] getNet]
        if {[llength [$upper_net getITerms]] > $clock_cluster} continue
        set buffer [odb::dbInst_create $block $master sram_clock_[incr split]_[$leaf getName]]
        set own [odb::dbNet_create $block sram_clock_[incr split]_[$net getName]]
        $own setSigType CLOCK
        $clock_term disconnect
        $clock_term connect $own
        [$buffer findITerm X] connect $own
        [$buffer findITerm A] connect $upper_net
        set pin_box [$clock_term getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$split} {
        global_connect
        detailed_placement
        puts "cts: [expr {$split / 2}] SRAMs got a clock buffer of their own"
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $macro_cells} {
            dict lappend leaves [[driver_of [[$inst findITerm A_CLK] getNet]] getName] $inst
        }
    }
    dict for {leaf_name srams} $leaves {
        set leaf [$block findInst $leaf_name]
        set registers {}
        foreach sram $srams {
            lappend registers {*}[pin_registers $sram]
        }
        foreach corner $corners {
            set earliest($corner) [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin $corner}]]
        }
        set clock_pin [get_pins "[[lindex $srams 0] getName]/A_CLK"]
        set moved 0
        set resized 0
        set note ""
        while 1 {
            set late 0
            foreach corner $corners {
                set arrival($corner) [clock_arrival $clock_pin $corner]
                if {$arrival($corner) > $earliest($corner) - $lead} {
                    set late 1
                }
            }
            if {!$late} break

            # A stronger last buffer first, since a level up is some 0.2 ns
            # at the slow corner.
            set size [regsub {^sg13g2_buf_} [[$leaf getMaster] getName] {}]
            set stronger [lsearch -inline -all -regexp [lsort -dictionary $clock_buffers] {^sg13g2_buf_\d+$}]
            set stronger [lsearch -inline -all -not -exact [lmap cell $stronger {
                expr {[regsub {^sg13g2_buf_} $cell {}] > $size ? $cell : ""}
            }] {}]
            if {[llength $stronger]} {
                $leaf swapMaster [[ord::get_db] findMaster [lindex [lsort -dictionary $stronger] 0]]
                estimate_parasitics -placement
                incr resized
                continue
            }
            set input [$leaf findITerm A]
            set from [$input getNet]
            set upper [driver_of $from]
            if {$upper eq "NULL" || ![regexp {^sg13g2_buf_} [[$upper getMaster] getName]] || [$upper isDoNotTouch]} {
                set note ", top of its branch"
                break
            }
            set target_net [[$upper findITerm A] getNet]
            set freed [expr {[llength [$from getITerms]] == 2}]
            if {[llength [$target_net getITerms]] - $freed > $clock_cluster} {
                set note ", next net full"
                break
            }
            $input disconnect
            $input connect $target_net
            estimate_parasitics -placement
            set early 0
            foreach corner $corners {
                if {[clock_arrival $clock_pin $corner] < $earliest($corner) - $max_lead} {
                    set early 1
                }
            }
            if {$early} {
                $input disconnect
                $input connect $from
                estimate_parasitics -placement
                set note ", a level more would be over $max_lead ns early"

                # A nearby ungated clock net may be early enough without
                # being that early. Of those within 600 um, the one that
                # leaves the pin deepest inside its window wins, if it does
                # better than the pin's own net. The 24 nearest alone had
                # left out a trunk net that fitted.
                # Only nets of the SRAM's own clock qualify, since the
                # axil_aclk trunk runs beside core_clk's.
                set leaf_box [$leaf getBBox]
                set root [clock_root $from]
                set nearby {}
                foreach net [$block getNets] {
                    if {[$net getSigType] ne "CLOCK" || $net eq $from || $net eq [[$leaf findITerm X] getNet]} continue
                    if {[clock_root $net] ne $root} continue
                    set driver [driver_of $net]
                    if {$driver eq "NULL" || [$driver isDoNotTouch] || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
                        || [llength [$net getITerms]] > $clock_cluster} continue
                    if {![ungated $net]} continue
                    set box [$driver getBBox]
                    set distance [expr {abs([$box xCenter] - [$leaf_box xCenter]) + abs([$box yCenter] - [$leaf_box yCenter])}]
                    if {$distance < 600 * [$block getDbUnitsPerMicron]} {
                        lappend nearby [list $distance $net]
                    }
                }
                proc window_margin {clock_pin lead max_lead} {
                    upvar earliest earliest
                    set margin 1e9
                    foreach corner $::corners {
                        if {[catch {clock_arrival $clock_pin $corner} arrival]} {
                            return -1e9
                        }
                        set lead_now [expr {$earliest($corner) - $arrival}]
                        set margin [expr {min($margin, min($lead_now - $lead, $max_lead - $lead_now))}]
                    }
                    return $margin
                }
                set best [list [window_margin $clock_pin $lead $max_lead] $from]
                foreach entry [lsort -integer -index 0 $nearby] {
                    $input disconnect
                    $input connect [lindex $entry 1]
                    estimate_parasitics -placement
                    set margin [window_margin $clock_pin $lead $max_lead]
                    if {$margin > [lindex $best 0]} {
                        set best [list $margin [lindex $entry 1]]
                    }
                }
                $input disconnect
                $input connect [lindex $best 1]
                if {[lindex $best 1] ne $from} {
                    set note ", moved to [[lindex $best 1] getName]"
                }
                estimate_parasitics -placement
                break
            }
            if {$freed} {
                [$upper findITerm A] disconnect
                odb::dbInst_destroy $upper
                odb::dbNet_destroy $from
            }
            incr moved
        }
        foreach corner $corners {
            set arrival($corner) [clock_arrival $clock_pin $corner]
        }
        puts [format "cts: %s up %d levels, %d sizes up%s, clock pin %s ns, earliest pin register %s ns (%d registers)" \
                  [join [lmap sram $srams {$sram getName}] " and "] $moved $resized $note \
                  [join [lmap corner $corners {format %.3f $arrival($corner)}] /] \
                  [join [lmap corner $corners {format %.3f $earliest($corner)}] /] [llength $registers]]
    }
}

if {[info exists sram_clock_lead]} {
    hang_sram_clocks $sram_clock_lead $sram_clock_lead_max
}

# CLOCK BALANCE
# The trees of axil_aclk and fe_aclk are shallow and end well before
# core_clk's. Paths between axil_aclk and core_clk are timed as synchronous,
# and in shift all three clocks run in step, so buffers go in at the root of
# each until its arrival meets core_clk's, within half a padding buffer.
#
# fe_aclk meets core_clk only at the ingress FIFO, and only in shift, where
# hold binds at the fast corner. Its padding is matched there, to core_clk's
# mean arrival at the ingress registers. The small padding buffers speed up
# more from slow to fast than core_clk's trunk, so a match to core_clk's mean
# at the slow corner left fe_aclk 0.06 ns early at the ingress at the fast one.
# The target is taken fe_clock_lead early, because the placement estimate puts
# core_clk's ingress leaves about 0.04 ns late against extraction, relative to
# fe_aclk's, and legalization and the repairs below move them 0.02 ns further.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {clock corner {sinks *}} {
    set times [dict values [dict filter [sink_arrivals $clock $corner] key $sinks]]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pad_root {clock net location corner target tolerance} {
    set padding 0
    while {[set lag [expr {$target - [mean_arrival $clock $corner]}]] > $tolerance} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
            -buffer_name ${clock}_balance_ -net_name ${clock}_balance_
        estimate_parasitics -placement
        incr padding
    }
    puts "cts: $padding buffers at the root of $clock, [format %.3f $lag] ns from core_clk's arrival at the $corner corner"
}

set root $trunk_end(axil_aclk)
unset_dont_touch [get_cells [$root getName]]
pad_root axil_aclk [[[$root findITerm X] getNet] getName] \
    [list [expr {[[$root getBBox] xMin] / double($dbu)}] [expr {[[$root getBBox] yMin] / double($dbu) + 10.0}]] \
    slow [mean_arrival core_clk slow] 0.05
set_dont_touch [get_cells [$root getName]]

set fe_clock_lead 0.05 ;# ns
set pin [[$block findBTerm fe_aclk] getBBox]
pad_root fe_aclk fe_aclk [list [expr {[$core xMin] / double($dbu) + 20.0}] [expr {[$pin yMin] / double($dbu)}]] \
    fast [expr {[mean_arrival core_clk fast u_ingress.*] - $fe_clock_lead}] 0.025
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the clocks are propagated.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $env(SDC)
report_clock_spread {core_clk axil_aclk} $reports.tree.clocks.rpt
report_stage $reports.tree
write_endpoint_slack $reports.start.slack

# SETUP REPAIR
if {$cts_repair_design} {
    repair_design
}
repair_timing -setup -setup_margin $margin(cts,setup)
adopt_buffers
detailed_placement

# HOLD REPAIR
# The margin covers the SRAM inputs, which need 0.85 to 1.06 ns of hold at
# the slow corner.
estimate_parasitics -placement
repair_hold $margin(cts,hold)
estimate_parasitics -placement
buffer_weak_drivers

# RESET PINS IN SHIFT
# In shift the reset pins reach the clears past the synchronizers, and their
# removal check counts from the mean clock arrival. The func constraints drop
# that check, so hold repair never sees it: a held delay cell behind each
# reset pin's buffer keeps it.
foreach port {core_rst_n fe_aresetn axil_aresetn} {
    set net [[$block findBTerm $port] getNet]
    set first [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
        set net [[[$first getInst] findITerm X] getNet]
    }
    set_dont_touch [insert_buffer -buffer_cell [lindex $hold_cells end] -net [$net getName] \
        -buffer_name ${port}_removal_ -net_name ${port}_removal_]
}
adopt_buffers
detailed_placement
check_placement

# SRAM CLOCK PINS AGAIN
# Repair and legalization move the registers' arrivals by some tens of ps.
if {[info exists sram_clock_lead]} {
    hang_sram_clocks $sram_clock_lead $sram_clock_lead_max
}

# REPORTS
estimate_parasitics -placement
report_stage $reports
report_clock_spread {core_clk axil_aclk} $reports.clocks.rpt
report_clock_spread fe_aclk $reports.fe_clock.rpt
write_endpoint_slack $reports.end.slack

# CHECKPOINT
write_db $env(FLOW_DIR)/5_cts.odb
write_def $env(FLOW_DIR)/5_cts.def
