# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk, each lane is steered by an integer delay, a Farrow fractional delay and a complex weight, and a
beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path snapshots the lanes and
the beam, channelizes them into 64 bins, correlates every lane against the beam and fits a new delay and
phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM macros and signed off at SS,
0.63 V, 100 C.

Release 2.2 mends the fit: a lane whose adjacent-bin or derotated correlation sum is zero is weak at every
MAG_THRESHOLD and for every band, so the angle of a zero vector never reaches a tracking loop. The base
(release 1.7) and the compact derivative (release 2.2) are laid out again from the mended RTL by the same
scripts, settings, pins and outlines as releases 1.6 and 2.0, which they replace, and each is signed off at
1.25 GHz and at 1.125 GHz. The base is the drop-in product, on release 1.3's die, pins and pin order; the
derivative is 228.96 x 108.00 um, 10.80 um shallower, with the base's south edge pin for pin. ID stays
0x5A77_0101. These two are the only releases offered for integration, and only their hand-off folders are
written.

Releases 1.3 and 1.4 keep the fault and are withdrawn: no view of theirs goes to a top. Their layouts stay
as the frozen design (release 1.3) and its metal-only change (release 1.4), which `make` rebuilds and `make
signoff` signs off, since the base is held to release 1.3's die, pins and outline and the later releases'
checks compare against them. Releases 1.6 and 2.0 keep the fault too, and rebuild from commit 74a3c32 alone.

![Placement of the derivative: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey, and the spare cells in black](doc/layout_compact.png)

## Targets and results

Every figure of the table for releases 1.7 and 2.2 comes from the release run at commit 4a6ec3b (run record
r64_release_2_2.rst): `make signoff THREADS=8` in a fresh clone with an empty home (r71), which signed off
release 1.3 (`signoff/saury_ttd.toml`), release 1.4 (`signoff/saury_ttd_lane_tracked.toml`), the base at
1.25 and 1.125 GHz (`signoff/saury_ttd_1250.toml`, `saury_ttd_1250_at_1125.toml`) and the derivative at both
rates (`signoff/saury_ttd_compact.toml`, `saury_ttd_compact_at_1125.toml`), with the checks of each layout.
Each equals the working build's run of the same layout (r65 to r67). The release run was repeated at commit
d9c630b (r79, run record r77_port_wire_and_withdrawal.rst) on the same final DEFs, after the models and the
hand-off changed; the trial's row is run r78's. The column of releases 1.3 and 1.4 is run r59's. SS is
0.63 V and 100 C, FF the fast corner.

