r47 to r56: release 2.0, a compact derivative
=============================================

Cause. Release 1.6's core is 54% full at the floorplan and 61% routed with the macros counted. Release 2.0
lays the same synthesized netlist (build/grade1250/synth) out again in a core of the same width and 10.80 um
less depth, 224.64 x 103.68 um, by the same scripts with ``OUTLINE=compact`` (build/compact).

Outline. The floorplan check on release 1.6's floorplan gives 54.75% of its 224.64 x 114.48 um core, so
its cells and macros fill 14,080 um2. In steps of 2.16 um, 47 steps give 61.7%, 48 steps 60.45% and 49
steps 59.2%: the core takes 48 steps. Every run below is at 48 steps, and no run needed the fallback of 49.

r47 to r51: the layout, judged at placement and global route
-------------------------------------------------------------

Runs r47 to r50 were made on the working tree at bd8fdee with the floorplan settings of their row; r51's
settings are those committed as e03ff77. Each was stopped or kept at global route; only r50 and r51 were
routed. THREADS=8 throughout.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Settings
     - What the reports showed
   * - r47
     - tracking regions sized together at one density; the correlator's box from the width left to it
       (26.84 um wide)
     - global route: one M6 track of overflow at (137.94, 70.68) um, over the beam snapshot; the
       correlator's tree one level deep, so its RAM gates tapped from the root net and its RAMs 45 to 67
       ps late: ``core_clk`` skew 84.4 ps at SS, over 80 ps
   * - r48
     - the correlator's box under its four RAMs, from the first accumulator RAM's west halo
     - skew 66.8 ps, gates still on the root (-54 ps at the RAMs); overflow on M6 at (137.94, 68.97) um:
       the register block's cells had moved from (89, 46) um in the base to (138, 69) um, into the strip
       under the partial-sum and bin RAMs
   * - r49
     - the strip and the gap given to the channelizer (tracking 63.6%)
     - overflow moved to (137.94, 74.10) um: beam adder, register block and tracking control cells filled
       the channel east of the fourth snapshot RAM
   * - r50
     - soft blockages over the north band's eight channels during global placement, lifted after it; every
       RAM gate beside its tap's leaf buffer
     - no overflow, 0.3% of the die over 100%; routed +14.5 ps setup at SS and +9.3 ps hold at FF; the
       clock report's margin at the lanes' snapshot RAMs down to -57 ps
   * - r51
     - as r50, with only the correlator's RAM gates beside their tap
       (``RAM_GATES_AT_TAP=u_tracker.u_correlator.*``)
     - no overflow, tightest area 115%, 0.2% of the die over 100%; placed +19.5 ps; routed +19.5 ps setup
       at SS, +9.1 ps hold at FF, 0 SLVT; full layout in 7.5 min. The ECO stage was then run again with the
       port buffer (commit 06bc863), which put a buffer on ``scan_in[8]``: 39 cells changed, 0 DRC

The congestion map of r51 after global route (``make compact-congestion``, doc/congestion_compact.png) has
its worst layer M3 at 94% and no gcell over 100%; it counts each layer's raw tracks, with neither the
routing reserve nor the blockages, so it shows where and not how much. The layout picture is
doc/layout_compact.png (``make compact-picture``).

r52 and r53: sign-off with --record
-----------------------------------

``signoff run signoff/saury_ttd_compact.toml --record`` (r52) and ``signoff/saury_ttd_compact_at_1125.toml
--record`` (r53) at commit 06bc863, side by side, wrote the figures in runs/signoff.csv (committed in e0d4cde).
The machine was replaced before their verdicts were read, so r52 and r53 stand for the figures only; the
verdicts are those of the release runs below, whose record check compares them.

r54 to r56: the release runs
----------------------------

In fresh clones of e0d4cde with an empty home folder:

- ``.ci/run`` passed in 788 s.
- ``make signoff THREADS=8`` stopped after 3,763 s in ``make grade-checks``: the MTBF step found no SPICE
  summaries. Their variable was set below the rules that named them as prerequisites, so the list was
  empty; earlier builds had made them by another target first. Commit ca6c4f4 moves the variable above the
  rules. It was pulled into the same clone and ``make signoff THREADS=8`` was run again from its build
  (r54): every layout stage was taken from the first call, and every check and sign-off ran again.
