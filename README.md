# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk, each lane is steered by an integer delay, a Farrow fractional delay and a complex weight, and a
beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path snapshots the lanes and
the beam, channelizes them into 64 bins, correlates every lane against the beam and fits a new delay and
phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM macros and signed off at SS,
0.63 V, 100 C.

Release 1.6 is one set of base layers for both clock rates of the chip: the layout of release 1.5 (release
1.4's function, ID 0x5A77_0101, every synchronizer register LVT, all 1,152 spares free), signed off at
1.25 GHz and again at 1.125 GHz, with a set of timing views for each rate. New designs at either rate take
these base layers, because the RVT synchronizers of releases 1.3 and 1.4 give the block an MTBF of 0.03
years at 1.125 GHz. Releases 1.3 and 1.4 stay buildable and signed off as they were.

![Placement of the base: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey, and the spare cells in black with a black square round each of the 76 spare clusters](doc/layout_1250.png)

## Targets and results

The base's figures come from sign-off runs r42 (`signoff/saury_ttd_1250.toml`, saury_ttd-1250) and r43
(`signoff/saury_ttd_1250_at_1125.toml`, saury_ttd-1250_at_1125), both with `--record` at commit 4c19030 on the
layout of release 1.5 (commit bf86cb6, rebuilt unchanged since), and from `make grade-checks` at the same
commit. The release runs r44 to r46, in a fresh clone of commit 2ff7850, gave the same figures. Releases
1.3 and 1.4 are runs r28 and r34. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | base, 1.25 GHz | base, 1.125 GHz | releases 1.3 and 1.4 (1.125 GHz) | measured by |
|---|---|---|---|---|---|
| core_clk period | 0.889 ns; the rates' own | 0.800 ns (r42) | 0.8889 ns (r43) | 0.8889 ns | sign-off goals |
| setup at SS, hold at FF, both modes, 5% OCV | 0 ps | +7.5 ps, +9.8 ps (r42) | +78.7 ps, +9.8 ps (r43) | +25.3 ps, +8.0 ps (r34) | sign-off slack |
| power on the workload, typical corner | 70 mW; 74.8 mW at 1.25 GHz | 72.40 mW (r42) | 68.06 mW (r43) | 66.4 mW (r34) | sign-off power |
| static IR drop, worse rail | 2% | 0.87% (r42) | 0.79% (r43) | 0.55% (r34) | sign-off ir |
| core_clk insertion and skew, SRAM pins and spares counted | 350 ps, 80 ps at SS | 260.9 ps, 56.7 ps | the same report | 261 ps, 49 ps | scripts/clock_report.tcl |
| clock slew at a register | 60 ps | 34.5 ps (r42) | 34.5 ps (r43) | 33.6 ps (r34) | sign-off clocks |
| lane capture skew, every lane | 60 ps at SS and FF | 2.9 ps (SS), 2.5 ps (FF) | the same report | 2.1 ps, 1.6 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles (r42) | 19 cycles (r43) | 19 cycles (r34) | bench figure |
| beam throughput, steering update | one sample a cycle, 4,096 cycles | 100%, 4,096 (r42) | 100%, 4,096 (r43) | 100%, 4,096 (r34) | bench figures |
| synchronizer MTBF at SS, the block's together | 1,000 years | 6.0e7 years | 1.1e11 years | 0.028 years (fails) | scripts/mtbf.py |
| SLVT share | 25% of cells | 0.01% (10 of 72,376), LVT 25.8% | the same cells | 0% | scripts/slvt_share.tcl |
| die, pins, pin order, outline | 27,300 um2, release 1.3's | 27,200 um2, frozen against release 1.3 (r42, r43) | the same | 27,200 um2 | sign-off frozen, goals |
| size | about 50,000 cells | 65,799 synthesized, 72,376 placed | the same | 65,537, 69,855 | sign-off size, placement |
| DRC, LVS, routing | clean | clean, 0 router markers (r42) | clean (r43) | clean (r34) | sign-off |
| coverage, lines and branches | 90% | 100%, 99.8% (r42) | 100%, 99.8% (r43) | 100%, 99.8% (r34) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (r42) | 28 of 30, 17 of 20 (r43) | 28 of 30, 17 of 20 (r34) | sign-off mutants |
| equivalence, routed netlist to RTL | proved | patched RTL, sign-off and our own check | the same netlist | proved (r34) | sign-off equiv, rtl |
| scan shift | the 16 chains | all 16 | all 16 | all 16 | make scan-sim |
| spares | every logic cell within 20 um of a cluster | 1,152 free, 16.70 um | the same | 1,110 free after 1.4's change, 32.27 um | make spare-report |

## What is closed and what is open

Closed: the base is SIGNOFF PASS at 1.25 GHz (r42, 30 checks) and at 1.125 GHz (r43, 30 checks), and
with `--release` at both (r45, r46). Every target of the table is met at both rates, the synchronizers'
MTBF among them. Releases 1.3 and 1.4 are SIGNOFF PASS as before (r44). signoff/pending is empty.

Open, and written down in the documents:

- The reset synchronizers' first registers (DFFASRHQNx1) have no recovery MTBF. The SPICE sweep
  (`make metastability-recovery`) stops on both cells, because their output passes half supply while the
  master is still metastable, so the output's delay gives no tau. They release through three more stages.
- Releases 1.3 and 1.4 keep their RVT synchronizers: 0.3 years for the worst stream synchronizer, 0.08
  years for the 20 together and 0.03 years for the block at 1.125 GHz. A threshold voltage is a base layer.
- The base's abstract adds whole-die obstructions on the SLVT implant layers (SLVTN, SLVTP); pins, shapes,
  routing obstructions and pin order are release 1.3's.
- The comparison at the pins and the pin trace were not run on the base (its function is release 1.4's
  RTL, which they cover), and the four-state run covers the RTL and the synthesized netlist only.
- The top-level owner has not yet accepted the views; our own run of the owner's trial passes at both
  rates.
- From earlier releases: the size is above the planned 50,000 cells; the macros' views are typical-only,
  so power, drop and macro paths are estimates; the Liberty models read more slack than flat timing at
  `frame_strobe` and `scan_in`; five mutants survive that change no output; the locked testbench's known
  weaknesses stand; a forced crossing phase at the word toggle can still move by one cycle; no check holds
  the tracking units in their places. *Saury-TTD release history* (doc/history.rst) lists each, with the
  history of releases 1.0 to 1.6.

## Building, testing and signing off

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants on release 1.3's RTL, the design and bench of
release 1.4's change and of the base at 1.25 GHz, then the flow through placement with the equivalence
check of the placed netlist, `signoff run --early` and the floorplan and scan checks with their bad inputs.

`make` builds every result from the committed files into `build/`: release 1.3's layout with its checks,
release 1.4's metal-only change on it, and the base (`GRADE=1250`) with its checks at both rates.
`make signoff` adds the four full sign-off runs (release 1.3, release 1.4, the base at 1.25 and at
1.125 GHz), in about two and a half hours (8,735 s in run r44).

| target | what it does |
|---|---|
| `make GRADE=1250 final` | the base's layout in build/grade1250 |
| `make grade-checks` | the base's checks at 1.25 GHz, then at 1.125 GHz (`GRADE=1250 RATE=1125`): views, clock and lane skew, scan shift, synchronizer MTBF, SDC periods, abstract against release 1.3's, bench slot spacing; its hand-off build/handoff/saury_ttd_1_6 |
| `make grade-signoff`, `rate-signoff` | sign-off of the base at 1.25 GHz, and at 1.125 GHz |
| `make grade-acceptance` | the top-level owner's trial of the base's hand-off at each rate |
| `make handoff`, `handoff-base` | the hand-off folders of release 1.4 (build/handoff/saury_ttd) and 1.3 (build/handoff/saury_ttd_base) |
| `make change-layout`, `change-checks`, `change-signoff` | release 1.4's metal-only change, its checks and sign-off |
| `make metastability`, `metastability-recovery` | tau and T0 of the synchronizer flops in SPICE; the reset register's recovery sweep |
| `make acceptance`, `acceptance-test` | the owner's trial of one folder (`HANDOFF`, `HANDOFF_TIMING` for a rate's models), and its two bad inputs |
| `make checks-test` | each project check fed a bad input that must fail |
| `make bench`, `bench-slots` | the testbench in Verilator as sign-off runs it; the patched bench's slot spacing at three periods |

The base's hand-off folder holds the GDS without date stamps, the LEF, the netlist, SPEF at SS and FF, the
pin order and the lane capture skew report, and `rate_1250/` and `rate_1125/` each hold a Liberty model for
each mode and corner and the SDC of both modes. *Saury-TTD integration notes* tell the top-level owner what
to do with them.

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
