r27 and r28: spare cells in the base layers
===========================================

Cause. Release 1.2 (commit f20ceb3) has no spare cells, so after its masks a change of function or a late
timing fix would need every layer again. Release 1.3 adds spare clusters to the base layers, made by
``flow/spares.tcl`` after placement repair, and a metal-only change stage (run record r29). The RTL, the
testbench, the outline, the pins, the macro places and the grid stay; ``make check-release-outline``
passed on every layout below.

Layouts
-------

Each layout was judged after the clock tree and at global route before it was routed. Hold buffers are
those in chains that end on a macro input (``scripts/macro_channels.py``); release 1.2's layout, rebuilt
from its commit for this comparison in a work tree of its own, gave 375, as in its run r23.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Layout
     - hold buffers at macro inputs
     - setup at SS, ECO estimate
     - what was seen
   * - 1: spares made in global placement, spare flops sinks of the tree builder
     - 527
     - +15.3 ps
     - the clusters pulled the leaf clusters of the tree apart (design review, row M7)
   * - 2: as 1, with the spare flops held off the tree and hung on it afterwards
     - 483
     - not kept
     - the clusters took sites that repair and the hold buffers had used
   * - 3: spares in free sites after placement repair, every other cell locked; each spare flop on the
       nearest free-running leaf buffer
     - 335
     - +22.4 ps
     - sign-off run r27 failed the clock slew at TT (below)
   * - 4: as 3, each spare flop on the free-running leaf nearest by its sinks, two at most a leaf
     - not routed
     - not routed
     - the tracking section's units are gated, so its spares hung up to 200 um from their leaves; clock
       slew up to 103 ps at TT (slow extraction with the TT Liberty, which read 60.0 ps on layout 3 where
       sign-off read 60.2)
   * - 5: as 4, leaves behind a unit's clock gate allowed
     - 361
     - +17.8 ps
     - worst register clock slew 34.5 ps at TT by the same estimate; sign-off run r28

Layouts 1 and 2 were made in an earlier session whose database did not survive; their hold-buffer counts
are from its notes, and their channel wire was not measured. Layouts 3 to 5 share the placement of the
spares (the clock tree step only changed), which ``flow/spares.tcl`` logged as::

    spares: 46 of 49 grid points (16.05 x 16.35 um pitch) kept
    spares: 14 clusters added for coverage; farthest logic cell 16.2 um from a full cluster
    spares: 67 full and 8 small clusters, 1278 cells, 164.1 um2

Placement of layout 5: 68,054 cells, 58.5% utilization, setup +26.5 ps at SS with placement parasitics
(release 1.2: +26.2 ps at sign-off). The tree step put in 824 hold buffers; the scripted ECO added 8 cells
and routed 16 nets again.

Run r27
-------

``signoff run signoff/saury_ttd.toml --record`` on layout 3 (commit 309803c, 1,650 s) passed every check
but one::

    FAIL  clocks       38 of 40 items passed, 1649 s
            fail slew/func/TT: 60.217 ps (at most 60), spare_f03_sdfhx1_0/CLK; 2 of 13426 pins over
            fail slew/shift/TT: 60.217 ps (at most 60), spare_f03_sdfhx1_0/CLK; 2 of 13426 pins over

The worst clock slews were all spare flops (56 to 60 ps, against 55.1 ps for the worst register).
``spare_f03`` and eleven other spare flops of the fit's area hung on one free-running leaf
(``clknet_leaf_157_core_clk``), 30 to 48 um from its buffer, because the fit, the correlator, the
channelizer and the snapshot are behind unit clock gates and the flow used free-running leaves only
(design review, row M9). Its record option wrote the failed run's figures to runs/signoff.csv; run r28
wrote them again.

Run r28
-------

``signoff run signoff/saury_ttd.toml --record`` on layout 5 (commit a26a4b9, 1,863 s) gave SIGNOFF PASS,
29 checks passed (frozen, antenna, rebuilt and levels not applicable, record written), and wrote the new
figures to runs/signoff.csv. From its report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (r23)
     - release 1.3 (r28)
   * - setup at SS, hold at FF (both modes)
     - +26.2 ps, +9.9 ps
     - +25.3 ps, +8.1 ps
   * - power on the workload, typical corner
     - 66.24 mW
     - 66.39 mW
   * - sequential, combinational, clock, macros (mW)
     - 15.94, 9.31, 4.60, 36.39
     - 16.13, 9.25, 4.63, 36.39
   * - static IR drop, VDD and VSS
     - 0.55%, 0.50%
     - 0.55%, 0.51%
   * - worst clock slew at a register (limit 60 ps)
     - not noted
     - 33.6 ps
   * - placed cells, cell area, utilization
     - 68,597, 10,507.1 um2, 59.1%
     - 69,855, 10,675.8 um2, 59.7%
   * - routed wire, router violations, DRC
     - not noted, 0, clean
     - 413,626 um, 0, clean
   * - coverage of lines and branches; mutants
     - 100%, 99.8%; 28 of 30, 17 of 20
     - 100%, 99.8%; 28 of 30, 17 of 20

The routed netlist with its 1,278 spares passed the sign-off's equivalence with the synthesized netlist
and the RTL, and ``make equivalence-routed`` proved it equal to the RTL. ``make all`` on the same layout
passed the scan shift through all 16 chains (13,260 scan flops on chains, 142 spare flops on none), the
four-state run, the pin trace against release 1.1, the RAM access count and
``make check-release-outline``.

The project's own reports on layout 5 (commit a26a4b9)
------------------------------------------------------

