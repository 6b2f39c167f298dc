#!/usr/bin/env tclsh
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# RX_DATA0[0] TO THE NORTH EDGE
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> left bottom right top
set pattern {(- rx_data0\[0\] \+ NET[^;]*?\+ FIXED \( -?\d+ )(-?\d+)( \) N)}
if {![regexp $pattern $text -> head y tail]} {
    puts stderr "no placed rx_data0\[0\] in $source"
    exit 1
}
regsub $pattern $text "\\1[expr {$top - ($y - $bottom)}]\\3" text
set channel [open $target w]
puts -nonewline $channel $text
close $channel
