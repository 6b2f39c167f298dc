# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk (1.125 GHz), each lane is steered by an integer delay, a Farrow fractional delay and a complex
weight, and a beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path
snapshots the lanes and the beam, channelizes them into 64 bins, correlates every lane against the beam
and fits a new delay and phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM
macros and signed off at SS, 0.63 V, 100 C. Release 1.5 is a second grade of the same block at 1.25 GHz
(core_clk 0.800 ns), with release 1.4's function on the same pins and outline.

![Placement of the routed block of release 1.4: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey, spare cells in black with a black square round each of the 75 spare clusters, and the 26 spares that release 1.4's change took in red, with a red square round their 7 clusters](doc/layout.png)

## Targets and results

Release 1.5 is the 1.25 GHz grade: release 1.4's function built by the same flow with `GRADE=1250` at
core_clk 0.800 ns and rx_clk 1.600 ns, on release 1.3's pins, pin order and outline. Its figures come from
sign-off run r39 (`signoff run signoff/saury_ttd_1250.toml --record`, recorded at commit 97399be, on the
layout that commit bf86cb6 builds) and the project's own checks on that layout (`make grade-checks`,
commits bf86cb6 to 97399be, which did not change it). Release 1.4 is release 1.3's layout with one change of function made in metal and vias alone: STATUS bits
21:18 (lane_tracked) and ID 0x5A77_0101. Its figures come from sign-off run r34 (`signoff run
signoff/saury_ttd_lane_tracked.toml --record` at commit 07af3c3 on the variant that the edit list of
commit 96b63c1 made) and the project's own checks on the same variant (`make change-checks`, commits
96b63c1 to 8b030e4, which did not change the variant). Release 1.3's figures (run r28,
commit a26a4b9, its layout rebuilt unchanged by every later commit) stand beside them; those of releases
1.0 to 1.2 are in the run records. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | release 1.5 (1.25 GHz) | run | release 1.4 | run | release 1.3 | measured by |
|---|---|---|---|---|---|---|---|
| core_clk at SS, 5% OCV, extracted | 0.889 ns; grade 0.800 ns | setup +7.5 ps (SS), hold +9.8 ps (FF), both modes | r39 | setup slack +25.3 ps (SS), hold slack +8.0 ps (FF), both modes | r34 | +25.3 ps, +8.1 ps | sign-off slack |
| paths through the change |  | built into the synthesis, no metal edit | - | setup +41.2 ps (SS), hold +32.1 ps (FF) through every touched net, no hold buffer | layout of r34 |  | make change-timing |
| uncertainty (setup / hold) | 30, 40, 100 / 8 ps | as limited | r39 | as limited | r34 | as limited | sign-off sdc |
| power on the workload, typical corner | 70 mW; grade 74.8 mW | 72.40 mW at 0.8 ns | r39 | 66.4 mW | r34 | 66.4 mW | sign-off power |
| core_clk insertion, SRAM clock pins and spare flops counted | 350 ps | 261 ps at SS (registers alone 250 ps) | layout of r39 | 261 ps at SS (registers alone 250 ps) | layout of r34 | 261 ps (250 ps) | scripts/clock_report.tcl |
| core_clk skew, SRAM clock pins and spare flops counted | 80 ps | 56.7 ps at SS (registers alone 45.9 ps) | layout of r39 | 49 ps at SS (registers alone 38.5 ps) | layout of r34 | 49 ps (38.6 ps) | scripts/clock_report.tcl |
| clock slew at a register | 60 ps | 34.5 ps | r39 | 33.6 ps | r34 | 33.6 ps | sign-off clocks |
| lane capture skew, every lane | 60 ps at SS and FF | at most 2.9 ps (SS), 2.5 ps (FF) | layout of r39 | at most 2.1 ps (SS), 1.6 ps (FF), the report identical to release 1.3's | layout of r34 | 2.1 ps, 1.6 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles at every lane and phase | r39 | 19 cycles at every lane and phase | r34 | 19 cycles | bench FIGURE latency_cycles |
| beam throughput | one sample a cycle | 100% | r39 | 100% | r34 | 100% | bench FIGURE beam_rate_pct |
| steering update | every 4,096 cycles | 4,096 cycles | r39 | 4,096 cycles | r34 | 4,096 cycles | bench FIGURE update_interval_cycles |
| SLVT share | 25% of cells | 0.01% (10 of 72,376 cells); LVT 25.8% | layout of r39 | 0% (release 1.3's cells, by the frozen check; the report run once on the variant by hand) | layout of r34 | 0% | scripts/slvt_share.tcl |
| static IR drop | 2% a rail | 0.87% (6.1 mV), the worse rail | r39 | 0.55% (3.8 mV), the worse rail | r34 | 0.55%, 0.51% | sign-off ir |
| die area, pins, macros and grid | 27,300 um2, pin order | as release 1.3; the abstract adds whole-die SLVT implant obstructions | r39, layout of r39 | 27,200 um2 (228.96 x 118.80 um), pins, macros and grid as release 1.0 | r34, layout of r34 | same | sign-off goals, make change-outline |
| base layers of release 1.3 | kept exactly; grade: pins, pin order, outline | frozen pins, pin_order and outline pass | r39 | frozen base_layers, pins, pin_order and outline pass; cells added, removed, resized, moved 0 | r34 |  | sign-off frozen |
| nets rerouted | the change's | - | - | 55 touched nets and 3 untouched nets beside them; no clock net, strap or cell moved | layout of r34 |  | make change-layout (metal_compare.py) |
| spares used and left |  | 1,152 spares in 76 clusters, none used; farthest logic cell 16.70 um from a complete full cluster | layout of r39 | 26 used (4 SDFHx1, 22 gates in 7 clusters); 1,110 left, 60 of 67 full clusters and all 8 small ones complete; farthest logic cell 32.27 um from a complete full cluster, 17.03 um from one placed whole | layout of r34 | 1,136 free, 17.03 um | make change-spare-report |
| outputs at every pin | those of release 1.3, but ring answers to STATUS bits 21:18 and ID bit 0 | not compared (the function is release 1.4's RTL) | - | so in all 12 runs, on the changed RTL and on the variant's netlist: 158 answers differ, 134 to ID reads in bit 0, 23 to STATUS reads in bits 21:18, one write to ID echoed; no other difference | commit 8170396 |  | make change-pin-compare |
| the locked bench on the change | fails on the ID | - | - | 48 errors in 12 runs, every one on the ID; reset_core stops at its limit of 30 | commit 8170396 |  | make change-locked-bench |
| bench of the change | every STATUS read checks the field | 11 of 12 runs pass; fifo_flags fails on the locked bench's ring slot spacing (open), passes with the grade's | r39, grade-bench-slots | 4 runs compare it, 7 to 37 reads a run; all 12 runs pass | r34 |  | sign-off bench, FIGURE lane_tracked_checks |
| scan | the 16 chains of release 1.3 | 16 chains traced, shift passes through all 16 | layout of r39 | the same chains traced; shift passes through all 16; the 4 field flops are off the chains (4 of 13,264 flops) | layout of r34 | 16 chains | make change-scan-sim |
| four-state run on the routed netlist | outputs and the 4 new flops known after core reset | RTL and synthesized netlist pass (routed netlist not run) | layout of r39 | passes; a copy of the edit list with one reset term left off fails it on that flop | layout of r34 | not run on the routed netlist | make change-xcheck, change-xcheck-test |
| size | about 50,000 cells | 65,799 synthesized, 72,376 placed | r39 | 65,537 synthesized (the patched RTL, resynthesized), 69,855 placed, as release 1.3 | r34 | 63,310, 69,855 | sign-off size and placement |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | r39 | 0 router markers, DRC and LVS pass | r34 | clean | sign-off |
| coverage | 90% lines and branches | open: stops on fifo_flags; release 1.4's figures hold for the same RTL and bench | r39 | 100% lines, 99.8% branches of the patched RTL | r34 | 100%, 99.8% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | open: stops on fifo_flags; as coverage | r39 | 28 of 30, 17 of 20 on the patched RTL; the same five survivors, none on the new lines | r34 | same | sign-off mutants |
| equivalence | routed netlist equal to the RTL | equal to the patched RTL and to its synthesis; our own equivalence check equal | r39, layout of r39 | equal to the patched RTL and to its synthesis | r34 | equal | sign-off equiv and rtl |
| synchronizer MTBF at SS, streams together | | 1.0e8 years (LVT) | layout of r39 | 0.08 years (RVT) | layout of r34 | 0.08 years | make grade-synchronizers |

The core is 224.64 x 114.48 um. The macros' views are typical-only, so power, drop and the timing of paths
through the macros are estimates. The power groups (mW, typical corner, sign-off's report):

| group | release 1.0 (r17) | release 1.2 (r23) | release 1.3 (r28) |
|---|---|---|---|
| macros, with the fixed 2.0 or 1.5 mW a macro | 69.0 | 36.4 | 36.4 |
| sequential | 16.1 | 15.9 | 16.1 |
| combinational | 9.4 | 9.3 | 9.2 |
| clock tree and clock gates | 5.1 | 4.6 | 4.6 |
| total | 99.5 | 66.2 | 66.4 |

Release 1.4 adds 0.002 mW to release 1.3's total (66.396 against 66.394 mW).

## What is closed and what is open

Release 1.5, the 1.25 GHz grade, is closed in timing: setup +7.5 ps at SS and hold +9.8 ps at FF in both
modes, 72.40 mW against its goal of 74.8 mW, and every other target of the table. Its sign-off run r39 ends
SIGNOFF OPEN, not PASS, so the grade is not signed off: the locked bench copy's run fifo_flags assumes ring
header slots 9 core cycles apart, as at 0.889 ns, and fails at 0.8 ns, where they are 10 apart. Sign-off's
bench, coverage, mutants and the gate-level runs of fifo_flags stop on it, and the five items stand in
signoff/pending. The bench is locked; section Release 1.5 gives what stands in for those items.

Release 1.4 makes STATUS.lane_tracked and the metal revision in metal and vias alone on release 1.3's
routed database, with 26 of its spares. The RTL in rtl/, the locked testbench and the flow are those of
release 1.3, so make rebuilds release 1.3's layout, and the change is a set of patches and an edit list in
eco/. Sign-off run r34 of the variant with its own configuration (the patched RTL and bench, the
resynthesized netlist, frozen base layers, pins, pin order and outline against release 1.3) gave SIGNOFF
PASS (31 checks passed; antenna, rebuilt and levels not applicable) and recorded its figures under
saury_ttd-lane_tracked; the run before it, r33, failed only the record check, because the variant then
carried release 1.3's name and its resynthesized netlist's cell count was held to 1.3's. Release 1.3's
layout is signed off as before. The project's own checks passed on the variant: the timing of every
touched net at SS and FF, the spare report with its bad inputs, the clock and lane skew reports against
release 1.3's, the comparison at the pins with a planted difference, the locked bench failing on the ID
alone, the patched bench failing on two faulty RTL copies, the four-state run with its planted fault, the
scan shift through the chains of release 1.3, die, pins, macros and grid against release 1.0, and the
hand-off compared with release 1.3's. The release runs on commit eec2de2 in a fresh clone gave SIGNOFF
PASS on both layouts (r35, with the lock and record checks) and on the change with `--release` (r36).
signoff/pending is empty.

Still open, and written down in the documents:

- The field is seen at the pins of the locked bench only in run reset_rx (23 answers); the bench's copy
  checks it in four runs, and the interface's third freeze case (freeze set once the fit has started) is
  covered by its prediction, not by a case of its own. The bench assumes its noise and source streams are
  over MAG_THRESHOLD up to 0x100; the boundary at the threshold is not tested.
- The comparison at the pins runs the variant's netlist in the four-state simulator against the locked
  bench on release 1.3's RTL in that simulator, a second reference beside the Verilator one of the RTL
  comparison, since the two simulators draw different stimulus. rx_data enters the comparison only as a
  checksum every 1,024 cycles, and the netlist runs are zero-delay.
- The four-state run on the variant shows the four new flops known after core reset; with one commit in
  its 4,600 cycles and 0000 after reset, it does not show that they load the right value (the equivalence
  and the bench do).
- The project's own equivalence check of the variant against the patched RTL (`make change-equivalence`,
  and the same on the edit step's database) ends undecided (exit 2) after about 20 minutes: about 200
  registers of the patched RTL, most of them unnamed, find no partner in release 1.3's netlist. It is a
  listed miss outside `make signoff`; sign-off's equiv and rtl checks prove the variant.
- The four field flops are outside scan test (4 of 13,264 flops), and so are the load and hold terms in
  front of them.
- The gate-level mapping reads nets that synthesis named in release 1.3's netlist; the equivalence of the
  variant with the patched RTL is what shows that each is the term the edit list says.
- After the change, the farthest logic cell is 32.27 um from a complete full cluster (17.03 um in release
  1.3), in lane 2 beside csr; the next change there takes cells from clusters that gave some up.
- Open from release 1.3 and unchanged: the channels between macros are not in every respect at or below
  release 1.2; the nearest free-running core_clk spare flop is about 116 um from the fit; the top-level
  owner has not yet accepted the hand-off views (our own run of the owner's trial passes); the size is
  above the planned 50,000 cells; the macros' views are typical-only; a forced crossing phase at the word
  toggle can still move by one cycle; the Liberty models read more slack than flat timing at
  `frame_strobe` and `scan_in`; no check holds the tracking units in their places; five mutants survive
  that change no output; the locked testbench's known weaknesses stand. The release 1.3 notes below give
  each in full.

## Changes in release 1.5

Release 1.5 adds the 1.25 GHz grade beside the 1.125 GHz grade of releases 1.3 and 1.4, which make still
rebuilds byte for byte (final DEFs equal to runs r28 and r34).

- The functional constraints take the periods from the environment and compute every bound from them;
  without it they read as before. signoff/saury_ttd_1250.toml sets them through its modes' variables, and
  the modes of the 1.125 GHz grade moved to signoff/saury_ttd_modes.toml.
- `make GRADE=1250 ...` runs the same flow for the grade in build/grade1250: the patched RTL synthesized at
  0.8 ns, SLVT loaded but barred from the repair and swapped in only on failing paths (flow/vt_swap.tcl)
  with leakage recovery after routing, every synchronizer register LVT, the lane reset synchronizers in
  their lane columns, a 5% routing reserve on M2 to M4, and the spare reach measured again after
  legalization. Each of these is set for the grade alone in flow/config.mk.
- New checks: the path classes of a routed database (`make grade-measure`, `grade-classes`), the
  synchronizers' second-stage slack and MTBF from SPICE-measured tau and T0 (`make grade-synchronizers`,
  `make metastability`), the bench with the grade's ring slot spacing (`make grade-bench-slots`), the
  grade's abstract against release 1.3's (`make grade-handoff-compare`).
- The design review has a section for the grade (G1 to G10), the specification a section The 1.25 GHz
  grade, and the interface and integration notes the grade's clocks and views.

## Release 1.5

Release 1.5 is the 1.25 GHz grade of the block: release 1.4's function (the patched RTL, ID 0x5A77_0101) at
core_clk 0.800 ns and rx_clk 1.600 ns, on release 1.3's die, pins, pin order, macro places and grid, built by
the same flow with `GRADE=1250` in build/grade1250 and signed off with signoff/saury_ttd_1250.toml
(saury_ttd-1250). Its figures come from sign-off run r39 (recorded at commit 97399be, layout of commit
bf86cb6) and the project's checks on the same layout (`make grade-checks`); runs/r37_grade_1250.rst holds the measurement of release
1.4 at the grade's clocks (r37) and the six layouts that led to it (r38). doc/layout_1250.png shows the
grade's placement.

The release runs were made in fresh clones of commit 97399be beside the lock, with an empty home folder
(runs/r40_release_1_5.rst): `.ci/run` passed in 1,006 s; `make signoff` (run r40, 8,339 s) gave SIGNOFF PASS
on release 1.3's layout (30 checks) and on release 1.4's change (31 checks), both final DEFs those of runs
r28 and r34, and SIGNOFF OPEN on the grade (27 checks passed, record among them; bench, coverage, mutants and
gatesim open), its final DEF that of run r39; `signoff run signoff/saury_ttd_1250.toml --release` (run r41)
gave SIGNOFF FAIL on the same four checks, since the release bars allow no open item. `make acceptance`
passed on all three hand-off folders, and `make acceptance-test` and `make checks-test` passed. The hand-off
GDS files of the clone and of the working build are the same files. Later commits change only documents.
`make grade-checks` writes the grade's hand-off folder, build/handoff/saury_ttd_1250.

What is closed: setup and hold at SS and FF in both modes with the grade's clocks (+7.5 ps setup at SS,
+9.8 ps hold at FF), every port budget, clock slew, electrical limits, crossings and exceptions, 72.40 mW
on the workload against the goal of 74.8 mW, IR drop 0.87%, routing, DRC and LVS, equivalence of the routed
netlist with the patched RTL (sign-off's `equiv` and `rtl`, and our own equivalence check), the frozen pins, pin
order and outline of release 1.3, insertion and skew of every clock tree, lane capture skew, 0.01% SLVT,
spares within 16.7 um of every logic cell, scan shift through all 16 chains, the four-state runs, die,
pins, macros and grid against release 1.0, and an MTBF of 1.0e8 years for the synchronizers together at SS.

What is open:

- The locked bench copy fails its run fifo_flags at 0.8 ns: its reads in a commit's cycle assume ring
  header slots 9 core cycles apart, which holds at 0.889 ns only (10 apart at 0.8 ns). Sign-off's bench,
  coverage, mutants and the gate-level runs of fifo_flags on both netlists stop on that run, so the grade's
  sign-off is SIGNOFF OPEN with those five items in signoff/pending. The bench file is locked, so we list it
  and go on. `make grade-bench-slots` runs the same bench with the spacing of the grade's periods, which
  passes on the patched RTL; the other 11 runs pass on the RTL and both netlists in sign-off; coverage and
  the mutants of the same RTL and bench are measured in full by release 1.4's sign-off at 0.889 ns.
- The grade's abstract adds whole-die obstructions on the SLVT implant layers (SLVTN, SLVTP), since it holds
  SLVT cells and fill. Pins, shapes, routing obstructions and pin order are release 1.3's.
- The synchronizers of releases 1.3 and 1.4 are RVT: at 1.125 GHz and SS their least MTBF is 0.3 years,
  0.08 years together. The grade's are LVT. A threshold voltage is a base layer, so the two earlier
  releases keep theirs; this is listed for their users.
- The reset synchronizers' recovery metastability is not characterized; they release through four stages.
- Everything open for releases 1.3 and 1.4 stands for the grade too, but for the change's own items
  (metal-only change, spares used by it, its pin comparison).

## Changes in release 1.4

Release 1.4 changes function in metal alone on the layout of release 1.3.

- STATUS bits 21:18 (lane_tracked): bit 18 + N is the fit's active bit of lane N at the last commit. ID
  reads 0x5A77_0101, bits 7:0 being the metal revision (0x00 for release 1.3). doc/interface.rst,
  section Tracked lanes, gives every case for software.
- eco/rtl.patch adds the four registers beside commit_index and the read terms; `make change-src` applies
  it and the bench patches to copies in build/eco/src, and `make change-synth` resynthesizes the patched
  RTL. rtl/ and the locked tb/ do not change.
- eco/lane_tracked.edits maps the change by hand onto 26 spares (four field flops on the fit's gated
  clock, their load and hold terms, the read terms in csr); `make change-layout` runs the metal-only stage
  with it, and signoff/saury_ttd_lane_tracked.toml signs the variant off.
- New checks: the timing of every touched net at SS and FF, the four-state run on the routed netlist, the
  comparison at the pins with every difference listed, the locked bench failing on the ID, the spare
  report on a variant (used spares by change, what is left), the hand-off compared with release 1.3's.
- The metal-only stage puts back the dont_touch marks that the DEF loses, and the hand-off GDS goes
  without date stamps, so that a rebuild from one commit is the same file.
- The design review has a section for this change (R14-1 to R14-9), and the specification a section
  STATUS.lane_tracked in metal alone.

## Release 1.4

Release 1.4 is release 1.3's layout with the change of eco/lane_tracked.edits, signed off in run r34:
commit eec2de2, with the documents and run records of the commits after it. Its release runs were made in a fresh clone of commit eec2de2 beside the lock, with an empty home folder
(runs/r35_release_1_4.rst): `.ci/run` passed in 893 s; `make signoff` rebuilt release 1.3's layout (its
final DEF that of run r28), gave SIGNOFF PASS on it (30 checks), made the change (its final DEF that of run
r34) and gave SIGNOFF PASS on it with the lock and record checks (31 checks, run r35, 5,187 s in all); and
`signoff run signoff/saury_ttd_lane_tracked.toml --release` gave SIGNOFF PASS with 31 checks passed (run
r36, 1,537 s). `make acceptance` and `acceptance-test` passed on the clone's hand-off folder, and `make checks-test`
passed in the clone. The hand-off
GDS of the clone and of the working build are the same file (sha256 e0c71158...), while the flow's own
GDS differs between them in its date stamps. Later commits change only documents.
`make handoff` writes its hand-off folder (build/handoff/saury_ttd, the files listed under release 1.0)
from the variant: the GDS, netlist, parasitics and timing models are rebuilt, and the LEF, pin order, SDC
and lane capture skew report are those of release 1.3, which `make change-handoff-compare` checks (the
LEF by content, since its writer lists the supply pins in another order). The GDS is written without
the date stamps of its headers. doc/layout.png shows release 1.4's layout with the spares that the change
took. Release 1.3 stays buildable from commit 482ed69, and from any later commit `make handoff-base`
writes its folder.

## Changes in release 1.3

Release 1.3 is the block's preparation for a change in metal alone. The RTL, the testbench, the function,
the outline, the pins, the macro places and the grid are those of release 1.2.

- 75 spare clusters in the base layers (67 full, 8 small at the channels' north ends), 1,278 cells and
  164.1 um2, made by `flow/spares.tcl` after placement repair in free sites, every input tied, the gates
  dont_touch. The 142 spare flops are clocked on their own domains' trees (core_clk, ring_clk, each
  lane's write-side branch) and are on no scan chain.
- `make metal-change` makes a metal-only change from an edit list on the release's routed database, in a
  folder of its own: spares by query, touched nets routed with the clock nets held as special wires,
  database, DEF, GDS and netlist of a variant. `signoff/saury_ttd_metal.toml` signs a variant off in full
  with a frozen section, and `make metal-checks` runs the clock and lane skew reports on it.
- New checks and reports: the spare report with two bad inputs, spare flops in the clock report, the scan
  check and scan trace refusing a spare in a chain or on the scan enable, the stage's refusal tests.
- The block was laid out again on the frozen outline; the power rose by 0.16 mW and the hold buffers at
  the macro inputs fell from 375 to 361.
- The design review has a section for this change (M1 to M9), and the specification a section on spare
  cells and metal-only changes, with notes in Floorplan, Clock trees, and Power and cells.

## Release 1.3

Release 1.3 is commit 482ed69, tagged v1.3. From a fresh clone beside the lock with an empty home folder,
`.ci/run` passed in 783 s, `make signoff` rebuilt everything and gave SIGNOFF PASS with the lock and record
checks (run r30, 2,037 s), and `signoff run signoff/saury_ttd.toml --release` gave SIGNOFF PASS with 30
checks passed (run r31, 1,300 s); see runs/r30_release_1_3.rst. The rebuilt layout is that of run r28, its
final DEF byte for byte. `make acceptance` and `acceptance-test` passed on the clone's hand-off folder,
and `make checks-test` passed in the clone, the metal-only stage's refusal tests among them. The hand-off
folder holds the same files as in release 1.0 (listed below), rebuilt from the new layout: the GDS, netlist, parasitics and timing models changed, the LEF's pins, outline and
straps did not. doc/layout.png shows the layout of release 1.3 with its spare cells. The metal-only
rehearsal's variant (run r29) is not released.

Open in release 1.3, and written down in the documents:

- The channels between macros are not in every respect at or below release 1.2 (layout of r28 against
  release 1.2's layout rebuilt from its commit, specification, section Floorplan): weighted by channel
  area their wire is lower on every layer but M5 (14.52% of its tracks against 14.36%), single layers of
  single channels are up to 1.4 points higher (M7 over the 4 um gap between steering table 0 and snapshot
  1, M5 between correlator RAMs 1 and 2) and the most used layer of any channel is at 34.1% against 33.8%;
  the hold buffers, 361 against 375 in all, are 2 and 5 more in the channels beside correlator RAM 0 and
  between RAMs 1 and 2. The small clusters' own wires are short; the rest moves with the router's choices
  over layouts that differ in their trees. Of the five layouts of this release (run record r27), the last
  is the best that also passes sign-off; layouts 1 and 2 were not measured on channel wire.
- From the fit's registers the nearest free-running core_clk spare flop is about 116 um away: the
  tracking section's spare flops hang behind their units' clock gates, so a change there that needs a
  free-running flop takes one from the control or beam adder area, or a gated one.
- The top-level owner has not yet accepted the hand-off views. Our own run of the owner's trial
  (`make acceptance`) passes on the views of release 1.3.
- The size is above the planned 50,000 cells (63,310 synthesized, 69,855 placed) at the smallest
  accepted tap count. The fit's pipelined CORDIC and adjacent-bin multiplier (about 19,000 cells) and the
  channelizer (about 10,600) carry most of it; see the specification, section Sizing.
- The macros' timing views are typical-only, so their paths, power and drop are estimates. The power
  figure counts 27 mW of fixed per-macro estimates that no design change moves.
- A forced crossing phase (RX_PHASE) restores the calibrated latency after an rx reset, but a forced
  sampler that itself sits at the word toggle can still move by one cycle; zero-delay simulation cannot
  show this. After a core reset, software restores RX_PHASE and pulses the lane's rx reset.
- The Liberty models read more slack than flat timing at `frame_strobe` and `scan_in`, within the trial's
  tolerance; the integration notes say so.
- No check holds the tracking units in their places; the layout picture shows them.
- Five mutants of the sign-off's draw survive (12, 14, 91, 99 and 103). Each changes no output, for the
  reason given in the specification, section Verification, so no run can catch it. They were not proved
  by a tool: the sign-off's proof did not decide them, and the arguments rest on the RTL and on
  invariants that every run asserts.
- The testbench is locked from release 1.2 on, so its known weaknesses stay: no run resets the ring during
  a lane's FIFO release; ring_csr reads every table entry but checks only the answer type; the rx-reset
  hold checks with several lanes held are thin; the core reset sweep holds the reset until the response
  is complete, so the shortest reset is used only at later offsets; and Verilator and the four-state
  simulator draw different random stimulus from one seed.

## Changes in release 1.2

Release 1.2 is the block's first power recovery. The testbench, the outline and the pins are unchanged.

- Every RAM wrapper gates its own macro clock with its access enable (`ce`, or `re` and `we` for the
  register files), closed in core reset and open in scan shift: 21 new clock gates. This is an RTL change
  after the freeze, for the power report of release 1.0 (specification, section RTL freeze).
- The flow holds the RAM gates off the clock tree, places each beside its macro pin, sizes it by query
  (ICGx4) and taps it where the pin lands at the latency of its launching registers. The macro pins now
  count as core_clk sinks, and the clock report gives each pin against its launching registers.
- The block was laid out again on the frozen outline. Hold buffers at the macro inputs fell from 1,118 to
  375; the channels between macros hold no more cells than before, and their routed wire stays under 34%
  of any layer's tracks.
- New checks: the four-state run watches the RAM gates and two planted faults in them; the pins, macros
  and grid are compared with release 1.0; the outputs at every pin are compared with release 1.1 in all
  twelve runs; the RAM accesses are counted on the workload; the routed netlist is proved equal to the
  RTL.
- The design review has a section for this change (P1, P2), and the specification gives the RAM gates,
  the power budget from each RAM's access count and the sign-off's figures before and after.

## Release 1.2

Release 1.2 is commit f20ceb3, tagged v1.2. From a fresh clone with an empty home folder, `.ci/run`
passed in 783 s, `make signoff` rebuilt everything and gave SIGNOFF PASS with the record check (run r25,
2,034 s), and `signoff run signoff/saury_ttd.toml --release` gave SIGNOFF PASS with 30 checks passed, the
lock included (run r26, 1,161 s); see runs/r25_release_1_2.rst. The rebuilt layout equals that of run
r23. `make acceptance` and `acceptance-test` passed on the clone's hand-off folder, and so did `make
checks-test`. The hand-off folder holds the same files as in release 1.0 (listed below), rebuilt from the
new layout: the timing models, netlist, parasitics and GDS changed, the LEF's pins, outline and straps did
not. The layout picture of release 1.2 is doc/layout.png in that commit.

## Changes in release 1.1

Release 1.1 changes the testbench and the documents, not the RTL or the layout.

- Each reset now also comes while a ring access waits for its answer, at the table write, in a capture
  and in a lane release, with an access in the first cycle after it (runs reset_core and reset_rx), and
  a ring reset comes after the core has taken a write (reset_ring).
- strobe_phase reads the previous table entry after every commit under a strobe burst, which catches
  mutant 109, and reset_rx checks that a lane's word moves again at the third commit after its release.
- The frame monitor samples on the rising edge of ring_clk, which removed a race in the testbench that
  made reset_ring end nine cycles apart in the two simulators.
- The specification gives the fit's duration as built (12B + 96 cycles, done at sched 3640 with the reset
  band), states exactly how long a lane is held after its release, and has a new section Verification
  with the runs, a table for each reset and the argument for each surviving mutant.

No run found a fault in the RTL, so no functional ECO was needed and the layout of release 1.0 stands.
Run record r20 has the details.

## Release 1.1

Release 1.1 is commit e737e73, tagged v1.1. From a fresh clone with an empty home folder, `.ci/run`
passed in 790 s, `make signoff` rebuilt everything and gave SIGNOFF PASS with the record check (run r21,
1,814 s), and `signoff run signoff/saury_ttd.toml --release` gave SIGNOFF PASS (run r22, 1,352 s); see
runs/r21_release_1_1.rst. `make acceptance` passed on the clone's hand-off folder. The hand-off folder
and the layout picture are those of release 1.0, which is still named below and builds from its own
commit.

## Release 1.0

Release 1.0 is commit 95853f2, tagged v1.0. From a fresh clone with an empty home folder, `.ci/run`
passed in 923 s, `make signoff` rebuilt everything and gave SIGNOFF PASS with the record check (run r18,
1,996 s), and `signoff run signoff/saury_ttd.toml --release` gave SIGNOFF PASS (run r19, 1,504 s); see
runs/r18_release_1_0.rst. `make acceptance` passed on the clone's hand-off folder (run record a01).

The hand-off folder, build/handoff/saury_ttd after `make handoff`, holds:

| file | view |
|---|---|
| saury_ttd.gds | layout, merged with the standard cells; the 15 macros are empty cells |
| saury_ttd.lef | abstract, signal pins on M5, supply straps on M7 |
| saury_ttd.v | netlist with scan, without fill and taps |
| saury_ttd_slow.spef, saury_ttd_fast.spef | parasitics at SS and FF |
| saury_ttd_func_slow.lib, saury_ttd_func_fast.lib | timing model, functional mode, SS and FF |
| saury_ttd_shift_slow.lib, saury_ttd_shift_fast.lib | timing model, scan shift mode, SS and FF |
| saury_ttd_func.sdc, saury_ttd_shift.sdc | constraints of both modes, written flat |
| saury_ttd_pin_order.txt | side, group and order of every pin |
| saury_ttd_lane_capture_skew.rpt | lane capture skew of every lane at SS and FF |

The top-level owner has not yet accepted these views; doc/integration.rst tells the owner what the top
must do.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/saury_ttd.toml --only lock,design,bench,coverage,mutants`, the change's
bench (`make change-src`, then `signoff run signoff/saury_ttd_lane_tracked.toml --only design,bench`) and the
grade's (`signoff run signoff/saury_ttd_1250.toml --only design,bench`, open on fifo_flags), then the flow
through placement (synthesis, floorplan, placement with setup repair, checked for unconstrained ends,
constraints that match nothing, illegal macros and unconnected supplies), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan
check with its bad-input tests.

`make` builds every result from the committed files: synthesis, floorplan, placement, clock trees,
routing and the scripted ECO of release 1.3's layout with its checks and hand-off folder, then release
1.4's metal-only change on it with its own checks and the hand-off folder, then the 1.25 GHz grade of
release 1.5 with its checks and hand-off folder. `make signoff` adds the three full sign-off runs, release
1.3's, the change's and the grade's. Results go to `build/`, which the repository does not hold.

| target | what it does |
|---|---|
| `make handoff` | build/handoff/saury_ttd, release 1.4's: GDS without date stamps, LEF, netlist, SPEF for SS and FF, a Liberty model for each mode (func, shift) and corner (SS, FF), SDC for func and shift written flat, the pin order and the lane capture skew report; `make handoff-base` writes release 1.3's to build/handoff/saury_ttd_base |
| `make change-layout`, `change-checks`, `change-signoff` | release 1.4's change: eco/lane_tracked.edits through the metal-only stage on release 1.3's routed database (build/metal/lane_tracked), its views and checks (timing of the touched nets, equivalence, scan, outline, clock and lane skew against release 1.3, spare report, four-state run, pin comparison, the locked bench on the ID, hand-off against release 1.3), and its sign-off with signoff/saury_ttd_lane_tracked.toml into build/eco/signoff |
| `make change-src`, `change-synth`, `change-bench` | the patched RTL and benches in build/eco/src and build/eco/pin, the patched RTL's synthesis, the patched bench's twelve runs |
| `make GRADE=1250 final`, `make grade-checks`, `grade-signoff` | the 1.25 GHz grade: its layout in build/grade1250 by the same flow, its checks (layout reports, scan, four-state runs, outline, equivalence, synchronizer slack and MTBF with two bad inputs, abstract against release 1.3's, the bench at the grade's ring slot spacing, path classes) and its hand-off folder build/handoff/saury_ttd_1250, and its sign-off with signoff/saury_ttd_1250.toml into build/grade1250/signoff |
| `make grade-measure`, `metastability`, `grade-picture` | release 1.4's routed database timed with the grade's clocks by path class; tau and T0 of the synchronizer flops in SPICE; doc/layout_1250.png |
| `make acceptance`, `acceptance-test` | the top-level owner's trial of the hand-off folder from the folder and the kit alone, and its two bad inputs |
| `make layout-checks`, `region-report` | clock insertion and skew with each SRAM pin against its launching registers at SS and FF, lane capture skew, SLVT share, hold buffers at the macro inputs and use of the channels between macros, density of each region |
| `make check-release-outline`, `check-release-outline-test` | die, LEF pins, macro places and power grid against release 1.0, and three bad inputs |
| `make pin-trace`, `ram-access` | every output change of the 12 bench runs against release 1.1's RTL; each RAM's clock edges and accesses on the workload |
| `make change-pin-compare`, `change-pin-compare-test` | the locked bench with the new ID on the changed RTL and the variant's netlist against the locked bench on release 1.3's RTL, every difference listed; and its two planted differences |
| `make equivalence-routed` | the routed netlist of the ECO variant proved equal to the RTL |
| `make spare-report`, `spare-report-test` | spares by type, domain and unit region, the farthest logic cell from a complete cluster, the cluster at each channel's north end, on the routed design; and its two bad inputs |
| `make metal-change METAL_NAME=NAME METAL_EDITS=FILE` | a metal-only change from an edit list on the release's routed database, in build/metal/NAME, outside the release build; `make metal-checks` runs the views, clock and lane skew reports on the variant, and `signoff run signoff/saury_ttd_metal.toml -D results=build/metal/NAME/results/asap7/saury_ttd -D variant=metal --out build/metal/NAME/signoff` signs it off |
| `make metal-change-test` | the stage's four refusals of bad edit lists and its stop on a held clock net that lost its wire |
| `make scan-sim`, `xcheck` | scan shift through all 16 chains on the routed netlist; four-state run of RTL and synthesized netlist (`xcheck-rtl` for the RTL alone) |
| `make checks-test`, `check-floorplan-test` | each project check fed a bad input that must fail |
| `make bench`, `bench-sim` | the testbench in Verilator, as sign-off runs it, and in the four-state simulator |

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
OpenROAD flow scripts with the ASAP7 platform, Yosys (which the flow's first step runs), Verilator,
KLayout and its Python module, Python 3 with NumPy, Tcl (tclsh), GNU time and ngspice with the kit's
OSDI model. The synthesis,
place-and-route, simulation and equivalence tools and their settings are described in
[tools/README.rst](tools/README.rst).

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/gen/ holds generated coefficient packages |
| tb/ | self-checking top-level testbench and the project's macro and clock-gate models (held as in release 1.1), the four-state bench and the monitors that `pin-trace` and `ram-access` bind in |
| model/ | reference model of the sample and tracking paths, and its tests |
| scripts/ | coefficient generators, pin order, the project's own checks, the acceptance trial, the layout picture |
| sdc/ | constraints for the flow and for the func and shift sign-off modes |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing, ECO and view scripts |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and records of the runs that decided something |
| eco/ | release 1.4's change: the RTL and bench patches, the edit list and its make files |
| tests/ | bad inputs for the project's checks and the metal-only stage's edit lists (cases/), and sign-off's planted faults (faults/) |
| tools/ | tool commands and settings |