Spare report (``make spare-report``), excerpt::

    total                      1278    164.11
    spares take 1.54% of 10675.8 um2 of standard cells (fill, tap and decap cells left out)
    clock      through                gates  flops
    core_clk   -                          0     57
    core_clk   -                          1     75
    ring_clk   -                          0      2
    rx_clk0    rx_clk0_fifo               0      2
    rx_clk1    rx_clk1_fifo               0      2
    rx_clk2    rx_clk2_fifo               0      2
    rx_clk3    rx_clk3_fifo               0      2
    142 tie nets, at most 20 inputs on one
    channel 0         9      0.98
    channel 1         9      0.98
    channel 2         9      0.98
    channel 3        10      1.15
    channel 4        10      1.34
    channel 5         9      0.98
    channel 6        10      1.06
    channel 7         9      0.98
    spare_ch0    small     9    16.00   113.23 yes      core_clk
    spare_ch1    small     9    43.64   113.03 yes      core_clk
    spare_ch2    small     9    71.75   113.03 yes      core_clk
    spare_ch3    small     9    99.42   112.91 yes      core_clk
    spare_ch4    small     9   143.85   113.15 yes      core_clk
    spare_ch5    small     9   171.24   113.03 yes      core_clk
    spare_ch6    small     9   198.14   113.09 yes      core_clk
    spare_ch7    small     9   223.33   112.91 yes      core_clk
    farthest logic cell: u_beam_adder.east_low_q\[13\]$_DFF_P_ at (211.17, 2.83) is 17.03 um from spare_g06, the nearest complete full cluster
    66347 logic cells outside the channels measured against 67 clusters
    channel  cluster          north_um macros
    SPARE REPORT PASS

Clock report at SS (``make layout-checks``), excerpt::

    clock       group        sinks  insertion_ps  skew_ps  result
    core_clk    registers    11995         250.3     38.6  PASS
    core_clk    spare flops    132         247.9   (32.9)  PASS
    core_clk    SRAMs           21         260.9   (42.4)  PASS
    core_clk    no spares    12016         260.9     49.2  PASS
    core_clk    all sinks    12148         260.9     49.2  PASS
    ring_clk    registers       79         113.1      4.4  PASS
    ring_clk    spare flops      2         110.8    (0.0)  PASS
    rx_clk0     capture         32          68.1      6.3  PASS
    rx_clk0     FIFO side      273         137.0      3.8  PASS
    rx_clk0     spare flops      2         135.1    (1.0)  PASS
    rx_clk1     capture         32          68.3      6.7  PASS
    rx_clk1     FIFO side      273         136.8      3.8  PASS
    rx_clk1     spare flops      2         135.9    (0.7)  PASS
    rx_clk2     capture         32          68.7      6.3  PASS
    rx_clk2     FIFO side      273         138.8      7.0  PASS
    rx_clk2     spare flops      2         138.8    (1.6)  PASS
    rx_clk3     capture         32          68.2      6.7  PASS
    rx_clk3     FIFO side      273         138.3      5.5  PASS
    rx_clk3     spare flops      2         135.5    (0.3)  PASS
    clock tree at SS against 350 ps insertion and 80 ps skew: PASS

Lane capture skew: at most 2.1 ps at SS and 1.6 ps at FF (release 1.2: 2.2 and 1.8). SLVT share: 0%.

Channels between macros against release 1.2's layout rebuilt from its commit (cells, hold buffers, the
highest change of a layer's use in points of its tracks):

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 15 20

   * - channel (width um)
     - spares
     - cells, 1.2 / 1.3
     - hold buffers, 1.2 / 1.3
     - largest rise of a layer
   * - u_snapshot0 | u_steer_table0 (7.02)
     - 9
     - 202 / 198
     - 69 / 57
     - +0.3 (M3)
   * - u_steer_table0 | u_snapshot1 (4.02)
     - 0
     - 0 / 0
     - 0 / 0
     - +1.4 (M7)
   * - u_snapshot1 | u_steer_table1 (7.02)
     - 9
     - 288 / 289
     - 50 / 42
     - +0.7 (M6)
   * - u_steer_table1 | u_snapshot2 (3.96)
     - 0
     - 0 / 0
     - 0 / 0
     - +0.8 (M4)
   * - u_snapshot2 | u_steer_table2 (7.02)
     - 9
     - 281 / 287
     - 42 / 38
     - +1.0 (M7)
   * - u_steer_table2 | u_snapshot3 (4.02)
     - 0
     - 0 / 0
     - 0 / 0
     - +1.0 (M5)
   * - u_snapshot3 | u_steer_table3 (7.02)
     - 10
     - 257 / 252
     - 66 / 50
     - +1.2 (M6)
   * - u_steer_table3 | u_snapshot4 (19.35)
     - 88
     - 3195 / 3286
     - 9 / 11
     - +0.3 (M5)
   * - u_snapshot4 | u_psum_ram (10.26)
     - 10
     - 382 / 391
     - 66 / 65
     - +0.8 (M5)
   * - u_bin_ram | u_acc_ram0 (10.26)
     - 9
     - 239 / 251
     - 32 / 34
     - +1.2 (M5)
   * - u_acc_ram1 | u_acc_ram2 (10.26)
     - 9
     - 275 / 285
     - 55 / 60
     - +1.4 (M5)

Weighted by channel area, the channels' wire is lower than in release 1.2 on every layer but M5 (14.52%
of its tracks against 14.36%). The most used layer of any channel is M6 between steering table 2 and
snapshot 3, at 34.1% against 33.8%. Of the macros, the correlator RAMs have 56 to 61 hold buffers each
against 52 to 55, the bin RAM 27 against 22, the steering tables 0 to 17 against 4 to 31.
