# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk, each lane is steered by an integer delay, a Farrow fractional delay and a complex weight, and a
beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path snapshots the lanes and
the beam, channelizes them into 64 bins, correlates every lane against the beam and fits a new delay and
phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM macros and signed off at SS,
0.63 V, 100 C.

Release 2.1 is a revision of the hand-off, with no layout changed: every hand-off folder gains constraints in
the top-level owner's terms for each rate, mode and corner, the owner's trial checks them and the timing
models port by port, and the reset synchronizers' release joins the block's MTBF.

Release 2.0 is a compact derivative: release 1.6's synthesized netlist (release 1.4's function, ID
0x5A77_0101, every synchronizer register LVT) laid out again by the same scripts in a die of 228.96 x
108.00 um, 10.80 um shallower and 9.1% smaller, signed off at 1.25 GHz and at 1.125 GHz. It is placed as a new
abstract: the south edge is release 1.6's pin for pin, and the north pins move 10.80 um south with the edge.
Release 1.6 stays the drop-in product: one set of base layers for both clock rates, the layout of release
1.5, signed off at 1.25 GHz and at 1.125 GHz. Releases 1.3 and 1.4 stay buildable and signed off as they
were; their RVT synchronizers give the block an MTBF of 0.03 years at 1.125 GHz.

![Placement of the derivative: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey, and the spare cells in black](doc/layout_compact.png)

## Targets and results

Every figure of the table comes from release 2.1's release run at commit 5c23a00 (run record
r57_release_2_1.rst): `make signoff THREADS=8` in a fresh clone with an empty home (r59), which signed off
release 1.3 (`signoff/saury_ttd.toml`), release 1.4 (`signoff/saury_ttd_lane_tracked.toml`), the base at
1.25 and 1.125 GHz (`signoff/saury_ttd_1250.toml`, `saury_ttd_1250_at_1125.toml`) and the derivative at both
rates (`signoff/saury_ttd_compact.toml`, `saury_ttd_compact_at_1125.toml`), with the checks of each layout,
then `--release` of the base and the derivative at both rates (r60 to r63). Every sign-off figure equals that
of the run recorded before (r28, r34, r42, r43, r52, r53). SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | base, 1.25 GHz | base, 1.125 GHz | release 2.0, 1.25 / 1.125 GHz | releases 1.3 and 1.4 (1.125 GHz) | measured by |
|---|---|---|---|---|---|---|
| core_clk period | 0.889 ns; the rates' own | 0.800 ns (r59) | 0.8889 ns (r59) | 0.800 / 0.8889 ns (r59) | 0.8889 ns | sign-off goals |
| setup at SS, hold at FF, both modes, 5% OCV | 0 ps | +7.5 ps, +9.8 ps (r59) | +78.7 ps, +9.8 ps (r59) | +23.6 / +74.5 ps, +8.9 ps (r59) | +25.3 ps, +8.0 ps (r59) | sign-off slack |
| power on the workload, typical corner | 70 mW; 74.8 mW at 1.25 GHz | 72.40 mW (r59) | 68.06 mW (r59) | 72.76 / 68.38 mW, goals 73.1 / 68.7 (r59) | 66.4 mW (r59) | sign-off power |
| static IR drop, worse rail | 2% | 0.87% (r59) | 0.79% (r59) | 0.55% / 0.52% (r59) | 0.55% (r59) | sign-off ir |
| core_clk insertion and skew, SRAM pins and spares counted | 350 ps, 80 ps at SS | 260.9 ps, 56.7 ps | the same report | 272.4 ps, 64.3 ps (r59) | 261 ps, 49 ps | scripts/clock_report.tcl |
| clock slew at a register | 60 ps | 34.5 ps (r59) | 34.5 ps (r59) | 33.2 ps (r59) | 33.6 ps (r59) | sign-off clocks |
| lane capture skew, every lane | 60 ps at SS and FF | 2.9 ps (SS), 2.5 ps (FF) | the same report | 2.7 ps (SS), 1.9 ps (FF) (r59) | 2.1 ps, 1.6 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles (r59) | 19 cycles (r59) | 19 cycles (r59) | 19 cycles (r59) | bench figure |
| beam throughput, steering update | one sample a cycle, 4,096 cycles | 100%, 4,096 (r59) | 100%, 4,096 (r59) | 100%, 4,096 (r59) | 100%, 4,096 (r59) | bench figures |
| synchronizer MTBF at SS, the block's together, reset releases counted | 1,000 years | 7.0e3 years (r59) | 2.2e6 years (r59) | 7.9e3 / 2.5e6 years (r59) | 0.0032 years (fails) | scripts/mtbf.py |
| SLVT share | 25% of cells | 0.01% (10 of 72,376), LVT 25.8% | the same cells | 0% (0 of 72,558), LVT 26.7% | 0% | scripts/slvt_share.tcl |
| die, pins, pin order, outline | 27,300 um2, release 1.3's | 27,200 um2, frozen against release 1.3 (r59) | the same | 24,727.7 um2 (goal 24,800), release 1.6's south pins and pin order (r59) | 27,200 um2 | sign-off frozen, goals |
| size | about 50,000 cells | 65,799 synthesized, 72,376 placed | the same | 65,799 synthesized, 72,558 placed | 65,537, 69,855 | sign-off size, placement |
| DRC, LVS, routing | clean | clean, 0 router markers (r59) | clean (r59) | clean, 0 DRC (r59) | clean (r59) | sign-off |
| coverage, lines and branches | 90% | 100%, 99.8% (r59) | 100%, 99.8% (r59) | 100%, 99.8% (r59) | 100%, 99.8% (r59) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (r59) | 28 of 30, 17 of 20 (r59) | 28 of 30, 17 of 20 (r59) | 28 of 30, 17 of 20 (r59) | sign-off mutants |
| equivalence, routed netlist to RTL | proved | patched RTL, sign-off and our own check | the same netlist | patched RTL, sign-off and our own check (r59) | proved (r59) | sign-off equiv, rtl |
| scan shift | the 16 chains | all 16 | all 16 | all 16 (r59) | all 16 | make scan-sim |
| spares | every logic cell within 20 um of a cluster | 1,152 free, 16.70 um | the same | 992 free in 66 clusters, 16.96 um (r59) | 1,110 free after 1.4's change, 32.27 um | make spare-report |

