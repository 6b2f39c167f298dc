Saury-TTD release history
=========================

This document records each release of the Saury-TTD quadrant slice, newest
first: what changed in it, and how it was built and signed off. The current
release is described in the README and in *Saury-TTD specification*.

SS is 0.63 V and 100 C, and FF is the fast corner. The core is 224.64 x
114.48 um (103.68 um deep in releases 2.0 and 2.2). The macros' views are typical-only, so power, static drop and the
timing of paths through the macros are estimates. The figures of releases
1.0 to 1.2 are in their run records.

Release 2.2 (base 1.7)
----------------------

Release 2.2 mends the fit: a lane whose adjacent-bin sum or derotated sum is
zero is weak at every ``MAG_THRESHOLD`` and for every band, so the zero
vector's angle never reaches a loop. The base (release 1.7) and the compact
derivative (release 2.2) are laid out again from the mended RTL by the same
scripts, settings, pins and outlines, and signed off at both clock rates.
They replace releases 1.6 and 2.0, whose layouts keep the fault, and they
replace releases 1.3 and 1.4 for integration as well. No view of release 1.3
or 1.4 goes to a top. The layouts of releases 1.3 and 1.4 stay only as the
frozen design and its metal-only change, which ``make`` rebuilds and ``make
signoff`` signs off. They are kept because release 1.7's sign-off holds its
die, pins, pin order and outline against release 1.3's routed layout, and
the abstract, pin order and outline checks of the later releases compare
against release 1.3's views. *Saury-TTD specification*, section Releases
1.7 and 2.2, gives the reason and the design.

The fault in the earlier releases: with ``MAG_THRESHOLD`` at 0, a lane that
is released but silent takes part in the fit, measures the zero vector's
angle as its delay (about -17.8 samples) and moves the delay targets of the
live lanes by about 1.2 samples at every update. With a band of one bin every
lane measures that angle and every delay state runs to ``REF_DELAY``. A
``MAG_THRESHOLD`` above 0 and a band of two bins or more avoid these two
cases, but a lane whose every second bin in the band is zero, and whose
correlation is still over the threshold, reaches a loop with a zero
adjacent-bin sum at any threshold. That setting is therefore not offered as
a way to keep using the earlier releases.

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

- ``eco/zero_vector.patch`` on release 1.4's RTL, written by ``make
  mend-src``, is the function of the base and the derivative. ``ID`` stays
  0x5A77_0101.
- The locked patched bench's run ``fifo_flags`` checks ``lane_tracked``
  0001 at a threshold of 0 with three quiet lanes. Release 1.4's sign-off
  lists it and the checks that need it in ``tb/pending``, which is the one
  list of open items.
- The fit's unit testbench (``make fit-bench``, ``fit-bench-test``) and the
  model's tests (``make model-test``) run in CI.
- The hand-off folders are build/handoff/saury_ttd_1_7 and saury_ttd_2_2,
  and there are no others. ``make handoff`` and ``make handoff-base`` are
  removed. ``make frozen-folder`` writes release 1.3's views to
  build/frozen/saury_ttd_1_3 and ``make change-folder`` release 1.4's to
  build/frozen/saury_ttd_1_4, for the checks that compare later releases
  with them. No top reads them.
- ``make acceptance-all`` runs the owner's trial on releases 1.7 and 2.2 at
  both rates only.
- The timing models write each input pin's capacitance as the load that the
  SDC's driving cell, lumped, needs to add the delay it adds through the
  port wire in flat timing. The trial's model check passes at every port of
  both releases at both rates, and a sixth bad copy of the trial, with 4 fF
  more on ``scan_in[14]``, must fail there. The views folder starts empty.
- ``make early`` takes the configuration of the layout it checks, and CI
  places the base at 1.25 GHz and the derivative with their early and
  floorplan checks.
- The floorplan check of the delivered layouts requires their listed
  starting-utilization miss: 54.87% for the base against 54%, 60.59% for the
  derivative against its own 60% and the requirement's 54%.

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

The release run was made at commit 4a6ec3b in a fresh clone with an empty
home and build folder (run record r64). ``make signoff THREADS=8`` passed in
6,049 s (r71): SIGNOFF PASS on release 1.3 and on the base and the
derivative at both rates, SIGNOFF OPEN on release 1.4 on its five listed
rows, and the final DEFs of releases 1.3, 1.4, 1.7 and 2.2 equal to those of
runs r28, r34 and r64. ``--release`` gave SIGNOFF PASS on the base and the
derivative at both rates (r73 to r76). ``.ci/run`` passed in 915 s.

The models and the withdrawal of releases 1.3 and 1.4 came after it, with
no change of layout (run record r77). ``make
signoff THREADS=8`` in a fresh clone of commit d9c630b passed in 7,102 s
(r79) with the same results and the same four final DEFs, and ``make
acceptance-all`` passed on both releases at both rates, with all six bad
copies failing for their own faults (r78).

Release 2.1
-----------

Release 2.1 is a revision of the hand-off, with no change of layout: the
final DEFs of releases 1.3, 1.4, 1.6 and 2.0 rebuild byte for byte, and the
scripts that write the timing models did not change. *Saury-TTD specification*, section
Release 2.1, gives the reason and the figures.

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

- Every hand-off folder and rate holds constraints in the top's terms for
  each mode and corner (``scripts/top_sdc.tcl``): budgets that count from a
  reference register are moved to the clock port by that register's mean
  latency, and the block's derates stay, since the models' clock-to-output
  arcs are written without them.
- The acceptance trial times every port three ways and makes two checks,
  the SDC check (flat timing under the top-level SDC against the block SDC,
  within 1 ps of the expected gain) and the model check (the model against
  flat timing under the same SDC, 5 ps above to 10 ps below). It runs its
  sessions four at a time, and ``make acceptance-test`` makes five bad
  copies. ``make acceptance-all`` covers every folder and rate.
- The reset synchronizers' first register is characterized at its master
  node and the six reset releases join the block's MTBF.
- ``make signoff`` runs each layout's checks in turn and each sign-off on its
  own layout's checks, lets every run finish, compares four final DEFs by
  hash whatever the runs gave, and fails at the end if any part did.
  ``make signoff-memory`` samples the memory of a sign-off's whole process
  tree.
- The design review has rows D1 to D5.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

