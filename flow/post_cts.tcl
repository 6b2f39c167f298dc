set block [ord::get_db_block]
set db [ord::get_db]

# SRAMS ON THE TREE
# Every SRAM clock pin takes its own RAM gate's output again. Each gate is then tapped from the input net of
# the nearest leaf buffer of the clock that it was cut from, one level above the leaf, and stands beside its
# pin, so that the gate's delay replaces the leaf buffer's and the pin lands at the registers' latency. A
# clock with no buffer above its registers gives the gate its old net back.
proc tree_leaves {net} {
    set leaves {}
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
        } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers} {
        lappend leaves $net
    }
    return $leaves
}

set gate_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry macro_name pin net_name
    set iterm [[$block findInst $macro_name] findITerm $pin]
    $iterm connect [$block findNet $net_name]
    dict set gate_pins [[[[$block findNet $net_name] getFirstOutput] getInst] getName] $iterm
}

set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach entry $::ram_gates {
    lassign $entry gate_name parent_name
    set gate [$block findInst $gate_name]
    set parent [$block findNet $parent_name]
    set pin [dict get $gate_pins $gate_name]
    lassign [$pin getAvgXY] found pin_x pin_y

    set tap $parent
    set best_distance inf
    set tap_buffer NULL
    foreach leaf [tree_leaves $parent] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set tap [[[$driver getInst] findITerm A] getNet]
            set best_distance $distance
            set tap_buffer [$driver getInst]
        }
    }
    [$gate findITerm CLK] connect $tap

    # A gate that matches RAM_GATES_AT_TAP stands beside the leaf buffer whose input it takes, and drives
    # the wire to its pin. In the compact outline the correlator's registers fit under one level of its
    # tree, whose root net then reached the gates beside the pins 30 to 50 um away, and the RAMs were
    # clocked 35 to 54 ps after the registers that launch into them. The lanes' RAMs, whose pins stand
    # higher over their leaves, came 30 to 55 ps late the other way, so they keep their gates at the pins.
    set at_tap 0
    if {[info exists ::env(RAM_GATES_AT_TAP)]} {
        foreach pattern $::env(RAM_GATES_AT_TAP) {
            if {[string match $pattern $gate_name]} {
                set at_tap 1
            }
        }
    }
    if {$at_tap && $tap_buffer ne "NULL"} {
        lassign [$tap_buffer getLocation] x y
        $gate setLocation [expr {$x + [[$tap_buffer getMaster] getWidth]}] $y
        $gate setPlacementStatus PLACED
        utl::info FLW 945 "clock tree: $gate_name tapped from [$tap getName] beside [$tap_buffer getName]"
        continue
    }

    # The pins face west or east, and the halo keeps rows one halo away from the macro.
    set macro [$pin getInst]
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set width [[$gate getMaster] getWidth]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [$halo xMin] - $width - 2 * $site_width}]
    } else {
        set x [expr {[$box xMax] + [$halo xMax] + 2 * $site_width}]
    }
    $gate setLocation $x [expr {$pin_y}]
    $gate setPlacementStatus PLACED
    utl::info FLW 945 "clock tree: $gate_name tapped from [$tap getName] beside [$macro getName]/[[$pin getMTerm] getName]"
}

# SPARE FLOPS ON THE TREES
# Each spare flop takes a leaf net of its own clock that clocks registers: for core_clk and ring_clk any
# leaf below the port, behind a unit's clock gate too, and for a lane a write-side leaf below its branch
# buffer, so no spare flop loads a capture buffer. It takes the leaf whose buffer or register sinks stand
# nearest to it, since the router joins it there, and no leaf takes more than two spare flops. Held to
# the free-running leaves, the spares of the tracking section, whose units are gated, hung 30 to 200 um
# from their leaves, and their clock pins broke the 60 ps slew limit at TT. A spare behind a unit's gate
# is clocked while that unit runs and in scan shift; the metal-only stage names its domain with the gate.
proc spare_leaves {net} {
    set leaves {}
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend leaves {*}[spare_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend leaves {*}[spare_leaves $gated]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers} {
        lappend leaves $net
    }
    return $leaves
}
set ::spare_leaf_limit 2
set leaf_points [dict create]
set leaf_spares [dict create]
set farthest 0.0
proc leaf_points {leaf} {
    set points {}
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || (![string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
                && ![string match ICG* [[$inst getMaster] getName]])} {
            lappend points [$inst getLocation]
        }
    }
    return $points
}
foreach entry $::spare_flops {
    lassign $entry flop_name clock_name
    set flop [$block findInst $flop_name]
    if {[regexp {^rx_clk[0-3]$} $clock_name]} {
        set root [[[$block findInst ${clock_name}_fifo] findITerm Y] getNet]
    } else {
        set root [$block findNet $clock_name]
    }
    lassign [$flop getLocation] flop_x flop_y
    set nearest NULL
    set best_distance inf
    foreach leaf [spare_leaves $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name [$leaf getName]
        if {[dict exists $leaf_spares $name] && [dict get $leaf_spares $name] >= $::spare_leaf_limit} {
            continue
        }
        if {![dict exists $leaf_points $name]} {
            dict set leaf_points $name [leaf_points $leaf]
        }
        foreach point [dict get $leaf_points $name] {
            lassign $point x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$distance < $best_distance} {
                set nearest $leaf
                set best_distance $distance
            }
        }
    }
    if {$nearest eq "NULL"} {
        utl::error FLW 956 "clock tree: no leaf buffer of $clock_name for $flop_name"
    }
    [$flop findITerm CLK] connect $nearest
    dict incr leaf_spares [$nearest getName]
    set farthest [expr {max($farthest, $best_distance / double($dbu))}]
}
utl::info FLW 954 [format "clock tree: %d spare flops hung on %d leaves, at most %d a leaf, at most %.1f um from a sink or buffer of it" \
    [llength $::spare_flops] [dict size $leaf_spares] $::spare_leaf_limit $farthest]

