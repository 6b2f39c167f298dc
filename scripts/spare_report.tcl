# DESIGN
read_db $::env(CHECK_DESIGN)
source $::env(PROJECT_DIR)/flow/spare_state.tcl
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
    upvar #0 dbu dbu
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

proc cell_type {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    return $type
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

proc cluster_of {name} {
    return [lindex [regexp -inline {^spare_[a-z0-9]+} $name] 0]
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

# USED AND UNUSED
# Used and unused are told apart by the metal-only stage's own test. Tie cells belong to the mix but are
# never taken.
set used [dict create]
set takeable 0
foreach inst $spares {
    if {[is_tie $inst]} {
        continue
    }
    incr takeable
    if {![spare_unused $inst]} {
        dict set used [$inst getName] $inst
    }
}
set variant [expr {[dict size $used] > 0}]

proc off_ties {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1} {
                lappend pins "$pin drives [$net getName]"
            }
        } elseif {$pin ne "CLK" && ![string match spare_*_lo* [$net getName]]} {
            lappend pins "$pin on [$net getName]"
        }
    }
    return [join $pins {, }]
}

# CHANGES
# CHECK_CHANGES lists the metal-only changes that the layout carries, each as NAME=PATH, where PATH is the
# stage's report of that change. Its table names every spare that the change took.
set taken [dict create]
set change_names {}
set entries [expr {[info exists ::env(CHECK_CHANGES)] ? [regexp -all -inline {\S+} $::env(CHECK_CHANGES)] : {}}]
foreach entry $entries {
    if {![regexp {^([A-Za-z0-9_.-]+)=(.+)$} $entry -> change path]} {
        fail "change entry $entry is not NAME=PATH"
        continue
    }
    if {$change in $change_names} {
        fail "change $change is given twice"
        continue
    }
    lappend change_names $change
    if {![file readable $path]} {
        fail "change $change: no report $path"
        continue
    }
    set channel [open $path]
    set report_lines [split [read -nonewline $channel] \n]
    close $channel
    if {![string match "Metal-only change: *" [lindex $report_lines 0]]} {
        fail "change $change: $path is not a report of the metal-only stage"
        continue
    }

    set state header
    set line_no 1
    foreach text [lrange $report_lines 1 end] {
        incr line_no
        if {$state eq "header"} {
            if {[regexp {^label +spare +type +domain +near +distance_um$} $text]} {
                set state rows
            } elseif {$text ne ""} {
                fail "change $change: unparsed line $line_no of $path"
            }
            continue
        }
        if {$state eq "summary"} {
            if {![regexp {^([0-9]+ new nets, [0-9]+ spare pins connected, [0-9]+ logic pins moved|[0-9]+ nets to route again:|  \S+|)$} $text]} {
                fail "change $change: unparsed line $line_no of $path"
            }
            continue
        }
        if {$text eq ""} {
            set state summary
            continue
        }
        set words [regexp -all -inline {\S+} $text]
        if {[llength $words] != 6 || ![string is double -strict [lindex $words 5]]} {
            fail "change $change: unparsed line $line_no of $path"
            continue
        }
        lassign $words label name type domain
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name] || [is_tie $inst]} {
            fail "change $change takes $name ($label), which is not a spare of the design"
        } elseif {[dict exists $taken $name]} {
            fail "change $change takes $name ($label), which change [lindex [dict get $taken $name] 0] took already"
        } elseif {[cell_type $inst] ne $type} {
            fail "change $change takes $name ($label) as $type, but it is [cell_type $inst]"
        } else {
            dict set taken $name [list $change $label $domain]
            if {![dict exists $used $name]} {
                fail "change $change takes $name ($label), but the database shows it unused"
            }
        }
    }
    if {$state eq "header"} {
        fail "change $change: $path has no table of taken spares"
    }
}