The release run was made at commit 5c23a00 in a fresh clone with an empty
home and build folder (run record r57). ``make signoff THREADS=8`` ran from
start to end with nothing beside it and passed in 7,839 s (r59): every
layout's checks, SIGNOFF PASS on all six configurations with the figures of
the runs recorded before, and the final DEFs of releases 1.3, 1.4, 1.6 and
2.0 equal by sha256 to those of r28, r34, r39 and r57. ``--release`` gave
SIGNOFF PASS on the base and the derivative at both rates (r60 to r63).
``make acceptance-all`` passed on releases 1.3, 1.4 and 1.6 at both rates,
and the trial failed on each of their five bad copies for its own fault. On
release 2.0 at both rates the model check fails at ``ring_in_data[3]`` and
``scan_in[14]`` by 0.23 and 0.14 ps over its 5 ps hold allowance, from the
port wire, which stays open.

Release 2.0
-----------

Release 2.0 is a compact derivative: release 1.6's synthesized netlist laid
out again by the same scripts in a die of 228.96 x 108.00 um, 10.80 um
shallower than release 1.6's and 9.1% smaller, signed off at 1.25 GHz
(``saury_ttd-compact``) and at 1.125 GHz (``saury_ttd-compact_at_1125``). It is
not a drop-in: the outline and the north pins move, and the south edge is
release 1.6's pin for pin. Release 1.6 stays the drop-in product, and the
final DEFs of releases 1.3, 1.4 and 1.6 rebuild byte for byte. *Saury-TTD
specification*, section Release 2.0, gives the reason and the figures.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

- ``OUTLINE=compact`` selects the derivative's outline and settings, with its
  own build folder (build/compact) and database names, apart from ``GRADE``
  and ``RATE``; it takes the netlist of build/grade1250/synth as it is.
- The floorplan script sizes the fit, channelizer and correlator regions
  together at one density from the tracking section's room, keeps at least
  4 um between lane columns, and can put soft blockages over the north
  band's channels for global placement; the clock tree stage can place the
  correlator's RAM gates beside their tap.
- The ECO stage puts a buffer beside an input port that drives logic
  directly, ahead of the hold repair (``scan_in[8]`` in the derivative).
- New checks: the floorplan check's target from the layout's utilization
  setting, the region report at global placement, a congestion map after
  global route, the abstract compared with release 1.6's outside the
  outline (``scripts/lef_compare.py --outline``), and the hashes of the
  recorded final DEFs after ``make signoff``.
- ``make signoff`` lays everything out at ``THREADS=8`` first and then runs
  six sign-offs, three at a time. ``make grade-checks`` now declares release
  1.3's layout and views, which its MTBF bad input reads, and the SPICE
  summaries, which a fresh build had lacked.
- The design review has rows C1 to C4.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's configurations were signed off in the working build at
commit 06bc863 with ``--record`` (runs r52 and r53), whose figures are in
runs/signoff.csv. The release runs were made in a fresh clone of commit
e0d4cde with an empty home folder (run record r47): ``.ci/run`` passed in
788 s; ``make signoff`` stopped twice on an input that its rules did not
declare (the MTBF step's SPICE summaries and release 1.4's netlist), fixed
in commits ca6c4f4 and f1a1b87 and run again in the same clone. Its layouts
and checks passed, release 1.3's sign-off gave SIGNOFF PASS and the final
DEFs of releases 1.3, 1.4 and 1.6 equal those of runs r28, r34 and r39.
``--release`` gave SIGNOFF PASS with 31 checks passed on the derivative at
1.25 GHz (r55) and at 1.125 GHz (r56), and ``make compact-acceptance`` passed
at both rates. Release 1.4's sign-off and the base's at both rates gave
SIGNOFF PASS again by their own targets after the fixes; run record r47
lists what was and was not repeated.

Release 1.6
-----------

Release 1.6 makes the layout of release 1.5 the one set of base layers for
both clock rates. It is signed off at 1.25 GHz (``saury_ttd-1250``) and at
1.125 GHz (``saury_ttd-1250_at_1125``), with a set of timing views for each
rate. No layout was made and the RTL did not change. *Saury-TTD
specification*, section Release 1.6, gives the reason and the figures.

Changes in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

- The patched bench takes the ring header slot spacing from its periods (9
  core cycles at 0.888889 ns, 10 at 0.8 ns), which closes the five pending
  rows of release 1.5. ``make bench-slots`` replaces ``grade-bench-slots``.
- ``RATE`` sets the periods apart from the build folder. ``make GRADE=1250
  RATE=1125`` makes the base's views, reports and synchronizer slack at
  1.125 GHz in build/grade1250/rate1125, and the layout's stages refuse a rate
  other than their build's.
- signoff/saury_ttd_1250_at_1125.toml signs the base off at 1.125 GHz, with
  goals on the periods and 70 mW.
- ``scripts/mtbf.py`` gives every synchronizer an MTBF, with a bounding
  change rate for the levels, and the block's total against 1,000 years.
  ``make metastability-recovery`` sweeps the reset register's release, which
  cannot be characterized from its output.
- The base's hand-off folder, build/handoff/saury_ttd_1_6, holds the layout's
  views once and a subfolder for each rate, which the acceptance trial reads
  (``HANDOFF_TIMING``). ``make handoff-periods`` checks each rate's SDC.
- ``make signoff`` signs off release 1.3's layout, release 1.4's change and
  the base at both rates.
- The design review has rows B1 to B5, the interface defines ``ID`` as the
  function level, and the README is short, with this document beside it.

Sign-off of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base was signed off in the working build at commit 4c19030 with
``--record``: run r42 (``saury_ttd-1250``) and run r43
(``saury_ttd-1250_at_1125``) each gave SIGNOFF PASS with 30 checks passed
(run record r42). At 1.25 GHz the figures are those of release 1.5. At
1.125 GHz setup is +78.7 ps at SS and hold +9.8 ps at FF, power 68.06 mW and
the static drop 0.79%.

The release runs were made in fresh clones of commit 2ff7850 with an empty
home folder. ``.ci/run`` passed in 1,105 s. ``make signoff`` (run r44, 8,735
s) gave SIGNOFF PASS on release 1.3's layout (30 checks), release 1.4's
change (31) and the base at both rates (31 each, the record check among
them), with every final DEF equal to those of runs r28, r34 and r39.
``--release`` gave SIGNOFF PASS on the base at 1.25 GHz (run r45) and at
1.125 GHz (run r46). ``make acceptance`` passed on release 1.3's and 1.4's
folders and on the base's at both rates, and ``make acceptance-test`` and
``make checks-test`` passed. The hand-off files of the clone equal those of
the working build. Later commits change only documents and run records.

Release 1.5
-----------

