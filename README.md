# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk (1.125 GHz), each lane is steered by an integer delay, a Farrow fractional delay and a complex
weight, and a beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path
snapshots the lanes and the beam, channelizes them into 64 bins, correlates every lane against the beam
and fits a new delay and phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM
macros and signed off at SS, 0.63 V, 100 C.

![Placement of the routed block: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey](doc/layout.png)

## Targets and results

Figures of release 1.2 from the release runs r25 and r26 (`make signoff` and `signoff run
signoff/saury_ttd.toml --release` in a fresh clone of commit f20ceb3) and the project's own checks on the
same layout, at 3 Farrow taps. They equal those of sign-off runs r23 (the first layout of 1.2, commit
9c55c48) and r24 (`signoff run --record` on commit cea8be2). Release 1.0's figures (runs r17 to r19, commit 95853f2), which release 1.1 kept, are given
where they differ. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | measured, release 1.2 | release 1.0 and 1.1 | measured by |
|---|---|---|---|---|
| core_clk at SS, 5% OCV, extracted | 0.889 ns | setup slack +26.2 ps (SS), hold slack +9.9 ps (FF), both modes | +25.8 ps, +8.3 ps | sign-off slack |
| uncertainty (setup / hold) | 30, 40, 100 / 8 ps | as limited | | sign-off sdc |
| power on the workload, typical corner | 70 mW | 66.2 mW, 36.4 of it in the macros | 99.5 mW, 69.0 in the macros | sign-off power |
| core_clk insertion, SRAM clock pins counted | 350 ps | 259 ps at SS (registers alone 245 ps) | 263 ps (238 ps) | scripts/clock_report.tcl |
| core_clk skew, SRAM clock pins counted | 80 ps | 47 ps at SS (registers alone 33 ps) | 50 ps (25 ps) | scripts/clock_report.tcl |
| lane capture skew, every lane | 60 ps at SS and FF | at most 2.2 ps (SS), 1.8 ps (FF) | 2.4 ps, 2.1 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles at every lane and phase | 19 cycles | bench FIGURE latency_cycles |
| beam throughput | one sample a cycle | 100% | 100% | bench FIGURE beam_rate_pct |
| steering update | every 4,096 cycles | 4,096 cycles | 4,096 cycles | bench FIGURE update_interval_cycles |
| outputs at every pin | those of release 1.1 | identical in all 12 runs | | make pin-trace |
| SLVT share | 25% of cells | 0% | 0% | scripts/slvt_share.tcl |
| static IR drop | 2% a rail | 0.55% (3.9 mV) on VDD, 0.50% on VSS | 0.83%, 0.73% | sign-off ir |
| die area and pins | 27,300 um2, pin order | 27,200 um2 (228.96 x 118.80 um), pins, macros and grid as release 1.0 | same | sign-off goals, make check-release-outline |
| starting utilization | 54% | 53.9% at the floorplan, 59.1% routed | 54.5%, 59.9% | floorplan check, sign-off placement |
| size | about 50,000 cells | 63,310 synthesized, 68,597 placed | 65,569, 71,521 | sign-off size and placement |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | clean | sign-off |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors change no output (specification, section Verification) | 28 of 30, 17 of 20 | sign-off mutants |
| equivalence | routed netlist equal to the RTL | equal | | make equivalence-routed, sign-off equiv |

The core is 224.64 x 114.48 um. The macros' views are typical-only, so power, drop and the timing of paths
through the macros are estimates. The power groups (mW, typical corner, sign-off's report):

| group | release 1.0 (r17) | release 1.2 (r23) |
|---|---|---|
| macros, with the fixed 2.0 or 1.5 mW a macro | 69.0 | 36.4 |
| sequential | 16.1 | 15.9 |
| combinational | 9.4 | 9.3 |
| clock tree and clock gates | 5.1 | 4.6 |
| total | 99.5 | 66.2 |

## What is closed and what is open

Release 1.2 is signed off on the frozen outline: the release runs on commit f20ceb3 gave SIGNOFF PASS
(r25 with the record check, r26 with `--release`, 30 checks passed; frozen, antenna, rebuilt and levels
not applicable). Sign-off run r24 on commit cea8be2 had written the new figures to runs/signoff.csv, and
run r23 before it had passed every check but the record, whose stored figures were still those of release
1.0. Every target of release 1.0
holds on the new layout, and the power target of 70 mW is met with 66.2 mW. The project's own scripts
passed on that layout: clock insertion and skew with the SRAM clock pins counted, each SRAM pin against its
launching registers at SS and FF, lane capture skew at SS and FF, the SLVT share, the floorplan and scan
check with its bad inputs, the comparison of pins, macros and grid with release 1.0 with its bad inputs,
the region report, the scan shift through all 16 chains on the routed netlist, the four-state run on the
RTL and the synthesized netlist (25 gated clocks watched, 21 RAM gates closed in reset), the equivalence
of the routed netlist to the RTL, the pin trace against release 1.1 and the acceptance trial of the
hand-off folder. signoff/pending is empty. Run record r23 tells how the layout of 1.2 was reached.

Still open, and written down in the documents:

- The top-level owner has not yet accepted the hand-off views. Our own run of the owner's trial
  (`make acceptance`) passes on the views of release 1.2.
- The size is above the planned 50,000 cells (63,310 synthesized, 68,597 placed) at the smallest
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

## Changes since release 1.1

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
not. doc/layout.png shows the layout of release 1.2.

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

It runs `signoff run signoff/saury_ttd.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (synthesis, floorplan, placement with setup repair, checked for unconstrained ends,
constraints that match nothing, illegal macros and unconnected supplies), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan
check with its bad-input tests.

`make` builds every result from the committed files: synthesis, floorplan, placement, clock trees,
routing, the scripted ECO, the hand-off folder and the project's own checks. `make signoff` adds the
full sign-off run. Results go to `build/`, which the repository does not hold.

| target | what it does |
|---|---|
| `make handoff` | build/handoff/saury_ttd: GDS, LEF, netlist, SPEF for SS and FF, a Liberty model for each mode (func, shift) and corner (SS, FF), SDC for func and shift written flat, the pin order and the lane capture skew report |
| `make acceptance`, `acceptance-test` | the top-level owner's trial of the hand-off folder from the folder and the kit alone, and its two bad inputs |
| `make layout-checks`, `region-report` | clock insertion and skew with each SRAM pin against its launching registers at SS and FF, lane capture skew, SLVT share, hold buffers at the macro inputs and use of the channels between macros, density of each region |
| `make check-release-outline`, `check-release-outline-test` | die, LEF pins, macro places and power grid against release 1.0, and three bad inputs |
| `make pin-trace`, `ram-access` | every output change of the 12 bench runs against release 1.1's RTL; each RAM's clock edges and accesses on the workload |
| `make equivalence-routed` | the routed netlist of the ECO variant proved equal to the RTL |
| `make scan-sim`, `xcheck` | scan shift through all 16 chains on the routed netlist; four-state run of RTL and synthesized netlist (`xcheck-rtl` for the RTL alone) |
| `make checks-test`, `check-floorplan-test` | each project check fed a bad input that must fail |
| `make bench`, `bench-sim` | the testbench in Verilator, as sign-off runs it, and in the four-state simulator |

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
OpenROAD flow scripts with the ASAP7 platform, Yosys (which the flow's first step runs), Verilator,
KLayout and its Python module, Python 3 with NumPy, Tcl (tclsh) and GNU time. The synthesis,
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
| tests/ | bad inputs for the project's checks (cases/) and sign-off's planted faults (faults/) |
| tools/ | tool commands and settings |
