# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set out $::env(ECO_RESULTS)
file mkdir $out
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# TIMING BY CLOCK
proc timing_summary {title} {
    set lines [list $title [format "%-10s %-6s %10s %10s %10s" clock corner setup_ps tns_ps hold_ps]]
    foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
        foreach corner {slow fast} {
            set setup [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay max] 0]
            set hold [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay min] 0]
            set tns 0.0
            foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            lappend lines [format "%-10s %-6s %10.1f %10.1f %10.1f" $clock $corner \
                [expr {$setup eq "" ? "inf" : [get_property $setup slack]}] $tns \
                [expr {$hold eq "" ? "inf" : [get_property $hold slack]}]]
        }
    }
    return $lines
}

# Each corner reads the extraction through read_spef of its own, so the fast corner's hold is judged as
# sign-off judges it.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# BEFORE
extract $out/eco_before.spef
set report [timing_summary "Routed database before the ECO"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Every cell's master and place are noted first, so only what the repair adds or changes is placed and
# routed again.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
global_route -start_incremental
# The 1.25 GHz grade loads SLVT, which the repair may not choose.
if {[info exists ::env(SLVT_ECO_MARGIN)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# PORT BUFFERS
# Every input port drives buffers, delay cells or inverters alone. Power recovery after the global route
# can take a port's buffers off: in the compact outline it left scan_in[8] on a synchronizer's scan input,
# which sign-off fails. Such a port gets a buffer of its own beside it, ahead of the hold repair.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        utl::info FLW 993 "ECO: [$bterm getName] drove logic directly and gets a buffer"
        incr port_buffers
    }
}
utl::info FLW 994 "ECO: $port_buffers input ports buffered"
# Only the 1.25 GHz grade sets the margin: paths that the repair left short get SLVT cells ahead of the hold
# repair.
if {[info exists ::env(SLVT_ECO_MARGIN)]} {
    source $::env(PROJECT_DIR)/flow/vt_swap.tcl
    vt_synchronizers L
    slvt_swap ECO $::env(SLVT_ECO_MARGIN) 8 $::env(SLVT_CAP_PCT)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZE NEW AND RESIZED CELLS
# Unchanged cells are locked around detailed placement, so only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 991 "ECO: [llength $changed] cells added or changed, [dict size $nets] nets to route again"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
extract $out/eco_after.spef

# LEAKAGE RECOVERY
# Only the 1.25 GHz grade recovers: each SLVT cell goes back to RVT or LVT where its paths keep the margins
# with the extracted wires. The footprint stays, so nothing is routed again.
if {[info exists ::env(VT_RECOVER_SETUP_MARGIN)]} {
    vt_recover $::env(VT_RECOVER_SETUP_MARGIN) $::env(VT_RECOVER_HOLD_MARGIN)
}
set report [concat $report [list ""] [timing_summary "After the ECO"]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach line $report {
    puts $line
}
set channel [open $out/eco_timing.rpt w]
puts $channel [join $report \n]
close $channel

# The finish stage of the flow takes these as its filled database.
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
