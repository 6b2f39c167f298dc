r17: sign-off on the frozen outline
===================================

Run r17 halved the pitch of the M7 straps to 5.4 um, so that both supplies cross every macro, and rebuilt
the layout of run r16 with it from the floorplan on. Its whole sign-off run, with ``--record``, on commit
eecbd2a, ended::

    PASS  slack        42 of 42 items passed
            note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 42 pin shapes on M7; VSS over its 42 pin shapes on M7
    PASS  goals        4 of 4 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saury_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks on the same layout all passed: the clock report (core_clk 238 ps of insertion
and 25 ps of skew at SS), the lane capture skew (at most 2.4 ps at SS and 2.1 ps at FF), the SLVT share
(0% of 71,521 cells), the scan shift through all 16 chains on the routed netlist, the four-state check on
the RTL and the synthesized netlist (all four gated clocks known from the first edge in reset), the
floorplan check (54.48% at the floorplan, every lane cell and every register of the beam adder's last
stage in its guide) with its bad inputs, the region report and the acceptance trial of the hand-off
folder (run record a01).

Before and after
----------------

Sign-off's figures for r11 (the outline of the first synthesis, commit 82b551e) and r17, and the
project's scripts on each layout.

==============================  =======================  =======================
figure                          r11                      r17
==============================  =======================  =======================
die                             233.28 x 118.80 um,      228.96 x 118.80 um,
                                27,714 um2               27,200 um2
core                            228.96 x 114.48 um       224.64 x 114.48 um
utilization at the floorplan    53.5%                    54.5%
utilization routed              59.0%                    59.9%
setup WNS, func SS              +28.7 ps (core_clk)      +25.8 ps (core_clk)
hold WNS, func FF               +10.5 ps (core_clk)      +8.3 ps (core_clk)
TNS, setup and hold             0                        0
global route                    20.2% of tracks,         19.0% of tracks,
                                no overflow              no overflow
router markers                  0                        0
IR drop, VDD / VSS              1.01% / 0.94%            0.83% / 0.73%
power on the workload           100.1 mW                 99.5 mW
placed cells                    71,219                   71,521
wire length                     459 mm                   413 mm
core_clk tree at SS             249 ps, 25 ps            238 ps, 25 ps
lane columns                    37%                      66% to 67%
capture strips                  45% to 65%               32%
beam output guide               none                     33%
tracking section                64%                      64%
==============================  =======================  =======================

The lane columns of r11 held only the lanes' gates, since their flops had been placed outside (run record
r13). The tracking section is the part of the core east of the last lane column and below the macros.
r11's utilization at the floorplan is measured again on its floorplan database with the current check.

Worst slack by clock, in ps, with TNS 0 for every clock in both runs. Setup is read at SS and hold at FF
in the functional mode. The crossings between clocks are bounded by maximum delays (path delay).

===========  ===============  ===============  ===============  ===============
clock        setup r11        setup r17        hold r11         hold r17
===========  ===============  ===============  ===============  ===============
core_clk     +28.7            +25.8            +10.5            +8.3
rx_clk0      +248.0           +247.9           +20.0            +14.7
rx_clk1      +248.1           +248.0           +18.5            +16.7
rx_clk2      +246.3           +239.5           +20.5            +18.4
rx_clk3      +247.9           +248.1           +20.5            +15.7
ring_clk     +1565.6          +1487.6          +17.9            +17.9
path delay   +384.5           +475.1           none             none
===========  ===============  ===============  ===============  ===============

In shift mode every clock has at least 2.7 ns of setup slack at SS, and hold at FF is the functional
mode's, since the same flops and chains are timed.

Worst paths of r17
------------------

The five worst setup paths at SS are all in the weight multipliers, from the steering weight register at
the end of the Farrow filter to the multiplier's first product register::

    +25.8  u_lane0.u_farrow.weight_stage[5][0] -> u_lane0.u_weight_mul.qq[17]
    +26.1  u_lane0.u_farrow.weight_stage[5][0] -> u_lane0.u_weight_mul.qq[18]
    +26.5  u_lane0.u_farrow.weight_stage[5][0] -> u_lane0.u_weight_mul.qq[16]
    +27.0  u_lane2.u_farrow.weight_stage[5][11] -> u_lane2.u_weight_mul.ii[20]
    +27.4  u_lane2.u_farrow.weight_stage[5][11] -> u_lane2.u_weight_mul.ii[22]

Each is logic depth in one cycle: 778 ps from clock to D through a buffered fanout of 28, five full
adders of the partial products and the carry chain, with the launching flop clocked 38 ps after the
capturing one (two branches of the tree) and 30 ps of uncertainty. The same paths were the worst of r11,
at +28.7 ps.

The worst hold paths at FF, one for each clock:

- core_clk +8.3: a scan link from ``u_lane2.u_farrow.weight_stage[5][10]`` straight into the scan input of
  ``u_lane2.u_weight_mul.qq[17]``, whose clock arrives 21 ps later, against 8 ps of hold uncertainty. The
  ECO pads only ends under its hold margin of 3 ps, so it was left as it is.
- rx_clk0 to rx_clk3, +14.7 to +18.4: FIFO write pointer and word registers and one capture flop pair,
  each a scan link or a short path inside the write side.
- ring_clk +17.9: ``u_ring_node.word[13]`` to ``word[24]``, a scan link in the ring node.

Not rerun or unchecked: the RTL, synthesis and constraints are those of r16. The macros' views are
typical only, so power, drop and paths through the macros are estimates.