- r55 and r56: ``signoff run ... --release`` of both derivative configurations in the same clone, each with
  its own --out, side by side with r54's sign-off runs.
- ``make compact-acceptance``: ACCEPTANCE PASS at 1.25 GHz and at 1.125 GHz.

Results of r54 to r56:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - ``.ci/run`` (clone of e0d4cde)
     - passed in 788 s
   * - layouts and checks of ``make signoff`` (r54, ca6c4f4)
     - passed: release 1.3's checks, release 1.4's change checks, the base's checks at both rates, and
       ``make compact-checks`` (excerpts below); every layout stage at THREADS=8
   * - release 1.3's sign-off (r54)
     - SIGNOFF PASS saury_ttd, 30 passed, record 21 of 21
   * - the base's sign-off at 1.25 GHz (r54)
     - the first run was killed by the kernel for memory when r55 and r56 had been started beside the three
       sign-offs of ``make signoff``; run again by ``make signoff-base-1250`` beside r55 and r56 alone: SIGNOFF PASS saury_ttd-1250, 31 passed
   * - release 1.4's sign-off (r54)
     - SIGNOFF FAIL on gatesim, size, equiv and record: no file build/eco/synth/saury_ttd.v, since the
       restructured rule no longer built release 1.4's netlist; after commit f1a1b87, run again by ``make
       signoff-release-1.4``: SIGNOFF PASS saury_ttd-lane_tracked, 31 passed
   * - the base's sign-off at 1.125 GHz and the derivative's two sign-offs of ``make signoff``
     - not started by ``make signoff``, which stopped after the two failures above. The base's ran by
       ``make signoff-base-1125`` beside release 1.4's: SIGNOFF PASS saury_ttd-1250_at_1125, 31 passed. The derivative's configurations ran with
       ``--release`` (r55, r56) instead
   * - ``make release-defs``, ``release-defs-test`` (run by their targets after ``make signoff`` stopped)
     - RELEASE DEFS PASS: the final DEFs of releases 1.3, 1.4 and 1.6 have the sha256 of runs r28, r34 and
       r39; the copy with one point of one wire moved fails on its hash alone
   * - r55: ``signoff run signoff/saury_ttd_compact.toml --release``
     - SIGNOFF PASS saury_ttd-compact, 31 passed, record among them (figures within 2% of r52's)
   * - r56: ``signoff run signoff/saury_ttd_compact_at_1125.toml --release``
     - SIGNOFF PASS saury_ttd-compact_at_1125, 31 passed, record among them
   * - ``make compact-acceptance``
     - ACCEPTANCE PASS at 1.25 GHz and at 1.125 GHz (LEF, GDS and timing)

Sign-off figures of r55 and r56 (report.json)::

    figure                         1.25 GHz (r55)   1.125 GHz (r56)
    setup slack, worst (SS)         +23.6 ps         +74.5 ps
    hold slack, worst (FF)          +8.9 ps          +8.9 ps
    power on the workload           72.76 mW         68.38 mW
      macros / sequential / comb.   37.20 / 18.18 / 11.91 mW   36.37 / 16.37 / 10.71 mW
      clock tree / leakage          5.47 / 1.96 mW   4.93 / 1.96 mW
    static IR drop, worse rail      0.55% (3.9 mV)   0.52% (3.6 mV)
    clock slew at a register        33.2 ps          33.2 ps
    port skew, worst                62.5 ps          62.5 ps
    die, core                       24,727.7 um2, 23,290.7 um2
    placed cells, wire length       72,558, 396,265 um
    DRC                             0 (25,239 markers in the rules that stock blocks break, not judged)
    coverage, mutants               100% lines, 99.8% branches; 28 of 30, 17 of 20

The drop is lower than the base's 0.87% and 0.79%: the die is shallower, so each strap carries its current
over a shorter run to the M7 pins.

Excerpts of the project's reports (run r54)
-------------------------------------------

Floorplan and placement density (``make compact-floorplan``, ``compact-floorplan-test``,
``compact-placement-density``)::

    utilization at floorplan: 60.45% of a 224.64 x 103.68 um core
    check_floorplan: the outline holds
    check_floorplan: all rules hold
    FAIL: utilization 54.75% is not within half a point of 60%

    zone          area_um2 cells_um2  density
    lane0           1414.2     962.6    68.1% ok
    capture0          43.2      13.3    30.8% ok
    lane1           1411.0     964.8    68.4% ok
    capture1          43.3      13.4    30.9% ok
    lane2           1414.2     965.5    68.3% ok
    capture2          43.2      13.2    30.6% ok
    lane3           1414.2     966.0    68.3% ok
    capture3          43.2      13.3    30.9% ok
    beam_output      125.0      37.3    29.9% ok
    tracking        7134.4    4956.8    69.5% ok
    bars: 85% for each region, 80% for the tracking section
    congestion: none in this report, which is of a placement before global route
    REGION DENSITY PASS: every zone within its bar

The same report with a 65% bar for the tracking section::

    tracking        7134.4    4956.8    69.5% FAIL

Routed region densities against the base's (region report on each layout's routed database)::

    zone          compact area    cells  density    base area    cells  density
    lane0              1414.2    996.9    70.5%       1443.0    990.8    68.7%
    lane1              1411.0    998.6    70.8%       1439.2    986.0    68.5%
    lane2              1414.2   1000.8    70.8%       1443.0    993.8    68.9%
    lane3              1414.2    992.0    70.1%       1443.0    997.1    69.1%
    beam_output         125.0     40.8    32.6%        125.0     43.1    34.5%
    tracking           7134.4   5136.8    72.0%       8501.0   5572.3    65.5%

