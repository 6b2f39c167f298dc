# SPARE CELLS
# Made on the repaired placement, after the scan stitch, so that no spare flop joins a chain or the
# scan_en tree, and before the clock tree. Scripts find the spares by the prefix spare_; a spare is unused
# while its inputs sit on its cluster's tie nets and its output is open.
read_db $::env(SPARE_INPUT)
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# CLUSTER MIX
# The kit has no MUX2, so AO22 with an inverter serves as the mux.
set ::spare_full {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 2 XOR2x1 1 XNOR2x1 1 SDFHx1 2}
set ::spare_small {BUFx2 2 INVx2 2 NAND2x1 1 NOR2x1 1 AO22x1 1 SDFHx1 1}
# Sign-off applies no fanout limit on this kit (neither the Liberty files nor the SDC set max_fanout), so
# the bound on a tie cell's loads is the project's own.
set ::spare_tie_fanout 20
# The reach is what placement aims at, 3 um inside the rule of 20 um, for legalization and later cells.
set ::spare_pitch 16.0
set ::spare_reach 17.0

proc spare_um {value} {
    return [expr {$value / double($::spare_dbu)}]
}

# KEEP-OUTS
# No cluster centre within half a cluster of a macro's halo, a channel (each gets a small cluster
# instead), a capture strip or the beam adder's output guide.
set ::spare_margin_x 2.6
set ::spare_margin_y 0.8
set core [$::spare_block getCoreArea]
set ::spare_core [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set ::spare_keepouts {}
set macros {}
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] \
            [spare_um [$box yMax]] [$inst getName]]
    }
}
set macros [lsort -real -index 0 $macros]
foreach macro $macros {
    lassign $macro left bottom right top
    lappend ::spare_keepouts [list [expr {$left - 2.0 - $::spare_margin_x}] [expr {$bottom - 2.0 - $::spare_margin_y}] \
        [expr {$right + 2.0 + $::spare_margin_x}] [expr {$top + 2.0}]]
}

# A channel is a gap of 5 to 12 um between two macros, or between the last macro and the east core edge.
# The 4 um gaps between lane slots hold no rows.
set ::spare_channels {}
set core_right [lindex $::spare_core 2]
foreach left_macro [lrange $macros 0 end-1] right_macro [lrange $macros 1 end] {
    set gap [expr {[lindex $right_macro 0] - [lindex $left_macro 2]}]
    if {$gap > 5.0 && $gap < 12.0} {
        lappend ::spare_channels [list [lindex $left_macro 2] [expr {max([lindex $left_macro 1], [lindex $right_macro 1])}] \
            [lindex $right_macro 0] [lindex $::spare_core 3] "[lindex $left_macro 4] | [lindex $right_macro 4]"]
    }
}
set last_macro [lindex $macros end]
if {$core_right - [lindex $last_macro 2] > 5.0} {
    lappend ::spare_channels [list [lindex $last_macro 2] [lindex $last_macro 1] $core_right \
        [lindex $::spare_core 3] "[lindex $last_macro 4] | east core edge"]
}
if {[llength $::spare_channels] != 8} {
    utl::error FLW 1000 "spares: [llength $::spare_channels] channels between macros found, not 8"
}
foreach channel $::spare_channels {
    lassign $channel left bottom right top
    lappend ::spare_keepouts [list [expr {$left - $::spare_margin_x}] [expr {$bottom - 2.0 - $::spare_margin_y}] \
        [expr {$right + $::spare_margin_x}] $top]
}
foreach name {capture0 capture1 capture2 capture3 beam_output} {
    set region [$::spare_block findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 1001 "spares: no region $name"
    }
    foreach box [$region getBoundaries] {
        lappend ::spare_keepouts [list [expr {[spare_um [$box xMin]] - $::spare_margin_x}] \
            [expr {[spare_um [$box yMin]] - $::spare_margin_y}] [expr {[spare_um [$box xMax]] + $::spare_margin_x}] \
            [expr {[spare_um [$box yMax]] + $::spare_margin_y}]]
    }
}