Release 1.5 is the 1.25 GHz grade of the block. It has release 1.4's
function (the patched RTL, ``ID`` 0x5A77_0101) at ``core_clk`` 0.800 ns and
``rx_clk`` 1.600 ns, on release 1.3's die, pins, pin order, macro places and
grid. It is built by the same flow with ``GRADE=1250`` in build/grade1250
and signed off with signoff/saury_ttd_1250.toml, under the record name
``saury_ttd-1250``.

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The 1.25 GHz grade is added beside the 1.125 GHz grade of releases 1.3 and
1.4, which ``make`` still rebuilds byte for byte (the final DEFs equal those of
runs r28 and r34).

- The functional constraints take the periods from the environment and
  compute every bound from them. Without the periods they read as before.
  signoff/saury_ttd_1250.toml sets them through its modes' variables, and
  the modes of the 1.125 GHz grade moved to signoff/saury_ttd_modes.toml.
- ``make GRADE=1250 ...`` runs the same flow for the grade in
  build/grade1250. The patched RTL is synthesized at 0.8 ns. SLVT is loaded
  but barred from the repair and swapped in only on failing paths
  (flow/vt_swap.tcl), with leakage recovery after routing. Every
  synchronizer register is LVT, the lane reset synchronizers are placed in
  their lane columns, M2 to M4 keep a 5% routing reserve, and the spare
  reach is measured again after legalization. Each of these is set for the
  grade alone in flow/config.mk.
- New checks:

  - the path classes of a routed database (``make grade-measure``,
    ``grade-classes``)
  - the synchronizers' second-stage slack and MTBF from tau and T0 measured
    in SPICE (``make grade-synchronizers``, ``make metastability``)
  - the bench with the grade's ring slot spacing (``make grade-bench-slots``)
  - the grade's abstract against release 1.3's (``make
    grade-handoff-compare``)

- *Design review* has a section for the grade, Release 1.5: the 1.25 GHz
  grade, with rows G1 to G10. *Saury-TTD specification* has a section The
  1.25 GHz grade, and *Saury-TTD interface* and *Saury-TTD integration
  notes* give the grade's clocks and views.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.5 come from sign-off run r39 (``signoff run
signoff/saury_ttd_1250.toml --record``), recorded at commit 97399be on the
layout that commit bf86cb6 builds, and from the project's own checks on that
layout (``make grade-checks``, commits bf86cb6 to 97399be, which did not
change it). Run record r37 holds the measurement of release 1.4 at the
grade's clocks (r37) and the six layouts that led to the grade (r38).
doc/layout_1250.png shows the grade's placement.

The release runs were made in fresh clones of commit 97399be, with an empty home folder (run record r40):

- ``.ci/run`` passed in 1,006 s.
- ``make signoff`` (run r40, 8,339 s) gave SIGNOFF PASS on release 1.3's
  layout (30 checks) and on release 1.4's change (31 checks), their final
  DEFs those of runs r28 and r34. On the grade it gave SIGNOFF OPEN, with 27
  checks passed (the record check among them) and bench, coverage, mutants
  and gatesim open. The grade's final DEF is that of run r39.
- ``signoff run signoff/saury_ttd_1250.toml --release`` (run r41) gave
  SIGNOFF FAIL on the same four checks, because the release bars allow no
  open item.
- ``make acceptance`` passed on all three hand-off folders, and ``make
  acceptance-test`` and ``make checks-test`` passed.

