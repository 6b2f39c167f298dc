r37 to r39: the 1.25 GHz grade
==============================

Cause. Release 1.5 is a grade of the block at ``core_clk`` 0.800 ns and ``rx_clkN`` 1.600 ns, with release
1.4's function on release 1.3's die, pins and outline. Release 1.4 closes at 0.889 ns with 25.3 ps of setup
at SS, so the first step was to time its routed database at the grade's clocks and find what fails.

r37: release 1.4 at the grade's clocks
--------------------------------------

``make grade-measure`` times release 1.4's routed database (build/metal/lane_tracked) with the grade's
constraints and the views' parasitics, one corner and mode a session, and sorts every path end by class and
by unit (scripts/path_classes.tcl). Functional mode at SS::

    func slow setup: worst -71.1 ps, total negative -16576.3 ps, 612 failing of 27632 ends
    func slow hold: worst 24.8 ps, total negative 0.0 ps, 0 failing of 27362 ends
    func fast setup: worst 121.2 ps, total negative 0.0 ps, 0 failing of 27632 ends
    func fast hold: worst 8.3 ps, total negative 0.0 ps, 0 failing of 27362 ends
    shift slow setup: worst 2740.5 ps, total negative 0.0 ps, 0 failing of 27623 ends
    shift fast hold: worst 8.3 ps, total negative 0.0 ps, 0 failing of 27362 ends

.. list-table:: Setup at SS by class, functional mode (release 1.4's layout, grade's clocks)
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - Class
     - Worst (ps)
     - Total (ps)
     - Failing
     - Worst path ends at
   * - weight multipliers
     - -71.1
     - -7,077.5
     - 208 of 520
     - ``u_lane2.u_weight_mul.iq[22]``
   * - Farrow adder trees
     - -71.0
     - -5,458.6
     - 169 of 2,152
     - ``u_lane3.u_farrow.g_part[1].p2[6]``
   * - channelizer
     - -54.4
     - -1,335.6
     - 86 of 3,147
     - ``g_twiddle[0].part[3][2][15]``
   * - fit
     - -51.0
     - -2,288.6
     - 116 of 3,459
     - ``u_fit.bin_angle[9]``
   * - csr (the answer select of release 1.4)
     - -47.7
     - -82.2
     - 2 of 227
     - ``u_csr.ack_rdata[19]``
   * - correlator
     - -35.8
     - -290.0
     - 27 of 739
     - ``g_product[3].part[1][19]``
   * - beam adder
     - -26.9
     - -43.8
     - 4 of 163
     - ``u_beam_adder.pair_high_q[15]``
   * - falling sampler, half cycle
     - +37.7
     -
     - 0
     -
   * - FIFO read side
     - +51.7
     -
     - 0
     -
   * - ports (beam, strobe, converter)
     - +59.9
     -
     - 0
     -
   * - RAM-gate enables
     - +80.2
     -
     - 0
     -
   * - macro inputs, outputs
     - +92.8, +370.2
     -
     - 0
     -
   * - crossing bounds, reset bounds
     - +352.9, +545.1
     -
     - 0
     -

Every failing class is arithmetic logic that synthesis sized for 0.889 ns, so the closure starts from a new
synthesis at 0.8 ns rather than from sizing on release 1.4's layout. With release 1.4's netlist, SLVT on the
cells of the failing paths alone took SS setup from -71.1 to +0.1 ps with 5,118 SLVT cells (7.3%), in an
exploratory session on the routed database that was not kept; it showed that Vt could close the rest.

The synchronizers of the same database at 1.25 GHz have 540 to 640 ps of slack to their second stage. With
the RVT scan flops' time constant of 21.5 ps at SS (``make metastability``), the least MTBF of a FIFO pointer
synchronizer would be 0.004 years (``scripts/mtbf.py``).

r38: layouts of the grade
-------------------------

