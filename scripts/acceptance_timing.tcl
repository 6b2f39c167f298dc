# HAND-OFF FILES
set handoff $::env(ACCEPT_HANDOFF)
set timing $::env(ACCEPT_TIMING)
set name $::env(ACCEPT_TOP)
set corner $::env(ACCEPT_CORNER)
set mode $::env(ACCEPT_MODE)
set view $::env(ACCEPT_VIEW)
set source $::env(ACCEPT_SDC)
set work $::env(ACCEPT_WORK)
file mkdir $work

proc fail {text} {
    puts "TIMING FAIL: $text"
    exit 1
}

foreach lib $::env(ACCEPT_LIBS) {
    read_liberty $lib
}

# CONSTRAINTS
# Either SDC must read on its own: plain SDC commands, nothing sourced and no helper procs.
if {$source eq "block"} {
    set sdc_file $timing/${name}_$mode.sdc
} elseif {$source eq "top"} {
    set sdc_file $timing/${name}_${mode}_${corner}_top.sdc
} else {
    fail "no SDC $source: block or top"
}
if {$view eq "model" && $source ne "top"} {
    fail "the model is timed under the top-level SDC alone"
}
set channel [open $sdc_file]
set text [read $channel]
close $channel
set commands {create_clock create_generated_clock current_design group_path set_case_analysis set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_driving_cell set_false_path set_ideal_network set_input_delay set_input_transition set_load
    set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate set_units}
set lines {}
foreach line [split [string map [list \\\n " "] $text] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![info complete $line] || ![regexp {^\s*(\S+)} $line -> word] || $word ni $commands} {
        fail "$sdc_file holds a line that is no plain SDC command: [string range $line 0 80]"
    }
    lappend lines $line
}

# DESIGN
# The flat netlist is timed under the block's hand-off SDC or under the top-level SDC, and the model only
# under the top-level SDC, in a top of its own.
if {$view eq "flat"} {
    read_verilog $handoff/$name.v
    link_design $name
    read_sdc $sdc_file
    read_spef $handoff/${name}_$corner.spef
} else {
    set lib_file $timing/${name}_${mode}_$corner.lib
    read_liberty $lib_file
    set cell [get_lib_cells -quiet ${name}_${mode}_$corner/$name]
    if {[llength $cell] != 1} {
        fail "$lib_file holds no cell $name in a library ${name}_${mode}_$corner"
    }

    # A model cannot be linked as a design of its own, so a top holds one instance of it, each bus or
    # bit wired to a port of the same name, and the SDC finds its ports unchanged.
    set widths {}
    set directions {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set base [get_name $port]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} [get_name $port] -> base bit
        if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
            dict set widths $base $bit
        }
        dict set directions $base [get_property $port direction]
    }
    set channel [open $work/${name}_top_${mode}_$corner.v w]
    puts $channel "module ${name}_top ([join [dict keys $widths] {, }]);"
    dict for {base high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {string cat . $base ( $base )}]
    puts $channel "  $name u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work/${name}_top_${mode}_$corner.v
    link_design ${name}_top
    read_sdc $sdc_file
}

# REFERENCE REGISTERS
# Under the block SDC, the half spread between early and late clock arrival at each port's reference
# register, which the top-level SDC, counting from the mean, gives back. The clock reconvergence credit
# of each port's worst path is written beside its slack.
set half {}
if {$view eq "flat" && $source eq "block"} {
    foreach line $lines {
        if {[regexp {^set_(?:in|out)put_delay .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]} \
                $line -> pin port]} {
            with_output_to_variable arrivals {report_arrival -digits 4 [get_pins $pin]}
            if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
                fail "no rising clock arrival at $pin"
            }
            foreach bit [get_ports $port] {
                dict set half [get_full_name $bit] [format %.2f [expr {($late - $early) / 2.0}]]
            }
        }
    }
}

# SLACKS
# Worst setup and hold slack through each data port ("-" where it has no path).
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set channel [open $work/${view}_${source}_${mode}_$corner.txt w]
foreach direction {input output} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port [lsort -dictionary [lmap object [all_${direction}s] {get_full_name $object}]] {
        if {$port in $clock_ports} {
            continue
        }
        set row [list $port]
        set credits {}
        foreach side {max min} {
            set worst "-"
            set credit 0.0
            foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                    set credit [expr {abs([$end check_crpr]) * 1e12}]
                }
            }
            lappend row [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]
            lappend credits [format %.2f $credit]
        }
        if {$view eq "flat" && $source eq "block"} {
            lappend row [expr {[dict exists $half $port] ? [dict get $half $port] : "-"}] {*}$credits
        }
        puts $channel $row
    }
}
close $channel
puts "timing $view $source $mode $corner done"