The hand-off GDS files of the clone and of the working build are the same
files. ``make grade-checks`` writes the grade's hand-off folder,
build/handoff/saury_ttd_1250. Later commits change only documents.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Where the limit of the grade differs from that of the 1.125 GHz grade, the
grade's limit is given.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 12 20

   * - Target
     - Limit
     - Release 1.5 (1.25 GHz)
     - Run
     - Measured by
   * - ``core_clk`` at SS, 5% OCV, extracted
     - 0.800 ns (the grade's)
     - setup +7.5 ps (SS), hold +9.8 ps (FF), both modes
     - r39
     - sign-off ``slack``
   * - paths through the change
     -
     - built into the synthesis, no metal edit
     -
     - ``make change-timing``
   * - uncertainty (setup / hold)
     - 30, 40, 100 / 8 ps
     - as limited
     - r39
     - sign-off ``sdc``
   * - power on the workload, typical corner
     - 74.8 mW (the grade's goal)
     - 72.40 mW at 0.8 ns
     - r39
     - sign-off ``power``
   * - ``core_clk`` insertion, SRAM clock pins and spare flops counted
     - 350 ps
     - 261 ps at SS (registers alone 250 ps)
     - layout of r39
     - scripts/clock_report.tcl
   * - ``core_clk`` skew, SRAM clock pins and spare flops counted
     - 80 ps
     - 56.7 ps at SS (registers alone 45.9 ps)
     - layout of r39
     - scripts/clock_report.tcl
   * - clock slew at a register
     - 60 ps
     - 34.5 ps
     - r39
     - sign-off ``clocks``
   * - lane capture skew, every lane
     - 60 ps at SS and FF
     - at most 2.9 ps (SS), 2.5 ps (FF)
     - layout of r39
     - scripts/lane_skew.tcl
   * - latency, rx edge to beam pin
     - 21 cycles
     - 19 cycles at every lane and phase
     - r39
     - bench FIGURE ``latency_cycles``
   * - beam throughput
     - one sample a cycle
     - 100%
     - r39
     - bench FIGURE ``beam_rate_pct``
   * - steering update
     - every 4,096 cycles
     - 4,096 cycles
     - r39
     - bench FIGURE ``update_interval_cycles``
   * - SLVT share
     - 25% of cells
     - 0.01% (10 of 72,376 cells), LVT 25.8%
     - layout of r39
     - scripts/slvt_share.tcl
   * - static IR drop
     - 2% a rail
     - 0.87% (6.1 mV) on the worse rail
     - r39
     - sign-off ``ir``
   * - die area, pins, macros and grid
     - 27,300 um2, pin order
     - as release 1.3, and the abstract adds whole-die SLVT implant
       obstructions
     - r39, layout of r39
     - sign-off ``goals``, ``make change-outline``
   * - base layers of release 1.3
     - the grade keeps the pins, pin order and outline
     - frozen pins, pin_order and outline pass
     - r39
     - sign-off ``frozen``
   * - spares used and left
     -
     - 1,152 spares in 76 clusters, none used, the farthest logic cell
       16.70 um from a complete full cluster
     - layout of r39
     - ``make change-spare-report``
   * - outputs at every pin
     - those of release 1.3, but ring answers to ``STATUS`` bits 21:18 and
       ``ID`` bit 0
     - not compared (the function is release 1.4's RTL)
     -
     - ``make change-pin-compare``
   * - bench of the change
     - every ``STATUS`` read checks the field
     - 11 of 12 runs pass. ``fifo_flags`` fails on the locked bench's ring
       slot spacing (open) and passes with the grade's.
     - r39, grade-bench-slots
     - sign-off ``bench``, FIGURE ``lane_tracked_checks``
   * - scan
     - the 16 chains of release 1.3
     - 16 chains traced, shift passes through all 16
     - layout of r39
     - ``make change-scan-sim``
   * - four-state run on the routed netlist
     - outputs and the 4 new flops known after core reset
     - RTL and synthesized netlist pass (routed netlist not run)
     - layout of r39
     - ``make change-xcheck``, ``change-xcheck-test``
   * - size
     - about 50,000 cells
     - 65,799 synthesized, 72,376 placed
     - r39
     - sign-off ``size`` and ``placement``
   * - DRC, LVS, routing
     - clean
     - 0 router markers, DRC and LVS pass
     - r39
     - sign-off
   * - coverage
     - 90% lines and branches
     - open, stops on ``fifo_flags``. Release 1.4's figures hold for the
       same RTL and bench.
     - r39
     - sign-off ``coverage``
   * - mutants
     - 26 of 30, 14 of 20
     - open, stops on ``fifo_flags``, as coverage
     - r39
     - sign-off ``mutants``
   * - equivalence
     - routed netlist equal to the RTL
     - equal to the patched RTL and to its synthesis, and our own
       equivalence check equal
     - r39, layout of r39
     - sign-off ``equiv`` and ``rtl``
   * - synchronizer MTBF at SS, streams together
     -
     - 1.0e8 years (LVT)
     - layout of r39
     - ``make grade-synchronizers``

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is closed in timing, in power against its goal and in every
other target of the table above. Its sign-off run r39 ends SIGNOFF OPEN, not
PASS, so the grade is not signed off. The following is closed:

- setup and hold at SS and FF in both modes with the grade's clocks (+7.5 ps
  setup at SS, +9.8 ps hold at FF)
- every port budget, clock slew, electrical limits, crossings and exceptions
- 72.40 mW on the workload against the goal of 74.8 mW
- IR drop 0.87%
- routing, DRC and LVS
- equivalence of the routed netlist with the patched RTL (sign-off's
  ``equiv`` and ``rtl``, and our own equivalence check)
- the frozen pins, pin order and outline of release 1.3
- insertion and skew of every clock tree, and lane capture skew
- 0.01% SLVT
- spares within 16.7 um of every logic cell
- scan shift through all 16 chains, and the four-state runs
- die, pins, macros and grid against release 1.0
- an MTBF of 1.0e8 years for the synchronizers together at SS

These items were open at release 1.5:

- The locked bench copy fails its run ``fifo_flags`` at 0.8 ns. Its reads
  in a commit's cycle assume ring header slots 9 core cycles apart, which
  holds at 0.889 ns only, and at 0.8 ns they are 10 apart. Sign-off's bench,
  coverage, mutants and the gate-level runs of ``fifo_flags`` on both
  netlists stop on that run, so the grade's sign-off is SIGNOFF OPEN with
  those five items in signoff/pending. The bench file is locked, so we list
  the item and go on. In its place, ``make grade-bench-slots`` runs the same
  bench with the spacing of the grade's periods, which passes on the patched
  RTL. The other 11 runs pass on the RTL and both netlists in sign-off, and
  coverage and the mutants of the same RTL and bench are measured in full by
  release 1.4's sign-off at 0.889 ns.
- The grade's abstract adds whole-die obstructions on the SLVT implant
  layers (SLVTN, SLVTP), since it holds SLVT cells and fill. Pins, shapes,
  routing obstructions and pin order are release 1.3's.
- The synchronizers of releases 1.3 and 1.4 are RVT. At 1.125 GHz and SS
  their least MTBF is 0.3 years, and 0.08 years together. The grade's are
  LVT. A threshold voltage is a base layer, so the two earlier releases keep
  theirs, and this is listed for their users.
- The reset synchronizers' recovery metastability is not characterized.
  They release through four stages.
- Everything open for releases 1.3 and 1.4 stands for the grade too, except
  the change's own items (the metal-only change, the spares used by it and
  its pin comparison).

Release 1.4
-----------

Release 1.4 is release 1.3's layout with one change of function, made in
metal and vias alone, which adds ``STATUS`` bits 21:18 (``lane_tracked``)
and makes ``ID`` read 0x5A77_0101. It is commit eec2de2, with the documents
and run records of the commits after it.

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes function in metal alone on the layout of release 1.3.

- ``STATUS`` bits 21:18 (``lane_tracked``) are new. Bit 18 + N is the fit's
  active bit of lane N at the last commit. ``ID`` reads 0x5A77_0101, and its
  bits 7:0 are the metal revision (0x00 for release 1.3). *Saury-TTD
  interface*, section Tracked lanes, gives every case for software.
- eco/rtl.patch adds the four registers beside ``commit_index`` and the read
  terms. ``make change-src`` applies it and the bench patches to copies in
  build/eco/src, and ``make change-synth`` resynthesizes the patched RTL.
  rtl/ and the locked tb/ do not change.
- eco/lane_tracked.edits maps the change by hand onto 26 spares (four field
  flops on the fit's gated clock, their load and hold terms, and the read
  terms in ``csr``). ``make change-layout`` runs the metal-only stage with
  it, and signoff/saury_ttd_lane_tracked.toml signs the variant off.
- New checks:

  - the timing of every touched net at SS and FF
  - the four-state run on the routed netlist
  - the comparison at the pins with every difference listed
  - the locked bench failing on the ID
  - the spare report on a variant (used spares by change, what is left)
  - the hand-off compared with release 1.3's

- The metal-only stage puts back the dont_touch marks that the DEF loses,
  and the hand-off GDS goes without date stamps, so that a rebuild from one
  commit gives the same file.
- *Design review* has a section for this change, Release 1.4:
  STATUS.lane_tracked in metal alone, with rows R14-1 to R14-9.
  *Saury-TTD specification* has a section STATUS.lane_tracked in metal
  alone.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The RTL in rtl/, the locked testbench and the flow are those of release
1.3, so ``make`` rebuilds release 1.3's layout, and the change is a set of
patches and an edit list in eco/. The change is made on release 1.3's routed
database with 26 of its spares.

The figures of release 1.4 come from sign-off run r34 (``signoff run
signoff/saury_ttd_lane_tracked.toml --record`` at commit 07af3c3, on the
variant that the edit list of commit 96b63c1 made) and from the project's
own checks on the same variant (``make change-checks``, commits 96b63c1 to
8b030e4, which did not change the variant). Run r34 signed off the variant
with its own configuration: the patched RTL and bench, the resynthesized
netlist, and the base layers, pins, pin order and outline frozen against
release 1.3. It gave SIGNOFF PASS with 31 checks passed (antenna, rebuilt
and levels not applicable) and recorded its figures under
``saury_ttd-lane_tracked``. The run before it, r33, failed only the record
check, because the variant then carried release 1.3's name and its
resynthesized netlist's cell count was held to that of release 1.3. Release
1.3's layout is signed off as before.

The project's own checks passed on the variant:

- the timing of every touched net at SS and FF
- the spare report with its bad inputs
- the clock and lane skew reports against release 1.3's
- the comparison at the pins with a planted difference
- the locked bench failing on the ID alone
- the patched bench failing on two faulty RTL copies
- the four-state run with its planted fault
- the scan shift through the chains of release 1.3
- die, pins, macros and grid against release 1.0
- the hand-off compared with release 1.3's

The release runs were made in a fresh clone of commit eec2de2, with an empty home folder (run record r35):

- ``.ci/run`` passed in 893 s.
- ``make signoff`` rebuilt release 1.3's layout (its final DEF that of run
  r28) and gave SIGNOFF PASS on it (30 checks). It then made the change (its
  final DEF that of run r34) and gave SIGNOFF PASS on it with the lock and
  record checks (31 checks, run r35, 5,187 s in all).