Each layout is ``make GRADE=1250 final`` from the grade's synthesis (65,814 cells, 13,288 registers; the
estimate missed 0.8 ns by 99 ps at synthesis's own margins, where 0.889 ns had missed by 43 ps and the layout
then met it). Slack in ps at SS (setup) and FF (hold); placement and the tree on estimated wires, global route
on the router's, the routed database on extracted parasitics. SLVT cells in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 6 26 11 11 11 13 13 19

   * - Layout
     - Change
     - Placed
     - Tree
     - Global route
     - Routed, before ECO
     - After ECO
     - Result
   * - 1
     - first run
     - +25.7 (6,153)
     - +8.6 (4,761)
     - +12.1
     -
     -
     - the repair after placement took SLVT freely (G4); fill stopped, no SLVT fill (G5)
   * - 2
     - SLVT barred from the repair; fill of every Vt
     - +21.5 (0)
     - +5.8 (47)
     - +21.5
     - +27.7 / +10.2
     - +5.3 / +10.2 (6)
     - sign-off r38 below: port skew of the rx clocks, the locked bench
   * - 3
     - lane reset synchronizers in their lane columns
     - +25.2 (0)
     - +5.1 (309)
     - overflow
     -
     -
     - one gcell edge one track over the 10% reserve; entry check stopped (G7)
   * - 4
     - M2 to M4 reserve 5%
     - +25.2 (0)
     - +5.1 (309)
     - +15.7
     - +17.5 / +3.7
     - +5.2 / +10.1 (18)
     - spare report: a buffer 22.56 um from a cluster (G8)
   * - 5
     - spare reach measured after legalization (2 clusters added)
     - +25.2 (0)
     - +6.4 (5)
     - +10.8
     - +18.6 / +8.4
     - +18.6 / +9.7 (0)
     - spare report passes (16.7 um); synchronizers RVT (G9)
   * - 6
     - every synchronizer register LVT
     - +25.2 (0)
     - +5.0 (168)
     - +20.1
     - +23.7 / +9.9
     - +6.3 / +9.9 (10)
     - the release layout, sign-off r39

The repair after placement met the estimate in every layout from 2 on by swapping about 22,000 cells between
RVT and LVT and sizing, with no SLVT. The swaps after the tree took the last ends over 5 ps, and the ECO's
leakage recovery gave most SLVT cells back, which traded the routed database's 17 to 24 ps of setup for 5 to
6 ps in the ECO's own timing. Sign-off reads about 5 to 8 ps more than the ECO's session (release 1.4: 25.3
against 17.8 ps; layout 2: 10.2 against 5.3 ps).

Sign-off of layout 2, ``signoff run signoff/saury_ttd_1250.toml --out build/grade1250/signoff_try1``: 25
checks passed (setup +10.2 ps, hold +9.6 ps, 72.48 mW, IR drop 0.69%, clock slew 35.8 ps); failed bench,
coverage, mutants, gatesim, clocks and record::

    fail port_skew/func/SS/rx_clk0: 0.11451 ns (at most 0.08), u_lane0.u_rx_capture.even[9]$_DFF_P_/CLK at
        0.05604, mean 0.1706; 32 of 33 port registers over
    fail run/test=fifo_flags: BENCH FAIL: no header slot for a read in cycle 75114 (test fifo_flags, cycle
        75072), after: [cycle 65660] a register read returns the registers of core cycle 41 after its header,
        found in 8 trials

The port skew came from the four lane reset synchronizers, which the placer had put 80 um north in the
tracking section: each lane's write-side tree grew a branch to them (201.8 ps of insertion on ``rx_clk0``
against 137 ps in release 1.3), and the mean arrival of each rx clock moved away from its capture flops.
Layout 3 puts each synchronizer in its lane's column; the write sides are back at 137 ps. The bench failure
is the locked bench copy's ring slot spacing (design review, G3): it is an open row, and ``make
grade-bench-slots`` runs the same test with the spacing of the grade's periods, which passes. Coverage,
mutants and the gate-level runs of ``fifo_flags`` stop on the same run. Record had no row yet.

r39: sign-off of the grade
--------------------------

