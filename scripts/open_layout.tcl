if {![info exists env(SETUP_DIR)]} {
    set env(SETUP_DIR) build/setup
}
if {![info exists env(TOOL_HOOKS)]} {
    set env(TOOL_HOOKS) tools/hooks
}
source $env(SETUP_DIR)/kit.tcl

# CORNERS
if {![info exists corners]} {
    set corners {slow typ fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
    regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $liberty($corner) 0] -> corner_name($corner)
}

# LAYOUT
set design $env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]

# PARASITICS
# Either the flow's estimate, from placement or from the global routes kept
# in the database, or one SPEF a corner, named by the corner as sign-off
# names its own. They are read before the constraints, which place the port
# delays at the mean clock arrival, and again after them, since a load set
# after the parasitics is timed wrongly until they are read again.
proc read_parasitics {} {
    global corners corner_name env
    set parasitics $env(CHECK_PARASITICS)
    if {$parasitics in {placement global_routing}} {
        source $env(SETUP_DIR)/layer_rc.tcl
        source $env(TOOL_HOOKS)/estimates.tcl
        estimate_parasitics -$parasitics
        return
    }
    foreach corner $corners {
        set spef $parasitics/$corner_name($corner).spef
        set handle [open $spef]
        set divider /
        while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
            regexp {^\*DIVIDER (\S)} $line -> divider
        }
        close $handle
        # Sign-off writes '|' as the divider when a flat name holds a slash.
        if {$divider ne "/"} {
            error "$spef: divider '$divider' is not read here"
        }
        read_spef -corner $corner $spef
    }
}

read_parasitics

# CONSTRAINTS
set clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
regexp {([^_/]+)\.sdc$} $env(CHECK_SDC) -> mode

read_parasitics
puts "layout $design, mode $mode, parasitics $env(CHECK_PARASITICS),\
      corners [join [lmap corner $corners {set corner_name($corner)}] {, }]"
