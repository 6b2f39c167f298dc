# CORNER
# One corner a session. With both loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the top.
set corner $::env(VIEWS_CORNER)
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
# The model is written from the functional SDC without set_driving_cell. The driver of the clock ports
# would otherwise be counted into every arc (about 25 ps), and the top would read hold from the model
# that much better than flat timing does.
set channel [open $::env(VIEWS_SDC)]
set lines [split [read $channel] \n]
close $channel
set sdc $out/${name}_model.sdc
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# ABSTRACT AND NETLIST
# Both come from the slow session alone, since they do not depend on the corner.
if {$corner eq "slow"} {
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
