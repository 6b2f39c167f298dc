#!/usr/bin/env tclsh
lassign $argv source target instance dx dy
set channel [open $source]
set text [read $channel]
close $channel

# ONE MACRO MOVED
set start [string first "\n    - $instance " $text]
if {$start < 0} {
    puts stderr "no component $instance in $source"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
set pattern {(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))}
if {![regexp $pattern $statement -> head x y tail]} {
    puts stderr "component $instance of $source is not placed"
    exit 1
}
regsub $pattern $statement "\\1[expr {$x + $dx}] [expr {$y + $dy}]\\4" statement
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $statement]
close $channel
