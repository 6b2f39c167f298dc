# CORNER AND MODE
# One corner and one mode a session. With both corners loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DESIGN)
set block [ord::get_db_block]

# NET NAMES
# A net that carries a port's name without being its net would be renamed by the netlist writer but not
# in the SPEF, so it gets a name of its own first.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set clean [string map {[ _ ] {}} [$bterm getName]]
        $net rename ${clean}_inner
        utl::info FLW 981 "views: net [$bterm getName] renamed ${clean}_inner"
    }
}

# CONSTRAINTS
# The model is written from the mode's SDC without set_driving_cell. The driver of the clock ports
# would otherwise be counted into every arc (about 25 ps), and the top would read hold from the model
# that much better than flat timing does.
set channel [open $::env(VIEWS_SDC)]
set lines [split [read $channel] \n]
close $channel
set sdc $out/${name}_${mode}_${corner}_model.sdc
set channel [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# They do not depend on the mode, so the shift session reads the file of the functional one.
set spef $out/${name}_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# TIMING MODEL
set model ${name}_${mode}_$corner
write_timing_model -library_name $model -cell_name $name $out/$model.lib
report_worst_slack -max
report_worst_slack -min

# RESET PORTS
# The SDC bounds each reset port with set_max_delay -ignore_clock_latency, but a model's check arc counts
# from the clock pin and so holds the clock latency of the capturing register (about 180 ps at SS). The
# top would read that much more slack than flat timing. A second model is written with those registers
# timed on an ideal clock, and only its reset pins are taken over, since its clock tree delays would
# count the ideal registers too.
set resets {}
foreach line $lines {
    if {[regexp {^\s*set_max_delay\M.*-ignore_clock_latency.*-from \[get_ports ([^\]]+)\]} $line -> ports]} {
        lappend resets {*}[get_ports [string trim $ports "{}"]]
    }
}
if {[llength $resets]} {
    set clock_pins {}
    foreach pin [get_fanout -from $resets -endpoints_only] {
        lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    }
    set_clock_latency 0 $clock_pins
    write_timing_model -library_name $model -cell_name $name $out/${model}_resets.lib

    set texts {}
    foreach file [list $out/$model.lib $out/${model}_resets.lib] {
        set channel [open $file]
        lappend texts [read $channel]
        close $channel
    }
    lassign $texts full ideal
    set head [string first "  cell (" $full]
    if {$head < 0 || [string range $full 0 $head] ne [string range $ideal 0 $head]} {
        utl::error FLW 983 "views: the two models of $model differ ahead of the cell, so their reset pins cannot be swapped"
    }
    foreach port $resets {
        set start "\n    pin(\"[get_name $port]\") \{\n"
        set bounds {}
        foreach text [list $full $ideal] {
            set first [string first $start $text]
            set last [string first "\n    \}\n" $text $first]
            if {$first < 0 || $last < 0 || [string first $start $text [expr {$first + 1}]] >= 0} {
                utl::error FLW 984 "views: no single pin group of [get_name $port] in the models of $model"
            }
            lappend bounds $first [expr {$last + 6}]
        }
        lassign $bounds full_first full_last ideal_first ideal_last
        set full [string replace $full $full_first $full_last [string range $ideal $ideal_first $ideal_last]]
    }
    set channel [open $out/$model.lib w]
    puts -nonewline $channel $full
    close $channel
    file delete $out/${model}_resets.lib
    utl::info FLW 982 "views: reset pins of $model timed without the clock latency of [llength $clock_pins] registers"
}

# ABSTRACT AND NETLIST
# Both come from the slow functional session alone, since they depend on neither corner nor mode.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$name.v
}
