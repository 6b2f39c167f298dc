#!/usr/bin/env tclsh
lassign $argv source target net layer distance
set channel [open $source]
set text [read $channel]
close $channel

# FIRST STRAP OF THE NET ON THE LAYER
set section [string first "\nSPECIALNETS " $text]
set start [string first "\n    - $net " $text $section]
if {$section < 0 || $start < 0} {
    puts stderr "no special net $net in $source"
    exit 1
}
set end [string first ";" $text $start]
set pattern "(?:ROUTED|NEW) $layer \[1-9\]\\d* \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+) (-?\\d+) \\)"
if {![regexp -indices -start $start $pattern $text found] || [lindex $found 0] > $end} {
    puts stderr "net $net of $source has no strap on $layer"
    exit 1
}
set strap [string range $text {*}$found]
regexp $pattern $strap -> x1 y1 x2 y2

# Straps run along one axis, so the shift goes across it.
if {$x1 == $x2} {
    set moved [list ( [expr {$x1 + $distance}] $y1 ) ( [expr {$x2 + $distance}] $y2 )]
} else {
    set moved [list ( $x1 [expr {$y1 + $distance}] ) ( $x2 [expr {$y2 + $distance}] )]
}
regsub {\(.*$} $strap [join $moved] strap
set channel [open $target w]
puts -nonewline $channel [string replace $text {*}$found $strap]
close $channel
