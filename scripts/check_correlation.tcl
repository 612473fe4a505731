set corners slow
source scripts/open_layout.tcl

set compared 500 ;# worst setup endpoints under extraction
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
# The reference is this side, the extracted layout in mode func: its worst
# endpoints, each against its slack at global route. The estimate's own worst
# are shown beside them and never judged.
if {$env(CHECK_PARASITICS) in {placement global_routing} || $mode ne "func"} {
    error "check_correlation: the reference must be extraction in mode func, not $env(CHECK_PARASITICS) in $mode"
}
set estimate {}
set handle [open $env(CHECK_AGAINST)]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name value] || ![string is double -strict $value]} {
        error "check_correlation: $env(CHECK_AGAINST): unreadable line '$line'"
    }
    dict set estimate $name $value
}
close $handle
if {![dict size $estimate]} {
    error "check_correlation: $env(CHECK_AGAINST) holds no endpoint"
}

proc worst_of {table count} {
    return [lmap {name value} [lrange [lsort -real -stride 2 -index 1 $table] 0 [expr {2 * $count - 1}]] {set name}]
}

proc quantile {values share} {
    return [lindex $values [expr {int(round($share * ([llength $values] - 1)))}]]
}

# Differences are extracted minus estimated slack, so a positive one means
# that extraction reads better.
proc compare {names} {
    global estimate slack
    set pairs {}
    set missing {}
    foreach name $names {
        if {[dict exists $estimate $name] && [dict exists $slack $name]} {
            lappend pairs [list $name [dict get $estimate $name] [dict get $slack $name] \
                               [expr {[dict get $slack $name] - [dict get $estimate $name]}]]
        } else {
            lappend missing $name
        }
    }
    return [list $pairs $missing]
}

proc print_distribution {pairs} {
    set differences [lsort -real [lmap pair $pairs {lindex $pair 3}]]
    set count [llength $differences]
    if {!$count} {
        puts "  no endpoint is timed on both sides"
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
    set spread [expr {sqrt([tcl::mathop::+ {*}[lmap d $differences {expr {($d - $mean) ** 2}}]] / $count)}]
    puts [format "  %d endpoints, extracted minus estimated slack: mean %+.3f ns, deviation %.3f" $count $mean $spread]
    puts [format "  min %+.3f, 5%% %+.3f, median %+.3f, 95%% %+.3f, max %+.3f ns" [lindex $differences 0] \
              [quantile $differences 0.05] [quantile $differences 0.5] [quantile $differences 0.95] \
              [lindex $differences end]]
    set bins {}
    foreach difference $differences {
        dict incr bins [expr {int(floor($difference / 0.05))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "  %+.2f to %+.2f ns %6d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] [dict get $bins $bin]]
    }
}

proc print_largest {pairs} {
    set ranked [lsort -real -decreasing -index 0 [lmap pair $pairs {list [expr {abs([lindex $pair 3])}] {*}$pair}]]
    puts "  largest differences (endpoint, estimated, extracted slack):"
    foreach entry [lrange $ranked 0 9] {
        lassign $entry size name estimated extracted difference
        puts [format "    %-60s %7.3f %7.3f %+.3f" $name $estimated $extracted $difference]
    }
}

puts [format "estimate %s, worst slack %.3f ns; extracted %s, worst slack %.3f ns" \
          $env(CHECK_AGAINST) [lindex [lsort -real [dict values $estimate]] 0] \
          $env(CHECK_PARASITICS) [lindex [lsort -real [dict values $slack]] 0]]

# ESTIMATE'S OWN WORST
lassign [compare [worst_of $estimate $compared]] pairs missing
puts "information only, the estimate's $compared worst setup endpoints:"
print_distribution $pairs
if {[llength $missing]} {
    puts "  [llength $missing] of them are not timed under extraction, such as [lindex $missing 0]"
}

# EXTRACTED WORST
lassign [compare [worst_of $slack $compared]] pairs missing
puts "compared, the $compared worst setup endpoints under extraction:"
print_distribution $pairs
print_largest $pairs
set over 0
foreach pair $pairs {
    if {abs([lindex $pair 3]) > $limit} {
        incr over
    }
}

# VERDICT
set verdict {}
if {[llength $pairs] + [llength $missing] != $compared} {
    lappend verdict "[expr {[llength $pairs] + [llength $missing]}] endpoints compared instead of $compared"
}
if {[llength $missing]} {
    lappend verdict "[llength $missing] not timed at global route, such as [lindex $missing 0]"
}
if {$over} {
    lappend verdict "$over of [llength $pairs] differ by more than $limit ns"
}
if {[llength $verdict]} {
    puts "check_correlation: FAIL, [join $verdict {; }]"
    exit 1
}
puts "check_correlation: PASS, every one of $compared endpoints within $limit ns"
