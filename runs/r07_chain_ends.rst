r07: scan chains ending on a synchronizer
=========================================

Sign-off's crossing check, run on the placed layout of r05, found two converter chains whose last flop was
the first stage of the core reset's synchronizer in the FIFO write side::

    fail synchroniser/u_core_rst_sync.chain*: u_core_rst_sync.chain[3] to u_lane1.u_rx_fifo.u_sync_core_rst.meta:
    stage 1 of 2 (u_lane1.u_rx_fifo.u_sync_core_rst.meta) must feed one flip-flop of its own clock and nothing
    else, and feeds scan_out[1], u_lane1.u_rx_fifo.u_sync_core_rst.q

The stitch took a flop for a first stage only when its data came straight from a register of another
domain. This one's data comes from the core reset through the reset synchronizer's test bypass, a gate, so
it was missed, and the floorplan check missed it in the same way. Both now also take the meta register
of every sync_2ff for a first stage, and the stitch moves such a flop off the end of its chain.

=================  ==========  ==========
Figure             r05         r07
=================  ==========  ==========
core_clk WNS       +29.2 ps    +5.8 ps
rx_clk0..3 WNS     +193.0 ps   +194.4 ps
TNS                0 ps        0 ps
hold WNS           +1.6 ps     +1.7 ps
cells              69,690      69,429
=================  ==========  ==========

The new chain order moved the placement, and the core slack with it, by 23 ps, within what a new seed moves.

The same crossing run found that the raw reset pins still reach the domains' registers with test_mode held
at 0. Synthesis builds reset_sync's test bypass as an OA222 with a consensus term of the raw reset and the
synchronizer's output, which keeps the mux free of glitches but leaves a path that case analysis does not
cut::

    OA222x2_ASAP7_75t_L _1790_ (.A1(_1297_), .A2(_1298_), .B1(test_mode), .B2(_0865_), .C1(_1298_), .C2(_0865_))

That stays open. A kit cell for the bypass mux, whose arcs case analysis cuts, would close it.
