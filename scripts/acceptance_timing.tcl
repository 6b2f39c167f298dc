# HAND-OFF FILES
set handoff $::env(ACCEPT_HANDOFF)
set timing $::env(ACCEPT_TIMING)
set name $::env(ACCEPT_TOP)
set corner $::env(ACCEPT_CORNER)
set mode $::env(ACCEPT_MODE)
set view $::env(ACCEPT_VIEW)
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
# The hand-off SDC must read on its own: plain SDC commands, nothing sourced and no helper procs.
set sdc_file $timing/${name}_$mode.sdc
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

# PORT GROUPS
# Each group is a query for find_timing_paths; the lanes are split by the clock edge that launches them.
set groups {}
foreach lane {0 1 2 3} {
    dict set groups "rx_data$lane rise" [list -rise_from rx_clk$lane -through "rx_data$lane*"]
    dict set groups "rx_data$lane fall" [list -fall_from rx_clk$lane -through "rx_data$lane*"]
}
dict set groups "beam" {-to {beam_data* beam_valid}}
dict set groups "frame_strobe" {-from frame_strobe}
dict set groups "ring_in" {-from ring_in_*}
dict set groups "ring_out" {-to ring_out_*}
dict set groups "scan_in" {-from scan_in*}
dict set groups "scan_out" {-to scan_out*}
dict set groups "resets" {-from {core_rst_n rx_rst_n* ring_rst_n}}

# DESIGN
if {$view eq "flat"} {
    read_verilog $handoff/$name.v
    link_design $name
    read_sdc $sdc_file
    read_spef $handoff/${name}_$corner.spef

    # Clock arrival at each reference register, early and late, for the model session.
    set spread {}
    set channel [open $work/reference_${mode}_$corner.txt w]
    foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
        regexp {\{([^\}]*)\}} $pin -> pin
        with_output_to_variable arrivals {report_arrival -digits 4 [get_pins $pin]}
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> first last]} {
            fail "no rising clock arrival at $pin"
        }
        puts $channel [list $pin $first $last]
        dict set spread $pin [expr {($last - $first) / 2.0}]
    }
    close $channel
} else {
    set lib_file $timing/${name}_${mode}_$corner.lib
    read_liberty $lib_file
    set cell [get_lib_cells -quiet ${name}_${mode}_$corner/$name]
    if {[llength $cell] != 1} {
        fail "$lib_file holds no cell $name in a library ${name}_${mode}_$corner"
    }

    # A model cannot be linked as a design of its own, so a top holds one instance of it, each bus or
    # bit wired to a port of the same name, and the hand-off SDC finds its ports unchanged.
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
    set channel [open $work/${name}_top.v w]
    puts $channel "module ${name}_top ([join [dict keys $widths] {, }]);"
    dict for {base high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {string cat . $base ( $base )}]
    puts $channel "  $name u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work/${name}_top.v
    link_design ${name}_top

    # The model has no inner pins. A port delay that counts from a reference register counts instead
    # from the midpoint of that register's early and late clock arrival in the flat timing, which moves
    # an input's data later and an output's required time earlier.
    set reference {}
    set channel [open $work/reference_${mode}_$corner.txt]
    while {[gets $channel line] >= 0} {
        lassign $line pin first last
        dict set reference $pin [expr {($first + $last) / 2.0}]
    }
    close $channel
    set channel [open $work/model_${mode}_$corner.sdc w]
    foreach line $lines {
        if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
                -> command delay head pin tail]} {
            if {![dict exists $reference $pin]} {
                fail "no flat clock arrival at reference pin $pin"
            }
            set shift [expr {$command eq "set_input_delay" ? 1 : -1}]
            set delay [expr {$delay + $shift * [dict get $reference $pin]}]
            set line [format "%s %.4f %s%s" $command $delay $head $tail]
        }
        puts $channel $line
    }
    close $channel
    read_sdc $work/model_${mode}_$corner.sdc
}

# SLACKS
# Worst setup and hold slack of each group ("-" where it has no path). The flat session adds the
# largest half spread between early and late clock arrival of the group's reference registers.
set referenced {}
foreach line $lines {
    if {[regexp {^set_(?:in|out)put_delay .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]} \
            $line -> pin port]} {
        dict set referenced $port $pin
    }
}

set channel [open $work/${view}_${mode}_$corner.txt w]
dict for {group query} $groups {
    set options {}
    foreach {option value} $query {
        lappend options $option [expr {$option in {-rise_from -fall_from} ? [get_clocks $value] : [get_ports $value]}]
    }
    set row [list $group]
    foreach side {max min} {
        set worst "-"
        foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend row [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]
    }
    if {$view eq "flat"} {
        set half 0.0
        foreach port [get_ports [lindex $query end]] {
            set port [get_full_name $port]
            if {[dict exists $referenced $port]} {
                set half [expr {max($half, [dict get $spread [dict get $referenced $port]])}]
            }
        }
        lappend row [format %.2f $half]
    }
    puts $channel $row
}
close $channel
puts "timing $view $mode $corner done"
