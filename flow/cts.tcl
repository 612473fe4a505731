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

# REPORTS
estimate_parasitics -placement
report_stage $reports
report_clock_spread {core_clk axil_aclk} $reports.clocks.rpt
report_clock_spread fe_aclk $reports.fe_clock.rpt
write_endpoint_slack $reports.end.slack

# CHECKPOINT
write_db $env(FLOW_DIR)/5_cts.odb
write_def $env(FLOW_DIR)/5_cts.def
