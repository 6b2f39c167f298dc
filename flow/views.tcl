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

# PORT WIRES
# A model holds an input's wire as one capacitance on its pin, so the top's driver sees all of it, where
# flat timing sees the wire's resistance shield a part of it. The top would read the driver slower than
# flat timing does: later data, more hold slack and less setup (5.5 ps of hold at scan_in[14] of release
# 1.7 at SS). Each input pin is therefore written with the capacitance that gives the SDC's driving cell,
# lumped, the delay that the same cell adds to the pin's loads in flat timing. Late and early delays are
# averaged, which takes out the symmetric derates, and each edge gets its own capacitance.
set drive {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$} $line -> drive_cell drive_pin]} {
        set drive [list $drive_cell $drive_pin]
    }
}
if {![llength $drive]} {
    utl::error FLW 985 "views: no set_driving_cell on all inputs in $::env(VIEWS_SDC)"
}
lassign $drive drive_cell drive_pin

proc liberty_tables {files cell pin} {
    foreach file $files {
        set channel [open $file rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $file]} {
            set text [zlib gunzip $text]
        }
        set start [string first "cell ($cell)" $text]
        if {$start < 0} {
            continue
        }
        set stop [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
        set pin_start [string first "pin ($pin)" $body]
        if {$pin_start < 0} {
            error "no pin $pin of $cell in $file"
        }
        set tables {}
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}]
            if {![regexp $pattern [string range $body $pin_start end] -> slews loads values]} {
                error "no cell_$edge table of $cell/$pin in $file"
            }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row {"}] ", "}]
            set rows [lmap row $rows {lsearch -all -inline -not -exact $row {}}]
            dict set tables $edge [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
        }
        return $tables
    }
    error "no cell $cell in the corner's libraries"
}

# Linear interpolation, and extrapolation past either end, as the timer does.
proc axis_segment {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$value <= [lindex $axis [expr {$index + 1}]]} {
            break
        }
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
    lassign $table slews loads rows
    lassign [axis_segment $slews $slew] row fraction_row
    lassign [axis_segment $loads $load] column fraction_column
    set values {}
    foreach index [list $row [expr {$row + 1}]] {
        set line [lindex $rows $index]
        set near [lindex $line $column]
        set far [lindex $line [expr {$column + 1}]]
        lappend values [expr {$near + $fraction_column * ($far - $near)}]
    }
    lassign $values near far
    return [expr {$near + $fraction_row * ($far - $near)}]
}

# The timer counts a driving cell's delay above its delay into no load.
proc lumped_load {table delay} {
    set delay [expr {$delay + [table_value $table 0 0]}]
    set low 0.0
    set high [expr {4.0 * [lindex $table 1 end]}]
    if {[table_value $table 0 $low] > $delay || [table_value $table 0 $high] < $delay} {
        return -1
    }
    for {set step 0} {$step < 60} {incr step} {
        set middle [expr {($low + $high) / 2.0}]
        if {[table_value $table 0 $middle] < $delay} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return [expr {($low + $high) / 2.0}]
}

proc port_loads {port} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
}

# Latest late and earliest early arrival of each edge over a port's loads, or {} where a load has none.
proc load_arrivals {port} {
    set result {}
    foreach pin [port_loads $port] {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        foreach {-> edge early late} [regexp -all -inline {\m([rf]) (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text] {
            if {![dict exists $result $edge]} {
                dict set result $edge [list $early $late]
            } else {
                lassign [dict get $result $edge] first last
                dict set result $edge [list [expr {min($first, $early)}] [expr {max($last, $late)}]]
            }
        }
    }
    return $result
}

set drive_tables [liberty_tables $::env([string toupper $corner]_LIB_FILES) $drive_cell $drive_pin]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_ports $port
    }
}
set groups [list $data_ports [get_ports $clock_ports]]
set lumped {}
foreach group $groups {
    set ideal {}
    foreach port $group {
        dict set ideal [get_full_name $port] [load_arrivals $port]
    }
    set_driving_cell -lib_cell $drive_cell -pin $drive_pin $group
    foreach port $group {
        set port_name [get_full_name $port]
        set driven [load_arrivals $port]
        foreach edge {r f} {
            if {![dict exists $driven $edge] || ![dict exists $ideal $port_name $edge]} {
                continue
            }
            lassign [dict get $ideal $port_name $edge] early_ideal late_ideal
            lassign [dict get $driven $edge] early late
            set delay [expr {(($late - $late_ideal) + ($early - $early_ideal)) / 2.0}]
            set load [lumped_load [dict get $drive_tables [expr {$edge eq "r" ? "rise" : "fall"}]] $delay]
            if {$load < 0} {
                utl::error FLW 986 "views: $drive_cell adds $delay ps at the loads of $port_name, which no lumped load gives"
            }
            dict set lumped $port_name $edge $load
        }
    }
}

set channel [open $out/$model.lib]
set text [read $channel]
close $channel
set changed 0
dict for {port_name edges} $lumped {
    set start "\n    pin(\"$port_name\") \{\n"
    set first [string first $start $text]
    set last [string first "\n    \}\n" $text $first]
    if {$first < 0 || $last < 0} {
        utl::error FLW 987 "views: no pin group of $port_name in $model"
    }
    set group [string range $text $first $last]
    set total {}
    foreach edge {rise fall} {
        if {![regexp "\n\\s*${edge}_capacitance : (\[0-9.eE+-\]+);" $group -> value]} {
            utl::error FLW 988 "views: no ${edge}_capacitance on $port_name in $model"
        }
        dict set total $edge $value
    }
    set written {}
    foreach edge {rise fall} key {r f} {
        set value [dict get $total $edge]
        set load [expr {[dict exists $edges $key] ? [dict get $edges $key] : $value}]
        set scale [expr {$value > 0 ? $load / $value : 1.0}]
        regsub "(\n\\s*${edge}_capacitance : )\[^;\]*;" $group [format {\1%.6f;} $load] group
        if {[regexp "\n\\s*${edge}_capacitance_range \\((\[^,\]*), (\[^)\]*)\\);" $group -> low high]} {
            regsub "(\n\\s*${edge}_capacitance_range )\\(\[^)\]*\\);" $group \
                [format {\1(%.6f, %.6f);} [expr {$low * $scale}] [expr {$high * $scale}]] group
        }
        lappend written $load
    }
    regsub "(\n\\s*capacitance : )\[^;\]*;" $group [format {\1%.4f;} [tcl::mathfunc::max {*}$written]] group
    set text [string replace $text $first $last $group]
    incr changed
    puts [format "port wire %-20s total %8.4f %8.4f lumped %8.4f %8.4f fF" $port_name \
        [dict get $total rise] [dict get $total fall] {*}$written]
}
set channel [open $out/$model.lib w]
puts -nonewline $channel $text
close $channel
utl::info FLW 989 "views: input capacitance of $changed pins of $model written as their driver sees it"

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
