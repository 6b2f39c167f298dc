# ENTRY CHECK
# Detailed routing starts only from a global route that left no overflow and nearly meets setup. The
# global route step writes its last congestion report after its final incremental route, and only where
# overflow is left.
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
    utl::error FLW 951 "detailed route: the global route left overflow, see $congestion"
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
set slack [sta::worst_slack -max]
report_worst_slack -max
report_worst_slack -min
report_tns
if {$slack < $::env(DETAIL_ROUTE_SLACK_FLOOR)} {
    utl::error FLW 952 [format "detailed route: setup slack %.1f ps at global route is under %s ps" $slack \
        $::env(DETAIL_ROUTE_SLACK_FLOOR)]
}

# CLOCK TREES ON GLOBAL ROUTES
set ::env(CHECK_REPORT) $::env(REPORTS_DIR)/5_clock_global_route.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
