set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_thread_count $env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# CELLS
# Every flop must have a scan twin for the swap after floorplan, and SDFH has only QN, so the Q-output
# flops are barred. Scan flops and clock gates come from the scan swap and the RTL's own wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay, so sign-off's register
# comparison with the RTL and the scan chains see every register of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n}

# NAMES
# Cells keep the path of their unit, so the floorplan finds a lane's logic for its region by name.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# MARGINS
# Layout swaps every flop for its scan twin, whose setup is 16 to 30 ps longer at SS, and loses wire delay
# that the estimate does not see. Synthesis keeps 25 ps more setup uncertainty and a late derate 5% over
# the layout's in hand for both.
set_clock_uncertainty -setup 55 [get_clocks core_clk]
set_clock_uncertainty -setup 65 [get_clocks rx_clk*]
set_clock_uncertainty -setup 125 [get_clocks ring_clk]
set_timing_derate -cell_delay -late 1.10

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
