# METAL-ONLY CHANGE: ROUTING THE TOUCHED NETS
# Second step. A scratch session from the edited DEF (the router is given the design read from DEF, not
# the database) routes only the nets that the edits touched. Every other net that is held is made a
# special net for the route, with its wire's shapes copied as special wires, so the router sees it as
# fixed metal and can neither move nor reroute it; afterwards the copies are deleted and the nets are
# plain again. METAL_HOLD says which nets are held: 'clock' holds the clock networks (every net from a
# clock port through buffers, inverters and clock gates to the registers), 'all' holds every net.
#
# In:  METAL_OUT/6_0_edit.def, METAL_OUT/metal_nets.txt, METAL_OUT/dont_touch.txt, METAL_HOLD,
#      METAL_ROUTE_ARGS (extra words for the detailed route), THREADS
# Out: METAL_OUT/6_1_fill.odb (the finished variant's database, which the flow's finish then reports and
#      streams), METAL_OUT/metal_route.rpt

set out $::env(METAL_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $out/6_0_edit.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set channel [open $out/metal_nets.txt]
set free [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set cells_before [llength [$block getInsts]]

# NETS TO HOLD
set clock_ports {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}
proc clock_nets {ports} {
    set block [ord::get_db_block]
    set seen [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 1030 "metal change: no clock port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $seen
}

set hold [dict create]
switch -- $::env(METAL_HOLD) {
    clock {
        set hold [clock_nets $clock_ports]
    }
    all {
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                dict set hold [$net getName] $net
            }
        }
    }
    default {
        utl::error FLW 1031 "metal change: METAL_HOLD is '$::env(METAL_HOLD)', not clock or all"
    }
}
foreach name $free {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 1032 "metal change: net $name of the edit is not in the edited design"
    }
    dict unset hold $name
}

# A held net's wire, shape by shape, as text: the same list before and after the route shows that the
# router left it alone.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# HOLD: special wires in place of the held nets' wires
set before [dict create]
set detached [dict create]
set held 0
dict for {name net} $hold {
    set shapes [wire_shapes $net]
    dict set before $name $shapes
    if {[llength $shapes] == 0} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    # The net's own wire is taken off it for the route (a net with both kinds of wire reads as shorted to
    # itself) and put back afterwards, unchanged.
    set wire [$net getWire]
    $wire detach
    dict set detached $name $wire
    $net setSpecial
    incr held
}
utl::info FLW 1033 "metal change: $held nets held as special wires ($::env(METAL_HOLD)), [llength $free] nets to route"

# ROUTE
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -verbose
detailed_route -output_drc $out/metal_route_drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_ARGS)

# RELEASE THE HOLD
set moved {}
dict for {name net} $hold {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[dict exists $detached $name]} {
        [dict get $detached $name] attach $net
    }
    if {[wire_shapes $net] ne [dict get $before $name]} {
        lappend moved $name
    }
}

# CHECKS
# Nothing but wires may change: the same cells, and every touched net routed.
set cells_after [llength [$block getInsts]]
set unrouted {}
foreach name $free {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
# The router's report lists each violation that it left.
set channel [open $out/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set report [list "Metal-only route of [llength $free] nets, $held nets held ($::env(METAL_HOLD))" \
    "violations left by the router: $violations" \
    "cells before and after: $cells_before $cells_after" \
    "held nets whose wires changed: [llength $moved] [lrange $moved 0 19]" \
    "touched nets left without wire: [llength $unrouted] $unrouted"]
set channel [open $out/metal_route.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {$cells_after != $cells_before || [llength $unrouted] > 0 || [llength $moved] > 0 || $violations > 0} {
    utl::error FLW 1034 "metal change: the route changed more than wires of the touched nets, see $out/metal_route.rpt"
}

# DONT_TOUCH
# The marks of the start database, which the DEF lost, go back on the same cells and nets.
set channel [open $out/dont_touch.txt]
set marks [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach mark $marks {
    lassign $mark kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        utl::error FLW 1035 "metal change: $kind $name, dont_touch in the start database, is not in the routed design"
    }
    $object setDoNotTouch 1
}
utl::info FLW 1036 "metal change: dont_touch set again on [llength $marks] cells and nets"

# No fill is placed again: FILLER and DECAP cells are base-layer cells, and they stand as they were.
write_db $out/6_1_fill.odb
