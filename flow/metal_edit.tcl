# METAL-ONLY CHANGE: THE EDITS
# First step of a metal-only change on the release's routed database. It reads an edit list, takes for
# each new gate the nearest unused spare of its type and clock domain, reconnects only pins of spares and
# input pins of logic cells, and destroys the wires of every net whose pins changed. No cell is added,
# removed, resized or moved. The edit list's format is in the specification, section "Spare cells and
# metal-only changes"; in short, one statement a line, '#' starts a comment:
#
#   reach UM                                  largest distance from the named cell to a spare (default 30)
#   gate LABEL TYPE DOMAIN near INSTANCE      nearest unused spare of TYPE (INVx2, SDFHx1, ...) in DOMAIN
#                                             (for a flop its clock port and the clock gates between,
#                                             core_clk/u_tracker.u_cg_fit.u_icg; - for a gate) to INSTANCE
#   gate LABEL use INSTANCE                   the named spare, which must be unused
#   net NAME                                  a new net
#   connect LABEL/PIN NET                     a pin of a chosen spare onto an existing or new net
#   move INSTANCE/PIN NET                     an input pin of a logic cell onto another net
#
# Every statement is checked before anything changes; a refused list changes nothing.
#
# In:  METAL_START (routed database), METAL_EDITS (edit list), METAL_REACH (default reach in um)
# Out: METAL_OUT/6_0_edit.odb and .def, METAL_OUT/metal_nets.txt (nets to route), METAL_OUT/metal_edit.rpt,
#      METAL_OUT/dont_touch.txt (the cells and nets marked dont_touch, for the route step)

read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(METAL_OUT)
file mkdir $out
set reach [expr {[info exists ::env(METAL_REACH)] ? double($::env(METAL_REACH)) : 30.0}]

proc refuse {line_no text} {
    utl::error FLW 1020 "metal change refused, edit list line $line_no: $text"
}

# SPARES
proc cell_type {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    return $type
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

source [file join [file dirname [info script]] spare_state.tcl]

# A flop's domain is the clock port that its clock pin reaches back through the tree's buffers,
# inverters and clock gates, followed by each clock gate on the way, from the port down
# (core_clk/u_tracker.u_cg_fit.u_icg); a gate has none (-).
proc clock_domain {inst} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        return -
    }
    set gates {}
    set net [$clock_iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [join [concat [list [[lindex $bterms 0] getName]] [lreverse $gates]] /]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ?
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend gates [[$driver getInst] getName]
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set name [[$iterm getMTerm] getName]
                if {$name in {A CLK}} {
                    set next [$iterm getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ?
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set spares {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![string match TIE* [cell_type $inst]]} {
        lappend spares $inst
    }
}
if {[llength $spares] == 0} {
    utl::error FLW 1021 "metal change: the database has no spare cells"
}

# READ THE EDIT LIST
set channel [open $::env(METAL_EDITS)]
set lines [split [read $channel] \n]
close $channel

set gates [dict create]
set taken [dict create]
set new_nets {}
set connects {}
set moves {}
set line_no 0
foreach line $lines {
    incr line_no
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        reach {
            if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
                refuse $line_no "expected 'reach UM'"
            }
            set reach [lindex $words 1]
        }
        gate {
            set label [lindex $words 1]
            if {[dict exists $gates $label]} {
                refuse $line_no "gate $label is named twice"
            }
            if {[llength $words] == 4 && [lindex $words 2] eq "use"} {
                set name [lindex $words 3]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    refuse $line_no "no cell $name in the design"
                }
                if {![is_spare $inst] || [string match TIE* [cell_type $inst]]} {
                    refuse $line_no "$name is not a spare cell: only spares may be used"
                }
                if {[dict exists $taken $name] || ![spare_unused $inst]} {
                    refuse $line_no "spare $name is already in use"
                }
                set chosen $inst
                set wanted_type [cell_type $inst]
                set wanted_domain [clock_domain $inst]
                set anchor -
                set gap 0.0
            } elseif {[llength $words] == 6 && [lindex $words 4] eq "near"} {
                lassign [lrange $words 2 3] wanted_type wanted_domain
                set anchor [lindex $words 5]
                set anchor_inst [$block findInst $anchor]
                if {$anchor_inst eq "NULL"} {
                    refuse $line_no "no cell $anchor in the design"
                }
                set chosen ""
                set gap ""
                foreach inst $spares {
                    if {[cell_type $inst] ne $wanted_type || [dict exists $taken [$inst getName]]} {
                        continue
                    }
                    if {[clock_domain $inst] ne $wanted_domain || ![spare_unused $inst]} {
                        continue
                    }
                    set d [distance $inst $anchor_inst]
                    if {$gap eq "" || $d < $gap} {
                        set gap $d
                        set chosen $inst
                    }
                }
                if {$chosen eq "" || $gap > $reach} {
                    set where [expr {$chosen eq "" ? "none in the design" : [format "the nearest is %.1f um away" $gap]}]
                    refuse $line_no "no free spare $wanted_type in domain $wanted_domain within $reach um of $anchor ($where)"
                }
            } else {
                refuse $line_no "expected 'gate LABEL TYPE DOMAIN near INSTANCE' or 'gate LABEL use INSTANCE'"
            }
            dict set taken [$chosen getName] $label
            dict set gates $label [list $chosen $wanted_type $wanted_domain $anchor $gap]
        }
        net {
            if {[llength $words] != 2} {
                refuse $line_no "expected 'net NAME'"
            }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                refuse $line_no "net $name exists already"
            }
            lappend new_nets $name
        }
        connect {
            if {[llength $words] != 3 || ![regexp {^([^/]+)/([^/]+)$} [lindex $words 1] -> label pin]} {
                refuse $line_no "expected 'connect LABEL/PIN NET'"
            }
            if {![dict exists $gates $label]} {
                refuse $line_no "gate $label is not declared above: only spares' pins are connected"
            }
            set inst [lindex [dict get $gates $label] 0]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                refuse $line_no "[cell_type $inst] has no signal pin $pin"
            }
            lappend connects [list $line_no $iterm [lindex $words 2]]
        }
        move {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> name pin]} {
                refuse $line_no "expected 'move INSTANCE/PIN NET'"
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                refuse $line_no "no cell $name in the design"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                refuse $line_no "$name/$pin is not a data input pin: only inputs of logic cells are moved"
            }
            if {[is_spare $inst]} {
                refuse $line_no "$name is a spare: connect its pins through a gate statement"
            }
            lappend moves [list $line_no $iterm [lindex $words 2]]
        }
        default {
            refuse $line_no "unknown statement '[lindex $words 0]'"
        }
    }
}

