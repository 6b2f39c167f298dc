# DESIGN
# A flow step that sources this file has its design and both corners loaded, and the slow corner gives
# every late arrival there. Run alone, the script loads the slow corner and CHECK_DESIGN itself.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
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
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [dict get $::env(CHECK_SPEF) slow]
    } else {
        source $::env(SET_RC_TCL)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set block [ord::get_db_block]

# SINKS
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc macro_pins {block port} {
    set pins {}
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Latency of each clock pin from the clock port, at the edge that the pin samples.
proc latencies {clock pins edge} {
    set port [get_property [get_clocks $clock] sources]
    set source [get_property $port arrival_max_$edge]
    set values {}
    foreach pin $pins {
        lappend values [expr {[get_property $pin arrival_max_$edge] - $source}]
    }
    return $values
}

# Clock gates and SRAMs answer all_registers too, but only the registers count here.
proc register_latencies {clock {only {}}} {
    set values {}
    foreach edge {rise fall} {
        set pins {}
        foreach pin [all_registers -edge_triggered -${edge}_clock [get_clocks $clock] -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
                lappend pins $pin
            }
        }
        if {[llength $only]} {
            set chosen {}
            foreach pin $pins {
                if {[lsearch -exact $only [get_full_name $pin]] >= 0} {
                    lappend chosen $pin
                }
            }
            set pins $chosen
        }
        lappend values {*}[latencies $clock $pins $edge]
    }
    return $values
}

# GROUPS
# Each group is judged alone: core_clk's registers with its gated branches, its SRAMs, the ring tree,
# and each converter lane's capture level apart from its FIFO write side.
set groups {}
lappend groups [list core_clk registers [register_latencies core_clk] 1]
set macros [lmap name [macro_pins $block core_clk] {get_pins $name}]
lappend groups [list core_clk SRAMs [latencies core_clk $macros rise] 0]
lappend groups [list ring_clk registers [register_latencies ring_clk] 1]

foreach lane {0 1 2 3} {
    set capture {}
    foreach pin [get_fanout -flat -endpoints_only -from [get_ports rx_data$lane*]] {
        lappend capture "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
    set fifo {}
    foreach pin [all_registers -clock_pins -clock [get_clocks rx_clk$lane]] {
        if {[lsearch -exact $capture [get_full_name $pin]] < 0} {
            lappend fifo [get_full_name $pin]
        }
    }
    lappend groups [list rx_clk$lane capture [register_latencies rx_clk$lane $capture] 1]
    lappend groups [list rx_clk$lane "FIFO side" [register_latencies rx_clk$lane $fifo] 1]
}

# REPORT
set lines [list [format "%-10s %-10s %6s %13s %8s  %s" clock group sinks insertion_ps skew_ps result]]
set failed 0
foreach group $groups {
    lassign $group clock name values judge_skew
    set count [llength $values]
    if {$count == 0} {
        lappend lines [format "%-10s %-10s %6d %13s %8s  %s" $clock $name 0 - - "FAIL (no sinks)"]
        set failed 1
        continue
    }
    set sorted [lsort -real $values]
    set insertion [lindex $sorted end]
    set skew [expr {$insertion - [lindex $sorted 0]}]
    set pass [expr {$insertion <= $insertion_limit && (!$judge_skew || $skew <= $skew_limit)}]
    if {!$pass} {
        set failed 1
    }
    lappend lines [format "%-10s %-10s %6d %13.1f %8s  %s" $clock $name $count $insertion \
        [expr {$judge_skew ? [format %.1f $skew] : "-"}] [expr {$pass ? "PASS" : "FAIL"}]]
}
lappend lines "clock tree at SS against $insertion_limit ps insertion and $skew_limit ps skew:\
    [expr {$failed ? "FAIL" : "PASS"}]"

foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
if {$standalone && $failed} {
    exit 1
}
