r02 to r04: placement before setup repair
=========================================

The first placements of the complete RTL missed core_clk by far more than the 44 ps (5% of the period) that
we aim for at placement. Timing is at the slow corner with scan flops, clock gates, 5% derates and the
uncertainties in, on ideal clocks and wires estimated from the placement.

r02 put the netlist of r01 through the floorplan, scan swap and stitch, global and detailed placement.
The worst paths ran through multipliers and the Farrow adders, which synthesis had built as chains of
FAx1 cells::

    setup core_clk  wns_ps  -118.1  u_lane2.u_farrow.g_part[0].y[0]$_DFF_P_/QN -> u_lane2.u_weight_mul.iq[15]$_DFF_P_/D
    1    2.9  150.7  120.4  909.4 ^ u_lane2.u_weight_mul._2708_/SN (FAx1_ASAP7_75t_R)

Synthesis had aimed every path at zero slack on its estimate, with the plain flops' setup. The scan twin
that replaces each flop needs 16 to 30 ps more setup at SS, and the placed wires add more.

r03 gave synthesis 25 ps more setup uncertainty on every clock and a late derate of 1.10 (5% over the
layout's), and the worst slack came to -86 ps, on the subfilter adders behind the delay line. The CORDIC
path of r01 no longer missed in synthesis either.

r04 freed the scan flops for sizing, which the platform bars. The worst path moved to a full adder of the
fit's loop filter that drives a long wire, with a 278 ps slew, a repair that placement alone never makes::

    1    5.8  277.6  241.4  852.1 v u_tracker.u_fit.u_loop._3770_/SN (FAx1_ASAP7_75t_R)

=====  =====================  ==========  ==========
Run    Change                 core WNS    TNS
=====  =====================  ==========  ==========
r02    none                   -118.1 ps   -9,116 ps
r03    synthesis margins      -86.0 ps    -8,641 ps
r04    scan flops sizable     -112.7 ps   -7,899 ps
=====  =====================  ==========  ==========

Both changes stay. What remained were weak drivers and long wires, which r05 repairs.