Clock trees at SS (``scripts/clock_report.tcl``)::

    clock       group        sinks  insertion_ps  skew_ps  result
    core_clk    registers    11999         253.4     45.3  PASS
    core_clk    spare flops    114         252.6   (41.5)  PASS
    core_clk    SRAMs           21         272.4   (54.0)  PASS
    core_clk    no spares    12020         272.4     64.3  PASS
    core_clk    all sinks    12134         272.4     64.3  PASS
    ring_clk    registers       79         111.8      3.5  PASS
    ring_clk    spare flops      2         110.1    (0.0)  PASS
    rx_clk0     capture         32          68.2      6.7  PASS
    rx_clk0     FIFO side      273         139.2      5.1  PASS
    rx_clk0     spare flops      2         137.5    (0.1)  PASS
    rx_clk1     capture         32          67.5      5.9  PASS
    rx_clk1     FIFO side      273         142.0      8.2  PASS
    rx_clk1     spare flops      2         138.6    (0.2)  PASS
    rx_clk2     capture         32          68.2      6.6  PASS
    rx_clk2     FIFO side      273         139.0      4.6  PASS
    rx_clk2     spare flops      2         137.8    (1.9)  PASS
    rx_clk3     capture         32          68.7      6.3  PASS
    rx_clk3     FIFO side      273         141.1      6.1  PASS
    rx_clk3     spare flops      2         137.2    (1.4)  PASS