proc spare_allowed {x y} {
    lassign $::spare_core left bottom right top
    if {$x < $left + $::spare_margin_x || $x > $right - $::spare_margin_x \
            || $y < $bottom + $::spare_margin_y || $y > $top - $::spare_margin_y} {
        return 0
    }
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

proc spare_nearest {x y} {
    set step 0.27
    for {set ring 0} {$ring <= 200} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            set j [expr {$ring - abs($i)}]
            foreach sign {1 -1} {
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $sign * $j * $step}]
                if {[spare_allowed $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    utl::error FLW 1002 "spares: no free place within 54 um of ([format %.1f $x], [format %.1f $y])"
}

# CLUSTER CENTRES
# Every second point of a 16 um raster, offset by one in alternate rows, leaves no point of the core more
# than 16 um (Manhattan) from a cluster, as a square grid of that pitch does with twice the clusters. A
# point in a keep-out moves to the nearest allowed place, or is dropped within half a pitch of another.
set ::spare_centres {}
proc spare_add_centre {name x y} {
    lappend ::spare_centres [list $name $x $y]
}
proc spare_distance_to_centres {x y} {
    set best inf
    foreach centre $::spare_centres {
        set best [expr {min($best, abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2]))}]
    }
    return $best
}

lassign $::spare_core core_left core_bottom core_right core_top
set columns [expr {round(($core_right - $core_left) / $::spare_pitch)}]
set rows [expr {round(($core_top - $core_bottom) / $::spare_pitch)}]
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $rows}]
set grid_points 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        incr grid_points
        set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
        lassign [spare_nearest $x $y] px py
        if {($px != $x || $py != $y) && [spare_distance_to_centres $px $py] < $::spare_pitch / 2.0} {
            continue
        }
        spare_add_centre [format "spare_g%02d" [llength $::spare_centres]] $px $py
    }
}
utl::info FLW 1003 [format "spares: %d of %d grid points (%.2f x %.2f um pitch) kept" \
    [llength $::spare_centres] $grid_points $pitch_x $pitch_y]

# UNIT CLUSTERS
# The ring node (flops on ring_clk), the tracking control and the fit get one more cluster each, and each
# lane one at its FIFO write side with its flops on the lane's rx_clk.
proc spare_centroid {patterns} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$::spare_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
                set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 1004 "spares: no cell matches $patterns"
    }
    return [list [spare_um [expr {$sx / $count}]] [spare_um [expr {$sy / $count}]]]
}

