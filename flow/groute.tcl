set previous 5_cts
set corners {slow fast}
set clock_tree_built 1
source flow/open_stage.tcl
source flow/reports.tcl
set reports $env(FLOW_DIR)/6_groute

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ROUTING CAPACITY
# Metal2 carries the pin access of the dense rows, and a crowded Metal2
# slows detailed routing most.
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjustment(upper)

# GLOBAL ROUTE
global_route -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $reports.first
write_endpoint_slack $reports.start.slack

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
source $env(TOOL_HOOKS)/global_route_repair.tcl
repair_setup_on_global_routes $margin(grt,setup)
adopt_buffers
detailed_placement
estimate_parasitics -global_routing
repair_hold $margin(grt,hold)

# SYNCHRONIZER INPUTS
# Each first stage of the ingress synchronizers samples a register of the
# other clock a few microns away. Its hold is false in func, so no repair
# sees it, but the shift mode times both clocks together, and there it rests
# on the balance of the two trees alone, which ended 0.03 ns short at the
# fast corner on one layout. Each first stage gets a delay cell at its input.
foreach pin [get_pins {u_ingress.g_write_sync*.u_sync.first_stage*/D u_ingress.u_request_sync.first_stage*/D
                       u_ingress.u_port_sync.first_stage*/D}] {
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [get_full_name $pin]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name sync_hold -net_name sync_hold
}
adopt_buffers
detailed_placement
estimate_parasitics -global_routing

# WEAK DRIVERS ON LONG NETS
# The global-route estimate prices some long nets up to half again the
# capacitance that they extract to, and behind a weak driver that error alone
# reaches 0.2 to 0.5 ns. A driver with a slow edge on a net mostly of wire
# grows to the size that would meet the slew below, or gets a buffer where its
# cell has no larger size.
set long_net_slew 0.5   ;# ns, at the driver
set long_net_share 0.6  ;# least share of wire in the net's capacitance
set long_net_slack 1.5  ;# ns, drivers with more slack stay as they are
set resized 0
set weak_nets {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    if {![string is double -strict $slack] || $slack > $long_net_slack || $slew <= $long_net_slew || $net eq ""
        || [get_property $pin is_clock]} continue
    with_output_to_variable text {report_net -digits 5 $net}
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_load]
        || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_load]} {
        error "no capacitance reported for [get_full_name $net]"
    }
    set inst [get_property $pin instance]
    if {$wire_load < $long_net_share * ($pin_load + $wire_load)
        || ![regexp {^(sg13g2_\w+)_(\d+)$} [get_property $inst ref_name] -> base size]
        || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue

    set sizes {}
    foreach lib_cell [get_lib_cells */${base}_*] {
        if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size && $other <= 8
            && [get_name $lib_cell] ni $dont_use_cells} {
            lappend sizes $other
        }
    }
    if {![llength $sizes]} {
        lappend weak_nets [get_full_name $net]
        continue
    }
    set sizes [lsort -integer $sizes]
    set pick [lindex $sizes end]
    foreach other $sizes {
        if {$other >= $size * $slew / $long_net_slew} {
            set pick $other
            break
        }
    }
    replace_cell $inst [get_lib_cells */${base}_$pick]
    incr resized
}
foreach net $weak_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set box [[sta::sta_to_db_inst [get_property $driver instance]] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts "long nets: $resized drivers resized, [llength $weak_nets] buffered"
adopt_buffers
detailed_placement
estimate_parasitics -global_routing
buffer_weak_drivers
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# REPORTS
estimate_parasitics -global_routing
report_stage $reports
report_clock_spread {core_clk axil_aclk} $reports.clocks.rpt
check_antennas -report_file $reports.antenna.rpt
write_endpoint_slack $reports.end.slack

# CHECKPOINT
write_guides $reports.guide
write_db $env(FLOW_DIR)/6_groute.odb
