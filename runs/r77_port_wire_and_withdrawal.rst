r77 to r81: models through the port wire, releases 1.3 and 1.4 withdrawn
========================================================================

Two changes, neither of which touches a layout: the timing models of releases 1.7 and 2.2 now meet the
owner's trial at every port, and releases 1.3 and 1.4 are no longer handed off. The machine had been
replaced, so every result was built again at THREADS=8.

The model miss at scan_in[14]
-----------------------------

The trial of run r72 failed release 1.7's models at one input, at SS, in both modes and at both rates::

    model func  slow   scan_in[14]   425.96   419.64   -6.32   92.1   97.58   5.48   -10/+5  FAIL

The model wrote the pin's capacitance as the port wire's total (15.45 fF), and the top's driving cell
(BUFx4_ASAP7_75t_R, the block SDC's) saw all of it lumped. In flat timing the wire's resistance shields a
part of it, so the driver is faster there. A probe on the routed database showed that the timer counts a
driving cell's delay above its delay into no load (frame_strobe, 4.48 fF: 9.09 ps, against 9.3 ps for the
load-dependent part of the table), and that the arrival at the port itself does not carry it, so the delay
has to be read at the port's loads.

The views step (flow/views.tcl, section PORT WIRES) now measures, for each input, the delay that the
driving cell adds at the pin's loads in flat timing (late and early averaged, which takes out the
symmetric 5% derates), then finds the lumped load that gives the cell that delay from its NLDM table, and
writes it as the pin's rise and fall capacitance. Data ports and clock ports are measured apart, since
the input delays count from registers whose clock latency moves with the clock ports' driver.

==================  =======================  =========================
input (SS)          wire total, rise / fall  written, rise / fall
==================  =======================  =========================
scan_in[14], 1.7    15.45 / 15.45 fF         13.54 / 12.98 fF
scan_in[10], 1.7    18.14 / 18.14 fF         17.63 / 17.37 fF
scan_in[3], 2.2     14.62 / 14.62 fF         13.36 / 12.90 fF
frame_strobe, 1.7   4.48 / 4.48 fF           4.42 / 4.41 fF
==================  =======================  =========================

The first working build (r77) wrote the abstract and netlist as ring_clk.lef and ring_clk.v: the new loop
had taken the design's name variable. Releases 1.3 and 1.7 hid it, because their views folders still held
the files of the run before, and the derivative's hand-off failed on the missing LEF. The loop has its own
name now, and the views folder starts empty (commit d9c630b).

r78: the owner's trial
----------------------

``make acceptance-all`` on the working build of commit 9ae1d4b, whose final DEFs are the recorded ones:
ACCEPTANCE ALL PASS, and all six bad copies fail on each folder and rate, each for its own fault.

====================  ===================================  ===================================
model less flat       most above (allowance +5 ps)         most below (allowance -10 ps)
====================  ===================================  ===================================
1.7 (r72, before)     +5.48 (scan_in[14], func, slow)      -6.32 (scan_in[14], func, slow)
1.7, both rates       +2.14 (scan_in[4], func, slow)       -2.36 (scan_in[14], func, slow)
2.2 (r72, before)     +4.14 (scan_in[3], func, slow)       -5.48 (scan_in[3], func, slow)
2.2, both rates       +2.61 (ring_in_data[0], func, slow)  -2.80 (ring_in_data[0], func, slow)
====================  ===================================  ===================================

The trial gained a sixth bad copy, a functional SS model with 4 fF more on scan_in[14]. It fails there
alone (1.7 at 1.125 GHz: +9.01 ps of hold against +5). The lanes-moved copy had never run on release 1.7,
since the trial stopped at its first copy while the model check failed. Run now, it moved lanes 1 to 3
alone, because lane 0's reference register in release 1.7 is a spare flop (spare_lane0_sdfhx1_0) and
the copy looked for u_lane0 names. It reads spare flops of a lane too now (commit 9ae1d4b).

Releases 1.3 and 1.4
--------------------

Their fit keeps the zero-vector fault, and the software setting that the notes offered (MAG_THRESHOLD
above 0, two bins or more) does not cover a lane whose every second bin in the band is zero. They are
withdrawn from integration rather than changed in metal: a metal-only mend would need a zero test on the
CORDIC output and four flops on each layout's spares, and its own sign-off, for releases that no top has
taken. ``make handoff`` and ``handoff-base`` are gone; ``make frozen-folder`` and ``change-folder``
write their views to build/frozen for the checks that compare later releases with them, and
``acceptance-all`` runs on releases 1.7 and 2.2 alone. Their layouts and sign-offs are unchanged.

r79: the release run
--------------------

``make signoff THREADS=8`` in a fresh clone of commit d9c630b with an empty home and build folder,
nothing else running: MAKE SIGNOFF PASS in 7,102 s (1:58:22).

=============================  ==========================================  ======================
configuration                  result                                      r71 (4a6ec3b)
=============================  ==========================================  ======================
saury_ttd (release 1.3)        SIGNOFF PASS, 30 passed                     the same
saury_ttd-lane_tracked (1.4)   SIGNOFF OPEN on its five tb/pending rows    the same
saury_ttd-1250                 SIGNOFF PASS, 31 passed, +20.9 / +10.0 ps   the same
saury_ttd-1250_at_1125         SIGNOFF PASS, 31 passed, +87.9 ps            the same
saury_ttd-compact              SIGNOFF PASS, 31 passed                     the same
saury_ttd-compact_at_1125      SIGNOFF PASS, 31 passed                     the same
=============================  ==========================================  ======================

RELEASE DEFS PASS: the four final DEFs equal those of runs r28, r34 and r64, and the changed copy of
release 1.3's DEF fails alone. Power and drop of the base read 72.62 mW and 0.96% at 1.25 GHz, as in r71.

r80: the trial in the release clone
-----------------------------------

The clone brought to commit 9ae1d4b (the lanes-moved copy's fix, no other change) and ``make
acceptance-all`` run on its folders: ACCEPTANCE ALL PASS in 302 s, all six bad copies failing on each
folder and rate. Its reports equal r78's.


r81: CI
-------

``.ci/run`` with an empty home in a second fresh clone of commit 4e2e3a4, after the release run had
ended: passed in 1,152 s.

What was not run
----------------

The comparison at the pins and the pin trace were not run on the delivered layouts. The port-wire step
is tuned to the SDC's driving cell: a top that drives an input far harder or weaker should time it flat.
