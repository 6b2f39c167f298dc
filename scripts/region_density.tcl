# Density of each region of the floorplan and of the tracking section, and the routing congestion of the
# global route, for the placed or routed database CHECK_DB. A region over DENSITY_LIMIT fails, and the
# tracking section over TRACKING_LIMIT (DENSITY_LIMIT unless given). Without GRT_LOG the report is of a
# placement that has no global route yet, and says so.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : 0.85}]
set tracking_limit [expr {[info exists ::env(TRACKING_LIMIT)] ? $::env(TRACKING_LIMIT) : $limit}]

# ZONES
# Each region of the floorplan, and the tracking section east of the last lane column, below the macros.
set zones {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend zones [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $zones] == 0} {
    puts "FAIL: the database has no regions"
    exit 1
}
set core [$block getCoreArea]
set lanes_right 0
set band_top 0
foreach zone $zones {
    if {[string match lane* [lindex $zone 0]]} {
        set lanes_right [expr {max($lanes_right, [lindex $zone 3])}]
        set band_top [expr {max($band_top, [lindex $zone 4])}]
    }
}
lappend zones [list tracking $lanes_right [$core yMin] [$core xMax] $band_top]

# CELL AREA IN EACH ZONE
# Standard cells count where their centre lies; taps, fill and macros are left out.
set faults 0
puts [format "%-12s %9s %9s %8s" zone area_um2 cells_um2 density]
foreach zone $zones {
    lassign $zone name left bottom right top
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set area [expr {($right - $left) * ($top - $bottom) / $dbu / $dbu}]
    set density [expr {$used / $area}]
    set bar [expr {$name eq "tracking" ? $tracking_limit : $limit}]
    set verdict [expr {$density > $bar ? "FAIL" : "ok"}]
    puts [format "%-12s %9.1f %9.1f %7.1f%% %s" $name $area $used [expr {100.0 * $density}] $verdict]
    if {$density > $bar} {
        incr faults
    }
}
puts [format "bars: %.0f%% for each region, %.0f%% for the tracking section" [expr {100.0 * $limit}] \
    [expr {100.0 * $tracking_limit}]]

# CONGESTION
# The global route's own table of resources and use by layer, copied from its log.
if {![info exists ::env(GRT_LOG)] || $::env(GRT_LOG) eq ""} {
    puts "congestion: none in this report, which is of a placement before global route"
} else {
    set log [open $::env(GRT_LOG)]
    set lines [split [read $log] \n]
    close $log
    set start [lsearch -regexp $lines {Layer\s+Resource\s+Demand}]
    if {$start < 0} {
        puts "FAIL: no congestion table in $::env(GRT_LOG)"
        exit 1
    }
    foreach line [lrange $lines [expr {$start - 1}] [expr {$start + 12}]] {
        puts $line
    }
}

if {$faults} {
    puts "REGION DENSITY FAIL: $faults zones over their bars"
    exit 1
}
puts "REGION DENSITY PASS: every zone within its bar"
