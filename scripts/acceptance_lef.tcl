# KIT AND BLOCK
read_lef $::env(ACCEPT_TECH_LEF)
foreach lef $::env(ACCEPT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(ACCEPT_LEF)

set name $::env(ACCEPT_TOP)
set work $::env(ACCEPT_WORK)
file mkdir $work
set faults 0

proc fail {text} {
    upvar #0 faults faults
    puts "LEF FAIL: $text"
    incr faults
}

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    puts "LEF FAIL: the LEF has no macro $name"
    exit 1
}
if {![$master isBlock]} {
    fail "$name is not of class BLOCK"
}

# TOP NETLIST
# One instance of the block, each bus or bit of it wired to a top port of the same name.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set base [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
        dict set widths $base $bit
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}
set top ${name}_top
set channel [open $work/$top.v w]
puts $channel "module $top ([join [dict keys $widths] {, }]);"
dict for {base high} $widths {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] {string cat . $base ( $base )}]
puts $channel "  $name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/$top.v
link_design $top

# PLACEMENT
# The block is placed off the origin, so every pin below is read through the instance transform.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
    -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site asap7sc7p5t
place_inst -name u_block -location {19.872 19.44} -status FIRM
set inst [$block findInst u_block]
set box [$inst getBBox]
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer M7] getNumber]

proc microns {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

# Pin shapes of an instance terminal as {layer xmin ymin xmax ymax}, placed.
proc shapes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set found {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $rect
            lappend found [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $found
}

# PIN ORDER FILE
set order {}
set channel [open $::env(ACCEPT_PIN_ORDER)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ni {south north east west}} {
        fail "pin order line $number is not 'edge group port': $line"
        continue
    }
    lappend order $line
}
close $channel
if {![llength $order]} {
    fail "the pin order file lists no port"
}

# SIGNAL PINS
# Each listed port has shapes on M5 alone, every one of them touching its edge of the block.
set listed {}
set positions {}
foreach entry $order {
    lassign $entry edge group port
    dict set listed $port 1
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL"} {
        fail "$port of the pin order file is no pin of the LEF"
        continue
    }
    set pieces [shapes $iterm]
    if {![llength $pieces]} {
        fail "$port has no shape"
        continue
    }
    set layers [lsort -unique [lmap piece $pieces {lindex $piece 0}]]
    if {$layers ne "M5"} {
        fail "$port is drawn on [join $layers {, }], not M5"
    }
    set centres {}
    foreach piece $pieces {
        lassign $piece layer xmin ymin xmax ymax
        switch $edge {
            south { set touches [expr {$ymin == [$box yMin]}] }
            north { set touches [expr {$ymax == [$box yMax]}] }
            west { set touches [expr {$xmin == [$box xMin]}] }
            east { set touches [expr {$xmax == [$box xMax]}] }
        }
        if {!$touches} {
            fail [format "%s shape at (%.3f %.3f) is not on the %s edge" $port \
                [microns [expr {$xmin - [$box xMin]}]] [microns [expr {$ymin - [$box yMin]}]] $edge]
        }
        lappend centres [expr {$edge in {south north} ? ($xmin + $xmax) / 2 : ($ymin + $ymax) / 2}]
    }
    dict lappend positions $edge [list $group $port [tcl::mathfunc::min {*}$centres]]
}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$mterm getName]]} {
        fail "pin [$mterm getName] is missing from the pin order file"
    }
}

# ORDER ALONG EACH EDGE
# The file lists each edge from west to east (south to north on a side edge), groups included.
dict for {edge pins} $positions {
    set previous {}
    foreach pin $pins {
        lassign $pin group port position
        if {$previous ne "" && $position <= [lindex $previous 2]} {
            fail [format "%s (%s) lies at %.3f um, not past %s at %.3f um on the %s edge" $port $group \
                [microns [expr {$position - [$box xMin]}]] [lindex $previous 1] \
                [microns [expr {[lindex $previous 2] - [$box xMin]}]] $edge]
        }
        set previous $pin
    }
    puts [format "%-6s %3d pins in the listed order check" $edge [llength $pins]]
}

# SUPPLY PINS
# VDD and VSS are the M7 straps: vertical shapes on M7 alone, each over at least 90% of the block height.
foreach supply {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        fail "the LEF has no pin $supply"
        continue
    }
    if {[$mterm getSigType] ne $type} {
        fail "$supply is of use [$mterm getSigType], not $type"
    }
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [[$geometry getTechLayer] getName]
            set tall [expr {[$geometry yMax] - [$geometry yMin]}]
            set wide [expr {[$geometry xMax] - [$geometry xMin]}]
            if {$layer ne "M7" || $tall < 0.9 * [$master getHeight] || $wide >= $tall} {
                fail [format "%s shape on %s at x %.3f is no M7 strap" $supply $layer [microns [$geometry xMin]]]
            } else {
                incr straps
            }
        }
    }
    if {!$straps} {
        fail "$supply has no M7 strap"
    }
    puts "$supply $straps M7 straps"
}

# LAYERS
# Nothing of the abstract, pins or obstructions, may lie above M7, which the top routes over the block.
set used {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            dict set used [[$geometry getTechLayer] getName] 1
        }
    }
}
foreach obstruction [$master getObstructions] {
    dict set used [[$obstruction getTechLayer] getName] 1
}
foreach layer [dict keys $used] {
    if {[[$tech findLayer $layer] getNumber] > $highest} {
        fail "the LEF draws on $layer, above M7"
    }
}
puts "layers drawn: [join [lsort [dict keys $used]] { }]"

if {$faults} {
    puts "ACCEPTANCE LEF FAIL: $faults faults"
    exit 1
}
puts "ACCEPTANCE LEF PASS"