| target | limit | base (1.7), 1.25 GHz | base, 1.125 GHz | release 2.2, 1.25 / 1.125 GHz | releases 1.3 and 1.4 (1.125 GHz, withdrawn) | measured by |
|---|---|---|---|---|---|---|
| zero correlation never moves a loop | any MAG_THRESHOLD and band | met | met | met | fault kept (release 1.4: open row) | fifo_flags, make fit-bench |
| timing models against flat timing, owner's trial (r78) | 5 ps more and 10 ps less slack | +2.14 / -2.36 ps | +2.14 / -2.36 ps | +2.61 / -2.80 ps | not handed off | make acceptance-all |
| core_clk period | 0.889 ns; the rates' own | 0.800 ns | 0.8889 ns | 0.800 / 0.8889 ns | 0.8889 ns | sign-off goals |
| setup at SS, hold at FF, both modes, 5% OCV | 0 ps | +20.9 ps, +10.0 ps | +87.9 ps, +10.0 ps | +16.9 / +78.1 ps, +9.8 ps | +25.3 ps, +8.0 ps | sign-off slack |
| power on the workload, typical corner | 70 mW; 74.8 mW at 1.25 GHz | 72.62 mW | 68.25 mW | 72.18 / 67.86 mW, goals 73.1 / 68.7 | 66.4 mW | sign-off power |
| static IR drop, worse rail | 2% | 0.96% | 0.87% | 0.55% / 0.52% | 0.55% | sign-off ir |
| core_clk insertion and skew, SRAM pins and spares counted | 350 ps, 80 ps at SS | 252.7 ps, 52.8 ps | the same report | 265.7 ps, 63.7 ps | 261 ps, 49 ps | scripts/clock_report.tcl |
| clock slew at a register | 60 ps | 28.0 ps | 28.0 ps | 38.4 ps | 33.6 ps | sign-off clocks |
| lane capture skew, every lane | 60 ps at SS and FF | 3.3 ps (SS), 2.9 ps (FF) | the same report | 3.0 ps (SS), 2.5 ps (FF) | 2.1 ps, 1.6 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles | 19 cycles | 19 cycles | 19 cycles | bench figure |
| beam throughput, steering update | one sample a cycle, 4,096 cycles | 100%, 4,096 | 100%, 4,096 | 100%, 4,096 | 100%, 4,096 | bench figures |
| synchronizer MTBF at SS, the block's together, reset releases counted | 1,000 years | 8.8e3 years | 2.8e6 years | 8.4e3 / 2.6e6 years | 0.0032 years (fails) | scripts/mtbf.py |
| SLVT share | 25% of cells | 0% (0 of 72,581), LVT 25.6% | the same cells | 0% (0 of 72,565), LVT 26.8% | 0% | scripts/slvt_share.tcl |
| starting utilization, synthesized cells and macros over the core | 54% (the check allows half a point) | 54.87%, a listed miss | the same | 60.59%, a listed miss (its own plan: 60%) | 53.87% (release 1.3) | the floorplan check |
| die, pins, pin order, outline | 27,300 um2, release 1.3's | 27,200 um2, frozen against release 1.3 | the same | 24,727.7 um2 (goal 24,800), release 1.7's south pins and pin order | 27,200 um2 | sign-off frozen, goals |
| size | about 50,000 cells | 66,009 synthesized, 72,581 placed | the same | 66,009 synthesized, 72,565 placed | 65,537, 69,855 | sign-off size, placement |
| DRC, LVS, routing | clean | clean, 0 router markers | clean | clean, 0 DRC | clean | sign-off |
| coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 (release 1.3) | sign-off mutants |
| equivalence, routed netlist to RTL | proved | mended RTL, sign-off and our own check | the same netlist | mended RTL, sign-off and our own check | proved | sign-off equiv, rtl |
| scan shift | the 16 chains | all 16 | all 16 | all 16 | all 16 | make scan-sim |
| spares | every logic cell within 20 um of a cluster | 1,168 free, 16.57 um | the same | 1,072 free in 71 clusters, 17.00 um | 1,110 free after 1.4's change, 32.27 um | make spare-report |

## What is closed and what is open

Closed: the fault of the fit that let a zero correlation's angle reach the loops, in releases 1.7 and 2.2,
which replace releases 1.3 and 1.4 for integration too; no view of those goes to a top. The timing models
of both releases write each input's capacitance as the driving cell sees it through the port wire, and
`make acceptance-all` passes on both releases at both rates, with all six bad copies failing for their own
faults (r78); the largest model-to-flat difference is +2.61 ps against the 5 ps allowance.
The locked patched testbench's run fifo_flags and the fit's unit testbench pass on the mended RTL and fail
on release 1.4's; both layouts were made again from that RTL and pass every check of their own.

`make signoff THREADS=8` ran from start to end in a fresh clone of commit d9c630b with nothing beside it,
and passed in 7,102 s (r79): SIGNOFF PASS on release 1.3 (30 checks) and on the base and the derivative at
both rates (31 checks each, with the figures of the table), SIGNOFF OPEN on release 1.4 on its five listed
rows, and the final DEFs of releases 1.3, 1.4, 1.7 and 2.2 equal to those of runs r28, r34 and r64. The run
at commit 4a6ec3b (r71) had given the same, and `--release` gave SIGNOFF PASS on the base and the
derivative at both rates on those DEFs (r73 to r76). In the same clone, brought to commit 9ae1d4b (a fix of
one bad copy of the trial), `make acceptance-all` passed with reports equal to r78's (r80). `.ci/run` passed in 1,152 s in a second fresh clone of commit 4e2e3a4 (r81). CI places the delivered layouts and runs
their early and floorplan checks, and `make early` takes the configuration of the layout it checks. No item is pending but release 1.4's five rows.

