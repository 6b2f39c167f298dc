r30 and r31: release 1.3
========================

Commit 482ed69 (tag v1.3) was cloned into a fresh folder beside the lock and built there with an empty
home folder, from the committed files alone.

- ``.ci/run`` (``make ci``) passed in 783 s.
- ``make signoff`` (run r30) rebuilt synthesis, layout, ECO, the hand-off folder and every project check,
  and ran the whole sign-off in 2,037 s::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``signoff run signoff/saury_ttd.toml --release`` (run r31, with its own ``--out``) ran in 1,300 s
  with the release bars::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  faults       4 of 4 items passed, 5 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``make acceptance acceptance-test`` on the clone's hand-off folder passed in 72 s, all 60 port groups
  within tolerance, and each bad copy failed for its own fault. ``make checks-test`` passed in 127 s: every
  project check failed on its bad input, the spare report's two, the scan trace's spare in a chain, the
  floorplan check's spare on scan_en and in a chain, and the metal-only stage's four refusals and its stop
  on a held clock net among them.

The rebuilt layout is the layout of run r28: its final DEF is byte for byte the same, so are the project's
clock, lane skew, spare, channel and SLVT reports, and every file of the hand-off folder but the GDS, whose
records differ only in their date stamps (BGNLIB and BGNSTR). Sign-off's figures equal r28's: setup
+25.3 ps at SS, hold +8.1 ps at FF, 66.39 mW, 69,855 placed cells. From the project's checks in the same
build::

    core_clk    registers    11995         250.3     38.6  PASS
    core_clk    all sinks    12148         260.9     49.2  PASS
    SPARE REPORT PASS
    SCAN SHIFT PASS: 16 chains
    clock gates watched: 25 of 25
    RAM gates watched in reset: 21 of 21
    RELEASE OUTLINE PASS
    PIN TRACE PASS
    RAM ACCESS PASS
    Verdict: EQUIVALENT (exit 0)        (routed netlist against the RTL)

The metal-only rehearsal (run r29) was not repeated in the clone: it is the stage's test, run by its own
command outside the release build, and its variant is not released.

Not done: the top-level owner has not accepted the views yet.
