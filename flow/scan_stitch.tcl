# SCAN CHAINS
# Sixteen chains, each in one clock domain: 0 to 3 on rx_clk0 to rx_clk3, 4 on ring_clk and 5 to 15 on
# core_clk. Chains follow the placement, and falling-edge flops lead their chain. SDFH and SDFL shift
# through QN, so every stage inverts.
set block [ord::get_db_block]

proc scan_flops {clock edge} {
    set flops {}
    foreach cell [all_registers -cells -edge_triggered -${edge}_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Flops are sorted into rows 10 um deep, taken west to east and east to west in turn, so each link stays
# short.
proc by_place {flops} {
    set pitch [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {$y / $pitch}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's first stage is the meta register of sync_2ff, or any flop whose data comes straight
# from a register of another domain.
proc first_stage {inst domain} {
    if {[string match "*.meta*" [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver findITerm CLK] ne "NULL" && [lsearch -exact $domain $driver] < 0} {
                return 1
            }
        }
    }
    return 0
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net nobody reads any more, back to the tie cell.
proc drop_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                drop_unread $input
            }
        }
    }
}

proc stitch {block chain flops domain} {
    if {![llength $flops]} {
        utl::error FLW 931 "scan stitch: chain $chain has no flops"
    }

    # A chain never ends on a synchronizer's first stage.
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $flops $index] $domain]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 932 "scan stitch: chain $chain holds only synchronizer stages"
    }
    if {$index != $last} {
        set flop [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $flop]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $block $flop]
    }

    # The chain's last QN replaces the tie-low that drives scan_out in the RTL.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        # A tie net that lives on for other loads must not keep the port's name.
        if {[$old getName] eq [$scan_out getName]} {
            $old rename "scan_out_tie_$chain"
        }
        drop_unread $old
    }
    # Every port gets a buffer of its own, so the chain's last flop never drives the pin directly.
    set last_flop [lindex $flops end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    $scan_out connect $port_net
    utl::info FLW 933 "scan chain $chain: [llength $flops] flops"
}

# CHAINS BY DOMAIN
foreach lane {0 1 2 3} {
    set falling [by_place [scan_flops rx_clk$lane fall]]
    set rising [by_place [scan_flops rx_clk$lane rise]]
    set domain [concat $falling $rising]
    stitch $block $lane $domain $domain
}

set domain [concat [scan_flops ring_clk fall] [scan_flops ring_clk rise]]
stitch $block 4 [concat [by_place [scan_flops ring_clk fall]] [by_place [scan_flops ring_clk rise]]] $domain

# The core domain is cut into eleven strips of equal count from west to east, one chain each.
set falling [scan_flops core_clk fall]
set rising [scan_flops core_clk rise]
set domain [concat $falling $rising]
set keyed [lmap inst $domain {list [lindex [location $inst] 0] $inst}]
set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set count [llength $sorted]
for {set strip 0} {$strip < 11} {incr strip} {
    set first [expr {$strip * $count / 11}]
    set last [expr {($strip + 1) * $count / 11 - 1}]
    set members [lrange $sorted $first $last]
    set lead {}
    set rest {}
    foreach inst $members {
        if {[lsearch -exact $falling $inst] >= 0} {
            lappend lead $inst
        } else {
            lappend rest $inst
        }
    }
    stitch $block [expr {5 + $strip}] [concat [by_place $lead] [by_place $rest]] $domain
}

# SUPPLIES
# The new port buffers join the supply nets like every other cell.
global_connect