# Target nets: a new net of the list, or an existing signal net. A spare's output may drive only a net
# that has no driver yet.
proc target_net {line_no name} {
    if {$name in $::new_nets} {
        return $name
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        refuse $line_no "net $name is neither in the design nor declared by a net statement"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        refuse $line_no "net $name is a supply net"
    }
    return $name
}
proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}
set driven [dict create]
foreach entry $connects {
    lassign $entry line_no iterm name
    target_net $line_no $name
    if {[$iterm isOutputSignal]} {
        set net [$block findNet $name]
        if {[dict exists $driven $name] || ($net ne "NULL" && [has_driver $net])} {
            refuse $line_no "net $name has a driver already"
        }
        dict set driven $name 1
    }
}
foreach entry $moves {
    lassign $entry line_no iterm name
    target_net $line_no $name
}
foreach name $new_nets {
    if {![dict exists $driven $name]} {
        utl::error FLW 1022 "metal change refused: new net $name has no driver among the connect statements"
    }
}

# EDIT
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
foreach name $new_nets {
    odb::dbNet_create $block $name
}
# Spares and their tie nets are dont_touch, so that repair leaves them; each is freed for its own edit
# and marked again after it.
proc with_touch_freed {objects script} {
    set marked {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    uplevel 1 $script
    foreach object $marked {
        $object setDoNotTouch 1
    }
}
foreach entry [concat $connects $moves] {
    lassign $entry line_no iterm name
    set old [$iterm getNet]
    set net [$block findNet $name]
    touch $old
    touch $net
    with_touch_freed [list [$iterm getInst] $old $net] {
        $iterm disconnect
        $iterm connect $net
    }
}

# Nets left with one pin (a tie net that lost its last load) keep their wire only if they still join
# two pins; the router drops the rest.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# REPORT
set report [list "Metal-only change: [file tail $::env(METAL_EDITS)] on [file tail $::env(METAL_START)]" ""]
lappend report [format "%-10s %-36s %-9s %-9s %-28s %s" label spare type domain near distance_um]
dict for {label entry} $gates {
    lassign $entry inst type domain anchor gap
    lappend report [format "%-10s %-36s %-9s %-9s %-28s %.1f" $label [$inst getName] $type $domain $anchor $gap]
}
lappend report "" "[llength $new_nets] new nets, [llength $connects] spare pins connected, [llength $moves] logic pins moved"
lappend report "[dict size $touched] nets to route again:"
foreach name [lsort [dict keys $touched]] {
    lappend report "  $name"
}
set channel [open $out/metal_edit.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

set channel [open $out/metal_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# The route step reads the design from DEF, which carries no dont_touch, so the marks go with it as a list.
set marked {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend marked "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend marked "net [$net getName]"
    }
}
set channel [open $out/dont_touch.txt w]
puts $channel [join $marked \n]
close $channel

write_db $out/6_0_edit.odb
write_def $out/6_0_edit.def
