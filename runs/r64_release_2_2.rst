r64 to r77: release 2.2, zero sums kept out of the loops
========================================================

Release 2.2 mends the fit and lays the base (release 1.7) and the derivative (release 2.2) out again from
the mended RTL. THREADS=8 for every layout stage throughout. The machine had been replaced, so every
result was built again.

The fault
---------

With MAG_THRESHOLD at 0 the weak-lane limit, ``(MAG_THRESHOLD - 1) >>> shift``, is -1, so a derotated sum
of zero counts as strong, and nothing tests the adjacent-bin sum that gives the delay. A lane that is up
but silent then measures the CORDIC angle of a zero vector, d = -18183 (about -17.8 samples). A band of one
bin has no adjacent pair, so every lane measures that angle. The locked patched testbench, copied in from
the lock, shows the first case in run fifo_flags on release 1.4's RTL::

    BENCH FAIL: MAG_THRESHOLD 0 with lanes 1 to 3 quiet, whose zero correlation is weak at every
    threshold: STATUS.lane_tracked reads 1111, expected 0001 (test fifo_flags, cycle 34164)

The mend (``eco/zero_vector.patch``) flags a CORDIC output x of 0, which vectoring gives for a zero input
alone: a zero derotated sum clears the lane's over-threshold bit, and a zero adjacent-bin sum loads a new
``delay_zero`` bit that clears ``active``. On the mended RTL the locked patched bench passed 12 of 12 runs
at 0.889 ns, and fifo_flags passed at 0.8 ns too (``make bench-slots``).

The fit's unit testbench, ``tb/fit_tb.sv``, was written from the specification by someone other than the
author of the mend. On release 1.4's RTL it fails 112 checks, all of them in its four zero cases::

    one_bin tracked: 2 times, first update 3 lane_tracked 1111, expected 0000
    zero_lane match_reference: 9 times, first update 1 lane 0 states 3bce0 120a, reference 60620 1044
    zero_pairs tracked: 3 times, first update 1 lane_tracked 1111, expected 1011
    zero_rotated delay_held: 1 times, first update 1 lane 2 delay state moved from 71000 to fffff

Its fifth case, a zero derotated sum with a nonzero adjacent-bin sum (lane 2 nonzero in bins 0 and 1
alone, whose rotated values cancel after the CORDIC's rounding), is the only one that catches a copy of
the mended fit without the derotated-sum term. The reference model's two new tests (a silent lane at
MAG_THRESHOLD 0, a band of one bin) passed on the mended model and failed on the model before it.

r64: the layouts of commit 6d150ad
----------------------------------

Synthesis of the mended RTL gave 66,024 cells and 14,018.8 um2 (release 1.6: 65,799), sign-off's count
66,009. Both layouts ran through the flow with no change of script or setting:

======================  =====================  =====================
flow's final report     base (release 1.7)     derivative (2.2)
======================  =====================  =====================
core_clk setup at SS    +16.4 ps               +10.8 ps
hold at FF              +10.1 ps               +10.2 ps
SLVT cells              0 of 72,581            0 of 72,565
global route overflow   2 tracks               1 track
======================  =====================  =====================

Release 1.6 had needed 10 SLVT cells; the new base needs none, so its LEF loses the SLVT implant
obstructions. ``make grade-checks`` and ``make compact-checks`` passed once bench-slots took the mended
RTL (commit c079d27) and the floorplan check took the utilization miss as listed (commit 77ba34d). The
final DEFs hash 4d158587... (base) and 76a52e01... (derivative), which the Makefile records; releases 1.3
and 1.4 rebuilt equal to r28 and r34.

Starting utilization: the base fills 54.87% of release 1.3's core at the floorplan, the derivative 60.59%
of its own, and release 1.3 53.87%. The floorplan check allows 54% within half a point (the derivative's
plan 60%), so both delivered layouts miss it, the base by 0.37 points beyond the band and the derivative
by 0.09. Neither outline can move: the base's die and pins are the drop-in's, and the derivative's next
depth step (49) gives about 59.4% and a die over its 24,800 um2 goal.

r65 to r69: sign-off in the working build
-----------------------------------------

======  ===========================  ==============================================================
run     configuration                result
======  ===========================  ==============================================================
r65     saury_ttd-1250               30 passed, record failed: wire length 421,043 um against 432,093
r66     saury_ttd-1250_at_1125       the same
r67     saury_ttd-compact            SIGNOFF PASS, 31 passed, against release 2.0's record
r68     saury_ttd-1250               --record --only bench, placement, exceptions, slack, power, size,
                                     constrained, routing: the base's 20 recorded figures renewed