## What is closed and what is open

Closed: release 2.1's release run at commit 5c23a00 (r59 to r63). `make signoff THREADS=8` ran from start to
end in a fresh clone with nothing beside it and passed in 7,839 s: every layout's checks, SIGNOFF PASS on
all six configurations (release 1.3 with 30 checks, the others with 31), and the final DEFs of releases 1.3,
1.4, 1.6 and 2.0 equal by sha256 to those of r28, r34, r39 and r57 (r57 built release 2.0's last commit,
895812e, in a clean clone). `--release` gave SIGNOFF PASS on the base and the derivative at both rates (r60
to r63). Every hand-off folder and rate holds the top-level SDCs, and the SDC check puts every port of every
folder within 0.01 ps of its expected figure. The reset releases are in the MTBF, which passes for the base
and the derivative at both rates. A sign-off's whole process tree peaks at 13.7 GiB (r58), so three run side
by side. signoff/pending is empty.

Open, and written down in the documents:

- Release 2.0's models fail the model check at `ring_in_data[3]` and `scan_in[14]` at SS, in both modes
  and at both rates: they read 5.23 and 5.14 ps more hold slack than flat timing against the 5 ps
  allowance (r59). The cause is the port wire, which a model holds as one capacitance on its pin; the fix
  belongs in the writing of the models and needs a release run of its own. Until then the integration
  notes ask a top on release 2.0 to keep 5.3 ps of hold margin there. On that folder `make
  acceptance-test` stops at its first bad copy, which needs the timing to pass.
- The plan asked the top to set the model's derate to 1.0. Measured, the models' clock-to-output arcs are
  written from underated delays, so the top-level SDCs keep the block's derates on the model (design
  review D3).
- The block's MTBF at 1.25 GHz, 7.0e3 years (base) and 7.9e3 years (derivative), is set by the core
  reset's release at one release per 12 ns, a hard but far from real bound, and it takes credit for the
  output's lag behind the master node; without that credit it would be 534 and 599 years.
- Releases 1.3 and 1.4 keep their RVT synchronizers: 0.0032 years for the block at 1.125 GHz with the
  reset releases counted (0.028 without). A threshold voltage is a base layer.
- The base's abstract adds whole-die obstructions on the SLVT implant layers (SLVTN, SLVTP); pins, shapes,
  routing obstructions and pin order are release 1.3's.
