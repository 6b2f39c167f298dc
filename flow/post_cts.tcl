set block [ord::get_db_block]
set db [ord::get_db]

# SRAMS ON THE TREE
# Each macro gets a buffer of its own beside the nearest leaf buffer of its clock, behind no further gate,
# and driven from the same net, so it sits at the leaf level without loading a leaf. The buffer is one
# size up from the leaf's, because two register file clock pins weigh as much as 80 flops. A clock with no
# register tree gives the macro its old net back.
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

set clock_buffers $::env(CTS_BUF_LIST)
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    dict lappend macro_pins [list $macro $net] $pin
}
set index 0
dict for {key pins} $macro_pins {
    lassign $key macro_name net_name
    set macro [$block findInst $macro_name]
    set net [$block findNet $net_name]
    lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set nearest NULL
    set best_distance inf
    foreach leaf [tree_leaves $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set nearest [$driver getInst]
            set best_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        set target $net
    } else {
        set size [lsearch $clock_buffers [[$nearest getMaster] getName]]
        set master [lindex $clock_buffers [expr {min($size + 1, [llength $clock_buffers] - 1)}]]
        set buffer [odb::dbInst_create $block [$db findMaster $master] sram_clock_$index]
        set target [odb::dbNet_create $block sram_clock_${index}_out]
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $target
        $buffer setLocation {*}[$nearest getLocation]
        $buffer setPlacementStatus PLACED
        incr index
    }
    foreach pin $pins {
        [$macro findITerm $pin] connect $target
    }
    utl::info FLW 945 "clock tree: $macro_name on [$target getName]"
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

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
set ::env(CHECK_REPORT) $::env(REPORTS_DIR)/4_clock_repaired.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