set ::spare_domain [dict create]
foreach {name patterns clock} {
    spare_ring {u_ring_node.*} ring_clk
    spare_ctrl {u_tracker.u_track_ctrl.*} core_clk
    spare_fit {u_tracker.u_fit.*} core_clk
} {
    spare_add_centre $name {*}[spare_nearest {*}[spare_centroid $patterns]]
    dict set ::spare_domain $name $clock
}
foreach lane {0 1 2 3} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [[$::spare_block findNet rx_clk$lane] getITerms] {
        set inst [$iterm getInst]
        if {[string match "u_lane$lane.u_rx_capture.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        utl::error FLW 1005 "spares: no write-side register on rx_clk$lane"
    }
    set name spare_lane$lane
    spare_add_centre $name {*}[spare_nearest [spare_um [expr {$sx / $count}]] [spare_um [expr {$sy / $count}]]]
    dict set ::spare_domain $name rx_clk$lane
}

# COVERAGE
# Clusters are added where a logic cell outside the channels is still beyond reach, worst first.
proc spare_logic_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]
        && ![string match spare_* [$inst getName]]}]
}
proc spare_in_channel {x y} {
    foreach channel $::spare_channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 - 2.0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set cells {}
foreach inst [$::spare_block getInsts] {
    if {[spare_logic_cell $inst]} {
        set box [$inst getBBox]
        set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![spare_in_channel $x $y]} {
            lappend cells [list $x $y]
        }
    }
}
# A cell beside a keep-out is measured from the allowed point nearest to it, plus at most 3 um.
set targets {}
foreach cell $cells {
    lassign [spare_nearest {*}$cell] px py
    lappend targets [list {*}$cell [expr {abs($px - [lindex $cell 0]) + abs($py - [lindex $cell 1])}] $px $py]
}
set added 0
for {set round 0} {$round < 40} {incr round} {
    set worst 0.0
    set worst_target {}
    foreach target $targets {
        lassign $target x y offset px py
        set distance [expr {[spare_distance_to_centres $px $py] + min($offset, 3.0)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_target $target
        }
    }
    if {$worst <= $::spare_reach} {
        break
    }
    lassign $worst_target x y offset px py
    if {[spare_distance_to_centres $px $py] < 0.5} {
        utl::error FLW 1009 [format "spares: the cell at (%.1f, %.1f) stays beyond reach" $x $y]
    }
    spare_add_centre [format "spare_f%02d" $added] $px $py
    incr added
}
utl::info FLW 1006 [format "spares: %d clusters added for coverage; farthest logic cell %.1f um from a full cluster" \
    $added $worst]

# CELLS
# Two rows about the centre, which detailed placement then moves to free sites.
set ::spare_rows [$::spare_block getRows]
set ::spare_row_height [[[lindex $::spare_rows 0] getSite] getHeight]
set ::spare_site [[[lindex $::spare_rows 0] getSite] getWidth]
lassign [[lindex $::spare_rows 0] getOrigin] ::spare_row_left ::spare_row_bottom

proc spare_row_of {y} {
    set index [expr {int(($y * $::spare_dbu - $::spare_row_bottom) / $::spare_row_height)}]
    return [expr {max(0, min([llength $::spare_rows] - 1, $index))}]
}

proc spare_cluster {name mix x y clock} {
    set db [ord::get_db]
    set cells {}
    foreach {type count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            set master [$db findMaster ${type}_ASAP7_75t_R]
            if {$master eq "NULL"} {
                utl::error FLW 1007 "spares: no cell ${type}_ASAP7_75t_R"
            }
            lappend cells [odb::dbInst_create $::spare_block $master "${name}_[string tolower $type]_$i"]
        }
    }

    # Ties and clock
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [$::spare_block findNet $clock]
                } else {
                    lappend inputs $iterm
                }
            }
        }
    }
    set ties {}
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $::spare_block $tie_master "${name}_tielo_$index"]
        set net [odb::dbNet_create $::spare_block "${name}_lo$index"]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    # Rows
    set lower {}
    set upper {}
    foreach inst $cells {
        if {[regexp {^(SDF|XOR|XNOR)} [[$inst getMaster] getName]]} {
            lappend lower $inst
        } else {
            lappend upper $inst
        }
    }
    foreach tie $ties {
        if {[llength $lower] <= [llength $upper]} {
            lappend lower $tie
        } else {
            lappend upper $tie
        }
    }
    set row [spare_row_of $y]
    foreach part [list $lower $upper] offset {0 1} {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set index [expr {min([llength $::spare_rows] - 1, $row + $offset)}]
        set row_object [lindex $::spare_rows $index]
        set left [expr {round(($x * $::spare_dbu - $width / 2.0 - $::spare_row_left) / $::spare_site) \
            * $::spare_site + $::spare_row_left}]
        foreach inst $part {
            $inst setOrient [$row_object getOrient]
            $inst setLocation $left [expr {$::spare_row_bottom + $index * $::spare_row_height}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }

    # A dont_touch flop would stop the tree builder.
    foreach inst [concat $cells $ties] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Lane columns keep out every cell that is not a member.
    foreach lane {0 1 2 3} {
        set region [$::spare_block findRegion lane$lane]
        foreach box [$region getBoundaries] {
            if {$x * $::spare_dbu >= [$box xMin] && $x * $::spare_dbu <= [$box xMax]
                    && $y * $::spare_dbu >= [$box yMin] && $y * $::spare_dbu <= [$box yMax]} {
                foreach inst [concat $cells $ties] {
                    $region addInst $inst
                }
            }
        }
    }
    return [concat $cells $ties]
}

set made 0
set area 0
foreach centre $::spare_centres {
    lassign $centre name x y
    set clock [expr {[dict exists $::spare_domain $name] ? [dict get $::spare_domain $name] : "core_clk"}]
    foreach inst [spare_cluster $name $::spare_full $x $y $clock] {
        incr made
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}
set number 0
foreach channel $::spare_channels {
    lassign $channel left bottom right top
    # North end, below the clock pins
    set x [expr {($left + $right) / 2.0}]
    set y [expr {$top - 4.0}]
    foreach inst [spare_cluster spare_ch$number $::spare_small $x $y core_clk] {
        incr made
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    incr number
}
utl::info FLW 1008 [format "spares: %d full and %d small clusters, %d cells, %.1f um2" \
    [llength $::spare_centres] [llength $::spare_channels] $made [expr {$area / $::spare_dbu / $::spare_dbu}]]

# SUPPLIES
global_connect

# LEGALIZE
# Every other cell is locked, so the spares take free sites only and the placement that the clock trees
# and repair start from is the one of the design without spares.
set locked {}
foreach inst [$::spare_block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REACH AFTER LEGALIZATION
# Only the 1.25 GHz grade measures again: its lane columns are fuller, and in its fourth layout the legalizer
# moved a cluster 9 um from its point, which left lane 0's logic 22.6 um from it. Each full cluster is then
# measured where its cells stand, and a cluster goes to the allowed point nearest the farthest logic cell
# until every cell is within the aim, each new one legalized with the rest locked.
proc spare_legalized {name} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::spare_block getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
            lassign [$inst getLocation] left bottom
            set x [expr {$x + [spare_um $left]}]
            set y [expr {$y + [spare_um $bottom]}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
if {[info exists ::env(SPARE_REACH_LEGALIZED)]} {
    set legalized [dict create]
    foreach centre $::spare_centres {
        dict set legalized [lindex $centre 0] [spare_legalized [lindex $centre 0]]
    }
    set moved 0
    for {set round 0} {$round < 20} {incr round} {
        set worst 0.0
        set worst_cell {}
        foreach cell $cells {
            lassign $cell x y
            set best inf
            dict for {name point} $legalized {
                set best [expr {min($best, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
            }
            if {$best > $worst} {
                set worst $best
                set worst_cell $cell
            }
        }
        if {$worst <= $::spare_reach} {
            break
        }
        set name [format "spare_r%02d" $moved]
        lassign [spare_nearest {*}$worst_cell] px py
        spare_add_centre $name $px $py
        set new [spare_cluster $name $::spare_full $px $py core_clk]
        global_connect
        set locked {}
        foreach inst [$::spare_block getInsts] {
            if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        dict set legalized $name [spare_legalized $name]
        incr moved
        utl::info FLW 1011 [format "spares: %s added at (%.1f, %.1f) for the cell at (%.1f, %.1f), %.1f um from the legalized clusters" \
            $name {*}[dict get $legalized $name] {*}$worst_cell $worst]
    }
    utl::info FLW 1012 [format "spares: %d clusters added after legalization; farthest logic cell %.1f um from a legalized full cluster" \
        $moved $worst]
    check_placement -verbose
}

foreach inst [$::spare_block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
        utl::error FLW 1010 "spares: [$inst getName] is [$inst getPlacementStatus]"
    }
}
write_db $::env(SPARE_OUTPUT)
