#!/usr/bin/env tclsh
lassign $argv source target fault clock delta
set moved 0
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# LANE LATENCIES
# A lane's reference register may be one of its spare flops (spare_laneN_...).
set latency {}
foreach line $lines {
    if {[regexp {^#\s+(?:u_lane([0-3])\.|spare_lane([0-3])_)\S+\s+([-0-9.]+) ps} $line -> lane spare_lane mean]} {
        dict set latency [expr {$lane ne "" ? $lane : $spare_lane}] $mean
    }
}

# PORT DELAYS MOVED
# "latency CLOCK DELTA" gives every port budget against CLOCK, the resets left out, DELTA ps more
# latency. "lanes" moves the converter lanes by their lane's latency, as if they counted from a register.
set out {}
foreach line $lines {
    if {[regexp {^(set_(?:in|out)put_delay) ([-0-9.]+) (-clock \[get_clocks \{([^\}]*)\}\] .*\[get_ports \{([^\}]*)\}\])$} \
            $line -> command delay tail port_clock port]} {
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set shift ""
        if {$fault eq "latency" && $port_clock eq $clock && ![string match *rst_n* $port]} {
            set shift $delta
        } elseif {$fault eq "lanes" && [regexp {^rx_data([0-3])\[} $port -> lane] && [dict exists $latency $lane]} {
            set shift [dict get $latency $lane]
        }
        if {$shift ne ""} {
            set line [format "%s %.4f %s" $command [expr {$delay + $sign * $shift}] $tail]
            incr moved
        }
    }
    lappend out $line
}
# MODEL DERATE
# "model CELL FACTOR" sets the cell derate of the block's model to FACTOR, early and late.
if {$fault eq "model"} {
    foreach side {early late} {
        lappend out "set_timing_derate -cell_delay -$side $delta \[get_lib_cells {*/$clock}\]"
        incr moved
    }
}
if {!$moved} {
    puts stderr "no port delay of $source was moved for $fault"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
puts "$target: $moved lines changed ($fault)"