# RAM GATE SIZES
# Each gate tries the LVT gates of plain drive and keeps the weakest whose delay into its pin at SS is within
# 5 ps of the fastest, since its clock pin toggles in every cycle of its clock. An ICGx1 there would be
# slower than the leaf buffer by about 100 ps.
set candidates {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^ICGx([0-9]+)_ASAP7_75t_L$} [$master getName] -> drive]} {
            lappend candidates [list $drive $master]
        }
    }
}
set candidates [lmap item [lsort -integer -index 0 $candidates] {lindex $item 1}]
set_propagated_clock [all_clocks]
foreach entry $::ram_gates {
    set gate [$block findInst [lindex $entry 0]]
    set pin [dict get $gate_pins [$gate getName]]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set delays {}
    foreach master $candidates {
        $gate swapMaster $master
        estimate_parasitics -placement
        set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] \
            - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
        lappend delays [list $master $delay]
    }
    set fastest [lindex [lsort -real -index 1 $delays] 0 1]
    foreach item $delays {
        lassign $item master delay
        if {$delay <= $fastest + 5.0} {
            $gate swapMaster $master
            break
        }
    }
    utl::info FLW 950 "clock tree: [$gate getName] sized to [$master getName],\
        [join [lmap item $delays {format "%s %.1f ps" [[lindex $item 0] getName] [lindex $item 1]}] ", "]"
}
# RAM GATE TAPS
# The pin should land at the mean latency of the registers that launch into its inputs, read or write side
# for a register file. Each gate tries its tap and up to two buffered levels above it, measuring the pin
# and its registers with the gate on each, and keeps the tap that lands the pin closest. A tap on a gate's
# or a port's own net is never tried, since its wire to the macro would slow every register below.
proc launch_latency {starts} {
    set total 0.0
    set count 0
    foreach start $starts {
        set arrival [get_property $start arrival_max_rise]
        if {abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : "none"}]
}

foreach entry $::ram_gates {
    set gate [$block findInst [lindex $entry 0]]
    set pin [dict get $gate_pins [$gate getName]]
    set macro_name [[$pin getInst] getName]
    set clock_pin [[$pin getMTerm] getName]
    set pin_name "$macro_name/$clock_pin"
    set inputs {}
    foreach iterm [[$pin getInst] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ni {clk rclk wclk} && [$iterm getNet] ne "NULL"
            && ($clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0])} {
            lappend inputs [get_pins $macro_name/$name]
        }
    }
    set starts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start direction] eq "input"
            && ![string match ICG* [get_property [get_cells -of_objects $start] ref_name]]} {
            lappend starts $start
        }
    }
    if {[llength $starts] == 0} {
        continue
    }

    set taps {}
    set net [[$gate findITerm CLK] getNet]
    while {[llength $taps] < 3} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend taps $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set results {}
    foreach tap $taps {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap
        estimate_parasitics -placement
        set target [launch_latency $starts]
        if {$target ne "none"} {
            lappend results [list $tap [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $target}]]
        }
    }
    if {[llength $results] == 0} {
        continue
    }
    set best [lindex [lsort -real -index 1 [lmap item $results {list [lindex $item 0] [expr {abs([lindex $item 1])}]}]] 0 0]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
    utl::info FLW 953 [format "clock tree: %s on %s, pin against its %d launching registers: %s" [$gate getName] \
        [$best getName] [llength $starts] \
        [join [lmap item $results {format "%s %+.1f ps" [[lindex $item 0] getName] [lindex $item 1]}] ", "]]
}
detailed_placement

# INSERTION AND SKEW
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::env(CHECK_REPORT) $::env(REPORTS_DIR)/4_clock_tree.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival once the tree stands, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLVT ON FAILING CONES
# Only the 1.25 GHz grade sets the margin. Paths still under it get SLVT cells, and hold is repaired again
# behind them, since a faster cell can break hold at FF.
if {[info exists ::env(SLVT_CTS_MARGIN)]} {
    source $::env(PROJECT_DIR)/flow/vt_swap.tcl
    vt_synchronizers L
    slvt_swap "after the clock tree" $::env(SLVT_CTS_MARGIN) 8 $::env(SLVT_CAP_PCT)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
set ::env(CHECK_REPORT) $::env(REPORTS_DIR)/4_clock_repaired.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
