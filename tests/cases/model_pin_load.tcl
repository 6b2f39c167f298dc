#!/usr/bin/env tclsh
lassign $argv source target pin extra
set channel [open $source]
set text [read $channel]
close $channel

# MORE LOAD ON ONE INPUT
# Every capacitance of the pin's group, and both ends of each range, raised by the same amount.
set start [string first "\n    pin(\"$pin\") \{\n" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin $pin in $source"
    exit 1
}
set group [string range $text $start $end]
set raised 0
foreach name {capacitance rise_capacitance fall_capacitance} {
    if {[regexp "\n(\\s*$name : )(\[0-9.eE+-\]+);" $group -> head value]} {
        regsub "\n\\s*$name : \[^;\]*;" $group "\n$head[format %.6f [expr {$value + $extra}]];" group
        incr raised
    }
    if {[regexp "\n(\\s*${name}_range )\\((\[^,\]*), (\[^)\]*)\\);" $group -> head low high]} {
        regsub "\n\\s*${name}_range \\(\[^)\]*\\);" $group \
            "\n$head\([format %.6f [expr {$low + $extra}]], [format %.6f [expr {$high + $extra}]])\;" group
    }
}
if {$raised != 3} {
    puts stderr "pin $pin of $source has $raised of its three capacitances"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $group]
close $channel
puts "$pin: capacitance raised by $extra fF"
