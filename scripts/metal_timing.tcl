# DESIGN AND CORNER
# One corner a session, with the parasitics of that corner's hand-off view.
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

# THE CHANGE'S NETS
# The nets that the edit list made or reconnected, less the spares' tie nets, which carry no path.
set channel [open $::env(CHECK_NETS)]
set names {}
foreach name [split [read $channel] \n] {
    if {$name ne "" && ![string match spare_*_lo* $name]} {
        lappend names $name
    }
}
close $channel
if {[llength $names] == 0} {
    utl::error FLW 1040 "metal timing: no nets of the change in $::env(CHECK_NETS)"
}

proc worst {delay net} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [format %.1f [expr {[get_property $path slack] * 1.0}]] $start $end]
}

# REPORT
# Worst setup and hold path through each net, at this corner. A net that no timed path crosses is listed
# with dashes and fails the report; a net that the change left with its driver alone is only named.
set lines [list "Timing of the metal-only change's nets at $corner, parasitics $::env(CHECK_SPEF)" ""]
lappend lines [format "%-34s %9s %9s  %s" net setup_ps hold_ps "worst setup path (start -> end)"]
set setup_worst ""
set hold_worst ""
set untimed {}
set unloaded {}
foreach name [lsort $names] {
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        incr loads [$iterm isInputSignal]
    }
    incr loads [llength [[$block findNet $name] getBTerms]]
    if {$loads == 0} {
        lappend unloaded $name
        continue
    }
    lassign [worst max $name] setup start end
    lassign [worst min $name] hold
    lappend lines [format "%-34s %9s %9s  %s -> %s" $name $setup $hold $start $end]
    if {$setup eq "-" || $hold eq "-"} {
        lappend untimed $name
        continue
    }
    if {$setup_worst eq "" || $setup < $setup_worst} {
        set setup_worst $setup
    }
    if {$hold_worst eq "" || $hold < $hold_worst} {
        set hold_worst $hold
    }
}
lappend lines "" "worst setup slack through the change at $corner: $setup_worst ps" \
    "worst hold slack through the change at $corner: $hold_worst ps" \
    "nets without a timed path: [llength $untimed] $untimed" \
    "nets that the change left without a load: [llength $unloaded] $unloaded"
set verdict [expr {[llength $untimed] == 0 && $setup_worst >= 0 && $hold_worst >= 0 ? "PASS" : "FAIL"}]
lappend lines "METAL TIMING $verdict"
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
    utl::error FLW 1041 "metal timing: the change's paths fail at $corner, see $::env(CHECK_REPORT)"
}
