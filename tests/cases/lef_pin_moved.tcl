#!/usr/bin/env tclsh
lassign $argv source target port distance
set channel [open $source]
set text [read $channel]
close $channel

# ONE PIN MOVED ALONG ITS EDGE
set start [string first "  PIN $port\n" $text]
set end [string first "  END $port\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin $port in $source"
    exit 1
}
set pin [string range $text $start $end]
set moved 0
set lines {}
foreach line [split $pin \n] {
    if {[regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+.*)$} $line -> head left middle right tail]} {
        set line [format "%s%.3f%s%.3f%s" $head [expr {$left + $distance}] $middle [expr {$right + $distance}] $tail]
        incr moved
    }
    lappend lines $line
}
if {!$moved} {
    puts stderr "pin $port of $source has no RECT"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end [join $lines \n]]
close $channel
