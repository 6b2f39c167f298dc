read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The full cluster farthest from its nearest neighbour is deleted with its tie nets, so that the logic
# around it is left beyond reach. Only clusters with logic cells within 5 um of their centre qualify.
# Spare cells and tie nets are dont_touch, which the delete refuses, so that is cleared first.
set members [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]
            || [regexp {^spare_ch[0-9]+$} $cluster]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend members $cluster $inst
    dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {cluster points} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set logic {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]
            && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

set chosen ""
set farthest 0.0
dict for {cluster centre} $centres {
    lassign $centre x y
    set near_logic 0
    foreach point $logic {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < 5.0} {
            set near_logic 1
            break
        }
    }
    if {!$near_logic} {
        continue
    }
    set nearest inf
    dict for {other point} $centres {
        if {$other ne $cluster} {
            set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set chosen $cluster
    }
}
if {$chosen eq ""} {
    utl::error FLW 1036 "no full spare cluster with logic around it"
}

set nets {}
foreach inst [dict get $members $chosen] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${chosen}_lo* [$net getName]]} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach object [concat $nets [dict get $members $chosen]] {
    $object setDoNotTouch 0
}
foreach inst [dict get $members $chosen] {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
utl::info FLW 1037 [format "deleted %s (%d cells), %.2f um from the next full cluster" $chosen \
    [llength [dict get $members $chosen]] $farthest]
write_db $::env(CASE_OUTPUT)
