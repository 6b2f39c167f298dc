#!/usr/bin/env tclsh
lassign $argv work report

# TOLERANCE
# The model and the flat netlist may differ for two reasons.
# - A port delay of the hand-off SDC that counts from a reference register. Flat timing launches an input
#   from that register's late clock arrival, checks its hold from the early one, and credits outputs with
#   the clock path they share. The model has no inner pins and takes the midpoint, so the two can differ by
#   half the register's early to late spread (18 ps for core_clk at SS, 7 ps for ring_clk).
# - The model holds each port's wire as one capacitance on its pin. The port's driver then sees the whole
#   of it, where flat timing sees the wire's resistance shield a part. We allow 5 ps for this, which is
#   2.6 fF of shielded capacitance at the 1.9 ps/fF of the SDC's BUFx4 driver at SS (frame_strobe, the
#   longest port wire, with 21 fF on its pin, shows 4 ps).
# Table interpolation adds under 0.1 ps: the converter lanes, which have no reference register, agree
# within 0.03 ps.
set port_allowance 5.0

set rows {}
set faults 0
foreach mode {func shift} {
    foreach corner {slow fast} {
        foreach view {flat model} {
            set file $work/${view}_${mode}_$corner.txt
            if {![file exists $file]} {
                puts "TIMING FAIL: $file is missing"
                exit 1
            }
            set channel [open $file]
            set results($view) [split [string trim [read $channel]] \n]
            close $channel
        }
        if {[llength $results(flat)] != [llength $results(model)] || ![llength $results(flat)]} {
            puts "TIMING FAIL: the $mode $corner results of flat and model timing differ in their groups"
            exit 1
        }
        foreach flat $results(flat) model $results(model) {
            lassign $flat group flat_setup flat_hold half
            lassign $model model_group model_setup model_hold
            if {$group ne $model_group} {
                puts "TIMING FAIL: group $group of flat timing meets $model_group of the model"
                exit 1
            }
            set tolerance [expr {$half + $port_allowance}]
            set verdict pass
            set differences {}
            foreach a [list $flat_setup $flat_hold] b [list $model_setup $model_hold] {
                if {$a eq "-" && $b eq "-"} {
                    lappend differences "-"
                } elseif {$a eq "-" || $b eq "-"} {
                    lappend differences "path"
                    set verdict FAIL
                } else {
                    set difference [expr {$b - $a}]
                    lappend differences [format %.2f $difference]
                    if {abs($difference) > $tolerance} {
                        set verdict FAIL
                    }
                }
            }
            if {$verdict ne "pass"} {
                incr faults
            }
            lappend rows [list $mode $corner $group $flat_setup $model_setup [lindex $differences 0] \
                $flat_hold $model_hold [lindex $differences 1] [format %.2f $tolerance] $verdict]
        }
    }
}

# TABLE
set lines [list "Worst slack of each port group in ps: flat netlist with SPEF against the Liberty model." \
    "A difference is model less flat; a group passes when both differences are within its tolerance." ""]
set format "%-5s %-6s %-13s %9s %9s %8s %9s %9s %8s %6s  %s"
lappend lines [format $format mode corner group setup_flat setup_model diff hold_flat hold_model diff tol result]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
lappend lines ""
if {$faults} {
    lappend lines "ACCEPTANCE TIMING FAIL: $faults groups outside tolerance"
} else {
    lappend lines "ACCEPTANCE TIMING PASS"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$faults > 0}]
