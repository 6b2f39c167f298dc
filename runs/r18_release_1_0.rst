r18 and r19: release 1.0
========================

Commit 95853f2 was cloned into a fresh folder and built there with an empty home folder, from the
committed files alone.

- ``.ci/run`` (``make ci``: lock, design, bench, coverage and mutants, then the flow through placement,
  equivalence, the early sign-off, the floorplan check and its bad inputs) passed in 923 s.
- ``make signoff`` (run r18) rebuilt synthesis, layout, ECO, the hand-off folder and every project check,
  and ran the whole sign-off in 1,996 s::

      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``signoff run signoff/saury_ttd.toml --release`` (run r19) then ran in 1,504 s and ended the same way::

      PASS  faults       2 of 2 items passed, 2 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS saury_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- ``make acceptance`` on the clone's hand-off folder passed with the same table as run record a01.

Both runs gave exactly the figures of run r17 (setup +25.8 ps at SS, hold +8.3 ps at FF, IR 0.83%, power
99.5 mW, 71,521 placed cells, 412.9 mm of wire), and the project's checks gave the same results: clock
tree 238 ps and 25 ps, lane capture skew at most 2.4 ps, no SLVT cells, the scan shift through all 16
chains, the four-state check on RTL and netlist, the floorplan check and the region report. The
record check compared 21 figures with runs/signoff.csv and found them all within 2%.

The hand-off folder of the release, ``build/handoff/saury_ttd/``, holds ``saury_ttd.gds``,
``saury_ttd.lef``, ``saury_ttd.v``, ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``,
``saury_ttd_func_slow.lib``, ``saury_ttd_func_fast.lib``, ``saury_ttd_shift_slow.lib``,
``saury_ttd_shift_fast.lib``, ``saury_ttd_func.sdc``, ``saury_ttd_shift.sdc``,
``saury_ttd_pin_order.txt`` and ``saury_ttd_lane_capture_skew.rpt``. None of it is committed.

Not done: the top-level owner has not accepted the views yet.
