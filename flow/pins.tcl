# PIN ORDER
# Sourced by floorplan.tcl once the macros and regions stand, since the lane groups centre under their columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

set order_file [file join [file dirname [info script]] pin_order.txt]
set groups {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge group port
    if {[$block findBTerm $port] eq "NULL"} {
        utl::error FLW 911 "pins: $port of $order_file is no port of the design"
    }
    dict lappend groups "$edge $group" $port
}
close $channel

set ordered [concat {*}[dict values $groups]]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
        utl::error FLW 912 "pins: port [$bterm getName] is missing from $order_file"
    }
}

# GROUP CENTRES
# A lane's pins centre under its capture region, the modem pins end 2 um inside the east core edge, the ring
# sits over the north-west quarter, core_clk at the middle and the controls over the north-east quarter.
proc region_middle {block name} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 913 "pins: no region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

set pitch 0.96
set width [expr {$die_right - $die_left}]
dict for {key ports} $groups {
    lassign $key edge group
    set span [expr {$pitch * ([llength $ports] - 1)}]
    switch -glob $group {
        lane* {
            set middle [region_middle $block capture[string range $group 4 end]]
        }
        modem {
            set middle [expr {$core_right - 2.0 - $span / 2.0}]
        }
        ring {
            set middle [expr {$die_left + 0.25 * $width}]
        }
        clock {
            set middle [expr {$die_left + 0.5 * $width}]
        }
        control {
            set middle [expr {$die_left + 0.75 * $width}]
        }
        default {
            utl::error FLW 914 "pins: unknown group $group"
        }
    }
    set y [expr {$edge eq "south" ? $die_bottom : $die_top}]

    # Pins stand on M5 tracks, 20 tracks apart.
    set x [expr {$middle - $span / 2.0}]
    foreach port $ports {
        set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $port -layer M5 -location [list $track $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