- ``signoff run signoff/saury_ttd_lane_tracked.toml --release`` gave SIGNOFF
  PASS with 31 checks passed (run r36, 1,537 s).
- ``make acceptance`` and ``acceptance-test`` passed on the clone's hand-off
  folder, and ``make checks-test`` passed in the clone.

At release 1.4 signoff/pending was empty. The hand-off GDS of the clone and
that of the working build are the same file (sha256 e0c71158...), while the
flow's own GDS differs between them in its date stamps. Later commits change
only documents.

At release 1.4, ``make handoff`` wrote the hand-off folder of release 1.4
(build/handoff/saury_ttd, with the files listed in section Release 1.0)
from the variant. The GDS, netlist, parasitics and timing models are
rebuilt. The LEF, pin order, SDC and lane capture skew report are those of
release 1.3, which ``make change-handoff-compare`` checks (the LEF by
content, since its writer lists the supply pins in another order). The GDS
is written without the date stamps of its headers. doc/layout.png shows
release 1.4's layout with the spares that the change took. Release 1.3 stays
buildable from commit 482ed69, and later commits wrote its folder with
``make handoff-base``. From release 2.2, ``make frozen-folder`` and ``make
change-folder`` write the views of releases 1.3 and 1.4 to build/frozen
instead, where no top reads them.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 12 20

   * - Target
     - Limit
     - Release 1.4
     - Run
     - Measured by
   * - ``core_clk`` at SS, 5% OCV, extracted
     - 0.889 ns
     - setup slack +25.3 ps (SS), hold slack +8.0 ps (FF), both modes
     - r34
     - sign-off ``slack``
   * - paths through the change
     -
     - setup +41.2 ps (SS), hold +32.1 ps (FF) through every touched net,
       no hold buffer
     - layout of r34
     - ``make change-timing``
   * - uncertainty (setup / hold)
     - 30, 40, 100 / 8 ps
     - as limited
     - r34
     - sign-off ``sdc``
   * - power on the workload, typical corner
     - 70 mW
     - 66.4 mW
     - r34
     - sign-off ``power``
   * - ``core_clk`` insertion, SRAM clock pins and spare flops counted
     - 350 ps
     - 261 ps at SS (registers alone 250 ps)
     - layout of r34
     - scripts/clock_report.tcl
   * - ``core_clk`` skew, SRAM clock pins and spare flops counted
     - 80 ps
     - 49 ps at SS (registers alone 38.5 ps)
     - layout of r34
     - scripts/clock_report.tcl
   * - clock slew at a register
     - 60 ps
     - 33.6 ps
     - r34
     - sign-off ``clocks``
   * - lane capture skew, every lane
     - 60 ps at SS and FF
     - at most 2.1 ps (SS), 1.6 ps (FF), the report identical to release
       1.3's
     - layout of r34
     - scripts/lane_skew.tcl
   * - latency, rx edge to beam pin
     - 21 cycles
     - 19 cycles at every lane and phase
     - r34
     - bench FIGURE ``latency_cycles``
   * - beam throughput
     - one sample a cycle
     - 100%
     - r34
     - bench FIGURE ``beam_rate_pct``
   * - steering update
     - every 4,096 cycles
     - 4,096 cycles
     - r34
     - bench FIGURE ``update_interval_cycles``
   * - SLVT share
     - 25% of cells
     - 0% (release 1.3's cells, by the frozen check, and the report run
       once on the variant by hand)
     - layout of r34
     - scripts/slvt_share.tcl
   * - static IR drop
     - 2% a rail
     - 0.55% (3.8 mV) on the worse rail
     - r34
     - sign-off ``ir``
   * - die area, pins, macros and grid
     - 27,300 um2, pin order
     - 27,200 um2 (228.96 x 118.80 um), pins, macros and grid as release
       1.0
     - r34, layout of r34
     - sign-off ``goals``, ``make change-outline``
   * - base layers of release 1.3
     - kept exactly
     - frozen base_layers, pins, pin_order and outline pass. Cells added,
       removed, resized or moved: 0.
     - r34
     - sign-off ``frozen``
   * - nets rerouted
     - the change's
     - 55 touched nets and 3 untouched nets beside them. No clock net, strap
       or cell moved.
     - layout of r34
     - ``make change-layout`` (metal_compare.py)
   * - spares used and left
     -
     - 26 used (4 ``SDFHx1``, 22 gates in 7 clusters), 1,110 left, with 60
       of 67 full clusters and all 8 small ones complete. The farthest
       logic cell is 32.27 um from a complete full cluster and 17.03 um
       from one placed whole.
     - layout of r34
     - ``make change-spare-report``
   * - outputs at every pin
     - those of release 1.3, but ring answers to ``STATUS`` bits 21:18 and
       ``ID`` bit 0
     - so in all 12 runs, on the changed RTL and on the variant's netlist.
       158 answers differ (134 to ``ID`` reads in bit 0, 23 to ``STATUS``
       reads in bits 21:18, one write to ``ID`` echoed), and there is no
       other difference.
     - commit 8170396
     - ``make change-pin-compare``
   * - the locked bench on the change
     - fails on the ID
     - 48 errors in 12 runs, every one on the ID. ``reset_core`` stops at
       its limit of 30.
     - commit 8170396
     - ``make change-locked-bench``
   * - bench of the change
     - every ``STATUS`` read checks the field
     - 4 runs compare it, 7 to 37 reads a run, and all 12 runs pass
     - r34
     - sign-off ``bench``, FIGURE ``lane_tracked_checks``
   * - scan
     - the 16 chains of release 1.3
     - the same chains traced, and shift passes through all 16. The 4 field
       flops are off the chains (4 of 13,264 flops).
     - layout of r34
     - ``make change-scan-sim``
   * - four-state run on the routed netlist
     - outputs and the 4 new flops known after core reset
     - passes, and a copy of the edit list with one reset term left off
       fails it on that flop
     - layout of r34
     - ``make change-xcheck``, ``change-xcheck-test``
   * - size
     - about 50,000 cells
     - 65,537 synthesized (the patched RTL, resynthesized), 69,855 placed,
       as release 1.3
     - r34
     - sign-off ``size`` and ``placement``
   * - DRC, LVS, routing
     - clean
     - 0 router markers, DRC and LVS pass
     - r34
     - sign-off
   * - coverage
     - 90% lines and branches
     - 100% lines, 99.8% branches of the patched RTL
     - r34
     - sign-off ``coverage``
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20 on the patched RTL, with the same five survivors
       and none on the new lines
     - r34
     - sign-off ``mutants``
   * - equivalence
     - routed netlist equal to the RTL
     - equal to the patched RTL and to its synthesis
     - r34
     - sign-off ``equiv`` and ``rtl``
   * - synchronizer MTBF at SS, streams together
     -
     - 0.08 years (RVT)
     - layout of r34
     - ``make grade-synchronizers``

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

