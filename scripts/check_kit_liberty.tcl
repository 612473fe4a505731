source $env(SETUP_DIR)/kit.tcl

set corner $env(CHECK_CORNER)
set kit_cell_dir $kit_root/libs.ref/sg13g2_stdcell/lib
set cell_dir $kit_cell_dir
if {[info exists env(CHECK_LIBERTY_DIR)] && $env(CHECK_LIBERTY_DIR) ne ""} {
    set cell_dir $env(CHECK_LIBERTY_DIR)
}

# INPUTS
# The standard cells are read from the kit, or from CHECK_LIBERTY_DIR, in
# place of the flow's copy and under the same file name. The SRAM views are
# already the kit's.
set cell_lib $cell_dir/[file tail [lindex $liberty($corner) 0]]
set sram_libs [lrange $liberty($corner) 1 end]
regexp {sg13g2_stdcell_(\S+)\.lib$} $cell_lib -> corner_name
set design $env(CHECK_DESIGN)
set spef $env(CHECK_PARASITICS)/$corner_name.spef
set sdc $env(CHECK_SDC)
regexp {([^_/]+)\.sdc$} $sdc -> mode
foreach file [list $cell_lib {*}$sram_libs $design $spef $sdc] {
    if {![file readable $file]} {
        error "check_kit_liberty: cannot read $file"
    }
}
foreach lib $sram_libs {
    if {![string match $kit_root/* $lib]} {
        error "check_kit_liberty: SRAM view $lib is not the kit's"
    }
}

# REVISION
proc revision {lib} {
    set handle [open $lib]
    set header [read $handle 4000]
    close $handle
    if {![regexp -line {^\s*revision\s*:\s*"?(?:\$Revision:\s*)?([0-9][0-9.]*)} $header -> number]
        || ![regexp -line {^\s*date\s*:\s*"(?:\$Date:\s*)?([^"$]+?)\s*\$?"} $header -> date]} {
        error "check_kit_liberty: $lib has no revision and date in its header"
    }
    return [list $number $date]
}

lassign [revision $cell_lib] cell_revision cell_date
lassign [revision $kit_cell_dir/[file tail $cell_lib]] kit_revision kit_date
set setup_lib [lindex $liberty($corner) 0]
lassign [revision $setup_lib] setup_revision setup_date
set sram_revisions [lsort -unique [lmap lib $sram_libs {lindex [revision $lib] 0}]]
puts "check_kit_liberty: $cell_lib, revision $cell_revision of $cell_date; SRAM revision [join $sram_revisions {, }]"

# LAYOUT
foreach lib [list $cell_lib {*}$sram_libs] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design
set block [ord::get_db_block]

set unmapped {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend unmapped $master
    }
}
if {[llength $unmapped]} {
    error "check_kit_liberty: no timing view for [join $unmapped {, }]"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, because a load set after the
# parasitics is timed wrongly until they are read again.
proc read_parasitics {spef} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
        regexp {^\*DIVIDER (\S)} $line -> divider
    }
    close $handle
    if {$divider ne "/"} {
        error "check_kit_liberty: $spef has divider '$divider', which is not read here"
    }
    read_spef $spef
}

read_parasitics $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef

# Inputs that nothing reads have no wire and no SPEF entry. Only drivers with
# a load count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    error "check_kit_liberty: cannot read the parasitic annotation report"
}
set unannotated {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"
        || [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    error "check_kit_liberty: [llength $unannotated] loaded drivers and $partial partly have no parasitics from\
           $spef, such as [lindex $unannotated 0]"
}
puts "check_kit_liberty: every loaded driver is annotated, $count without a load are not"

# SLACK
set failures {}
foreach {side check} {max setup min hold} {
    set worst {}
    set endpoints {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set endpoints $endpoint 1
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    if {![dict size $endpoints]} {
        lappend failures "$check: no endpoint is timed"
        puts "check_kit_liberty: $mode $corner_name $check: no endpoint is timed"
        continue
    }
    lassign $worst slack endpoint
    puts [format "check_kit_liberty: %s %s %s %+.3f ns at %s, %d endpoints" \
              $mode $corner_name $check $slack $endpoint [dict size $endpoints]]
    if {$slack < 0} {
        lappend failures [format "%s slack %+.3f ns" $check $slack]
    }
}

# VERDICT
if {$setup_revision ne $kit_revision || $setup_date ne $kit_date} {
    lappend failures "the set-up names revision $setup_revision of $setup_date ($setup_lib), the installed kit's is\
                      $kit_revision of $kit_date"
}
if {$cell_revision ne $kit_revision || $cell_date ne $kit_date} {
    lappend failures "standard cells are revision $cell_revision of $cell_date, the installed kit's are\
                      $kit_revision of $kit_date"
}
if {[llength $failures]} {
    puts "check_kit_liberty: $mode $corner_name FAIL, [join $failures {; }]"
    exit 1
}
puts "check_kit_liberty: $mode $corner_name PASS"
