# DESIGN
# A flow step that sources this file has its design and both corners loaded, and the slow corner gives
# every late arrival there. Run alone, the script loads the slow corner and CHECK_DESIGN itself.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$standalone} {
    foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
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
        read_spef [dict get $::env(CHECK_SPEF) $corner]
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

# Clock gates and SRAMs answer all_registers too, but only the registers count here. Spare flops (spare_*)
# are counted with the rest unless spares is "without" or "only".
proc register_latencies {clock {only {}} {spares with}} {
    set values {}
    foreach edge {rise fall} {
        set pins {}
        foreach pin [all_registers -edge_triggered -${edge}_clock [get_clocks $clock] -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            set spare [string match spare_* [$inst getName]]
            if {($spares eq "without" && $spare) || ($spares eq "only" && !$spare)} {
                continue
            }
            lappend pins $pin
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
# Each group is judged alone: core_clk's registers with its gated branches, the same with the SRAM clock
# pins, which sit behind their own gates, and with the spare flops, the ring tree, and each converter
# lane's capture level apart from its FIFO write side. Spare flops count in every tree's judged figures and
# are also listed on their own.
set groups {}
set core_registers [register_latencies core_clk {} without]
set core_spares [register_latencies core_clk {} only]
set macros [lmap name [macro_pins $block core_clk] {get_pins $name}]
set macro_latencies [latencies core_clk $macros rise]
lappend groups [list core_clk registers $core_registers 1]
lappend groups [list core_clk "spare flops" $core_spares 0]
lappend groups [list core_clk SRAMs $macro_latencies 0]
lappend groups [list core_clk "no spares" [concat $core_registers $macro_latencies] 1]
lappend groups [list core_clk "all sinks" [concat $core_registers $core_spares $macro_latencies] 1]
lappend groups [list ring_clk registers [register_latencies ring_clk] 1]
lappend groups [list ring_clk "spare flops" [register_latencies ring_clk {} only] 0]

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
    lappend groups [list rx_clk$lane "spare flops" [register_latencies rx_clk$lane $fifo only] 0]
}

# SRAM PINS AGAINST THEIR LAUNCHING REGISTERS
# A register file's read clock launches from the registers behind its read pins, its write clock from those
# behind its write pins. A pin later than its launching registers eats into hold at its inputs.
set pin_lines [list [format "%-48s %6s %8s %9s %9s %8s" "SRAM clock pin" latency launches earliest latest margin]]
foreach macro_pin $macros {
    set name [get_full_name $macro_pin]
    regexp {^(.*)/([^/]+)$} $name -> instance clock_pin
    set inputs {}
    foreach pin [get_pins $instance/*] {
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] ne "input" || $pin_name in {clk rclk wclk}} {
            continue
        }
        if {$clock_pin eq "clk" || [string index $pin_name 0] eq [string index $clock_pin 0]} {
            lappend inputs $pin
        }
    }
    set launching {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin direction] eq "input"} {
            lappend launching [get_full_name $pin]
        }
    }
    set pin_latency [lindex [latencies core_clk [list $macro_pin] rise] 0]
    set launch_latencies [register_latencies core_clk $launching]
    if {[llength $launch_latencies] == 0} {
        lappend pin_lines [format "%-48s %6.1f %8d %9s %9s %8s" $name $pin_latency 0 - - -]
        continue
    }
    set sorted [lsort -real $launch_latencies]
    lappend pin_lines [format "%-48s %6.1f %8d %9.1f %9.1f %8.1f" $name $pin_latency [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted 0] - $pin_latency}]]
}

# REPORT
set lines [list [format "%-11s %-11s %6s %13s %8s  %s" clock group sinks insertion_ps skew_ps result]]
set failed 0
foreach group $groups {
    lassign $group clock name values judge_skew
    set count [llength $values]
    if {$count == 0} {
        lappend lines [format "%-11s %-11s %6d %13s %8s  %s" $clock $name 0 - - "FAIL (no sinks)"]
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
    lappend lines [format "%-11s %-11s %6d %13.1f %8s  %s" $clock $name $count $insertion \
        [expr {$judge_skew ? [format %.1f $skew] : [format "(%.1f)" $skew]}] [expr {$pass ? "PASS" : "FAIL"}]]
}
lappend lines "" "SRAM clock pins at [expr {$corner eq "fast" ? "FF" : "SS"}], latency in ps from core_clk,\
    launching registers' earliest and latest, margin = earliest register - pin" {*}$pin_lines ""
if {$corner eq "fast"} {
    lappend lines "clock tree at FF: report only, the limits apply at SS"
    set failed 0
} else {
    lappend lines "clock tree at SS against $insertion_limit ps insertion and $skew_limit ps skew:\
        [expr {$failed ? "FAIL" : "PASS"}]"
}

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
