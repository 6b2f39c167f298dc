r35: release 1.4 from a fresh clone
===================================

Cause. Release 1.4 must build from its commit alone: release 1.3's layout from the frozen RTL and flow,
the metal-only change on it, both signed off, and the change's configuration passing the release bars.
We cloned commit eec2de2 to /work/rel14, beside the lock, and ran with an empty home folder::

    .ci/run
    make signoff
    signoff run signoff/saury_ttd_lane_tracked.toml --release --out build/eco/signoff_release
    make acceptance acceptance-test
    make checks-test

The clone's build folder started empty.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``.ci/run``
     - passed in 893 s, the change's bench (``--only design,bench`` of its configuration) among its steps
   * - ``make signoff`` (run r35)
     - exit 0 in 5,187 s: release 1.3's layout rebuilt and its checks, ``SIGNOFF PASS saury_ttd: 30
       passed`` (record 21 of 21), then the change and its checks, ``SIGNOFF PASS
       saury_ttd-lane_tracked: 31 passed`` (record 22 of 22, lock included)
   * - ``signoff run ... --release`` (run r36)
     - ``SIGNOFF PASS saury_ttd-lane_tracked: 31 passed; not applicable: antenna, rebuilt, levels``
       in 1,537 s, with the release bars and the record (22 of 22)
   * - ``make acceptance``, ``acceptance-test``
     - ``ACCEPTANCE PASS`` on the clone's hand-off folder (release 1.4's), and both bad copies failed,
       each for its own fault

Lines of ``make signoff``'s log::

    SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    metal-change: lane_tracked done in 42 s
    worst setup slack through the change at slow: 41.2 ps
    worst hold slack through the change at fast: 32.1 ps
    change-scan-sim: the change's chains are those of release 1.3
    LEF COMPARE PASS: 156 pins with 238 shapes, 11 obstruction shapes
    change-locked-bench: 48 errors in 12 runs, every one on the ID
    change-bench-test: the patched bench failed on both faults, on lane_tracked alone
    spare_g04_sdfhx1_0: 0 of 4600 samples failed
    PIN COMPARE PASS
    change-pin-compare-test: the compare failed on both planted differences and named them
    SIGNOFF PASS saury_ttd-lane_tracked: 31 passed; not applicable: antenna, rebuilt, levels

Same files from one commit
--------------------------

The clone's layouts are those of the working build: release 1.3's final DEF and the variant's final DEF
are equal byte for byte to the ones of run r34 (release 1.3's, in turn, to run r28's). The flow's own GDS
of the variant differs from the working build's from byte 18 on, in the date stamps of its headers. The
hand-off GDS, written without them, is the same file in both builds::

    e0c71158e1fe542d15bff874cb391940c643574f37333018e1048b2c7a3452a1  /work/rel14/build/handoff/saury_ttd/saury_ttd.gds
    e0c71158e1fe542d15bff874cb391940c643574f37333018e1048b2c7a3452a1  /work/main/build/handoff/saury_ttd/saury_ttd.gds

What was run afterwards or not at all
-------------------------------------

``make checks-test`` was run in the clone afterwards and passed (121 s), the spare report's new bad
inputs and the metal-only stage's refusals among its tests. The project's own equivalence run of the change (``make change-equivalence``) is not part of ``make
signoff``; it ends undecided (see the README's open items).
