# DESIGN
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0

proc fail {text} {
    upvar faults faults
    puts "FAIL: $text"
    incr faults
}

proc microns {value} {
    upvar dbu dbu
    return [expr {$value / double($dbu)}]
}

# UTILIZATION
# At the floorplan (CHECK_STAGE floorplan) the synthesized cells and the macros fill FLOORPLAN_UTILIZATION
# percent of the core (54, or 60 in the compact outline), which is about twice as wide as deep.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    puts [format "utilization at floorplan: %.2f%% of a %.2f x %.2f um core" $utilization \
        [microns [$core dx]] [microns [$core dy]]]
    # One step of 2.16 um in the width moves the utilization by about one point.
    set target [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? double($::env(FLOORPLAN_UTILIZATION)) : 54.0}]
    if {abs($utilization - $target) > 0.5} {
        fail [format "utilization %.2f%% is not within half a point of %.0f%%" $utilization $target]
    }
    if {abs(double([$core dx]) / [$core dy] - 2.0) > 0.2} {
        fail "the core is not about twice as wide as deep"
    }
    if {$faults} {
        exit 1
    }
    puts "check_floorplan: the outline holds"
    exit 0
}

# MACROS
# Each macro stands upright (pins west or east) in the north band, its top on the core's north edge, with
# a halo and no row inside the halo.
set north_band 42.0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is oriented [$inst getOrient]"
    }
    if {abs([$box yMax] - [$core yMax]) > 0.1 * $dbu || [$box yMin] < [$core yMax] - $north_band * $dbu} {
        fail "macro $name is not flush with the north core edge inside the north band"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro $name has no halo"
        continue
    }
    set left [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    set top [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set rect [$row getBBox]
        if {[$rect xMin] < $right && $left < [$rect xMax] && [$rect yMin] < $top && $bottom < [$rect yMax]} {
            fail "row [$row getName] enters the keep-out of macro $name"
            break
        }
    }
}
if {$macros != 15} {
    fail "$macros macros placed, not 15"
}

# GUIDES
# Every cell of a lane, scan flops included, belongs to its lane's column or capture strip and stands
# inside it, and so does each register of the beam adder's last stage in its strip under the modem pins.
# The tracking units' guides serve global placement only and are gone by now.
set guides {}
foreach lane {0 1 2 3} {
    dict set guides lane$lane [list u_lane$lane.* u_lane$lane.u_rx_capture.*]
    dict set guides capture$lane [list u_lane$lane.u_rx_capture.* {}]
}
dict set guides beam_output [list {u_beam_adder.east_* u_beam_adder.beam_data* u_beam_adder.beam_valid*
    u_beam_adder.valid_stage*} {}]

set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    dict for {guide patterns} $guides {
        lassign $patterns includes exclude
        set included 0
        foreach include $includes {
            if {[string match $include $name]} {
                set included 1
            }
        }
        if {!$included || ($exclude ne "" && [string match $exclude $name])} {
            continue
        }
        set region [$inst getRegion]
        set inside 0
        if {$region ne "NULL" && [$region getName] eq $guide} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] \
                    && $y <= [$boundary yMax]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            dict incr strays $guide
        }
    }
}
dict for {guide patterns} $guides {
    if {[$block findRegion $guide] eq "NULL"} {
        fail "no region $guide"
    } elseif {[dict exists $strays $guide]} {
        fail "[dict get $strays $guide] cells of $guide stand outside its region or are no member of it"
    }
}

# PINS
# The south edge holds exactly the converter and modem pins, in the order of the pin order file, and every
# other port is on the north edge in its order.
set expected {}
set channel [open [file join [file dirname [info script]] .. flow pin_order.txt]]
while {[gets $channel line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 3} {
        lassign $line edge group port
        dict lappend expected $edge $port
    }
}
close $channel

set found {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [llength [$pin getBoxes]] == 0} {
        fail "port [$bterm getName] is not placed"
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    dict lappend found $edge [list $x [$bterm getName]]
    foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M4 M5}} {
            fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
        }
    }
}
foreach edge {south north west east} {
    set placed {}
    if {[dict exists $found $edge]} {
        set placed [lmap item [lsort -integer -index 0 [dict get $found $edge]] {lindex $item 1}]
    }
    set wanted {}
    if {[dict exists $expected $edge]} {
        set wanted [dict get $expected $edge]
    }
    if {$placed ne $wanted} {
        for {set index 0} {$index < max([llength $placed], [llength $wanted])} {incr index} {
            if {[lindex $placed $index] ne [lindex $wanted $index]} {
                break
            }
        }
        fail "$edge edge holds [llength $placed] pins, [llength $wanted] wanted; first difference at place\
            $index: '[lindex $placed $index]' for '[lindex $wanted $index]'"
    }
}

