set_units -time ps -capacitance fF

# CLOCKS
# The tester drives every clock pin at 100 MHz while the chains shift, in every speed grade.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $shift_period [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# CONVERTER LANES
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$outside -max 2000 [get_ports rx_data$lane*]
    set_input_delay {*}$outside -min 0 [get_ports rx_data$lane*]
}

# MODEM
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 2000 [get_ports {beam_data* beam_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {beam_data* beam_valid}]
set_input_delay {*}$core_outside -max 2000 [get_ports frame_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports frame_strobe]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 3 shift on rx_clk0 to rx_clk3, chain 4 on ring_clk, chains 5 to 15 on core_clk.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    if {$chain < 4} {
        set clock rx_clk$chain
    } elseif {$chain == 4} {
        set clock ring_clk
    } else {
        set clock core_clk
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Reset pins assert asynchronously and are released through reset_sync, so only a bound of one shift period is
# kept to the synchronizers.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* ring_rst_n}]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* ring_rst_n}]

# CROSSINGS
# The functional crossings stay asynchronous in shift mode, each bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks {rx_clk* ring_clk}] -to [get_clocks core_clk]
# The same for the other direction.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk* ring_clk}]
# Hold between asynchronous clocks has no meaning once the setup side is bounded.
set_false_path -hold -from [get_clocks {rx_clk* ring_clk}] -to [get_clocks core_clk]
# The same for the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk* ring_clk}]
