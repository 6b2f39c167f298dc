r13: tracking regions held through the clock tree
=================================================

The first placement on the frozen outline (core 224.64 x 114.48 um) gave the fit, the channelizer and the
correlator regions of their own, sized from their synthesized area at 65%, as the lanes have. Placement
met timing (core_clk +21.4 ps, hold +2.7 ps before the tree), and the picture showed each unit where it was
put. The clock tree then failed the project's clock report::

    clock      group       sinks  insertion_ps  skew_ps  result
    core_clk   registers   11995         436.6    214.9  FAIL
    [INFO CTS-0901]  Latency 211.1 - 415.8 ps, skew 204.7 ps, largest slew at a register 342.0 ps
    [WARNING CTS-0915] ... The worst is at clknet_leaf_65_u_tracker__0366_: slews of 342 and 335 ps

The leaf net named there is a branch of the fit's gated clock. Its buffer stood at (178.6, 74.8) um, on
the first row above the channelizer and correlator regions, and drove 56 CORDIC flops in the south-east
corner, 70 um away. Every cell inside any region was a member of it, taps aside: in this router's
legalizer a region also keeps every other cell out, clock and repair buffers included. A leaf buffer of a
unit in a region 113 um wide could therefore only stand at its edge. The same rule explains the lane
columns of r11 at 37%: the scan swap had re-created every flop without its region, so the flops, 54% of a
lane's area, were kept out of their own column.

Fix: the scan twin now joins its flop's region, and the three tracking regions steer global placement
only. flow/global_place.tcl drops them before the scan chains are stitched, so legalization, the tree and
repair see no fence there. The lane columns, 21 um wide, keep theirs, since a leaf buffer beside a column
is at most 11 um from its flops.

============================  ==========  ==========
figure (same placement)       r13         r14
============================  ==========  ==========
core_clk insertion at SS      437 ps      251 ps
core_clk skew at SS           215 ps      24 ps
hold buffers at the tree      3,869       1,429
setup TNS after the tree      -7.4 ps     0
============================  ==========  ==========

The run stopped after the tree. Nothing else was routed or checked on it.
