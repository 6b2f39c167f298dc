source sdc/saury_ttd_func.sdc

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so shift paths get hold repair and registers behind clock gates stay
# clocked.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
# Both are static in each mode. Their trees are held to the 2.0 ns that shift mode gives every port.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Hold does not apply to a static control.
set_false_path -hold -from [get_ports {scan_en test_mode}]
