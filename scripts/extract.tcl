if {![info exists env(SETUP_DIR)]} {
    set env(SETUP_DIR) build/setup
}
source $env(SETUP_DIR)/kit.tcl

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

# EXTRACTION
# Cut resistance stays the technology LEF's, as sign-off takes it, not the
# estimate's from layer_rc.csv.
set folder $env(CHECK_PARASITICS)
file mkdir $folder
foreach corner {slow typ fast} {
    regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $liberty($corner) 0] -> name($corner)
}
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $folder/$name(typ).spef
puts "extract: $folder/$name(typ).spef"

# SLOW AND FAST
# The kit's rules are nominal only. Sign-off scales their capacitance by 1.12
# at the slow corner and by 0.88 at the fast one, so these files change the
# capacitance unit alike.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $folder/$name(typ).spef]
    set target [open $folder/$name($corner).spef w]
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {[scan $line "*C_UNIT %f %s" unit_scale unit] != 2} {
                error "extract: unreadable '$line' in $folder/$name(typ).spef"
            }
            puts $target "*C_UNIT [expr {$unit_scale * $scale}] $unit"
            break
        }
        puts $target $line
    }
    if {[eof $source]} {
        error "extract: no *C_UNIT line in $folder/$name(typ).spef"
    }
    fcopy $source $target
    close $source
    close $target
    puts "extract: $folder/$name($corner).spef, capacitance x$scale"
}
