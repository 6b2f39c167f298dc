r21 and r22: release 1.1
========================

Commit e737e73 was cloned into a fresh folder and built there with an empty home folder, from the
committed files alone.

- ``.ci/run`` (``make ci``: lock, design, bench, coverage and mutants, then the flow through placement,
  equivalence, the early sign-off, the floorplan check and its bad inputs) passed in 790 s.
- ``make signoff`` (run r21) rebuilt synthesis, layout, ECO, the hand-off folder and every project check,
  and ran the whole sign-off in 1,814 s::

      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``signoff run signoff/saury_ttd.toml --release`` (run r22) then ran in 1,352 s and ended the same way::

      PASS  bench        20 of 20 items passed, 165 s
      PASS  gatesim      24 of 24 items passed, 1019 s
      PASS  mutants      2 of 2 items passed, 1153 s
      PASS  faults       2 of 2 items passed, 2 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``make acceptance`` on the clone's hand-off folder passed (all 60 port groups within tolerance).

Both runs gave the figures of runs r17 to r20 (setup +25.8 ps at SS, hold +8.3 ps at FF, IR 0.83%, power
99.5 mW, 71,521 placed cells, 412.9 mm of wire), mutants 28 of 30 and 17 of 20, and the project's checks
in r21 gave the same results as in r18::

    core_clk   registers   11995         238.0     25.2  PASS
    clock tree at SS against 350 ps insertion and 80 ps skew: PASS
    lane capture skew at SS and FF against 60 ps: PASS     (spread at most 2.4 ps SS, 2.1 ps FF)
    SLVT share 0.00% of 71521 placed cells against 25%: PASS
    SCAN SHIFT PASS: 16 chains

The four-state check passed on the RTL and on the synthesized netlist. The rebuilt layout is the layout
of release 1.0, so the hand-off views and the layout picture are unchanged.

Not done: the top-level owner has not accepted the views yet.
