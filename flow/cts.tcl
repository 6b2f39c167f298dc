set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layer M5

# CLOCK NETWORK
# Nets reached from a clock port through buffers and clock gates, registers and macros excluded.
proc clock_network {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_network [$output getNet]]
            }
        }
    }
    return $nets
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# CLOCK GATES
# Every gate moves to the LVT cell of the same drive, like the tree's buffers.
foreach port $clock_ports {
    foreach net [clock_network [[$block findBTerm $port] getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regsub {^(ICG.*_ASAP7_75t_)(R|SL)$} $master {\1L} lvt]} {
            $inst swapMaster [$db findMaster $lvt]
        }
    }
}

# SRAM CLOCK PINS
# The macro clock pins leave their nets until the tree stands, and flow/post_cts.tcl hangs them on it.
# Left on, they get a macro tree of their own that clocks them well ahead of the registers, and hold
# repair pays for it at every SRAM input.
set ::sram_clock_pins {}
foreach port $clock_ports {
    foreach net [clock_network [[$block findBTerm $port] getNet]] {
        foreach iterm [$net getITerms] {
            set macro [$iterm getInst]
            if {[[$macro getMaster] isBlock]} {
                lappend ::sram_clock_pins [list [$macro getName] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
}
utl::info FLW 941 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# SPARE FLOPS
# Spare flops carry no data, so they must not shape the trees: each leaves its clock net until the trees
# stand, and flow/post_cts.tcl hangs it on the nearest leaf buffer of its own domain.
set ::spare_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match spare_* [$inst getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend ::spare_flops [list [$inst getName] [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
utl::info FLW 955 "clock tree: [llength $::spare_flops] spare flops held off the trees"

# RAM CLOCK GATES
# A gate that clocks only SRAM pins leaves the tree as well. flow/post_cts.tcl taps it one level above a
# leaf and places it beside its pin, so that the pin, not the gate, lands at the registers' latency.
set ::ram_gates {}
foreach entry $::sram_clock_pins {
    set net [$block findNet [lindex $entry 2]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate [$driver getInst]
    if {[lsearch -exact -index 0 $::ram_gates [$gate getName]] >= 0} {
        continue
    }
    if {[llength [$net getITerms]] != 1} {
        utl::error FLW 946 "clock tree: RAM gate [$gate getName] drives more than its SRAM pin"
    }
    set clock_pin [$gate findITerm CLK]
    lappend ::ram_gates [list [$gate getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
utl::info FLW 947 "clock tree: [llength $::ram_gates] RAM clock gates held off the tree"

# FIXED CELLS BY ROW
# The converter lanes' own cells are placed by hand on free sites, clear of taps and of each other.
set ::fixed_spans [dict create]
set first_row [lindex [$block getRows] 0]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [lindex [$first_row getOrigin] 1]) / [[$first_row getSite] getHeight]}]
    dict lappend ::fixed_spans $row [list [$box xMin] [$box xMax]]
}

proc place_fixed {block inst x y} {
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    lassign [[lindex $rows 0] getOrigin] row_left row_bottom
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row [expr {max(0, min([llength $rows] - 1, round(($y * $dbu - $row_bottom) / $row_height - 0.5)))}]
    set width [[$inst getMaster] getWidth]
    set site [expr {round(($x * $dbu - $width / 2.0 - $row_left) / $site_width)}]
    set busy [expr {[dict exists $::fixed_spans $row] ? [dict get $::fixed_spans $row] : {}}]

    # Search outwards, one site at a time, for a span that overlaps no fixed cell.
    set free 0
    for {set step 0} {$step < 400 && !$free} {incr step} {
        set candidate [expr {$site + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        set left [expr {$row_left + $candidate * $site_width}]
        set right [expr {$left + $width}]
        set free 1
        foreach span $busy {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        utl::error FLW 942 "clock tree: no free site for [$inst getName] in row $row"
    }
    $inst setOrient [[lindex $rows $row] getOrient]
    $inst setLocation $left [expr {$row_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_spans $row [list $left $right]
}

proc pin_x {block port} {
    set box [[$block findBTerm $port] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# A net may not share its instance's name, since both land in one namespace of the netlist.
proc new_buffer {block master name input} {
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# CONVERTER LANES
# Each rx_clkN and its 16 data pins get the same input buffer cell, right above the pins in the first
# row. The clock then splits into two capture buffers, placed symmetrically about the clock pin, each
# clocking the rising and falling capture flops of the 8 bits on its side, and one branch buffer that
# roots the tree of the FIFO write side. All of these stay as placed, and repair leaves them alone.
set input_cell [$db findMaster BUFx4_ASAP7_75t_L]
set capture_cell [$db findMaster BUFx6f_ASAP7_75t_L]
set branch_cell [$db findMaster BUFx4_ASAP7_75t_L]
set input_row_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set tree_nets {}
set kept_nets {}
set kept_cells {}

foreach lane {0 1 2 3} {
    set clock_x [pin_x $block rx_clk$lane]
    set clock_net [[$block findBTerm rx_clk$lane] getNet]
    set sinks [$clock_net getITerms]

    set input [new_buffer $block $input_cell rx_clk${lane}_input $clock_net]
    place_fixed $block $input $clock_x $input_row_y
    set buffered [[$input findITerm Y] getNet]

    # Data input buffers
    set capture_flops [dict create west {} east {}]
    set spread 0.0
    foreach bterm [$block getBTerms] {
        if {![regexp [format {^rx_data%d\[([0-9]+)\]$} $lane] [$bterm getName] -> bit]} {
            continue
        }
        set data_net [$bterm getNet]
        set loads [$data_net getITerms]
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
            set buffer $first
            $buffer swapMaster $input_cell
        } else {
            set buffer [new_buffer $block $input_cell rx_data${lane}_${bit}_input $data_net]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect [[$buffer findITerm Y] getNet]
            }
        }
        set data_x [pin_x $block [$bterm getName]]
        place_fixed $block $buffer $data_x $input_row_y
        set side [expr {$data_x < $clock_x ? "west" : "east"}]
        set spread [expr {$spread + abs($data_x - $clock_x)}]
        lappend kept_cells $buffer
        lappend kept_nets $data_net [[$buffer findITerm Y] getNet]

        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            set flop [$iterm getInst]
            if {[$iterm isInputSignal] && [$flop findITerm CLK] ne "NULL"} {
                dict lappend capture_flops $side $flop
            }
        }
    }
    set count [expr {[llength [dict get $capture_flops west]] + [llength [dict get $capture_flops east]]}]
    if {$count != 32} {
        utl::error FLW 943 "clock tree: lane $lane has $count capture flops behind its data pins, not 32"
    }
    set offset [expr {$spread / 16.0}]

    # Capture buffers
    # Both share one row, at the mean height of the lane's capture flops.
    set y 0.0
    foreach side {west east} {
        set capture [new_buffer $block $capture_cell rx_clk${lane}_capture_$side $buffered]
        foreach flop [dict get $capture_flops $side] {
            set y [expr {$y + [lindex [$flop getLocation] 1] / double($dbu) / $count}]
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect [[$capture findITerm Y] getNet]
        }
        set capture_buffer($side) $capture
        lappend kept_cells $capture
        lappend kept_nets [[$capture findITerm Y] getNet]
    }
    place_fixed $block $capture_buffer(west) [expr {$clock_x - $offset}] $y
    place_fixed $block $capture_buffer(east) [expr {$clock_x + $offset}] $y

    # FIFO write side
    set branch [new_buffer $block $branch_cell rx_clk${lane}_fifo $buffered]
    place_fixed $block $branch $clock_x [expr {$input_row_y + 0.27}]
    set branch_net [[$branch findITerm Y] getNet]
    foreach iterm $sinks {
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            $iterm connect $branch_net
        }
    }
    lappend kept_cells $input $branch
    lappend kept_nets $clock_net $buffered
    lappend tree_nets {*}[clock_network $branch_net]
}

foreach object [concat $kept_cells $kept_nets] {
    $object setDoNotTouch 1
}
utl::info FLW 944 "clock tree: [llength $kept_cells] converter cells and [llength $kept_nets] nets fixed"

# Legalize the rest around the fixed cells.
detailed_placement

# FIFO WRITE SIDES
# Their trees are built here, and the converter clocks are then left out of the flow's own call, which
# builds core_clk, with its gated branches balanced against its free registers, and ring_clk.
clock_tree_synthesis \
    -clk_nets [lsort -unique [lmap net $tree_nets {$net getName}]] \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -repair_clock_nets
set_cts_config -skip_nets {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