These items were open at release 1.4 and still stood at release 1.5, and
the documents record them:

- The field is seen at the pins of the locked bench only in run
  ``reset_rx`` (23 answers). The bench's copy checks it in four runs, and
  the third freeze case (``freeze`` set once the fit has started) is
  covered by its prediction, not by a case of its own (*Saury-TTD
  interface*, section Tracked lanes). The bench assumes
  that its noise and source streams are over ``MAG_THRESHOLD`` up to 0x100,
  and the boundary at the threshold is not tested.
- The comparison at the pins runs the variant's netlist in the four-state
  simulator against the locked bench on release 1.3's RTL in that
  simulator. This is a second reference beside the Verilator one of the RTL
  comparison, since the two simulators draw different stimulus.
  ``rx_data`` enters the comparison only as a checksum every 1,024 cycles,
  and the netlist runs are zero-delay.
- The four-state run on the variant shows the four new flops known after
  core reset. With one commit in its 4,600 cycles and 0000 after reset, it
  does not show that they load the right value (the equivalence and the
  bench do).
- The project's own equivalence check of the variant against the patched
  RTL (``make change-equivalence``, and the same on the edit step's
  database) ends undecided (exit 2) after about 20 minutes. About 200
  registers of the patched RTL, most of them unnamed, find no partner in
  release 1.3's netlist. It is a listed miss outside ``make signoff``, and
  sign-off's ``equiv`` and ``rtl`` checks prove the variant.
- The four field flops are outside scan test (4 of 13,264 flops), and so
  are the load and hold terms in front of them.
- The gate-level mapping reads nets that synthesis named in release 1.3's
  netlist. The equivalence of the variant with the patched RTL is what
  shows that each is the term the edit list says.
- After the change, the farthest logic cell is 32.27 um from a complete
  full cluster (17.03 um in release 1.3), in lane 2 beside ``csr``. The next
  change there takes cells from clusters that gave some up.
- The open items of release 1.3 stand unchanged, and section Open items of
  release 1.3 gives each in full. The channels between macros are not in
  every respect at or below release 1.2. The nearest free-running
  ``core_clk`` spare flop is about 116 um from the fit. The top-level owner
  has not yet accepted the hand-off views (our own run of the owner's trial
  passes). The size is above the planned 50,000 cells. The macros' views
  are typical-only. A forced crossing phase at the word toggle can still
  move by one cycle. The Liberty models read more slack than flat timing at
  ``frame_strobe`` and ``scan_in``. No check holds the tracking units in
  their places. Five mutants survive that change no output, and the locked
  testbench's known weaknesses stand.

Release 1.3
-----------

Release 1.3 is the block's preparation for a change in metal alone. The
RTL, the testbench, the function, the outline, the pins, the macro places
and the grid are those of release 1.2. Release 1.3 is commit 482ed69,
tagged v1.3.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

- 75 spare clusters are placed in the base layers (67 full, 8 small at the
  channels' north ends), with 1,278 cells and 164.1 um2. flow/spares.tcl
  makes them after placement repair in free sites, with every input tied
  and the gates dont_touch. The 142 spare flops are clocked on their own
  domains' trees (``core_clk``, ``ring_clk``, each lane's write-side branch)
  and are on no scan chain.
- ``make metal-change`` makes a metal-only change from an edit list on the
  release's routed database, in a folder of its own. It takes spares by
  query, routes the touched nets with the clock nets held as special wires,
  and writes the database, DEF, GDS and netlist of a variant.
  signoff/saury_ttd_metal.toml signs a variant off in full with a frozen
  section, and ``make metal-checks`` runs the clock and lane skew reports on
  it.
- New checks and reports:

  - the spare report with two bad inputs
  - spare flops in the clock report
  - the scan check and scan trace refusing a spare in a chain or on the scan
    enable
  - the stage's refusal tests

- The block was laid out again on the frozen outline. The power rose by
  0.16 mW and the hold buffers at the macro inputs fell from 375 to 361.
- *Design review* has a section for this change, Release 1.3: spare cells
  and metal-only changes, with rows M1 to M9. *Saury-TTD specification* has
  a section Spare cells and metal-only changes, with notes in its sections
  Floorplan, Clock trees, and Power and cells.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 come from sign-off run r28 at commit a26a4b9,
and every later commit rebuilds its layout unchanged.

The release runs were made in a fresh clone, with an empty
home folder (run record r30):

- ``.ci/run`` passed in 783 s.
- ``make signoff`` rebuilt everything and gave SIGNOFF PASS with the lock
  and record checks (run r30, 2,037 s). The rebuilt layout is that of run
  r28, its final DEF byte for byte.
