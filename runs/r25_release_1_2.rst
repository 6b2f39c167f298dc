r25 and r26: release 1.2
========================

Commit f20ceb3 was cloned into a fresh folder and built there with an empty home folder, from the
committed files alone.

- ``.ci/run`` (``make ci``) passed in 783 s.
- ``make signoff`` (run r25) rebuilt synthesis, layout, ECO, the hand-off folder and every project check,
  and ran the whole sign-off in 2,034 s. The clone stood under a folder without the lock beside it, so the
  lock check was not applicable there::

      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

- The clone was then moved beside the lock, and ``signoff run signoff/saury_ttd.toml --release`` (run
  r26) ran in 1,161 s::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  faults       4 of 4 items passed, 3 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``make acceptance acceptance-test`` on the clone's hand-off folder passed, all 60 port groups within
  tolerance, and each bad copy failed for its own fault. ``make checks-test`` passed (every project check
  failed on its bad input, the comparison with release 1.0 included).

The rebuilt layout is the layout of run r23, figure for figure: setup +26.2 ps at SS, hold +9.9 ps at FF,
66.2 mW, IR 0.55% and 0.50%, 68,597 placed cells, and in the project's checks::

    core_clk   registers   11995         245.0     33.0  PASS
    core_clk   all sinks   12016         259.3     47.4  PASS
    RELEASE OUTLINE PASS
    PIN TRACE PASS
    RAM ACCESS PASS
    SCAN SHIFT PASS: 16 chains
    Verdict: EQUIVALENT (exit 0)        (routed netlist against the RTL)

Run r24 (``signoff run --record`` in the working folder, which wrote the figures that r25 and r26
compared against) ran while a ``make check-floorplan THREADS=4`` rebuilt that folder's layout through
placement, because the thread count is part of each stage's hash. Sign-off had exported its copy of the
layout at its start and every check passed, but r25 and r26 are the runs that this release rests on.

Not done: the top-level owner has not accepted the views yet.
