r42 to r46: release 1.6, one base for both clock rates
======================================================

Cause. The RVT synchronizers of releases 1.3 and 1.4 give the block 0.03 years of MTBF at 1.125 GHz, and
release 1.5's 1.25 GHz layout, whose synchronizers are LVT, was SIGNOFF OPEN because the patched bench took
the ring header slots to be 9 core cycles apart. Release 1.6 signs off release 1.5's layout, unchanged, at
both clock rates.

Fix. Three changes, none in the RTL or the layout:

- The patched bench takes the slot spacing from its periods (below), and the grade's five pending rows went.
- ``RATE`` sets the periods apart from the build folder, so the base's views, reports and synchronizer
  slack are made at 1.125 GHz in ``build/grade1250/rate1125``. ``signoff/saury_ttd_1250_at_1125.toml``
  sets the 1.125 GHz periods in both modes and holds the periods by goals.
- ``scripts/mtbf.py`` sums every synchronizer into the block's MTBF against 1,000 years, and the hand-off
  folder holds the layout's views once and a subfolder for each rate.

The bench patch
---------------

The diff of ``eco/bench.patch`` against release 1.5's. It changes the one declaration and its two uses::

    diff --git a/eco/bench.patch b/eco/bench.patch
    index f4a2f18..1655d78 100644
    --- a/eco/bench.patch
    +++ b/eco/bench.patch
    @@ -551,7 +551,7 @@
            check_beam($sformatf("while lane %0d is held", lane), window_start, cycle - 2, words, 4'b1111);
            window_start = cycle;
            clear_status();
    -@@ -3229,6 +3718,298 @@
    +@@ -3229,6 +3718,309 @@
          end
        endtask
      
    @@ -594,8 +594,19 @@
     +  // READ IN THE CYCLE OF A COMMIT
     +  // A register read returns the registers of one core cycle, a fixed number of cycles after the ring falling
     +  // edge that drives its header, for headers at one phase against core_clk. Those edges come every second
    -+  // ring cycle, nine core cycles apart at the bench's periods.
    -+  localparam int SLOT_CYCLES = 9;
    ++  // ring cycle: the nearest whole number of core periods to two ring periods, 9 at 0.888889 ns and 10 at
    ++  // 0.8 ns. Where that number is more than 1 ps from two ring periods, the slots drift against core_clk and
    ++  // the bench stops.
    ++  function automatic int slot_cycles();
    ++    int cycles;
    ++    cycles = $rtoi(2.0 * ring_period / core_period + 0.5);
    ++    if (cycles * core_period - 2.0 * ring_period > 0.001 || 2.0 * ring_period - cycles * core_period > 0.001) begin
    ++      $error("BENCH FAIL: two ring periods of %0.6f ns are no whole number of core periods of %0.6f ns (%0d make %0.6f ns)",
    ++             ring_period, core_period, cycles, cycles * core_period);
    ++      $finish;
    ++    end
    ++    return cycles;
    ++  endfunction
     +  longint read_lag = -1;
     +  longint slot_reference = 0;
     +
    @@ -678,7 +689,7 @@
     +      fail("bench reached the lead-in too late to place a restart");
     +    end
     +    sampled = model_sched_cycle + (4065 - model_sched) + 2;
    -+    while ((sampled + 32 + FIT_DONE - 1 + offset - read_lag - slot_reference) % SLOT_CYCLES != 0) begin
    ++    while ((sampled + 32 + FIT_DONE - 1 + offset - read_lag - slot_reference) % slot_cycles() != 0) begin
     +      sampled++;
     +    end
     +    strobe_at(sampled);
    @@ -831,7 +842,7 @@
     +    assert_core_reset();
     +    wait_until_cycle(core_reset_cycle + core_reset_cycles());
     +    release_at = cycle + 2;
    -+    while ((release_at + RESET_EDGES + CAPTURE_LEAD + FIT_DONE - 1 - read_lag - slot_reference) % SLOT_CYCLES != 0) begin
    ++    while ((release_at + RESET_EDGES + CAPTURE_LEAD + FIT_DONE - 1 - read_lag - slot_reference) % slot_cycles() != 0) begin
     +      release_at++;
     +    end
     +    wait_until_cycle(release_at);
    @@ -850,7 +861,7 @@
      
        // MAIN
        initial begin : main
    -@@ -3282,11 +4063,22 @@
    +@@ -3282,11 +4074,22 @@
            "track": test_track();
            "ring_csr": test_ring_csr();
            "phase_sweep": test_phase_sweep();

``make bench-slots``::

    fifo_flags passes at 0.888889 ns
    fifo_flags passes at 0.8 ns
    %Error: saury_ttd_tb.sv:3767: Assertion failed in saury_ttd_tb.slot_cycles: BENCH FAIL: two ring
        periods of 4.000000 ns are no whole number of core periods of 0.850000 ns (9 make 7.650000 ns)
    bench-slots: fifo_flags passes at 0.888889 and 0.8 ns and stops on its slot spacing at 0.85 ns

Sign-off of the base
--------------------

Runs r42 and r43 were made in the working build at commit 4c19030, each with ``--record``. Run r42's 20
figures equal those that run r39 recorded.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r42, saury_ttd-1250
     - r43, saury_ttd-1250_at_1125
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - period_ns, period_rx_clk0_ns
     - 0.8, 1.6
     - 0.88889, 1.7778
   * - setup at SS, hold at FF
     - +7.5 ps, +9.8 ps
     - +78.7 ps, +9.8 ps
   * - power_mw (goal)
     - 72.40 (at most 74.8)
     - 68.06 (at most 70)
   * - IR drop, worse rail
     - 0.869%
     - 0.787%
   * - bench, coverage, mutants, gatesim
     - 20, 3, 2, 24 items passed
     - 20, 3, 2, 24 items passed
   * - run time
     - 31.6 min
     - 23.2 min

Lines of r43's report::

    PASS  slack        42 of 42 items passed, 442 s
    PASS  power        8 of 8 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  goals        12 of 12 items passed, 0 s
      period_ns 0.88889 (at least 0.8888)
      period_rx_clk0_ns 1.7778 (at least 1.7777)
      power_mw 68.058 (at most 70)
    SIGNOFF PASS saury_ttd-1250_at_1125: 30 passed; not applicable: antenna, rebuilt, levels, record

The base at 1.125 GHz
---------------------

``make grade-checks`` (15 min at commit 8bb78f5, the same code as 4c19030 for these targets) wrote the
base's views and reports at both rates. The clock tree, fast clock tree, lane skew, SLVT share, spare and
macro channel reports at 1.125 GHz are the same files as at 1.25 GHz. The clock report at SS::

    clock       group        sinks  insertion_ps  skew_ps  result
    core_clk    registers    11999         250.1     45.9  PASS
    core_clk    spare flops    134         250.2   (34.3)  PASS
    core_clk    SRAMs           21         260.9   (44.3)  PASS
    core_clk    all sinks    12154         260.9     56.7  PASS
    rx_clk0     capture         32          68.5      7.0  PASS
    rx_clk0     FIFO side      273         137.1      5.5  PASS

The lane capture skew::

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

Scan shift passed through all 16 chains at both rates (``SCAN SHIFT PASS: 16 chains``). Each rate's hand-off
SDC carries its periods (``SDC PERIODS PASS``), and each fails as the other rate's::

    FAIL: saury_ttd_func.sdc gives core_clk 800 ps, not 888.889
    FAIL: saury_ttd_func.sdc gives rx_clk3 1777.78 ps, not 1600

Of the rate folders' views, the shift models and shift SDC are the same files at both rates, and the
functional models and SDC differ. The LEF against release 1.3's::

    LISTED: obstruction on SLVTN 0 0 228.96 118.8 in the new abstract only
    LISTED: obstruction on SLVTP 0 0 228.96 118.8 in the new abstract only
    LEF COMPARE PASS: 156 pins with 238 shapes, 13 obstruction shapes

Synchronizer MTBF
-----------------

``make grade-synchronizers`` at each rate, the last lines of the report::

    1.25 GHz (least slack to resolve 615.8 ps)
    synchronizers: 42, of a stream 20, least MTBF of a stream 3.92e+08 years, of a level 5.72e+08 years
    reset releases not judged: 6
    stream synchronizers together: 1.03e+08 years
    block: 6.05e+07 years against a target of 1000 years
    MTBF PASS

    1.125 GHz (least slack to resolve 704.6 ps)
    synchronizers: 42, of a stream 20, least MTBF of a stream 7.58e+11 years, of a level 1.06e+12 years
    reset releases not judged: 6
    stream synchronizers together: 1.95e+11 years
    block: 1.13e+11 years against a target of 1000 years
    MTBF PASS

Release 1.3's layout, the bad input of ``grade-synchronizers-test``::

    synchronizers: 42, of a stream 20, least MTBF of a stream 2.97e-01 years, of a level 8.48e-02 years
    stream synchronizers together: 8.47e-02 years
    block: 2.75e-02 years against a target of 1000 years
    MTBF FAIL

The least level there is csr's ring request (``u_req_sync``), counted at one change each ring_clk cycle.
The recovery sweep of the reset register (``make metastability-recovery``, 62 s) stops on both cells::

    DFFASRHQNx1_ASAP7_75t_L RESETN release: QN reaches 0.042 V and returns on the missed side,
        4.7e-21 s from the balance point at 23.6031 ps, so it passes half supply while the master is
        still metastable
    DFFASRHQNx1_ASAP7_75t_R RESETN release: QN reaches 0.275 V and returns ... balance point at 32.3349 ps

The nominal recovery delays are 72.2 ps (LVT) and 101.6 ps (RVT). On the R cell an earlier sweep without the
check gave a fit whose 6-10 tau (19.2 ps) lay below its 2-10 tau (20.0 ps), the reverse of every scan flop,
with 0.70 ps rms; that is what the check now stops. The reset releases stay out of the total.

Release runs
------------

Release 1.6 must build from its commit alone. We cloned commit 2ff7850 twice to /work and ran with an empty
home folder::

    .ci/run                                             (first clone)
    make signoff                                        (second clone, run r44)
    signoff run signoff/saury_ttd_1250.toml --release --out build/release_1250                  (r45)
    signoff run signoff/saury_ttd_1250_at_1125.toml --release --out build/release_1250_at_1125  (r46)
    make acceptance                                     (release 1.4's folder)
    make acceptance HANDOFF=build/handoff/saury_ttd_base ACCEPT_DIR=build/acceptance/base
    make grade-acceptance                               (the base, at each rate)
    make acceptance-test checks-test

The second clone was first made at commit 4c19030, whose code is that of 2ff7850. To overlap the runs,
``make GRADE=1250 final``, ``make final`` and ``make metastability`` were started there by hand while the
working build's sign-off runs r42 and r43 went on. Once their records were committed, the clone was moved
forward to 2ff7850 (commits f6c9e09 and 2ff7850 change only tools/README.rst and the run records), and
``make signoff`` found the layouts and the SPICE results up to date by their content stamps and went on
from them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - ``.ci/run``
     - passed in 1,105 s; the bench of the base at 1.25 GHz passes all 12 runs (``--only design,bench``)
   * - ``make signoff`` (run r44)
     - exit 0 in 8,735 s: SIGNOFF PASS on ``saury_ttd`` (30 passed), ``saury_ttd-lane_tracked`` (31),
       ``saury_ttd-1250`` (31) and ``saury_ttd-1250_at_1125`` (31), each record check passing against the
       committed figures (21, 22, 22 and 22 of them)
   * - ``--release``, saury_ttd-1250 (run r45)
     - SIGNOFF PASS, 31 passed, in 1,475 s; lock 2 of 2, record 22 of 22, goals 12 of 12
   * - ``--release``, saury_ttd-1250_at_1125 (run r46)
     - SIGNOFF PASS, 31 passed, in 1,474 s; lock 2 of 2, record 22 of 22, goals 12 of 12 (the periods 0.88889
       and 1.7778 ns, 68.06 mW)
   * - acceptance
     - ``ACCEPTANCE PASS`` on release 1.3's and release 1.4's folders and on the base's at both rates
       (``rate_1250``, ``rate_1125``)
   * - ``make acceptance-test checks-test``
     - passed: both bad copies failed the trial, each for its own fault, and every project check failed
       on its bad input

The final DEFs of the clone equal those of the working build, which are those of runs r28 (release 1.3,
sha256 f2716144...), r34 (release 1.4, 12a37bd0...) and r39 (the base, c691927b...), and so do the hand-off
GDS files (the base's 27cb71d9...), LEF, models and SDC.

Lines of ``make signoff``'s log::

    SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS saury_ttd-lane_tracked: 31 passed; not applicable: antenna, rebuilt, levels
    MTBF PASS
    SDC PERIODS PASS
    bench-slots: fifo_flags passes at 0.888889 and 0.8 ns and stops on its slot spacing at 0.85 ns
    SIGNOFF PASS saury_ttd-1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS saury_ttd-1250_at_1125: 31 passed; not applicable: antenna, rebuilt, levels

Not run or not met
------------------

- The reset synchronizers' release has no MTBF, as above.
- The comparison at the pins and the pin trace were not run on the base. The four-state run covers the RTL
  and the synthesized netlist, not the routed one.
- The guard that keeps the layout's stages at their build's rate was seen to stop ``make GRADE=1250
  RATE=1125`` on a synthesis made out of date by hand (``-W`` on its stamp, with ``-n``); it is not a
  make target of its own.
- ``make grade-checks`` reads release 1.3's layout for the MTBF's failing input, so on its own it needs
  release 1.3's layout and views to be built first, as ``make`` and ``make signoff`` do.