Open, and written down in the documents:

- Starting utilization. The requirements ask for 54%. The base fills 54.87% of release 1.3's frozen core
  at the floorplan, outside the half point that the floorplan check allows: its die and pins are the
  drop-in's, and the mended netlist is 0.3% larger than release 1.6's (whose 54.75% was outside it too).
  The derivative fills 60.59% of its 48-step core, a miss against 54% by design (its outline was planned at
  60% to save 9.1% of the die) and 0.09 points outside its own plan's half point; 49 steps would give about
  59.4% and break its die goal. The floorplan check of each delivered layout must fail on this line alone.
- Release 1.4 keeps the fault, and its sign-off is SIGNOFF OPEN on five rows in tb/pending: the locked
  patched testbench's run fifo_flags expects lane_tracked 0001 at MAG_THRESHOLD 0 with three quiet lanes
  and reads 1111, and the checks that need every run to pass (coverage, mutants, the two gate-level runs of
  fifo_flags) stop on it. Release 1.3's testbench has no test of the fault, and its sign-off passes. Both
  are withdrawn from integration rather than changed in metal.
- ID stays 0x5A77_0101 on the new layouts, so software tells them from releases 1.6 and 2.0 by the chip's
  own revision identifier, which the integration notes ask the top level to raise.
- The sign-off record (runs/signoff.csv) of the base is renewed from runs r68 and r69 (--record with
  --only on the recorded checks); the derivative's stays release 2.0's, which its runs meet within 2%.
- The plan asked the top to set the model's derate to 1.0; the models' clock-to-output arcs are written
  from underated delays, so the top-level SDCs keep the block's derates on the model (design review D3).
- The block's MTBF at 1.25 GHz, 8.8e3 years (base) and 8.4e3 years (derivative), is set by the core reset's
  release at one release per 12 ns, a hard but far from real bound, and it takes credit for the output's
  lag behind the master node.
- Releases 1.3 and 1.4 keep their RVT synchronizers: 0.0032 years for the block at 1.125 GHz with the reset
  releases counted.
- The comparison at the pins and the pin trace were not run on the base or the derivative, and the
  four-state run covers the RTL and the synthesized netlist only.