- The comparison at the pins and the pin trace were not run on the base or the derivative (their function
  is release 1.4's RTL, which they cover), and the four-state run covers the RTL and the synthesized
  netlist only.
- Release 2.0's snapshot RAMs are clocked 31 to 51 ps after the earliest register that launches into
  them, the least margin of its clock report; the congestion map counts raw tracks, without the routing
  reserve or blockages.
- The top-level owner has not yet accepted the views; our own run of the owner's trial passes on releases
  1.3, 1.4 and 1.6 at both rates.
- From earlier releases: the size is above the planned 50,000 cells; the macros' views are typical-only,
  so power, drop and macro paths are estimates; five mutants survive that change no output; the locked
  testbench's known weaknesses stand; a forced crossing phase at the word toggle can still move by one
  cycle; no check holds the tracking units in their places. *Saury-TTD release history* (doc/history.rst)
  lists each, with the history of releases 1.0 to 2.1.

## Building, testing and signing off

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants on release 1.3's RTL, the design and bench of
release 1.4's change and of the base at 1.25 GHz, then the flow through placement with the equivalence
check of the placed netlist, `signoff run --early` and the floorplan and scan checks with their bad inputs.

`make` builds every result from the committed files into `build/`: release 1.3's layout with its checks,
release 1.4's metal-only change on it, the base (`GRADE=1250`) with its checks at both rates, and release
2.0's derivative (`OUTLINE=compact`, build/compact) with its checks. `make signoff THREADS=8` runs each
layout's checks in turn, then six sign-offs three at a time (release 1.3, release 1.4, the base and the
derivative at each rate), each only if its own layout's checks passed and every one to its end, then
compares the final DEFs of releases 1.3, 1.4, 1.6 and 2.0 by hash with runs r28, r34, r39 and r57, and fails
at the end if any part did. To run one sign-off by itself, name its layout's checks first, for example `make
signoff-checks-compact signoff-compact-1250`.

| target | what it does |
|---|---|
| `make GRADE=1250 OUTLINE=compact final` | the derivative's layout in build/compact |
| `make compact-checks` | the derivative's checks at both rates: floorplan and its bad input, density at global placement, views, clock and lane skew, scan, equivalence, MTBF, abstract against release 1.6's; its hand-off build/handoff/saury_ttd_2_0 |
| `make compact-signoff`, `compact-rate-signoff`, `compact-acceptance` | sign-off of the derivative at 1.25 and at 1.125 GHz; the owner's trial at each rate |
| `make compact-picture`, `compact-congestion` | doc/layout_compact.png; the congestion map after global route, doc/congestion_compact.png |
| `make GRADE=1250 final` | the base's layout in build/grade1250 |
| `make grade-checks` | the base's checks at 1.25 GHz, then at 1.125 GHz (`GRADE=1250 RATE=1125`): views, clock and lane skew, scan shift, synchronizer MTBF, SDC periods, abstract against release 1.3's, bench slot spacing; its hand-off build/handoff/saury_ttd_1_6 |
| `make grade-signoff`, `rate-signoff` | sign-off of the base at 1.25 GHz, and at 1.125 GHz |
| `make grade-acceptance` | the top-level owner's trial of the base's hand-off at each rate |
| `make handoff`, `handoff-base` | the hand-off folders of release 1.4 (build/handoff/saury_ttd) and 1.3 (build/handoff/saury_ttd_base) |
| `make change-layout`, `change-checks`, `change-signoff` | release 1.4's metal-only change, its checks and sign-off |
| `make metastability`, `metastability-recovery` | tau and T0 of the synchronizer flops in SPICE; the reset register's release, timed at its master node |
| `make acceptance`, `acceptance-test` | the owner's trial of one folder (`HANDOFF`, `HANDOFF_TIMING` for a rate's models): LEF, GDS, the SDC check and the model check on every port; and its five bad copies |
| `make acceptance-all` | the trial and its bad copies on every hand-off folder and rate |
| `make signoff-memory` | the derivative's sign-off with the memory of its whole process tree sampled |
| `make checks-test` | each project check fed a bad input that must fail |
| `make bench`, `bench-slots` | the testbench in Verilator as sign-off runs it; the patched bench's slot spacing at three periods |

The base's hand-off folder holds the GDS without date stamps, the LEF, the netlist, SPEF at SS and FF, the
pin order and the lane capture skew report, and `rate_1250/` and `rate_1125/` each hold a Liberty model for
each mode and corner, the SDC of both modes and, for each mode and corner, the SDC in the top's terms
(`saury_ttd_<mode>_<corner>_top.sdc`). *Saury-TTD integration notes* tell the top-level owner what to do
with them.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
OpenROAD flow scripts with the ASAP7 platform, Yosys, Verilator, KLayout and its Python module, Python 3
with NumPy, Tcl, GNU time and ngspice with the kit's OSDI model. The synthesis, place-and-route,
simulation and equivalence tools and their settings are described in [tools/README.rst](tools/README.rst).

| folder | content |
|---|---|
| rtl/, tb/ | SystemVerilog RTL (release 1.3's) and the locked self-checking testbench with its models |
| eco/ | release 1.4's function as patches to the RTL and bench, its edit list and make files |
| sdc/, flow/ | constraints, and the floorplan, grid, scan, clock tree, routing, ECO and view scripts |
| scripts/, tests/ | the project's own checks, the acceptance trial and the pictures; their bad inputs |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review and release history |
| runs/ | table of runs and records of the runs that decided something |
| model/, tools/ | the reference model of the sample and tracking paths; tool commands and settings |
