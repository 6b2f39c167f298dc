read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GUIDES
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$guided == 0} {
    puts "FAIL: $::env(CHECK_DB) holds no global route guides"
    exit 1
}

# GCELL GRID
# The grid lists where each gcell begins, and the last gcell of a row or column runs on to the die edge.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL: $::env(CHECK_DB) has guides but no gcell grid"
    exit 1
}
set die [$block getDieArea]
set xs [lsort -integer [$grid getGridX]]
set ys [lsort -integer [$grid getGridY]]
if {[lindex $xs end] < [$die xMax]} {
    lappend xs [$die xMax]
}
if {[lindex $ys end] < [$die yMax]} {
    lappend ys [$die yMax]
}
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

# LAYERS AND CAPACITY
# Capacity is the count of preferred-direction tracks through each gcell row (horizontal layer) or
# column (vertical layer). Blockages of macros and of the power grid are not taken off.
set lowest [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set highest [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        continue
    }
    set name [$layer getName]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        puts "FAIL: $name has no track grid"
        exit 1
    }
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal($name)} {
        set edges $ys
        set positions [$track_grid getGridY]
    } else {
        set edges $xs
        set positions [$track_grid getGridX]
    }
    set counts [lrepeat [expr {[llength $edges] - 1}] 0]
    foreach position $positions {
        set index [lsearch -bisect -integer -sorted $edges $position]
        if {$index >= 0 && $index < [llength $counts]} {
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
    }
    set capacity($name) $counts
    lappend layers $name
}

# DEMAND
# A net counts once in a gcell of a layer, however many of its guide boxes overlap there, so owner
# keeps the last net that was counted in each gcell. A guide box ends on a gcell edge, so its far corner
# is moved in by one unit before the lookup. A box of one gcell along the layer's direction is a via
# stack to a pin and takes no track, as the router counts it, so it is left out.
set boxes 0
foreach net [$block getNets] {
    set id [$net getId]
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists capacity($name)]} {
            continue
        }
        incr boxes
        set box [$guide getBox]
        set left [expr {max(0, [lsearch -bisect -integer -sorted $xs [$box xMin]])}]
        set right [expr {min($columns - 1, [lsearch -bisect -integer -sorted $xs [expr {[$box xMax] - 1}]])}]
        set bottom [expr {max(0, [lsearch -bisect -integer -sorted $ys [$box yMin]])}]
        set top [expr {min($rows - 1, [lsearch -bisect -integer -sorted $ys [expr {[$box yMax] - 1}]])}]
        if {($horizontal($name) && $left == $right) || (!$horizontal($name) && $bottom == $top)} {
            continue
        }
        for {set i $left} {$i <= $right} {incr i} {
            for {set j $bottom} {$j <= $top} {incr j} {
                set key $name,$i,$j
                if {![info exists owner($key)] || $owner($key) != $id} {
                    set owner($key) $id
                    incr demand($key)
                }
            }
        }
    }
}
array unset owner

# MAP
set lines [list "x0_um y0_um x1_um y1_um [join $layers]"]
foreach name $layers {
    set used($name) 0
    set total($name) 0
    set worst($name) {-1 0 0}
    set over($name) 0
}
set worst_gcell {-1 {} 0 0}
set over_gcells 0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set line [format "%.3f %.3f %.3f %.3f" [expr {[lindex $xs $i] / $dbu}] [expr {[lindex $ys $j] / $dbu}] \
            [expr {[lindex $xs $i+1] / $dbu}] [expr {[lindex $ys $j+1] / $dbu}]]
        set gcell_ratio 0.0
        foreach name $layers {
            set load [expr {[info exists demand($name,$i,$j)] ? $demand($name,$i,$j) : 0}]
            set tracks [lindex $capacity($name) [expr {$horizontal($name) ? $j : $i}]]
            append line " $load/$tracks"
            incr used($name) $load
            incr total($name) $tracks
            # A gcell without tracks on a layer is not expected, and any demand there then reads as its own ratio.
            set ratio [expr {double($load) / max($tracks, 1)}]
            if {$ratio > [lindex $worst($name) 0]} {
                set worst($name) [list $ratio $i $j]
            }
            if {$ratio > 1.0} {
                incr over($name)
            }
            if {$ratio > [lindex $worst_gcell 0]} {
                set worst_gcell [list $ratio $name $i $j]
            }
            set gcell_ratio [expr {max($gcell_ratio, $ratio)}]
        }
        if {$gcell_ratio > 1.0} {
            incr over_gcells
        }
        lappend lines $line
    }
}

# TOTALS
set summary {}
set total_line "total %s demand %d capacity %d usage %.2f%% worst %.2f at (%.3f, %.3f) (%.3f, %.3f), %d gcells above 100%%"
foreach name $layers {
    lassign $worst($name) ratio i j
    set usage [expr {100.0 * $used($name) / max($total($name), 1)}]
    lappend summary [format $total_line $name $used($name) $total($name) $usage $ratio \
        [expr {[lindex $xs $i] / $dbu}] [expr {[lindex $ys $j] / $dbu}] \
        [expr {[lindex $xs $i+1] / $dbu}] [expr {[lindex $ys $j+1] / $dbu}] $over($name)]
}
lassign $worst_gcell ratio name i j
lappend summary [format "congestion map: %d gcells, worst %s %.2f at (%.3f, %.3f), %d gcells above 100%%" \
    [expr {$rows * $columns}] $name $ratio [expr {[lindex $xs $i] / $dbu}] [expr {[lindex $ys $j] / $dbu}] \
    $over_gcells]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join [concat $lines $summary] \n]
close $channel
puts "guides: $boxes boxes on [join $layers {, }] of $guided nets, gcells $columns x $rows"
puts [join $summary \n]
