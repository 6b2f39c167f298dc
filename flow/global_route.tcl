# ROUTING LAYERS
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock M4-$top

# CAPACITY
# Overflow sat in single gcells at the top of the south band, where the lane columns meet the capture
# flops, and in the tracking section. Every layer is under 30% used, so the router gets nearly all the
# tracks of M2 to M4 and M6, and M5 and M7 keep a little more in reserve. The 1.25 GHz grade keeps half that
# reserve on M2 to M4: its second layout left one gcell edge in the tracking section one track over the
# reserve, with free tracks, which the detailed route's entry check refuses.
set reserve [expr {[info exists ::env(GRT_LOWER_RESERVE)] ? $::env(GRT_LOWER_RESERVE) : 0.10}]
set_global_routing_layer_adjustment M2 $reserve
set_global_routing_layer_adjustment M3 $reserve
set_global_routing_layer_adjustment M4 $reserve
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

# Congestion reports of an earlier run would pass for this one's.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}