SRAM clock pins at SS (latency from ``core_clk``, the launching registers' earliest and latest arrival,
margin = earliest register - pin)::

    SRAM clock pins at SS, latency in ps from core_clk, launching registers' earliest and latest, margin = earliest register - pin
    SRAM clock pin                                   latency launches  earliest    latest   margin
    u_steer_table2.u_ram.u_macro/clk                  240.3       59     220.9     226.5    -19.5
    u_steer_table1.u_ram.u_macro/clk                  239.2       59     220.9     226.6    -18.4
    u_steer_table0.u_ram.u_macro/clk                  240.3       59     220.9     226.4    -19.5
    u_tracker.u_snapshot0.u_ram.u_macro/clk           272.4       66     220.9     252.1    -51.4
    u_tracker.u_snapshot4.u_ram.u_macro/clk           254.4       66     220.9     252.1    -33.5
    u_tracker.u_snapshot3.u_ram.u_macro/clk           251.5       66     220.9     252.1    -30.6
    u_tracker.u_snapshot2.u_ram.u_macro/clk           254.5       66     220.9     252.1    -33.5
    u_tracker.u_snapshot1.u_ram.u_macro/clk           255.7       66     220.9     252.1    -34.7
    u_steer_table3.u_ram.u_macro/clk                  230.7       59     220.9     226.7     -9.8
    u_tracker.u_channelizer.u_psum_ram.u_macro/wclk   218.3       95     228.1     233.1      9.8
    u_tracker.u_channelizer.u_psum_ram.u_macro/rclk   218.4       16     230.8     233.2     12.4
    u_tracker.u_channelizer.u_bin_ram.u_macro/wclk    220.1       41     224.7     234.3      4.6
    u_tracker.u_channelizer.u_bin_ram.u_macro/rclk    220.2        9     227.4     234.3      7.3
    u_tracker.u_correlator.u_acc_ram3.u_macro/wclk    243.1       73     233.0     238.1    -10.1
    u_tracker.u_correlator.u_acc_ram3.u_macro/rclk    242.0       19     223.5     238.3    -18.6
    u_tracker.u_correlator.u_acc_ram2.u_macro/wclk    242.2       73     233.0     238.1     -9.2
    u_tracker.u_correlator.u_acc_ram2.u_macro/rclk    242.1       19     223.5     238.3    -18.6
    u_tracker.u_correlator.u_acc_ram1.u_macro/wclk    241.7       73     233.0     238.1     -8.8
    u_tracker.u_correlator.u_acc_ram1.u_macro/rclk    241.6       19     223.5     238.3    -18.2
    u_tracker.u_correlator.u_acc_ram0.u_macro/wclk    243.7       73     233.0     238.1    -10.7
    u_tracker.u_correlator.u_acc_ram0.u_macro/rclk    243.4       19     223.5     238.3    -19.9
    clock tree at SS against 350 ps insertion and 80 ps skew: PASS

Lane capture skew (``scripts/lane_skew.tcl``)::

    0     SS          32     -34.5     -31.8       2.7  PASS
    1     SS          32     -33.8     -32.0       1.8  PASS
    2     SS          32     -34.8     -32.4       2.4  PASS
    3     SS          32     -35.0     -33.1       1.9  PASS
    0     FF          32     -19.2     -17.3       1.9  PASS
    1     FF          32     -18.6     -17.4       1.2  PASS
    2     FF          32     -19.3     -17.6       1.7  PASS
    3     FF          32     -19.3     -18.0       1.3  PASS
    lane capture skew at SS and FF against 60 ps: PASS

Synchronizers at 1.25 GHz and at 1.125 GHz (``make grade-synchronizers`` with ``OUTLINE=compact``)::

    synchronizers: 42, least slack to resolve 606.1 ps at slow
    synchronizers: 42, of a stream 20, least MTBF of a stream 4.16e+07 years, of a level 7.63e+08 years
    stream synchronizers together: 2.79e+07 years
    block: 2.33e+07 years against a target of 1000 years
    MTBF PASS
    synchronizers: 42, least slack to resolve 695.0 ps at slow
    synchronizers: 42, of a stream 20, least MTBF of a stream 8.06e+10 years, of a level 1.41e+12 years
    stream synchronizers together: 5.39e+10 years
    block: 4.45e+10 years against a target of 1000 years
    MTBF PASS

Abstract against release 1.6's (``make compact-handoff-compare``)::

    LISTED: size 228.96 by 118.8 um, now 228.96 by 108 um
    LISTED: supply pin VDD: 42 strap shapes, now 42
    LISTED: supply pin VSS: 42 strap shapes, now 42
    LISTED: 60 north pins moved -10.8 um with the north edge, each keeping its x, layer and shape
    LISTED: obstructions follow the outline: 13 shapes, now 11
    LEF COMPARE PASS: 156 pins against the other outline's
    FAIL: pin beam_data[5] differs            (the copy with that south pin moved by 0.48 um)
    saury_ttd_pin_order.txt: the same as release 1.6's