- Release 2.2's correlator RAMs are clocked up to 45.5 ps after the earliest register that launches into
  them (the base's up to 34.0 ps), the least margin of its clock report; hold at those pins passes in
  sign-off. The congestion map counts raw tracks, without the routing reserve or blockages.
- The top-level owner has not yet accepted the views.
- From earlier releases: the size is above the planned 50,000 cells; the macros' views are typical-only, so
  power, drop and macro paths are estimates; five mutants survive that change no output; the locked
  testbench's known weaknesses stand; a forced crossing phase at the word toggle can still move by one
  cycle; no check holds the tracking units in their places. *Saury-TTD release history* (doc/history.rst)
  lists each, with the history of releases 1.0 to 2.2.

## Building, testing and signing off

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants on release 1.3's RTL, the design and bench of
release 1.4's change and of the base at 1.25 GHz, the fit's unit testbench on the mended RTL and on release
1.4's (which must fail on its zero cases alone) and the reference model's tests. Its flow step places three
layouts. Release 1.3's gets the equivalence check of the placed netlist, `signoff run --early` and the
floorplan and scan checks with their bad inputs. The base at 1.25 GHz and the derivative each get `signoff
run --early` under their own configuration and the floorplan check, and the derivative its outline check on
the base's floorplan and its placement density check, with their bad inputs. The settings that act after
placement (the base's GRT_LOWER_RESERVE at global route, the derivative's RAM_GATES_AT_TAP after the clock
tree, and the SLVT margins of the clock tree and the ECO) are first run by `make` and `make signoff`.

`make` builds every result from the committed files into `build/`: release 1.3's layout with its checks,
release 1.4's metal-only change on it, the base (`GRADE=1250`, release 1.7) with its checks at both rates,
and the derivative (`OUTLINE=compact`, build/compact, release 2.2) with its checks. `make signoff THREADS=8`
runs each layout's checks in turn, then six sign-offs three at a time (release 1.3, release 1.4, the base
and the derivative at each rate), each only if its own layout's checks passed and every one to its end,
then compares the final DEFs of releases 1.3, 1.4, 1.7 and 2.2 by hash with runs r28, r34 and r64, and
fails at the end if any part did. Release 1.4's sign-off ends SIGNOFF OPEN on its listed rows, which
counts as a pass here. To run one sign-off by itself, name its layout's checks first, for example `make
signoff-checks-compact signoff-compact-1250`.

| target | what it does |
|---|---|
| `make GRADE=1250 OUTLINE=compact final` | the derivative's layout in build/compact |
| `make compact-checks` | the derivative's checks at both rates: floorplan and its bad input, density at global placement, views, clock and lane skew, scan, equivalence, MTBF, abstract against release 1.7's; its hand-off build/handoff/saury_ttd_2_2 |
| `make compact-signoff`, `compact-rate-signoff`, `compact-acceptance` | sign-off of the derivative at 1.25 and at 1.125 GHz; the owner's trial at each rate |
| `make compact-picture`, `compact-congestion` | doc/layout_compact.png; the congestion map after global route, doc/congestion_compact.png |
| `make GRADE=1250 final` | the base's layout in build/grade1250 |
| `make grade-checks` | the base's checks at 1.25 GHz, then at 1.125 GHz (`GRADE=1250 RATE=1125`): views, clock and lane skew, scan shift, synchronizer MTBF, SDC periods, abstract against release 1.3's, bench slot spacing; its hand-off build/handoff/saury_ttd_1_7 |
| `make grade-signoff`, `rate-signoff` | sign-off of the base at 1.25 GHz, and at 1.125 GHz |
| `make grade-acceptance` | the top-level owner's trial of the base's hand-off at each rate |
| `make frozen-folder`, `change-folder` | the views of releases 1.3 and 1.4 in build/frozen/saury_ttd_1_3 and saury_ttd_1_4, which later releases' checks compare against and no top reads |
| `make change-layout`, `change-checks`, `change-signoff` | release 1.4's metal-only change, its checks and sign-off |
| `make metastability`, `metastability-recovery` | tau and T0 of the synchronizer flops in SPICE; the reset register's release, timed at its master node |
| `make acceptance`, `acceptance-test` | the owner's trial of one folder (`HANDOFF`, `HANDOFF_TIMING` for a rate's models): LEF, GDS, the SDC check and the model check on every port; and its six bad copies |
| `make acceptance-all` | the trial and its bad copies on both hand-off folders at both rates |
| `make signoff-memory` | the derivative's sign-off with the memory of its whole process tree sampled |
| `make checks-test` | each project check fed a bad input that must fail |
| `make bench`, `bench-slots` | the testbench in Verilator as sign-off runs it; the patched bench's slot spacing at three periods |
| `make mend-src`, `fit-bench`, `fit-bench-test`, `model-test` | the mended RTL; the fit's unit testbench on it and on release 1.4's RTL; the reference model's tests |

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
| eco/ | release 1.4's function and the zero-vector mend as patches to the RTL and bench, release 1.4's edit list and make files |
| sdc/, flow/ | constraints, and the floorplan, grid, scan, clock tree, routing, ECO and view scripts |
| scripts/, tests/ | the project's own checks, the acceptance trial and the pictures; their bad inputs |
| signoff/ | sign-off configurations and the locked limits; tb/pending lists the open items |
| doc/ | specification, interface, integration notes, design review and release history |
| runs/ | table of runs and records of the runs that decided something |
| model/, tools/ | the reference model of the sample and tracking paths; tool commands and settings |
