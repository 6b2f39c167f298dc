r05: setup repair after placement
=================================

The place stage now ends with a setup repair on the placed wires and a second detailed placement, and the
repaired database is the one that the clock tree starts from. It took 24 s. Sizing, buffering and pin
swaps cleared every end, and the cell area fell by 2%, since the repair also sized down.

=================  ===========  ===========
Figure             r04          r05
=================  ===========  ===========
core_clk WNS       -112.7 ps    +29.2 ps
rx_clk0..3 WNS     +188.1 ps    +193.0 ps
ring_clk WNS       +1594.7 ps   +1523.5 ps
TNS                -7,899 ps    0 ps
hold WNS           -8.5 ps      +1.6 ps
cells              68,971       69,690
cell area          10,891 um2   10,707 um2
utilization        59.0%        58.3%
=================  ===========  ===========

The worst ends after the repair::

    setup core_clk  wns_ps    29.2  u_lane0.u_farrow.mu_stage[3][2]$_DFF_P_/QN -> u_lane0.u_farrow.g_part[0].p1[2]$_DFF_P_/D
    setup rx_clk3   wns_ps   193.0  rx_data3[9] -> u_lane3.u_rx_capture.odd[9]$_DFF_N_/D
    setup ring_clk  wns_ps  1523.5  ring_in_data[5] -> u_ring_node.out_data[0]$_SDFF_PP0_/D

These figures rest on ideal clocks. The clock tree, its skew and the port budgets against the mean clock
arrival come after placement, and the SRAMs' timing is a typical-only model, so every figure here is an
estimate. Hold is repaired after the tree.

The placed design passed the flow's own checks (constraints read without an unmatched name, no
unconstrained end, legal macros, every supply pin connected), the floorplan check, sign-off's early run in
both modes, and the equivalence check against the RTL.

Each of the flow's own checks was seen to fail once on a bad input, made by hand and not kept:

- a constraint on ``frame_strobes``, a port that does not exist, stopped the read of the constraints
- the modem's output delays left out gave 25 unconstrained ends, the first ``beam_data[0]``
- ``u_steer_table1`` moved onto its neighbour was reported as an overlap
- one Farrow cell with its VDD pin cut was reported as a supply pin that reaches no net
