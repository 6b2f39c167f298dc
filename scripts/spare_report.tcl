# DESIGN
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lines {}
set faults 0

proc line {text} {
    upvar lines lines
    lappend lines $text
}

proc fail {text} {
    upvar lines lines faults faults
    lappend lines "FAIL: $text"
    incr faults
}

proc finish {} {
    upvar #0 lines lines faults faults
    if {$faults} {
        lappend lines "$faults faults" "SPARE REPORT FAIL"
    } else {
        lappend lines "SPARE REPORT PASS"
    }
    set report [open $::env(CHECK_REPORT) w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    exit [expr {$faults > 0}]
}

proc centre {inst} {
    upvar dbu dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc area {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc inside {x y box} {
    lassign $box left bottom right top
    return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# CLUSTER MIX
# Cell types as they appear in the instance names, with the tie-low cells.
set mixes [dict create \
    full {invx2 2 bufx2 2 nand2x1 2 nor2x1 2 aoi22x1 1 oai22x1 1 ao22x1 2 xor2x1 1 xnor2x1 1 sdfhx1 2 tielo 2} \
    small {bufx2 2 invx2 2 nand2x1 1 nor2x1 1 ao22x1 1 sdfhx1 1 tielo 1}]

# SPARES
set spares {}
set clusters [dict create]
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    set name [$inst getName]
    if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster type]} {
        lappend spares $inst
        dict lappend clusters spare_$cluster [list $inst $type]
    } elseif {[string match spare_* $name]} {
        fail "spare cell $name does not follow spare_<cluster>_<type>_<index>"
        lappend spares $inst
    } elseif {![string match TIE* [$master getName]]} {
        lappend logic $inst
    }
}
if {![llength $spares]} {
    fail "no spare cells in $::env(CHECK_DESIGN)"
    finish
}

# BY TYPE
set types [dict create]
set spare_area 0.0
foreach inst $spares {
    dict lappend types [[$inst getMaster] getName] $inst
    set spare_area [expr {$spare_area + [area $inst]}]
}
line [format "%-24s %6s %9s" cell count area_um2]
foreach type [lsort [dict keys $types]] {
    set total 0.0
    foreach inst [dict get $types $type] {
        set total [expr {$total + [area $inst]}]
    }
    line [format "%-24s %6d %9.2f" $type [llength [dict get $types $type]] $total]
}
line [format "%-24s %6d %9.2f" total [llength $spares] $spare_area]
line [format "spares take %.2f%% of %.1f um2 of standard cells (fill, tap and decap cells left out)" \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
line ""

# CLOCK DOMAINS
# Each spare flop's clock is followed upstream through buffers, inverters and clock gates to a port, and
# the converter lane buffers passed on the way are noted. Before the clock tree is built none of a lane's
# buffers exist, and its spare flops then sit on the port net itself.
proc lane_tree_built {lane} {
    foreach name {input fifo capture_west capture_east} {
        if {[[ord::get_db_block] findInst rx_clk${lane}_$name] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc trace_clock {net} {
    set via "-"
    set gates 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $via $gates "an open clock pin"]
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $via $gates ""]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list "" $via $gates "net [$net getName] without a driver"]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^rx_clk[0-3]_(fifo|capture_west|capture_east)$} [$driver getName]]} {
            set via [$driver getName]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list "" $via $gates "[$driver getName] ($master)"]
        }
    }
    return [list "" $via $gates "a path of more than 100 cells"]
}

set domains [dict create]
set flop_clocks [dict create]
foreach inst $spares {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    lassign [trace_clock [$clock_pin getNet]] port via gates stop
    set cluster [lindex [regexp -inline {^spare_[a-z0-9]+} [$inst getName]] 0]
    if {$stop ne ""} {
        fail "the clock of [$inst getName] stops at $stop"
        set port unknown
    }
    if {$cluster eq "spare_ring"} {
        set want ring_clk
        set want_via "-"
    } elseif {[regexp {^spare_lane([0-3])$} $cluster -> lane]} {
        set want rx_clk$lane
        set want_via [expr {[lane_tree_built $lane] ? "rx_clk${lane}_fifo" : "-"}]
    } else {
        set want core_clk
        set want_via "-"
    }
    if {$stop eq "" && ($port ne $want || $via ne $want_via)} {
        set found [expr {$via eq "-" ? $port : "$port through $via"}]
        fail "[$inst getName] is clocked by $found, not by [expr {$want_via eq "-" ? $want : "$want through $want_via"}]"
    }
    dict incr domains [list $port $via $gates]
    dict lappend flop_clocks $cluster [expr {$via eq "-" ? $port : "$port/$via"}]
}
line [format "%-10s %-22s %5s %6s" clock through gates flops]
foreach key [lsort [dict keys $domains]] {
    lassign $key port via gates
    line [format "%-10s %-22s %5d %6d" $port $via $gates [dict get $domains $key]]
}
line "gates: clock gates between the port and the flop"
foreach lane {0 1 2 3} {
    if {![lane_tree_built $lane]} {
        line "the buffers of rx_clk$lane are not built yet, so spare_lane$lane is held to the port alone"
    }
}
line ""