# BY TYPE
set types [dict create]
set spare_area 0.0
foreach inst $spares {
    dict lappend types [[$inst getMaster] getName] $inst
    set spare_area [expr {$spare_area + [area $inst]}]
}
line [format "%-24s %6s %5s %9s" cell count used area_um2]
foreach type [lsort [dict keys $types]] {
    set total 0.0
    set in_use 0
    foreach inst [dict get $types $type] {
        set total [expr {$total + [area $inst]}]
        incr in_use [dict exists $used [$inst getName]]
    }
    line [format "%-24s %6d %5d %9.2f" $type [llength [dict get $types $type]] $in_use $total]
}
line [format "%-24s %6d %5d %9.2f" total [llength $spares] [dict size $used] $spare_area]
line [format "spares take %.2f%% of %.1f um2 of standard cells (fill, tap and decap cells left out)" \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
line ""

# USED SPARES
# Every used spare must be taken by one of the given changes, or it would be counted as free.
if {$variant} {
    line [format "%-24s %-12s %-8s %-34s %-16s %s" "used spare" cluster type domain change label]
}
foreach name [lsort -dictionary [dict keys $used]] {
    set inst [dict get $used $name]
    if {[dict exists $taken $name]} {
        lassign [dict get $taken $name] change label domain
    } else {
        lassign {- - -} change label domain
        fail "$name is in use ([off_ties $inst]) but no change report names it"
    }
    line [format "%-24s %-12s %-8s %-34s %-16s %s" $name [cluster_of $name] [cell_type $inst] $domain $change $label]
}
set change_text [expr {[llength $change_names] ? "changes given: [join $change_names {, }]" : "no change given"}]
line "[dict size $used] of $takeable spares in use (tie cells left out), $change_text"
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
# Every input of an unused spare but the clock is on a net driven by a tie cell, no tie net drives more
# than 20 inputs, and every spare but the flops is dont_touch, so that repair neither removes nor resizes
# them. A used flop keeps SE and SI on its ties, which hold it off the scan chains.
set tie_limit 20
set tie_nets [dict create]
foreach inst $spares {
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    set in_use [dict exists $used [$inst getName]]
    if {!$flop && ![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin eq "CLK"} {
            continue
        }
        if {$in_use && !($flop && $pin in {SI SE})} {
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
line [format "%-12s %6s %5s %9s" unit cells used area_um2]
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
    set in_use 0
    foreach inst $members {
        set total [expr {$total + [area $inst]}]
        incr in_use [dict exists $used [$inst getName]]
    }
    line [format "%-12s %6d %5d %9.2f" $unit [llength $members] $in_use $total]
}
line ""

# CLUSTERS
# A cluster is placed whole when its cells match the mix by name, and complete when in addition none of
# them is used.
set full_centres {}
set placed_centres {}
set small_clusters {}
line [format "%-12s %-5s %5s %5s %8s %8s %-8s %s" cluster kind cells used x_um y_um complete "flop clock"]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set kind [expr {[regexp {^spare_ch[0-9]+$} $cluster] ? "small" : "full"}]
    set counts [dict create]
    set used_counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $clusters $cluster]
    foreach member $members {
        lassign $member inst type
        dict incr counts $type
        if {[dict exists $used [$inst getName]]} {
            dict incr used_counts $type
        }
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
    set in_use [::tcl::mathop::+ 0 {*}[dict values $used_counts]]
    set placed [expr {[llength $missing] == 0}]
    set complete [expr {$placed && $in_use == 0 ? "yes" : "no"}]
    set clocks [expr {[dict exists $flop_clocks $cluster] ? [lsort -unique [dict get $flop_clocks $cluster]] : "-"}]
    line [format "%-12s %-5s %5d %5d %8.2f %8.2f %-8s %s" $cluster $kind [llength $members] $in_use $x $y $complete \
        [join $clocks]]
    if {[llength $missing]} {
        line "    incomplete: [join $missing {, }]"
    }
    if {$in_use} {
        line "    used: [join [lmap {type count} [lsort -stride 2 $used_counts] {list $count $type}] {, }]"
    }
    if {$kind eq "full"} {
        if {$placed} {
            lappend placed_centres [list $cluster $x $y]
        }
        if {$complete eq "yes"} {
            lappend full_centres [list $cluster $x $y]
        }
    } else {
        lappend small_clusters [list $cluster $x $y $placed $complete [lmap member $members {lindex $member 0}]]
    }
}
set text "[llength $full_centres] complete full clusters of [dict size $clusters] clusters"
set partly [expr {[llength $placed_centres] - [llength $full_centres]}]
if {$partly} {
    append text ", $partly more placed whole with cells in use"
}
line $text
line ""

# DISTANCE
# Every logic cell outside the channels must lie within 20 um (Manhattan) of the centre of a complete
# full cluster, so that a fix anywhere has a full cluster in reach. On a variant the rule is held on the
# clusters placed whole, which a change in metal cannot undo, and the reach of the complete clusters is
# reported as what is left for the next change.
set distance_limit 20.0
set points {}
foreach inst $logic {
    lassign [centre $inst] x y
    if {[channel_of $x $y] < 0} {
        lappend points [list $inst $x $y]
    }
}

proc farthest {points centres} {
    set worst -1.0
    set worst_cell ""
    set worst_cluster ""
    foreach point $points {
        lassign $point inst x y
        set nearest inf
        set nearest_cluster ""
        foreach entry $centres {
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
    lassign [centre $worst_cell] x y
    return [list $worst [format "%s at (%.2f, %.2f) is %.2f um from %s" [$worst_cell getName] $x $y $worst \
        $worst_cluster]]
}

if {![llength $points]} {
    fail "no logic cell outside the channels"
} elseif {!$variant} {
    line "no spare is in use, so the $distance_limit um rule is judged on the complete full clusters"
    if {![llength $full_centres]} {
        fail "no complete full cluster"
    } else {
        lassign [farthest $points $full_centres] worst text
        append text ", the nearest complete full cluster"
        if {$worst > $distance_limit} {
            fail "$text, over $distance_limit um"
        } else {
            line "farthest logic cell: $text"
        }
    }
} else {
    set count [expr {[dict size $used] == 1 ? "1 spare is" : "[dict size $used] spares are"}]
    line "$count in use, so the $distance_limit um rule is judged on the full clusters placed whole, and\
        the reach of the complete ones is what is left"
    if {![llength $placed_centres]} {
        fail "no full cluster placed whole"
    } else {
        lassign [farthest $points $placed_centres] worst text
        append text ", the nearest full cluster placed whole"
        if {$worst > $distance_limit} {
            fail "$text, over $distance_limit um"
        } else {
            line "farthest logic cell, clusters placed whole: $text"
        }
    }
    if {![llength $full_centres]} {
        line "no complete full cluster is left"
    } else {
        lassign [farthest $points $full_centres] worst text
        line "farthest logic cell: $text, the nearest complete full cluster"
        if {$worst > $distance_limit} {
            line "    beyond $distance_limit um, so a change there can no longer take a whole cluster within reach"
        }
    }
}
line "[llength $points] logic cells outside the channels measured against [llength $full_centres] complete\
    full clusters"
line ""

# SMALL CLUSTERS
# Each channel holds one small cluster placed whole, every cell of it inside the channel and its centre in
# the northern 10 um. On a layout without used spares it must also be complete; on a variant its used
# cells are reported.
set north_limit 10.0
line [format "%-8s %-12s %12s %6s %s" channel cluster north_um unused macros]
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
        line [format "%-8d %-12s %12s %6s %s" $index - - - $macro_pair]
        fail "channel $index ($macro_pair) holds no small cluster"
        incr index
        continue
    }
    lassign $found cluster x y placed complete members
    set north [expr {$top - $y}]
    set cells 0
    set in_use 0
    foreach inst $members {
        incr cells [expr {![is_tie $inst]}]
        incr in_use [dict exists $used [$inst getName]]
    }
    set unused "[expr {$cells - $in_use}]/$cells"
    line [format "%-8d %-12s %12.2f %6s %s" $index $cluster $north $unused $macro_pair]
    if {!$placed || ($complete ne "yes" && !$variant)} {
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
line "unused: spares of the cluster that no change has taken, tie cells left out"
line ""

# VERDICT
finish
