set name $::env(TOP_SDC_NAME)
set block_sdc $::env(TOP_SDC_BLOCK)
set corner $::env(TOP_SDC_CORNER)
set out $::env(TOP_SDC_OUT)

proc fail {text} {
    puts "TOP SDC FAIL: $text"
    exit 1
}

# LAYOUT TIMING
foreach lib $::env(TOP_SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_SDC_NETLIST)
link_design $name
read_sdc $block_sdc
read_spef $::env(TOP_SDC_SPEF)

set channel [open $block_sdc]
set text [string map [list \\\n " "] [read $channel]]
close $channel

# REFERENCE REGISTERS
# Early and late rising clock arrival at each register that a port budget counts from, derates applied.
set latency {}
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $pin -> pin
    with_output_to_variable arrivals {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
        fail "no rising clock arrival at $pin"
    }
    dict set latency $pin [list $early $late [expr {($early + $late) / 2.0}]]
}

# PORT DELAYS
# A delay that counts from a reference register counts from the clock port instead, moved by that
# register's mean latency: an input's later, an output's earlier.
set lines {}
set moved 0
foreach line [split $text \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
            -> command delay head pin tail]} {
        set shift [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s %.4f %s%s" $command [expr {$delay + $shift * [lindex [dict get $latency $pin] 2]}] $head $tail]
        incr moved
    } elseif {[string match "*-reference_pin*" $line]} {
        fail "a reference pin in a line that is not a port delay: [string range $line 0 80]"
    }
    lappend lines $line
}
if {[dict size $latency] && !$moved} {
    fail "no port delay was moved"
}

# TOP-LEVEL SDC
set channel [open $out w]
puts $channel "# Written by scripts/top_sdc.tcl from the hand-off SDC [file tail $block_sdc] and the layout's"
puts $channel "# timing at the $corner corner (netlist and SPEF of the hand-off folder, derates applied)."
puts $channel "#"
puts $channel "# Port budgets that the block counts from a register's clock are given here against the clock"
puts $channel "# port, moved by that register's latency, midway between early and late:"
dict for {pin values} $latency {
    lassign $values early late mean
    puts $channel [format "#   %-60s %9.2f ps (early %.2f, late %.2f)" $pin $mean $early $late]
}
puts $channel "#"
puts $channel "# The derates are those the block was signed off with, and apply to the block's timing model"
puts $channel "# as they stand. Its check arcs hold the block's OCV already, and a cell delay derate leaves them"
puts $channel "# as they are. Its clock-to-output arcs are written from underated delays and take the derate"
puts $channel "# once, here. Set no other derate on the model."
foreach line $lines {
    puts $channel $line
}
close $channel
puts "top-level SDC $out: $moved port delays moved, [dict size $latency] reference registers"
