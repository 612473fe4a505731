set previous 1_floorplan
source flow/open_stage.tcl

proc ports {pattern {except {}}} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [lsearch -exact $except $name] < 0} {
            lappend names $name
        }
    }
    return $names
}

# NORTH SPAN
# The AXI4-Lite pins sit between the delay SRAM and FFT0, over the registers.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set srams [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $srams {
    if {[string match $sram_pattern(delay) [$inst getName]]} {
        set delay [$inst getBBox]
    }
}
set north_to [$core xMax]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMax] == [$delay yMax] && [$box xMin] > [$delay xMax]} {
        set north_to [expr {min($north_to, [$box xMin])}]
    }
}
set north_from [expr {[$delay xMax] / double($dbu) + $halo}]
set north_to [expr {$north_to / double($dbu) - $halo}]
if {$north_to - $north_from < 100} {
    error "pins: only [expr {$north_to - $north_from}] um between the delay SRAM and FFT0"
}

# SIDES
set sides [list \
    left [ports fe_*] \
    right [ports sym_*] \
    top [ports axil_* $corner_pins] \
    bottom [ports scan_*]]
set corner [lmap name $corner_pins {lindex [ports $name] 0}]
set placed [concat {*}[dict values $sides] $corner]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no side"
    }
}

set_io_pin_constraint -pin_names [dict get $sides left] -region left:*
set_io_pin_constraint -pin_names [dict get $sides right] -region right:*
set_io_pin_constraint -pin_names [dict get $sides top] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $corner -region bottom:$core_x-[expr {$core_x + $corner_span}]
set_io_pin_constraint -pin_names [dict get $sides bottom] \
    -region bottom:[expr {$core_x + $corner_span}]-[expr {[$core xMax] / double($dbu)}]

# The lane SRAMs stand on the south edge, and no pin goes under them.
set under_srams {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin]} {
        lappend under_srams -exclude bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}]
    }
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $core_x {*}$under_srams

# CHECKPOINT
write_db $env(FLOW_DIR)/2_pins.odb
write_def $env(FLOW_DIR)/2_pins.def