# TIES AND DONT_TOUCH
# Every spare input but the clock is on a net driven by a tie cell, no tie net drives more than 20 inputs,
# and every spare but the flops is dont_touch, so that repair neither removes nor resizes them.
set tie_limit 20
set tie_nets [dict create]
foreach inst $spares {
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {!$flop && ![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin eq "CLK"} {
            continue
        }
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                    dict set tie_nets $net 1
                }
            }
        }
        if {$tied} {
            continue
        }
        set where [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]
        if {$flop && $pin in {SI SE}} {
            fail "spare flop [$inst getName] has $pin $where, not tied"
        } else {
            fail "spare input [$inst getName]/$pin is $where, not on a tie net"
        }
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [$iterm getNet] 1
            }
        }
    }
}
set most 0
foreach net [dict keys $tie_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set most [expr {max($most, $loads)}]
    if {$loads > $tie_limit} {
        fail "tie net [$net getName] drives $loads inputs, more than $tie_limit"
    }
}
line "[dict size $tie_nets] tie nets, at most $most inputs on one"
line ""

# KEEP-OUTS
# No spare may stand in a capture strip, whose clock wiring is matched, or under the beam adder's outputs.
foreach name {capture0 capture1 capture2 capture3 beam_output} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        fail "no region $name"
        continue
    }
    foreach boundary [$region getBoundaries] {
        foreach inst $spares {
            set box [$inst getBBox]
            if {[$box xMin] < [$boundary xMax] && [$boundary xMin] < [$box xMax]
                    && [$box yMin] < [$boundary yMax] && [$boundary yMin] < [$box yMax]} {
                fail "spare cell [$inst getName] stands in region $name"
            }
        }
    }
}

# CHANNELS
# A channel is the gap of 5 to 12 um between two macros side by side, or between the last macro and the
# east core edge, from the higher of the two macro bottoms to the core's north edge. A cell counts as in a
# channel down to 2 um below that bottom.
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
            [expr {[$box yMax] / $dbu}] [$inst getName]]
    }
}
set macros [lsort -real -index 0 $macros]
set channels {}
foreach left_macro [lrange $macros 0 end-1] right_macro [lrange $macros 1 end] {
    set gap [expr {[lindex $right_macro 0] - [lindex $left_macro 2]}]
    if {$gap > 5.0 && $gap < 12.0} {
        lappend channels [list [lindex $left_macro 2] [expr {max([lindex $left_macro 1], [lindex $right_macro 1])}] \
            [lindex $right_macro 0] $core_top "[lindex $left_macro 4] | [lindex $right_macro 4]"]
    }
}
set last_macro [lindex $macros end]
if {$core_right - [lindex $last_macro 2] > 5.0} {
    lappend channels [list [lindex $last_macro 2] [lindex $last_macro 1] $core_right $core_top \
        "[lindex $last_macro 4] | east core edge"]
}
if {[llength $channels] != 8} {
    fail "[llength $channels] channels between macros found, not 8"
}

proc channel_of {x y} {
    upvar channels channels
    set index 0
    foreach channel $channels {
        lassign $channel left bottom right top
        if {[inside $x $y [list $left [expr {$bottom - 2.0}] $right $top]]} {
            return $index
        }
        incr index
    }
    return -1
}

# UNIT REGIONS
# The lane columns, the channels, and the tracking section east of the last lane column up to the lane
# columns' top.
set units {}
set lanes_right 0.0
set band_top 0.0
foreach lane {0 1 2 3} {
    set region [$block findRegion lane$lane]
    if {$region eq "NULL"} {
        fail "no region lane$lane"
        continue
    }
    foreach boundary [$region getBoundaries] {
        set box [list [expr {[$boundary xMin] / $dbu}] [expr {[$boundary yMin] / $dbu}] \
            [expr {[$boundary xMax] / $dbu}] [expr {[$boundary yMax] / $dbu}]]
        lappend units [list lane$lane $box]
        set lanes_right [expr {max($lanes_right, [lindex $box 2])}]
        set band_top [expr {max($band_top, [lindex $box 3])}]
    }
}
set tracking [list $lanes_right [expr {[$core yMin] / $dbu}] $core_right $band_top]

