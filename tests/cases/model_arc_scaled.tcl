#!/usr/bin/env tclsh
lassign $argv source target pin factor
set channel [open $source]
set text [read $channel]
close $channel

# DELAY TABLES OF ONE OUTPUT SCALED
# Every cell_rise and cell_fall table of the pin's group, which holds its clock-to-output arcs.
set start [string first "\n    pin(\"$pin\") \{\n" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin $pin in $source"
    exit 1
}
set group [string range $text $start $end]
set scaled 0
set pattern {(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)\)}
set out ""
set at 0
foreach {whole head numbers} [regexp -all -inline -indices $pattern $group] {
    append out [string range $group $at [expr {[lindex $head 1]}]]
    set values [string range $group {*}$numbers]
    regsub -all {[-0-9.]+} $values {[format %.2f [expr {\0 * $factor}]]} values
    append out [subst -nobackslashes -novariables $values]
    set at [expr {[lindex $numbers 1] + 1}]
    incr scaled
}
append out [string range $group $at end]
if {!$scaled} {
    puts stderr "pin $pin of $source has no delay table"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $out]
close $channel
puts "$pin: $scaled delay tables scaled by $factor"