r69     saury_ttd-1250_at_1125       the same
r70     saury_ttd-lane_tracked       --only bench, coverage, mutants, gatesim: fifo_flags fails as above,
                                     and coverage, mutants and the routed netlist's fifo_flags with it,
                                     all under their tb/pending rows
======  ===========================  ==============================================================

The derivative's record stays release 2.0's: its figures moved less than 2%. In r70 the synthesized
netlist of release 1.4 was missing from the working build (``make signoff`` makes it), so that item is
first judged in the release run.

Figures (r65 to r67): setup +20.9 ps at 1.25 GHz and +87.9 ps at 1.125 GHz on the base, +16.9 ps on the
derivative at 1.25 GHz; hold +10.0 and +9.8 ps; power 72.62, 68.25 and 72.18 mW; static drop 0.96%, 0.87%
and 0.55%.

r71: the release run
--------------------

``make signoff THREADS=8`` in a fresh clone of commit 4a6ec3b with an empty home and build folder passed
in 6,049 s. ``.ci/run`` ran in a second fresh clone beside its first 30 minutes and passed in 915 s. Each
sign-off's figures equal those of the working build's run of the same layout::

    signoff-release-1.3: SIGNOFF PASS saury_ttd: 30 passed
    signoff-release-1.4: SIGNOFF OPEN saury_ttd-lane_tracked (not signed off): 27 passed; open: bench,
                         coverage, mutants, gatesim
    signoff-base-1250: SIGNOFF PASS saury_ttd-1250: 31 passed
    signoff-base-1125: SIGNOFF PASS saury_ttd-1250_at_1125: 31 passed
    signoff-compact-1250: SIGNOFF PASS saury_ttd-compact: 31 passed
    signoff-compact-1125: SIGNOFF PASS saury_ttd-compact_at_1125: 31 passed
    build/grade1250/pnr/results/asap7/saury_ttd_1250/eco/6_final.def: sha256 4d158587 as run r64's
    build/compact/pnr/results/asap7/saury_ttd_compact/eco/6_final.def: sha256 76a52e01 as run r64's
    RELEASE DEFS PASS
    MAKE SIGNOFF PASS

Release 1.4's open items are exactly its five rows in tb/pending: run fifo_flags in the bench and in both
gate-level runs, coverage and mutants.

=============================  =================  =================  =================  =================
sign-off (r71)                 base, 1.25 GHz     base, 1.125 GHz    2.2, 1.25 GHz      2.2, 1.125 GHz
=============================  =================  =================  =================  =================
setup at SS, hold at FF        +20.9, +10.0 ps    +87.9, +10.0 ps    +16.9, +9.8 ps     +78.1, +9.8 ps
power on the workload          72.62 mW           68.25 mW           72.18 mW           67.86 mW
release 1.6 / 2.0 (r59)        72.40 mW           68.06 mW           72.76 mW           68.38 mW
static drop, worse rail        0.96%              0.87%              0.55%              0.52%
=============================  =================  =================  =================  =================

r72: the owner's trial
----------------------

``make acceptance-all`` on the working build, whose final DEFs the release run rebuilt: releases 1.3, 1.4
and 2.2 at both rates pass the trial and fail it on all five bad copies, each for its own fault. Release
1.7 fails the model check at one port in both modes at both rates::

    model func  slow   scan_in[14]   425.96   419.64   -6.32   92.1   97.58   5.48   -10/+5  FAIL

The model reads 5.48 ps more hold slack than flat timing, the cause seen on release 2.0 (the port wire held
as a lumped pin capacitance), so its bad copies did not run. Release 2.2's ports, which failed on release
2.0, pass. The check cannot see an error in the SDC, which moves both sessions alike.

r73 to r76: the release bars
----------------------------

``signoff run --release`` on the release clone, three side by side and then the fourth:

======  ===========================  ====================================
run     configuration                result
======  ===========================  ====================================
r73     saury_ttd-1250               SIGNOFF PASS, 31 passed
r74     saury_ttd-1250_at_1125       SIGNOFF PASS, 31 passed
r75     saury_ttd-compact            SIGNOFF PASS, 31 passed
r76     saury_ttd-compact_at_1125    SIGNOFF PASS, 31 passed
======  ===========================  ====================================

What was not run
----------------

The comparison at the pins and the pin trace were not run on the new layouts, as on releases 1.6 and 2.0.
The derivative's full sign-off at 1.125 GHz ran only in the release run.
