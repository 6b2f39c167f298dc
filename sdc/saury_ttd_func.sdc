set_units -time ps -capacitance fF

# PERIODS
# The speed grade's periods in ps come from the environment, set by the flow's settings or by sign-off's mode
# variables. Without them the constraints are those of the 1.125 GHz grade. Every bound below that follows
# from a period is computed from these three.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_period $::env(CORE_CLK_PERIOD)
} else {
    set core_period 888.889
}
if {[info exists ::env(RX_CLK_PERIOD)]} {
    set rx_period $::env(RX_CLK_PERIOD)
} else {
    set rx_period 1777.778
}
if {[info exists ::env(RING_CLK_PERIOD)]} {
    set ring_period $::env(RING_CLK_PERIOD)
} else {
    set ring_period 4000
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Functional mode holds scan shift and test mode off, so scan multiplexers and clock-gate test pins are not timed.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# Centre-aligned DDR data is valid 300 ps either side of every rx_clk edge at the pins, so at 562.5 MHz each
# edge's data may move from 300 ps after it to 300 ps before the opposite edge. The budget is absolute and does
# not follow rx_period: at a shorter period the block meets a window tighter than the converter's.
foreach lane {0 1 2 3} {
    set data [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -max 588.9 $data
    set_input_delay -clock rx_clk$lane -min 300 $data
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -max 588.9 $data
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -min 300 $data
}

# MODEM
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 400 [get_ports {beam_data* beam_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {beam_data* beam_valid}]
set_input_delay {*}$core_outside -max 400 [get_ports frame_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports frame_strobe]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 1800 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 3 shift on rx_clk0 to rx_clk3, chain 4 on ring_clk, chains 5 to 15 on core_clk. Each port takes 20% of
# its chain's period, as in shift mode.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    if {$chain < 4} {
        set clock rx_clk$chain
    } elseif {$chain == 4} {
        set clock ring_clk
    } else {
        set clock core_clk
    }
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Reset pins assert asynchronously and are released through reset_sync, so only a bound of one period of the
# domain's clock is kept to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# As above, for the converter lanes.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n*]
# As above, for the ring.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* ring_rst_n}]

# CROSSINGS
# Gray pointers, toggles and held FIFO words between each converter clock and core_clk pass through sync_2ff. One
# core_clk period keeps the skew between pointer bits, and the age of a held word, below one read cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
# The read pointer and the core reset go back to each write side through sync_2ff, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# The ring request and answer are toggles through sync_2ff, and the access and response words are held until the
# other side has seen them, so one core_clk period bounds both directions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The answer toggle and the held response word, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning once the setup side is bounded.
set_false_path -hold -from [get_clocks {rx_clk* ring_clk}] -to [get_clocks core_clk]
# The same for the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk* ring_clk}]