- ``signoff run signoff/saury_ttd.toml --release`` gave SIGNOFF PASS with 30
  checks passed (run r31, 1,300 s).
- ``make acceptance`` and ``acceptance-test`` passed on the clone's hand-off
  folder, and ``make checks-test`` passed in the clone, the metal-only
  stage's refusal tests among them.

The hand-off folder holds the same files as in release 1.0 (section Release
1.0), rebuilt from the new layout. The GDS, netlist, parasitics and timing
models changed, and the LEF's pins, outline and straps did not. At release
1.3, doc/layout.png showed the layout of release 1.3 with its spare cells.
The metal-only rehearsal's variant (run r29) is not released.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

All figures are from run r28 and its layout.

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - Target
     - Limit
     - Release 1.3
     - Measured by
   * - ``core_clk`` at SS, 5% OCV, extracted
     - 0.889 ns
     - setup +25.3 ps at SS, hold +8.1 ps at FF
     - sign-off ``slack``
   * - uncertainty (setup / hold)
     - 30, 40, 100 / 8 ps
     - as limited
     - sign-off ``sdc``
   * - power on the workload, typical corner
     - 70 mW
     - 66.4 mW
     - sign-off ``power``
   * - ``core_clk`` insertion, SRAM clock pins and spare flops counted
     - 350 ps
     - 261 ps at SS (registers alone 250 ps)
     - scripts/clock_report.tcl
   * - ``core_clk`` skew, SRAM clock pins and spare flops counted
     - 80 ps
     - 49 ps at SS (registers alone 38.6 ps)
     - scripts/clock_report.tcl
   * - clock slew at a register
     - 60 ps
     - 33.6 ps
     - sign-off ``clocks``
   * - lane capture skew, every lane
     - 60 ps at SS and FF
     - at most 2.1 ps (SS), 1.6 ps (FF)
     - scripts/lane_skew.tcl
   * - latency, rx edge to beam pin
     - 21 cycles
     - 19 cycles
     - bench FIGURE ``latency_cycles``
   * - beam throughput
     - one sample a cycle
     - 100%
     - bench FIGURE ``beam_rate_pct``
   * - steering update
     - every 4,096 cycles
     - 4,096 cycles
     - bench FIGURE ``update_interval_cycles``
   * - SLVT share
     - 25% of cells
     - 0%
     - scripts/slvt_share.tcl
   * - static IR drop
     - 2% a rail
     - 0.55% and 0.51% on the two rails
     - sign-off ``ir``
   * - die area, pins, macros and grid
     - 27,300 um2, pin order
     - 27,200 um2 (228.96 x 118.80 um), pins, macros and grid as release
       1.0
     - sign-off ``goals``, ``make change-outline``
   * - spares used and left
     -
     - 1,136 free, the farthest logic cell 17.03 um from a complete full
       cluster
     - ``make change-spare-report``
   * - scan
     - 16 chains
     - 16 chains
     - ``make change-scan-sim``
   * - four-state run on the routed netlist
     - outputs known after core reset
     - not run on the routed netlist
     - ``make change-xcheck``, ``change-xcheck-test``
   * - size
     - about 50,000 cells
     - 63,310 synthesized, 69,855 placed
     - sign-off ``size`` and ``placement``
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off
   * - coverage
     - 90% lines and branches
     - 100%, 99.8%
     - sign-off ``coverage``
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20, with the same five survivors as release 1.4
     - sign-off ``mutants``
   * - equivalence
     - routed netlist equal to the RTL
     - equal
     - sign-off ``equiv`` and ``rtl``
   * - synchronizer MTBF at SS, streams together
     -
     - 0.08 years (RVT)
     - ``make grade-synchronizers``

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

These items were open at release 1.3 and stood unchanged at release 1.5.
The documents record them.

- The channels between macros are not in every respect at or below release
  1.2 (layout of r28 against release 1.2's layout rebuilt from its commit,
  *Saury-TTD specification*, section Floorplan). Weighted by channel area,
  their wire is lower on every layer but M5 (14.52% of its tracks against
  14.36%). Single layers of single channels are up to 1.4 points higher (M7
  over the 4 um gap between steering table 0 and snapshot 1, M5 between
  correlator RAMs 1 and 2), and the most used layer of any channel is at
  34.1% against 33.8%. The hold buffers, 361 against 375 in all, are 2 and
  5 more in the channels beside correlator RAM 0 and between RAMs 1 and 2.
  The small clusters' own wires are short, and the rest moves with the
  router's choices over layouts that differ in their trees. Of the five
  layouts of this release (run record r27), the last is the best that also
  passes sign-off. Layouts 1 and 2 were not measured on channel wire.
- From the fit's registers the nearest free-running ``core_clk`` spare flop
  is about 116 um away, because the tracking section's spare flops hang
  behind their units' clock gates. A change there that needs a free-running
  flop takes one from the control or beam adder area, or a gated one.
- The top-level owner has not yet accepted the hand-off views. Our own run
  of the owner's trial (``make acceptance``) passes on the views of release
  1.3.
- The size is above the planned 50,000 cells (63,310 synthesized, 69,855
  placed) at the smallest accepted tap count. The fit's pipelined CORDIC
  and adjacent-bin multiplier (about 19,000 cells) and the channelizer
  (about 10,600) carry most of it, as *Saury-TTD specification*, section
  Sizing, explains.
- The macros' timing views are typical-only, so their paths, power and drop
  are estimates. The power figure counts 27 mW of fixed per-macro estimates
  that no design change moves.
- A forced crossing phase (``RX_PHASE``) restores the calibrated latency
  after an rx reset, but a forced sampler that itself sits at the word
  toggle can still move by one cycle. Zero-delay simulation cannot show
  this. After a core reset, software restores ``RX_PHASE`` and pulses the
  lane's rx reset.
- The Liberty models read more slack than flat timing at ``frame_strobe``
  and ``scan_in``, within the trial's tolerance. *Saury-TTD integration
  notes* say so.
- No check holds the tracking units in their places. The layout picture
  shows them.
- Five mutants of the sign-off's draw survive (12, 14, 91, 99 and 103).
  Each changes no output, for the reason given in *Saury-TTD
  specification*, section Verification, so no run can catch it. They were
  not proved by a tool. The sign-off's proof did not decide them, and the
  arguments rest on the RTL and on invariants that every run asserts.
- The testbench is locked from release 1.2 on, so its known weaknesses
  stay:

  - no run resets the ring during a lane's FIFO release
  - ``ring_csr`` reads every table entry but checks only the answer type
  - the rx-reset hold checks with several lanes held are thin
  - the core reset sweep holds the reset until the response is complete, so
    the shortest reset is used only at later offsets
  - Verilator and the four-state simulator draw different random stimulus
    from one seed

