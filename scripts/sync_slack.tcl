# DESIGN AND CORNER
set corner $::env(CHECK_CORNER)
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
    read_liberty $lib
}
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# SYNCHRONIZERS
# The first stage of a two-flop synchronizer is its meta register, and of a reset synchronizer the first
# register of its chain. The second stage takes the first stage's output with no logic between them, so the
# setup slack of that path is the time that a metastable first stage has to resolve, beyond the margins of
# the constraints.
set pairs {}
foreach inst [$block getInsts] {
    # The database escapes the brackets of a register's index, and the timer's names do not.
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*\.meta)(\[[0-9]+\])?(\$_DFF_[A-Z0-9]+_)$} $name -> stem index suffix]} {
        set second [string range $stem 0 end-4]q$index$suffix
    } elseif {[regexp {^(.*_rst_sync[0-9]*\.chain)\[0\](\$_DFF_[A-Z0-9]+_)$} $name -> stem suffix]} {
        set second "$stem\[1\]$suffix"
    } else {
        continue
    }
    if {[get_cells -quiet $second] eq ""} {
        utl::error FLW 1111 "synchronizers: no second stage $second for $name"
    }
    lappend pairs [list $name $second]
}
if {[llength $pairs] == 0} {
    utl::error FLW 1112 "synchronizers: none found in $::env(CHECK_DESIGN)"
}

# REPORT
set lines [list "Synchronizer second stages at $corner, parasitics $::env(CHECK_SPEF)" ""]
lappend lines [format "%-52s %-9s %-5s %9s %9s  %s" "first stage" clock edge period_ps slack_ps "cells (first, second)"]
set worst inf
set failed 0
foreach pair [lsort -index 0 $pairs] {
    lassign $pair first second
    set paths [find_timing_paths -from [get_pins $first/CLK] -to [get_pins $second/D] -path_delay max]
    if {[llength $paths] == 0} {
        lappend lines [format "%-52s no timed path to its second stage" $first]
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    set edge [expr {[string match SDFL* [get_property [get_cells $second] ref_name]] ? "fall" : "rise"}]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    lappend lines [format "%-52s %-9s %-5s %9.1f %9.1f  %s %s" $first [get_name $clock] $edge \
        [get_property $clock period] $slack [get_property [get_cells $first] ref_name] \
        [get_property [get_cells $second] ref_name]]
}
lappend lines "" [format "synchronizers: %d, least slack to resolve %.1f ps at %s" [llength $pairs] $worst $corner]
set verdict [expr {$failed == 0 && $worst >= 0 ? "PASS" : "FAIL"}]
lappend lines "SYNC SLACK $verdict"
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
    utl::error FLW 1113 "synchronizers: $failed without a timed second stage, least slack $worst ps"
}
