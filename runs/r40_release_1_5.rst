r40, r41: release 1.5 from a fresh clone
========================================

Cause. Release 1.5 must build from its commit alone: release 1.3's layout and release 1.4's change
unchanged, the 1.25 GHz grade beside them, all three signed off, and the grade's configuration run with the
release bars. We cloned commit 97399be twice to /work, beside the lock, and ran with an empty home folder::

    .ci/run                                             (first clone)
    make signoff                                        (second clone)
    signoff run signoff/saury_ttd_1250.toml --release --out build/grade1250/signoff_release
    make acceptance                                     (release 1.4's folder)
    make acceptance HANDOFF=build/handoff/saury_ttd_base ACCEPT_DIR=build/acceptance/base
    make grade-acceptance
    make acceptance-test
    make checks-test

Both clones started with empty build folders. To overlap the runs, ``make GRADE=1250 final`` and ``make
metastability`` were started in the second clone from the same commit while ``make signoff`` was running
release 1.3's sign-off; ``make signoff`` then found the grade's layout and the SPICE results up to date by
their content stamps and went on from them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - ``.ci/run``
     - passed in 1,006 s; the grade's bench (``--only design,bench``) ends SIGNOFF PARTIAL with
       ``fifo_flags`` open, as its pending row says
   * - ``make signoff`` (run r40)
     - exit 0 in 8,339 s: ``SIGNOFF PASS saury_ttd: 30 passed``, ``SIGNOFF PASS saury_ttd-lane_tracked:
       31 passed``, ``SIGNOFF OPEN saury_ttd-1250 (not signed off): 27 passed; open: bench, coverage,
       mutants, gatesim``, the grade's record check passing against r39's figures
   * - ``signoff run signoff/saury_ttd_1250.toml --release`` (run r41)
     - ``SIGNOFF FAIL saury_ttd-1250 (not signed off): 27 passed; failed: bench, coverage, mutants,
       gatesim`` in 1,774 s: the release bars allow no open item, so the four checks that sign-off's own
       run leaves open on the locked bench's ``fifo_flags`` fail here; record passed 22 of 22, goals 12 of
       12, and every layout and timing check passed
   * - acceptance on the three hand-off folders
     - ``ACCEPTANCE PASS`` on release 1.3's (``saury_ttd_base``), release 1.4's (``saury_ttd``) and the
       grade's (``saury_ttd_1250``); ``make acceptance-test`` failed both bad copies, each for its own fault
   * - ``make checks-test``
     - passed in 241 s, in its second run (below)

Lines of ``make signoff``'s log::

    SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS saury_ttd-lane_tracked: 31 passed; not applicable: antenna, rebuilt, levels
    LISTED: obstruction on SLVTN 0 0 228.96 118.8 in the new abstract only
    LISTED: obstruction on SLVTP 0 0 228.96 118.8 in the new abstract only
    LEF COMPARE PASS: 156 pins with 238 shapes, 13 obstruction shapes
    synchronizers: 42, least slack to resolve 615.8 ps at slow
    synchronizers of a stream: 20, least MTBF 3.92e+08 years; without a measured tau: 0
    grade-bench-slots: fifo_flags passes at 0.8 ns with slots every 10 cycles and fails with the locked 9
    SIGNOFF OPEN saury_ttd-1250 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels

Same files from one commit
--------------------------

The clone's final DEFs are those of the working build: release 1.3's (sha256 f2716144...) equal to run
r28's, release 1.4's change (12a37bd0...) equal to run r34's, and the grade's (c691927b...) equal to the
layout of run r39. The hand-off GDS files, written without date stamps, are the same files in both builds:
release 1.3's 4a86225a..., release 1.4's e0c71158... (as in run r35) and the grade's 27cb71d9.... The
SPICE fits of the synchronizer flops are the same numbers in both builds.

What failed or was done twice
-----------------------------

The first ``make checks-test`` in the second clone was given ``THREADS=4``, while the flow's stage stamps
hold the thread count, so it wiped release 1.3's build folder and placed it again with four threads;
``check-release-outline-test`` then found no final DEF and stopped. The grade's ``--release`` run had read
release 1.3's DEF for its frozen check by then and passed it. ``make THREADS=8 final`` rebuilt release 1.3's
layout in the clone, its final DEF again f2716144..., and ``make checks-test THREADS=8`` passed. Every other
run above finished before that.

The grade is not signed off: ``make signoff`` ends SIGNOFF OPEN on it and ``--release`` fails, both on the
locked bench's ring slot spacing at 0.8 ns (design review, G3). ``make grade-bench-slots`` ran inside
``make signoff`` and passed.