Release 1.2
-----------

Release 1.2 is the block's first power recovery. The testbench, the outline
and the pins are unchanged. Release 1.2 is commit f20ceb3, tagged v1.2.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Every RAM wrapper gates its own macro clock with its access enable
  (``ce``, or ``re`` and ``we`` for the register files). The gate is closed
  in core reset and open in scan shift, and there are 21 new clock gates.
  This is an RTL change after the freeze, made for the power report of
  release 1.0 (*Saury-TTD specification*, section RTL freeze).
- The flow holds the RAM gates off the clock tree, places each beside its
  macro pin, sizes it by query (``ICGx4``) and taps it where the pin lands
  at the latency of its launching registers. The macro pins now count as
  ``core_clk`` sinks, and the clock report gives each pin against its
  launching registers.
- The block was laid out again on the frozen outline. Hold buffers at the
  macro inputs fell from 1,118 to 375. The channels between macros hold no
  more cells than before, and their routed wire stays under 34% of any
  layer's tracks.
- New checks:

  - the four-state run watches the RAM gates and two planted faults in them
  - the pins, macros and grid are compared with release 1.0
  - the outputs at every pin are compared with release 1.1 in all twelve
    runs
  - the RAM accesses are counted on the workload
  - the routed netlist is proved equal to the RTL

- *Design review* has a section for this change, Release 1.2: clock gates
  at the RAMs, with rows P1 and P2. *Saury-TTD specification* gives the RAM
  gates (section Clock trees), and the power budget from each RAM's access
  count with the sign-off's figures before and after (section Power and
  cells).

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The release runs were made in a fresh clone with an empty home folder (run
record r25):

- ``.ci/run`` passed in 783 s.
- ``make signoff`` rebuilt everything and gave SIGNOFF PASS with the record
  check (run r25, 2,034 s). The rebuilt layout equals that of run r23.
- ``signoff run signoff/saury_ttd.toml --release`` gave SIGNOFF PASS with
  30 checks passed, the lock included (run r26, 1,161 s).
- ``make acceptance`` and ``acceptance-test`` passed on the clone's hand-off
  folder, and so did ``make checks-test``.

The hand-off folder holds the same files as in release 1.0 (section Release
1.0), rebuilt from the new layout. The timing models, netlist, parasitics
and GDS changed, and the LEF's pins, outline and straps did not. The layout
picture of release 1.2 is doc/layout.png in that commit.

Release 1.1
-----------

Release 1.1 changes the testbench and the documents, not the RTL or the
layout. Release 1.1 is commit e737e73, tagged v1.1.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Each reset now also comes while a ring access waits for its answer, at
  the table write, in a capture and in a lane release, with an access in the
  first cycle after it (runs ``reset_core`` and ``reset_rx``). A ring reset
  comes after the core has taken a write (``reset_ring``).
- ``strobe_phase`` reads the previous table entry after every commit under a
  strobe burst, which catches mutant 109, and ``reset_rx`` checks that a
  lane's word moves again at the third commit after its release.
- The frame monitor samples on the rising edge of ``ring_clk``. This removed
  a race in the testbench that made ``reset_ring`` end nine cycles apart in
  the two simulators.
- *Saury-TTD specification* gives the fit's duration as built (12B + 96
  cycles, done at sched 3640 with the reset band) and states exactly how
  long a lane is held after its release. It has a new section Verification
  with the runs, a table for each reset and the argument for each surviving
  mutant.

No run found a fault in the RTL, so no functional ECO was needed and the
layout of release 1.0 stands. Run record r20 has the details.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The release runs were made in a fresh clone with an empty home folder (run
record r21):

- ``.ci/run`` passed in 790 s.
- ``make signoff`` rebuilt everything and gave SIGNOFF PASS with the record
  check (run r21, 1,814 s).
- ``signoff run signoff/saury_ttd.toml --release`` gave SIGNOFF PASS (run
  r22, 1,352 s).
- ``make acceptance`` passed on the clone's hand-off folder.

The hand-off folder and the layout picture are those of release 1.0
(section Release 1.0), which builds from its own commit.

Release 1.0
-----------

Release 1.0 is commit 95853f2, tagged v1.0. The release runs were made in a
fresh clone with an empty home folder (run record r18):

- ``.ci/run`` passed in 923 s.
- ``make signoff`` rebuilt everything and gave SIGNOFF PASS with the record
  check (run r18, 1,996 s).
- ``signoff run signoff/saury_ttd.toml --release`` gave SIGNOFF PASS (run
  r19, 1,504 s).
- ``make acceptance`` passed on the clone's hand-off folder (run record
  a01).

``make handoff`` wrote the hand-off folder, build/handoff/saury_ttd. It
contained these files:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``saury_ttd.gds``
     - layout, merged with the standard cells, with the 15 macros as empty
       cells
   * - ``saury_ttd.lef``
     - abstract, signal pins on M5, supply straps on M7
   * - ``saury_ttd.v``
     - netlist with scan, without fill and taps
   * - ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``
     - parasitics at SS and FF
   * - ``saury_ttd_func_slow.lib``, ``saury_ttd_func_fast.lib``
     - timing model, functional mode, SS and FF
   * - ``saury_ttd_shift_slow.lib``, ``saury_ttd_shift_fast.lib``
     - timing model, scan shift mode, SS and FF
   * - ``saury_ttd_func.sdc``, ``saury_ttd_shift.sdc``
     - constraints of both modes, written flat
   * - ``saury_ttd_pin_order.txt``
     - side, group and order of every pin
   * - ``saury_ttd_lane_capture_skew.rpt``
     - lane capture skew of every lane at SS and FF

At release 1.5 the top-level owner had not yet accepted these views.
*Saury-TTD integration notes* tell the owner what the top must do.

Power by group
--------------

The power groups below are in mW at the typical corner, from sign-off's
power report. Release 1.4 adds 0.002 mW to release 1.3's total (66.396
against 66.394 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.0 (r17)
     - Release 1.2 (r23)
     - Release 1.3 (r28)
   * - macros, with the fixed 2.0 or 1.5 mW a macro
     - 69.0
     - 36.4
     - 36.4
   * - sequential
     - 16.1
     - 15.9
     - 16.1
   * - combinational
     - 9.4
     - 9.3
     - 9.2
   * - clock tree and clock gates
     - 5.1
     - 4.6
     - 4.6
   * - total
     - 99.5
     - 66.2
     - 66.4
