#!/usr/bin/env tclsh
lassign $argv work report

# LIMITS
# SDC check: flat timing under the top-level SDC less flat timing under the block SDC. A port that counts
# from a reference register gains that register's half spread in setup and hold alike, since the top counts
# from the mean where the block took the late arrival to launch and the early one to check. An output
# gains that less the clock reconvergence credit of its path under the block SDC, for the clock path that
# its launching register shares with the reference register, which the top's own capture cannot share.
# Any other port gains nothing.
set sdc_tolerance 1.0
# Model check: the model less flat timing, both under the top-level SDC. The model holds each port's wire
# as one capacitance on its pin, where flat timing sees the wire's resistance shield a part of it, so it may
# read up to 5 ps more (2.6 fF at the 1.9 ps/fF of the SDC's BUFx4 driver at SS). It may read up to 10 ps
# less. The reset ports keep 5 ps either way.
set model_more 5.0
set model_less 10.0
set reset_ports {core_rst_n rx_rst_n* ring_rst_n}

proc read_rows {file} {
    if {![file exists $file]} {
        puts "TIMING FAIL: $file is missing"
        exit 1
    }
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {![dict size $rows]} {
        puts "TIMING FAIL: $file holds no port"
        exit 1
    }
    return $rows
}

proc port_group {port} {
    regsub {\[[0-9]+\]$} $port {} base
    regsub {[0-9]+$} $base {} base
    return $base
}

set sdc_rows {}
set model_rows {}
set sdc_faults 0
set model_faults 0
set summary {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set block [read_rows $work/flat_block_${mode}_$corner.txt]
        set top [read_rows $work/flat_top_${mode}_$corner.txt]
        set model [read_rows $work/model_top_${mode}_$corner.txt]
        if {[lsort [dict keys $block]] ne [lsort [dict keys $top]] || [lsort [dict keys $top]] ne [lsort [dict keys $model]]} {
            puts "TIMING FAIL: the $mode $corner sessions differ in their ports"
            exit 1
        }
        dict for {port values} $block {
            lassign $values block_setup block_hold half setup_credit hold_credit
            lassign [dict get $top $port] top_setup top_hold
            lassign [dict get $model $port] model_setup model_hold
            set group [port_group $port]
            if {$half eq "-"} {
                set expected {0.0 0.0}
            } else {
                set expected [list [expr {$half - $setup_credit}] [expr {$half - $hold_credit}]]
            }

            # SDC CHECK
            set verdict pass
            set differences {}
            foreach a [list $block_setup $block_hold] b [list $top_setup $top_hold] gain $expected {
                if {$a eq "-" && $b eq "-"} {
                    lappend differences "-"
                } elseif {$a eq "-" || $b eq "-"} {
                    lappend differences path
                    set verdict FAIL
                } else {
                    set difference [expr {$b - $a}]
                    lappend differences [format %.2f $difference]
                    if {abs($difference - $gain) > $sdc_tolerance} {
                        set verdict FAIL
                    }
                    dict lappend summary [list $mode $corner $group sdc] [expr {$difference - $gain}]
                    dict lappend summary [list $mode $corner $group gain] $difference
                }
            }
            if {$verdict ne "pass"} {
                incr sdc_faults
            }
            lappend sdc_rows [list sdc $mode $corner $port $block_setup $top_setup [lindex $differences 0] \
                $block_hold $top_hold [lindex $differences 1] [format %.2f/%.2f {*}$expected] $verdict]

            # MODEL CHECK
            set reset 0
            foreach pattern $reset_ports {
                if {[string match $pattern $port]} {
                    set reset 1
                }
            }
            set more $model_more
            set less [expr {$reset ? $model_more : $model_less}]
            set verdict pass
            set differences {}
            foreach a [list $top_setup $top_hold] b [list $model_setup $model_hold] {
                if {$a eq "-" && $b eq "-"} {
                    lappend differences "-"
                } elseif {$a eq "-" || $b eq "-"} {
                    lappend differences path
                    set verdict FAIL
                } else {
                    set difference [expr {$b - $a}]
                    lappend differences [format %.2f $difference]
                    if {$difference > $more || $difference < -$less} {
                        set verdict FAIL
                    }
                    dict lappend summary [list $mode $corner $group model] $difference
                }
            }
            if {$verdict ne "pass"} {
                incr model_faults
            }
            lappend model_rows [list model $mode $corner $port $top_setup $model_setup [lindex $differences 0] \
                $top_hold $model_hold [lindex $differences 1] [format "-%.0f/+%.0f" $less $more] $verdict]
        }
    }
}

# TABLES
set format "%-5s %-5s %-6s %-16s %9s %9s %8s %9s %9s %8s %13s  %s"
set lines [list "Worst slack through each port in ps, setup and hold." \
    "SDC check: flat timing under the top-level SDC (top) less flat timing under the block SDC (block)." \
    "Each difference must equal its expected gain (setup/hold) within $sdc_tolerance ps: the reference register's half spread" \
    "less the path's clock reconvergence credit, or 0 for a port timed at its pin." ""]
lappend lines [format $format check mode corner port setup_block setup_top diff hold_block hold_top diff expected result]
foreach row $sdc_rows {
    lappend lines [format $format {*}$row]
}
lappend lines "" "Model check: the model less flat timing, both under the top-level SDC, the model at derate 1.0." ""
lappend lines [format $format check mode corner port setup_flat setup_model diff hold_flat hold_model diff window result]
foreach row $model_rows {
    lappend lines [format $format {*}$row]
}

# SUMMARY
# For each port group the extreme differences: the SDC check's error against its expected gain, and the
# model's difference from flat.
lappend lines "" "Extremes of each port group in ps. gain: flat timing under the top-level SDC less under the block SDC," \
    "the block sign-off's extra pessimism; sdc: gain less expected gain; model: model less flat." ""
set format "%-5s %-6s %-14s %8s %8s %8s %8s %8s %8s"
lappend lines [format $format mode corner group gain_min gain_max sdc_min sdc_max model_min model_max]
set keys [lsort -unique [lmap key [dict keys $summary] {lrange $key 0 2}]]
foreach key $keys {
    set row $key
    foreach check {gain sdc model} {
        if {[dict exists $summary [list {*}$key $check]]} {
            set list [dict get $summary [list {*}$key $check]]
            lappend row [format %.2f [tcl::mathfunc::min {*}$list]] [format %.2f [tcl::mathfunc::max {*}$list]]
        } else {
            lappend row - -
        }
    }
    lappend lines [format $format {*}$row]
}
lappend lines ""
foreach {label faults} [list "SDC CHECK" $sdc_faults "MODEL CHECK" $model_faults] {
    if {$faults} {
        lappend lines "$label FAIL: $faults ports outside their limits"
    } else {
        lappend lines "$label PASS"
    }
}
if {$sdc_faults || $model_faults} {
    lappend lines "ACCEPTANCE TIMING FAIL"
} else {
    lappend lines "ACCEPTANCE TIMING PASS"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel

# The full tables stay in the report; the log shows the failing ports, the summary and the verdicts.
foreach line $lines {
    if {[regexp { FAIL$} $line] || [regexp {^(SDC CHECK|MODEL CHECK|ACCEPTANCE)} $line]} {
        puts $line
    }
}
puts "report: $report"
exit [expr {$sdc_faults || $model_faults}]
