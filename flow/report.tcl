# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {![string match "TAPCELL*" [$master getName]] && ![$master isFiller]} {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
puts [format "cells %d  area_um2 %.1f  utilization %.1f%%" $cells $area \
    [expr {100.0 * ($area + $macro_area) / ([$core dx] * double([$core dy]) / 1e6)}]]

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -path_delay max]
    foreach path $paths {
        puts [format "setup %-9s wns_ps %7.1f  %s -> %s" $clock [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "setup tns_ps %.1f" [total_negative_slack -max]]
puts [format "hold wns_ps %.1f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