# SCAN CHAINS
# Sixteen chains from scan_in to scan_out, each in the clock domain of its number, with falling-edge flops
# first, every scan flop in exactly one chain, no chain ending on a synchronizer's first stage, and
# scan_en driven through a buffer tree. Spare cells (spare_*) are not counted, and none may be reached
# from a chain or from scan_en, because a metal change that later takes a spare into use would then
# break a chain or load the scan_en tree.
set domains {}
set falling_flops {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach cell [all_registers -cells -edge_triggered -${edge}_clock $clock] {
            set inst [sta::sta_to_db_inst $cell]
            dict lappend domains $inst [get_name $clock]
            if {$edge eq "fall"} {
                dict set falling_flops $inst 1
            }
        }
    }
}

proc domain_of {domains inst} {
    if {![dict exists $domains $inst] || [llength [dict get $domains $inst]] != 1} {
        return ""
    }
    return [dict get $domains $inst]
}

proc spare {inst} {
    return [string match spare_* [$inst getName]]
}

# The chain's own wiring may hold buffers and inverters from repair, so a link is followed through them.
# Every spare cell with an input on the way is listed in spares_reached.
proc links {net out} {
    upvar spares_reached spares_reached
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[lsearch -exact [$net getBTerms] $out] >= 0} {
            lappend found $out
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[spare $inst]} {
                dict set spares_reached $inst 1
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                set driven [[$inst findITerm Y] getNet]
                if {$driven ne "NULL"} {
                    lappend nets $driven
                }
            }
        }
    }
    return $found
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set want rx_clk$chain
    } elseif {$chain == 4} {
        set want ring_clk
    } else {
        set want core_clk
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set rising_seen 0
    set last NULL
    set ended 0
    set spares_reached {}
    while {$net ne "NULL" && $length <= 100000} {
        set reached [links $net $out]
        set next [lsearch -all -inline -not -exact $reached $out]
        if {[lsearch -exact $reached $out] >= 0} {
            set ended 1
        }
        if {[llength $next] != 1} {
            break
        }
        set next [lindex $next 0]
        set last $next
        # A spare flop in the chain is passed through uncounted, so the chain's own faults still show.
        if {[spare $next]} {
            set net [[$next findITerm QN] getNet]
            continue
        }
        incr length
        set domain [domain_of $domains $next]
        if {$domain ne $want} {
            fail "chain $chain: [$next getName] is on '$domain', not $want"
            break
        }
        set falling [dict exists $falling_flops $next]
        if {$falling && $rising_seen} {
            fail "chain $chain: falling-edge flop [$next getName] after a rising-edge one"
        }
        set rising_seen [expr {$rising_seen || !$falling}]
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    foreach inst [dict keys $spares_reached] {
        fail "chain $chain reaches the spare cell [$inst getName]"
    }
    if {!$ended || $last eq "NULL"} {
        fail "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    if {[string match "*.meta*" [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"
                    && [domain_of $domains [$iterm getInst]] ne $want} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
    }
    puts "chain $chain: $length flops on $want"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && ![spare $inst]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    fail "$chained flops in chains, $scan_flops scan flops placed"
}
# The tree of scan_en reaches every scan enable, no net of it above 64 loads.
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[spare $inst]} {
            fail "scan_en reaches the spare cell [$inst getName] at [[$iterm getMTerm] getName]"
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL" && ![spare $inst]} {
        incr enables
    }
}
puts "scan_en tree: $reached of $enables enables, at most $widest loads a net"
if {$reached != $enables} {
    fail "scan_en reaches $reached of $enables scan enables through its tree"
}
if {$widest > 64} {
    fail "a net of the scan_en tree drives $widest loads"
}

# ROUTING LAYERS
# Signals and supplies stay on M1 to M7: the routing range, the ports and every strap of the grid.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "supply [$net getName] has a strap on [$layer getName]"
                break
            }
        }
    }
}

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: all rules hold"
