# DESIGN AND CORNERS
set limit [expr {[info exists ::env(LANE_SKEW_LIMIT_PS)] ? $::env(LANE_SKEW_LIMIT_PS) : 60}]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# CHECK_SPEF pairs each corner with its extracted SPEF. Without it the wires are estimated from the
# placement, and the report says so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    dict for {corner spef} $::env(CHECK_SPEF) {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# CAPTURE DELAYS
# For each capture flop behind a data pin: the data delay from the pin to D (late, from the setup path)
# and the clock delay from rx_clkN to CK (late, from the hold path, whose capture side is late).
proc capture_rows {corner lane} {
    set rows {}
    foreach port [get_ports rx_data$lane*] {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set setup [lindex [find_timing_paths -corner $corner -from $port -to $pin -path_delay max] 0]
            set hold [lindex [find_timing_paths -corner $corner -from $port -to $pin -path_delay min] 0]
            if {$setup eq "" || $hold eq ""} {
                utl::error FLW 961 "lane skew: no path from [get_full_name $port] to [get_full_name $pin]"
            }
            set points [get_property $setup points]
            set start [get_property [lindex $points 0] arrival]
            set data [expr {[get_property [lindex $points end] arrival] - $start}]
            set clock_path [$hold target_clk_path]
            set clock [expr {([$clock_path arrival] - [[$clock_path start_path] arrival]) * 1e12}]
            set edge [expr {[$clock_path edge] eq "^" ? "rise" : "fall"}]
            lappend rows [list $bit $edge $data $clock [expr {$data - $clock}] [get_full_name $pin]]
        }
    }
    return [lsort -integer -index 0 $rows]
}

# REPORT
set lines [list "Lane capture skew: data pin to D less clock pin to CK, wires $parasitics, limit $limit ps."]
set summary [list [format "%-5s %-7s %6s %9s %9s %9s  %s" lane corner flops min_ps max_ps spread_ps result]]
set failed 0
foreach corner {slow fast} label {SS FF} {
    foreach lane {0 1 2 3} {
        set rows [capture_rows $corner $lane]
        lappend lines "" "lane $lane at $label"
        lappend lines [format "%4s %5s %8s %9s %9s  %s" bit edge data_ps clock_ps diff_ps D]
        foreach row $rows {
            lassign $row bit edge data clock value pin
            lappend lines [format "%4d %5s %8.1f %9.1f %9.1f  %s" $bit $edge $data $clock $value $pin]
        }
        set values [lsort -real [lmap row $rows {lindex $row 4}]]
        set count [llength $rows]
        set rising [llength [lsearch -all -index 1 $rows rise]]
        if {$count != 32 || $rising != 16} {
            set result "FAIL ($count capture flops, $rising rising, not 32 and 16)"
            set spread -
            set low -
            set high -
        } else {
            set low [format %.1f [lindex $values 0]]
            set high [format %.1f [lindex $values end]]
            set spread [format %.1f [expr {$high - $low}]]
            set result [expr {$spread <= $limit ? "PASS" : "FAIL"}]
        }
        if {$result ne "PASS"} {
            set failed 1
        }
        lappend lines "lane $lane at $label: spread $spread ps over $count flops, $result"
        lappend summary [format "%-5d %-7s %6d %9s %9s %9s  %s" \
            $lane $label $count $low $high $spread $result]
    }
}
set verdict "lane capture skew at SS and FF against $limit ps: [expr {$failed ? "FAIL" : "PASS"}]"

foreach line [concat $summary [list $verdict]] {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join [concat $lines [list ""] $summary [list $verdict]] \n]
    close $channel
}
if {$failed} {
    exit 1
}
