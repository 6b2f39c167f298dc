r01: first synthesis and the outline
====================================

We synthesized the complete RTL once, with the flow's constraints at the slow corner and RVT and LVT cells,
before any scan or layout, and sized the outline from it.

======================  ==========
Figure                  Value
======================  ==========
cells                   65,215
flops                   13,548
clock gates             4
macros                  15
logic cells             51,648
standard cell area      9,570 um2
macro area (LEF)        4,565 um2
======================  ==========

The outline holds the cells and macros at 54% and is twice as wide as deep:

- (9,570 + 4,565) um2 / 0.54 = 26,175 um2
- a core of 228.96 x 114.48 um (53 x 2.16 um deep, 106 x 2.16 um wide) gives 26,211 um2, so 53.9%
- 2.16 um is eight rows and 45 M4 tracks, so the north edge of the core, and with it the top of every
  256x32 RAM, lies on the M4 pin grid of the macros
- the die adds a 2.16 um margin on every side for the pins, 233.28 x 118.80 um

The floorplan check read 53.9% at the floorplan.

The estimate missed core_clk by 80 ps on one stage of the fit's CORDIC::

    Note: [FLOW-046] the latest path runs from u_tracker/u_fit/u_cordic/vector[8]$_DFF_P_/QN to
    u_tracker/u_fit/u_cordic/x[9][21]$_DFF_P_/D

That path belongs to the RTL. It was not changed here.