set unit_cells [dict create]
foreach inst $spares {
    lassign [centre $inst] x y
    set unit elsewhere
    foreach entry $units {
        if {[inside $x $y [lindex $entry 1]]} {
            set unit [lindex $entry 0]
        }
    }
    if {$unit eq "elsewhere"} {
        set index [channel_of $x $y]
        if {$index >= 0} {
            set unit "channel $index"
        } elseif {[inside $x $y $tracking]} {
            set unit tracking
        }
    }
    dict lappend unit_cells $unit $inst
}
line [format "%-12s %6s %9s" unit cells area_um2]
set unit_names {lane0 lane1 lane2 lane3}
for {set index 0} {$index < [llength $channels]} {incr index} {
    lappend unit_names "channel $index"
}
foreach unit [concat $unit_names tracking elsewhere] {
    set total 0.0
    set members {}
    if {[dict exists $unit_cells $unit]} {
        set members [dict get $unit_cells $unit]
    }
    foreach inst $members {
        set total [expr {$total + [area $inst]}]
    }
    line [format "%-12s %6d %9.2f" $unit [llength $members] $total]
}
line ""

# CLUSTERS
set full_centres {}
set small_clusters {}
line [format "%-12s %-5s %5s %8s %8s %-8s %s" cluster kind cells x_um y_um complete "flop clock"]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set kind [expr {[regexp {^spare_ch[0-9]+$} $cluster] ? "small" : "full"}]
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $clusters $cluster]
    foreach member $members {
        lassign $member inst type
        dict incr counts $type
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set missing {}
    set mix [dict get $mixes $kind]
    dict for {type count} $mix {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$found != $count} {
            lappend missing "$type $found of $count"
        }
    }
    foreach type [dict keys $counts] {
        if {![dict exists $mix $type]} {
            lappend missing "$type [dict get $counts $type] of 0"
        }
    }
    set complete [expr {[llength $missing] ? "no" : "yes"}]
    set clocks [expr {[dict exists $flop_clocks $cluster] ? [lsort -unique [dict get $flop_clocks $cluster]] : "-"}]
    line [format "%-12s %-5s %5d %8.2f %8.2f %-8s %s" $cluster $kind [llength $members] $x $y $complete [join $clocks]]
    if {[llength $missing]} {
        line "    incomplete: [join $missing {, }]"
    }
    if {$kind eq "full" && $complete eq "yes"} {
        lappend full_centres [list $cluster $x $y]
    } elseif {$kind eq "small"} {
        lappend small_clusters [list $cluster $x $y $complete [lmap member $members {lindex $member 0}]]
    }
}
line "[llength $full_centres] complete full clusters of [dict size $clusters] clusters"
line ""

# DISTANCE
# Every logic cell outside the channels must lie within 20 um (Manhattan) of the centre of a complete
# full cluster, so that a fix anywhere has a full cluster in reach.
set distance_limit 20.0
set worst -1.0
set worst_cell ""
set worst_cluster ""
set measured 0
foreach inst $logic {
    lassign [centre $inst] x y
    if {[channel_of $x $y] >= 0} {
        continue
    }
    incr measured
    set nearest inf
    set nearest_cluster ""
    foreach entry $full_centres {
        lassign $entry cluster cluster_x cluster_y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $inst
        set worst_cluster $nearest_cluster
    }
}
if {$worst_cell eq ""} {
    fail "no logic cell outside the channels"
} elseif {![llength $full_centres]} {
    fail "no complete full cluster"
} else {
    lassign [centre $worst_cell] x y
    set text [format "%s at (%.2f, %.2f) is %.2f um from %s, the nearest complete full cluster" \
        [$worst_cell getName] $x $y $worst $worst_cluster]
    if {$worst > $distance_limit} {
        fail "$text, over $distance_limit um"
    } else {
        line "farthest logic cell: $text"
    }
}
line "$measured logic cells outside the channels measured against [llength $full_centres] clusters"
line ""

# SMALL CLUSTERS
# Each channel holds one complete small cluster, every cell of it inside the channel and its centre in the
# northern 10 um.
set north_limit 10.0
line [format "%-8s %-12s %12s %s" channel cluster north_um macros]
set index 0
foreach channel $channels {
    lassign $channel left bottom right top macro_pair
    set found ""
    foreach entry $small_clusters {
        lassign $entry cluster x y
        if {[channel_of $x $y] == $index
                && ($found eq "" || $top - $y < $top - [lindex $found 2])} {
            set found $entry
        }
    }
    if {$found eq ""} {
        line [format "%-8d %-12s %12s %s" $index - - $macro_pair]
        fail "channel $index ($macro_pair) holds no small cluster"
        incr index
        continue
    }
    lassign $found cluster x y complete members
    set north [expr {$top - $y}]
    line [format "%-8d %-12s %12.2f %s" $index $cluster $north $macro_pair]
    if {$complete ne "yes"} {
        fail "channel $index: $cluster is not complete"
    }
    foreach inst $members {
        if {[channel_of {*}[centre $inst]] != $index} {
            fail "channel $index: [$inst getName] of $cluster stands outside the channel"
        }
    }
    if {$north > $north_limit} {
        fail [format "channel %d: %s stands %.2f um from the north end, more than %.0f um" $index $cluster \
            $north $north_limit]
    }
    incr index
}
line ""

# VERDICT
finish