``signoff run signoff/saury_ttd_1250.toml --record --out build/grade1250/signoff`` on layout 6 (commit
bf86cb6; the record committed as 97399be), 2,274 s beside other runs::

    SIGNOFF OPEN saury_ttd-1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels, record
    figures: ... synth_cells=65799 ... power_mw=72.401 period_ns=0.8 setup_slack_ns=0.007455
        hold_slack_ns=0.009818 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 2 (first sign-off)
     - Layout 6 (r39)
   * - setup at SS, hold at FF (ps)
     - +10.2, +9.6
     - +7.5, +9.8
   * - worst setup path
     -
     - ``u_beam_adder.east_low_i[3]`` to ``beam_data[12]``
   * - port skew (the rx clocks' limit 80 ps)
     - 114.5 ps on ``rx_clk0``, FAIL
     - 62.8 ps, PASS
   * - power on the workload, leakage (mW)
     - 72.48, 1.96
     - 72.40, 1.96
   * - IR drop, clock slew
     - 0.69%, 35.8 ps
     - 0.87%, 34.5 ps
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 279.1 ps, 76.5 ps
     - 260.9 ps, 56.7 ps
   * - SLVT cells, LVT share
     - 6, 25.4%
     - 10, 25.8%
   * - synchronizers' least MTBF at SS
     - RVT, not computed
     - 3.9e8 years (1.0e8 together)

The goals on ``period_ns`` (0.8), the four rx periods (1.6) and ``power_mw`` (74.8) pass, and so do the
lock (11 locked files, ``eco/bench.patch`` among them), ``equiv`` and ``rtl`` against the patched RTL, and ``frozen``
pins, pin order and outline against release 1.3's routed database. The four open checks are the rows of
signoff/pending, all on the locked bench's ``fifo_flags``.

The project's checks on layout 6 (``make grade-checks``): the clock report (above) and at FF 159.7 ps and
38.2 ps; lane capture skew at most 2.9 ps at SS and 2.5 ps at FF; SLVT 0.01%; the spare report (1,152
spares in 76 clusters, farthest logic cell 16.70 um); scan shift through all 16 chains; the four-state runs
of the RTL and the synthesized netlist; die, pins, macros and grid against release 1.0; our own equivalence check of
the routed netlist against the patched RTL (equivalent, 40 s); the synchronizer slack (least 615.8 ps) and
MTBF, each with its bad input; the abstract against release 1.3's (the SLVT implant obstructions listed);
``fifo_flags`` with the grade's slot spacing; and the acceptance trial on the grade's hand-off folder
(``make grade-acceptance``, ACCEPTANCE PASS).

Excerpts of the layout reports of layout 6 (build/grade1250/backend/checks). Clock trees at SS, then the
first rows at FF::

    clock       group        sinks  insertion_ps  skew_ps  result
    core_clk    registers    11999         250.1     45.9  PASS
    core_clk    spare flops    134         250.2   (34.3)  PASS
    core_clk    SRAMs           21         260.9   (44.3)  PASS
    core_clk    no spares    12020         260.9     56.7  PASS
    core_clk    all sinks    12154         260.9     56.7  PASS
    ring_clk    registers       79         125.2      6.0  PASS
    ring_clk    spare flops      2         125.2    (0.0)  PASS
    rx_clk0     capture         32          68.5      7.0  PASS
    rx_clk0     FIFO side      273         137.1      5.5  PASS
    rx_clk0     spare flops      2         136.1    (1.2)  PASS
    rx_clk1     capture         32          67.8      6.7  PASS
    rx_clk1     FIFO side      273         137.4      4.0  PASS
    rx_clk1     spare flops      2         136.4    (0.2)  PASS
    rx_clk2     capture         32          67.9      6.1  PASS
    rx_clk2     FIFO side      273         136.7      3.9  PASS
    rx_clk2     spare flops      2         135.8    (0.1)  PASS
    rx_clk3     capture         32          68.3      7.4  PASS
    rx_clk3     FIFO side      273         137.8      3.0  PASS
    rx_clk3     spare flops      2         137.3    (0.2)  PASS

    clock       group        sinks  insertion_ps  skew_ps  result
    core_clk    registers    11999         150.4     26.6  PASS
    core_clk    spare flops    134         151.0   (26.0)  PASS
    core_clk    SRAMs           21         158.7   (37.1)  PASS
    core_clk    no spares    12020         158.7     37.1  PASS
    core_clk    all sinks    12154         158.7     37.1  PASS

Lane capture skew::

    lane  corner   flops    min_ps    max_ps spread_ps  result
    0     SS          32     -34.4     -31.9       2.5  PASS
    1     SS          32     -34.1     -31.2       2.9  PASS
    2     SS          32     -34.1     -32.5       1.6  PASS
    3     SS          32     -34.3     -31.4       2.9  PASS
    0     FF          32     -19.3     -17.2       2.1  PASS
    1     FF          32     -19.1     -17.0       2.1  PASS
    2     FF          32     -18.9     -18.0       0.9  PASS
    3     FF          32     -19.4     -16.9       2.5  PASS
    lane capture skew at SS and FF against 60 ps: PASS

Threshold voltages::

    flavour    cells   share
    RVT       53694  74.19%
    LVT       18672  25.80%
    SLVT         10   0.01%
    SLVT share 0.01% of 72376 placed cells against 25%: PASS

Every synchronizer of layout 6 at SS (``make grade-synchronizers``, build/grade1250/checks/mtbf.rpt): the
first stage, its cell, the capturing clock's period, the slack to the second stage (t_r), the cell's tau and
T0, the data's changes a second and the MTBF, or the probability of a failure at each change of a level::

    first stage                                          cell                  period     t_r    tau    T0    f_data   MTBF or failure a change
                                                                                   ps      ps     ps    ps       MHz
    u_core_rst_sync.chain[0]$_DFF_PN0_                   DFFASRHQNx1_ASAP7_75t_L   800.0   665.3  not judged: released through three more stages, recovery metastability not measured
    u_csr.u_drop_sync.meta$_DFF_P_                       SDFHx1_ASAP7_75t_L     800.0   649.3  12.16  3.86    events           3.1e-26 a change
    u_csr.u_req_sync.meta$_DFF_P_                        SDFHx1_ASAP7_75t_L     800.0   654.5  12.16  3.86    events           2.0e-26 a change
    u_lane0.u_rx_fifo.u_sync_core_rst.meta$_DFF_P_       SDFHx1_ASAP7_75t_L    1600.0  1441.9  12.16  3.86    events           7.7e-55 a change
    u_lane0.u_rx_fifo.u_sync_gray.meta[0]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   636.9  12.16  3.86     312.5             1.17e+09 years
    u_lane0.u_rx_fifo.u_sync_gray.meta[1]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   651.5  12.16  3.86     156.2             7.80e+09 years
    u_lane0.u_rx_fifo.u_sync_gray.meta[2]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   639.5  12.16  3.86      78.1             5.81e+09 years
    u_lane0.u_rx_fifo.u_sync_gray.meta[3]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   645.6  12.16  3.86      78.1             9.60e+09 years
    u_lane0.u_rx_fifo.u_sync_run.meta$_DFF_P_            SDFHx1_ASAP7_75t_L     800.0   636.6  12.16  3.86    events           8.9e-26 a change
    u_lane0.u_rx_fifo.u_sync_rx_rst.meta$_DFF_P_         SDFHx1_ASAP7_75t_L     800.0   640.1  12.16  3.86    events           6.6e-26 a change
    u_lane0.u_rx_fifo.u_sync_toggle.meta$_DFF_N_         SDFLx1_ASAP7_75t_L     800.0   656.8  12.08  6.02     625.0             2.76e+09 years
    u_lane1.u_rx_fifo.u_sync_core_rst.meta$_DFF_P_       SDFHx1_ASAP7_75t_L    1600.0  1453.0  12.16  3.86    events           3.1e-55 a change
    u_lane1.u_rx_fifo.u_sync_gray.meta[0]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   657.1  12.16  3.86     312.5             6.18e+09 years
    u_lane1.u_rx_fifo.u_sync_gray.meta[1]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   655.2  12.16  3.86     156.2             1.06e+10 years
    u_lane1.u_rx_fifo.u_sync_gray.meta[2]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   658.9  12.16  3.86      78.1             2.87e+10 years
    u_lane1.u_rx_fifo.u_sync_gray.meta[3]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   657.5  12.16  3.86      78.1             2.55e+10 years
    u_lane1.u_rx_fifo.u_sync_run.meta$_DFF_P_            SDFHx1_ASAP7_75t_L     800.0   653.4  12.16  3.86    events           2.2e-26 a change
    u_lane1.u_rx_fifo.u_sync_rx_rst.meta$_DFF_P_         SDFHx1_ASAP7_75t_L     800.0   650.4  12.16  3.86    events           2.8e-26 a change
    u_lane1.u_rx_fifo.u_sync_toggle.meta$_DFF_N_         SDFLx1_ASAP7_75t_L     800.0   633.2  12.08  6.02     625.0             3.92e+08 years
    u_lane2.u_rx_fifo.u_sync_core_rst.meta$_DFF_P_       SDFHx2_ASAP7_75t_L    1600.0  1424.9  12.73  3.32    events           5.1e-52 a change
    u_lane2.u_rx_fifo.u_sync_gray.meta[0]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   657.1  12.16  3.86     312.5             6.18e+09 years
    u_lane2.u_rx_fifo.u_sync_gray.meta[1]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   655.8  12.16  3.86     156.2             1.11e+10 years
    u_lane2.u_rx_fifo.u_sync_gray.meta[2]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   655.1  12.16  3.86      78.1             2.10e+10 years
    u_lane2.u_rx_fifo.u_sync_gray.meta[3]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   656.4  12.16  3.86      78.1             2.33e+10 years
    u_lane2.u_rx_fifo.u_sync_run.meta$_DFF_P_            SDFHx1_ASAP7_75t_L     800.0   639.4  12.16  3.86    events           7.0e-26 a change
    u_lane2.u_rx_fifo.u_sync_rx_rst.meta$_DFF_P_         SDFHx1_ASAP7_75t_L     800.0   653.4  12.16  3.86    events           2.2e-26 a change
    u_lane2.u_rx_fifo.u_sync_toggle.meta$_DFF_N_         SDFLx1_ASAP7_75t_L     800.0   661.8  12.08  6.02     625.0             4.18e+09 years
    u_lane3.u_rx_fifo.u_sync_core_rst.meta$_DFF_P_       SDFHx1_ASAP7_75t_L    1600.0  1452.8  12.16  3.86    events           3.1e-55 a change
    u_lane3.u_rx_fifo.u_sync_gray.meta[0]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   646.6  12.16  3.86     312.5             2.61e+09 years
    u_lane3.u_rx_fifo.u_sync_gray.meta[1]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   615.8  12.16  3.86     156.2             4.14e+08 years
    u_lane3.u_rx_fifo.u_sync_gray.meta[2]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   644.4  12.16  3.86      78.1             8.70e+09 years
    u_lane3.u_rx_fifo.u_sync_gray.meta[3]$_DFF_P_        SDFHx1_ASAP7_75t_L     800.0   650.5  12.16  3.86      78.1             1.44e+10 years
    u_lane3.u_rx_fifo.u_sync_run.meta$_DFF_P_            SDFHx1_ASAP7_75t_L     800.0   658.6  12.16  3.86    events           1.5e-26 a change
    u_lane3.u_rx_fifo.u_sync_rx_rst.meta$_DFF_P_         SDFHx1_ASAP7_75t_L     800.0   659.7  12.16  3.86    events           1.3e-26 a change
    u_lane3.u_rx_fifo.u_sync_toggle.meta$_DFF_N_         SDFLx1_ASAP7_75t_L     800.0   638.7  12.08  6.02     625.0             6.18e+08 years
    u_ring_node.u_ack_sync.meta$_DFF_P_                  SDFHx1_ASAP7_75t_L    4000.0  3767.3  12.16  3.86    events          2.7e-138 a change
    u_ring_node.u_core_ready_sync.meta$_DFF_P_           SDFHx2_ASAP7_75t_L    4000.0  3730.7  12.73  3.32    events          4.4e-131 a change
    u_ring_rst_sync.chain[0]$_DFF_PN0_                   DFFASRHQNx1_ASAP7_75t_L  4000.0  3799.1  not judged: released through three more stages, recovery metastability not measured
    u_rx_rst_sync0.chain[0]$_DFF_PN0_                    DFFASRHQNx1_ASAP7_75t_L  1600.0  1459.5  not judged: released through three more stages, recovery metastability not measured
    u_rx_rst_sync1.chain[0]$_DFF_PN0_                    DFFASRHQNx1_ASAP7_75t_L  1600.0  1458.9  not judged: released through three more stages, recovery metastability not measured
    u_rx_rst_sync2.chain[0]$_DFF_PN0_                    DFFASRHQNx1_ASAP7_75t_L  1600.0  1459.1  not judged: released through three more stages, recovery metastability not measured
    u_rx_rst_sync3.chain[0]$_DFF_PN0_                    DFFASRHQNx1_ASAP7_75t_L  1600.0  1459.8  not judged: released through three more stages, recovery metastability not measured
    
    synchronizers of a stream: 20, least MTBF 3.92e+08 years; without a measured tau: 0

By class on layout 6 (``make grade-classes``, our session, SS)::

    func slow setup: worst 6.3 ps, total negative 0.0 ps, 0 failing of 27636 ends
      datapath u_lane*.u_farrow                  6.3
      weight multipliers                         7.0
      datapath u_beam_adder*                     8.8
      datapath u_tracker.u_fit                  28.4
      datapath u_tracker.u_channelizer          38.4
      datapath u_tracker.u_correlator           43.1
      half-cycle (falling sampler)              64.3
      datapath u_csr*                           70.3
      ports                                     91.6

What went unchecked: coverage and the mutants on the grade itself (they stop on the locked bench's
``fifo_flags``), the comparison at the pins with release 1.4 (the function is the same RTL), the recovery
metastability of the reset synchronizers' first registers, and the four-state run on the routed netlist.
