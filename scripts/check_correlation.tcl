set corners slow
source scripts/open_layout.tcl

set compared 500 ;# worst setup endpoints of each side
set limit 0.39   ;# ns, 5% of the core_clk period

# ENDPOINT SLACK
# Worst setup slack of every endpoint over all path groups, written for the
# other side of the comparison.
set slack {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set value [get_property $path slack]
    if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
    }
}
if {![dict size $slack]} {
    error "check_correlation: no setup endpoint is timed"
}
set handle [open $env(CHECK_ENDPOINTS) w]
dict for {name value} $slack {
    puts $handle "$name $value"
}
close $handle
puts "check_correlation: [dict size $slack] setup endpoints written to $env(CHECK_ENDPOINTS)"
if {![info exists env(CHECK_AGAINST)]} {
    exit 0
}

# COMPARISON
# The worst endpoints of either side, each against its slack on the other.
set estimate {}
set handle [open $env(CHECK_AGAINST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) (\S+)$} $line -> name value]} {
        dict set estimate $name $value
    }
}
close $handle
if {![dict size $estimate]} {
    error "check_correlation: $env(CHECK_AGAINST) holds no endpoint"
}
set chosen {}
foreach table [list $estimate $slack] {
    foreach {name value} [lrange [lsort -real -stride 2 -index 1 $table] 0 [expr {2 * $compared - 1}]] {
        dict set chosen $name 1
    }
}
set pairs {}
set missing {}
foreach name [dict keys $chosen] {
    if {[dict exists $estimate $name] && [dict exists $slack $name]} {
        lappend pairs [list $name [dict get $estimate $name] [dict get $slack $name] \
                           [expr {[dict get $slack $name] - [dict get $estimate $name]}]]
    } else {
        lappend missing $name
    }
}
if {![llength $pairs]} {
    error "check_correlation: no endpoint is timed on both sides"
}

# DISTRIBUTION
# Differences are extracted minus estimated slack, so a positive one means
# that extraction reads better.
set differences [lsort -real [lmap pair $pairs {lindex $pair 3}]]
set count [llength $differences]
proc quantile {values share} {
    return [lindex $values [expr {int(round($share * ([llength $values] - 1)))}]]
}
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set spread [expr {sqrt([tcl::mathop::+ {*}[lmap d $differences {expr {($d - $mean) ** 2}}]] / $count)}]
puts [format "estimate %s, worst slack %.3f ns; extracted %s, worst slack %.3f ns" \
          $env(CHECK_AGAINST) [lindex [lsort -real [dict values $estimate]] 0] \
          $env(CHECK_PARASITICS) [lindex [lsort -real [dict values $slack]] 0]]
puts [format "%d endpoints, extracted minus estimated slack: mean %+.3f ns, deviation %.3f" $count $mean $spread]
puts [format "  min %+.3f, 5%% %+.3f, median %+.3f, 95%% %+.3f, max %+.3f ns" [lindex $differences 0] \
          [quantile $differences 0.05] [quantile $differences 0.5] [quantile $differences 0.95] [lindex $differences end]]
set bins {}
foreach difference $differences {
    dict incr bins [expr {int(floor($difference / 0.05))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %+.2f to %+.2f ns %6d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] [dict get $bins $bin]]
}
if {[llength $missing]} {
    puts "[llength $missing] endpoints are timed on one side only, such as [lindex $missing 0]"
}

# VERDICT
set ranked [lsort -real -decreasing -index 0 [lmap pair $pairs {list [expr {abs([lindex $pair 3])}] {*}$pair}]]
puts "largest differences (endpoint, estimated, extracted slack):"
foreach entry [lrange $ranked 0 9] {
    lassign $entry size name estimated extracted difference
    puts [format "  %-60s %7.3f %7.3f %+.3f" $name $estimated $extracted $difference]
}
set over 0
foreach entry $ranked {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}
if {$over} {
    puts "check_correlation: FAIL, $over of $count endpoints differ by more than $limit ns"
    exit 1
}
puts "check_correlation: PASS, every one of $count endpoints within $limit ns"
