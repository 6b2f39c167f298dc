# DESIGN AND CORNER
# One corner a session, with that corner's extracted parasitics.
set corner $::env(CHECK_CORNER)
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
    read_liberty $lib
}
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)

# UNITS
# A pin's unit is its lane's or the tracker's submodule, or the top-level module that holds it.
proc unit_of {name} {
    if {[regexp {^u_lane[0-3]\.(u_[a-z_]+)} $name -> sub]} {
        return "u_lane*.$sub"
    }
    if {[regexp {^u_tracker\.(u_snapshot)[0-4]} $name -> sub]} {
        return "u_tracker.${sub}*"
    }
    if {[regexp {^u_tracker\.(u_[a-z_]+)} $name -> sub]} {
        return "u_tracker.$sub"
    }
    if {[regexp {^(u_[a-z_]+?)[0-9]*\.} $name -> top]} {
        return "${top}*"
    }
    if {[regexp {^spare_} $name]} {
        return "spares"
    }
    return "top"
}

proc is_port {pin} {
    return [expr {[get_property $pin is_port]}]
}

proc cell_master {pin} {
    if {[is_port $pin]} {
        return ""
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_macro {pin} {
    set master [cell_master $pin]
    return [expr {[string match fake* $master]}]
}

# PATH CLASSES
# Each path end goes to the first class that it matches, in this order. Register-to-register paths that
# match no named class take the class of their end's unit.
set reset_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n}
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    if {[is_port $start] && $start_name in $::reset_ports} {
        return "reset bounds"
    }
    if {[is_port $start] && [string match scan_in* $start_name]} {
        return "scan ports"
    }
    if {[is_port $end] && [string match scan_out* $end_name]} {
        return "scan ports"
    }
    if {[is_port $start] || [is_port $end]} {
        return "ports"
    }
    if {$start_clock ne $end_clock} {
        return "crossing bounds"
    }
    if {[string match */SI $end_name]} {
        return "scan links"
    }
    set end_master [cell_master $end]
    if {[string match ICG* $end_master]} {
        return [expr {[string match *u_ram_gate* $end_name] ? "RAM-gate enables" : "unit clock-gate enables"}]
    }
    if {[is_macro $start]} {
        return "macro outputs"
    }
    if {[is_macro $end]} {
        return "macro inputs"
    }
    if {[string match SDFL* [cell_master $start]] || [string match SDFL* $end_master]} {
        return "half-cycle (falling sampler)"
    }
    if {[string match u_lane*.u_rx_fifo.* $start_name] || [string match u_lane*.u_rx_fifo.* $end_name]} {
        return "FIFO read side"
    }
    if {[string match u_lane*.u_weight_mul.* $end_name]} {
        return "weight multipliers"
    }
    return "datapath [unit_of $end_name]"
}

# PATH ENDS
# Every end with a path of the kind, its worst path only.
proc path_ends {delay} {
    return [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}

proc tally {paths} {
    set table [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        set class [path_class $path]
        set unit [unit_of [get_full_name [get_property $path endpoint]]]
        foreach key [list "class $class" "unit $unit"] {
            if {![dict exists $table $key]} {
                dict set table $key [list $slack 0 0.0 0 [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
            lassign [dict get $table $key] worst count tns ends start_name end_name
            incr ends
            if {$slack < 0} {
                incr count
                set tns [expr {$tns + $slack}]
            }
            if {$slack < $worst} {
                set worst $slack
                set start_name [get_full_name [get_property $path startpoint]]
                set end_name [get_full_name [get_property $path endpoint]]
            }
            dict set table $key [list $worst $count $tns $ends $start_name $end_name]
        }
    }
    return $table
}

proc table_lines {title table kind} {
    set lines [list $title [format "  %-36s %9s %9s %8s %7s  %s" $kind worst_ps tns_ps failing ends "worst path (start -> end)"]]
    set rows {}
    dict for {key value} $table {
        if {[lindex $key 0] eq $kind} {
            lappend rows [concat [list [lrange $key 1 end]] $value]
        }
    }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row name worst count tns ends start_name end_name
        lappend lines [format "  %-36s %9.1f %9.1f %8d %7d  %s -> %s" [join $name] $worst $tns $count $ends \
            $start_name $end_name]
    }
    return $lines
}

# REPORT
set lines [list "Path classes, mode $mode at $corner, SDC $::env(CHECK_SDC), parasitics $::env(CHECK_SPEF)"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend lines [format "  clock %-9s period %8.3f ps" $clock [get_property [get_clocks $clock] period]]
}
set summary {}
foreach {delay check} {max setup min hold} {
    set paths [path_ends $delay]
    set table [tally $paths]
    set worst inf
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {abs($slack) > 1e20} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    lappend summary [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d failing of %d ends" \
        $mode $corner $check $worst $tns $failing [llength $paths]]
    lappend lines "" [lindex $summary end]
    lappend lines {*}[table_lines "  by path class" $table class]
    lappend lines {*}[table_lines "  by unit of the end" $table unit]
}
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $summary \n]
