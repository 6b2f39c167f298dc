# Saury-TTD quadrant slice

Saury-TTD forms one receive beam of a Ka-band flat-panel terminal from four subarrays. This block is one
quadrant slice of the receive ASIC: four converter lanes of DDR data with forwarded clocks cross into
core_clk (1.125 GHz), each lane is steered by an integer delay, a Farrow fractional delay and a complex
weight, and a beam adder drives the modem with one 12-bit I/Q sample per cycle. A tracking path
snapshots the lanes and the beam, channelizes them into 64 bins, correlates every lane against the beam
and fits a new delay and phase for each lane every 4,096 cycles. It is built flat in ASAP7 with 15 SRAM
macros and signed off at SS, 0.63 V, 100 C.

![Placement of the routed block: lanes 0 to 3 in red, orange, green and blue, the fit in brown, the channelizer in cyan, the correlator in pink, the beam adder in purple, the macros in grey, spare cells in black with a black square round each of the 75 spare clusters](doc/layout.png)

## Targets and results

Figures of release 1.3 come from sign-off run r28 (`signoff run signoff/saury_ttd.toml --record` on the
layout built from commit a26a4b9) and the project's own checks on the same layout (`make all` on that
commit), at 3 Farrow taps. The release runs r30 and r31 (`make signoff` and `signoff run
signoff/saury_ttd.toml --release` in a fresh clone of commit 482ed69, tag v1.3) rebuilt the same layout
and gave the same figures. Release 1.2's figures (runs r23 to r26, commit f20ceb3)
stand beside them; release 1.0's (runs r17 to r19, commit 95853f2), which release 1.1 kept, are in the
specification and the run records. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | release 1.3 | run | release 1.2 | measured by |
|---|---|---|---|---|---|
| core_clk at SS, 5% OCV, extracted | 0.889 ns | setup slack +25.3 ps (SS), hold slack +8.1 ps (FF), both modes | r28 | +26.2 ps, +9.9 ps | sign-off slack |
| uncertainty (setup / hold) | 30, 40, 100 / 8 ps | as limited | r28 | as limited | sign-off sdc |
| power on the workload, typical corner | 70 mW | 66.4 mW, 36.4 of it in the macros | r28 | 66.2 mW, 36.4 | sign-off power |
| core_clk insertion, SRAM clock pins and spare flops counted | 350 ps | 261 ps at SS (registers alone 250 ps, spare flops 248 ps) | layout of r28 | 259 ps (245 ps) | scripts/clock_report.tcl |
| core_clk skew, SRAM clock pins and spare flops counted | 80 ps | 49 ps at SS (registers alone 39 ps) | layout of r28 | 47 ps (33 ps) | scripts/clock_report.tcl |
| clock slew at a register | 60 ps | 33.6 ps | r28 | not noted | sign-off clocks |
| lane capture skew, every lane | 60 ps at SS and FF | at most 2.1 ps (SS), 1.6 ps (FF) | layout of r28 | 2.2 ps, 1.8 ps | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles at every lane and phase | r28 | 19 cycles | bench FIGURE latency_cycles |
| beam throughput | one sample a cycle | 100% | r28 | 100% | bench FIGURE beam_rate_pct |
| steering update | every 4,096 cycles | 4,096 cycles | r28 | 4,096 cycles | bench FIGURE update_interval_cycles |
| outputs at every pin | those of release 1.1 | identical in all 12 runs | commit a26a4b9 | identical | make pin-trace |
| SLVT share | 25% of cells | 0% | layout of r28 | 0% | scripts/slvt_share.tcl |
| static IR drop | 2% a rail | 0.55% (3.8 mV) on VDD, 0.51% on VSS | r28 | 0.55%, 0.50% | sign-off ir |
| die area and pins | 27,300 um2, pin order | 27,200 um2 (228.96 x 118.80 um), pins, macros and grid as release 1.0 | r28, layout of r28 | same | sign-off goals, make check-release-outline |
| starting utilization | 54% | 53.9% at the floorplan, 59.7% routed | r28 | 53.9%, 59.1% | floorplan check, sign-off placement |
| size | about 50,000 cells | 63,310 synthesized, 69,855 placed, 1,278 of them spares | r28 | 63,310, 68,597 | sign-off size and placement |
| spare cells | about 1.3% of the cell area, every logic cell within 20 um of a complete cluster | 1,278 cells, 164.1 um2, 1.54%; farthest logic cell 17.03 um; a small cluster 3.4 to 3.7 um below each channel's north end; none in a capture strip or the beam output guide | layout of r28 | none | make spare-report |
| spare flops by domain | every domain | 132 core_clk (75 behind a unit's gate), 2 ring_clk, 2 on each rx_clkN write-side branch | layout of r28 | none | make spare-report |
| hold buffers at the macro inputs | no more than release 1.2 | 361 | layout of r28 | 375 | scripts/macro_channels.py |
| wire in the channels between macros | no worse than release 1.2 | lower on every layer but M5 (+0.16 points), weighted by channel area; up to 1.4 points higher on one layer of a single channel (see open items) | layout of r28 | | scripts/macro_channels.py |
| metal-only change | wires and vias only, every target kept | rehearsal signed off with frozen base layers, pins, pin order and outline: SIGNOFF PASS, 31 checks; cells added, removed, moved 0; 4 nets rerouted, no other wire moved; clock and lane skew reports identical to the release's | r29 | no stage | make metal-change, signoff/saury_ttd_metal.toml |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | r28 | clean | sign-off |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | r28 | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors change no output (specification, section Verification) | r28 | same | sign-off mutants |
| equivalence | routed netlist equal to the RTL | equal, the spares as unread logic | r28, commit a26a4b9 | equal | make equivalence-routed, sign-off equiv |

The core is 224.64 x 114.48 um. The macros' views are typical-only, so power, drop and the timing of paths
through the macros are estimates. The power groups (mW, typical corner, sign-off's report):

| group | release 1.0 (r17) | release 1.2 (r23) | release 1.3 (r28) |
|---|---|---|---|
| macros, with the fixed 2.0 or 1.5 mW a macro | 69.0 | 36.4 | 36.4 |
| sequential | 16.1 | 15.9 | 16.1 |
| combinational | 9.4 | 9.3 | 9.2 |
| clock tree and clock gates | 5.1 | 4.6 | 4.6 |
| total | 99.5 | 66.2 | 66.4 |

## What is closed and what is open

Release 1.3 adds spare cells to the base layers and a metal-only change stage, with the RTL, the
testbench, the outline, the pins, the macros and the grid of release 1.2. Sign-off run r28 on the layout
of commit a26a4b9 gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt and levels not
applicable) and wrote the new figures to runs/signoff.csv; the run before it, r27, failed the clock slew
at TT on spare flops (60.2 ps against 60 ps), which the flow then mended (run record r27). The release
runs on commit 482ed69 (tag v1.3) gave SIGNOFF PASS (r30 with the lock and record checks, r31 with
`--release`, 30 checks passed; frozen, antenna, rebuilt and levels not applicable).
Every target of release 1.2 holds on the new layout but the channel wire, which is open below. The
project's own scripts passed on that layout: the spare report with its two bad inputs, clock insertion and
skew with the SRAM clock pins and the spare flops counted, each SRAM pin against its launching registers
at SS and FF, lane capture skew at SS and FF, the SLVT share, the floorplan and scan check with its bad
inputs (two of them with a spare on the scan enable or in a chain), the comparison of pins, macros and
grid with release 1.0, the region report, the scan shift through all 16 chains on the routed netlist (the
trace refuses a spare in a chain, seen on a bad netlist), the four-state run, the equivalence of the
routed netlist to the RTL, the pin trace against release 1.1 and the acceptance trial of the hand-off
folder. The metal-only change stage refused each of four bad edit lists and stopped on a held clock net
whose wire was taken out (`make metal-change-test`), and its rehearsal, an inverter pair of two spares on
one net, was signed off in full with the frozen base layers (run r29; its variant is not released).
signoff/pending is empty. Run records r27 and r29 tell how the layout and the stage were reached.

Still open, and written down in the documents:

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

## Changes since release 1.2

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
| `make spare-report`, `spare-report-test` | spares by type, domain and unit region, the farthest logic cell from a complete cluster, the cluster at each channel's north end, on the routed design; and its two bad inputs |
| `make metal-change METAL_NAME=NAME METAL_EDITS=FILE` | a metal-only change from an edit list on the release's routed database, in build/metal/NAME, outside the release build; `make metal-checks` runs the views, clock and lane skew reports on the variant, and `signoff run signoff/saury_ttd_metal.toml -D results=build/metal/NAME/results/asap7/saury_ttd -D variant=metal --out build/metal/NAME/signoff` signs it off |
| `make metal-change-test` | the stage's four refusals of bad edit lists and its stop on a held clock net that lost its wire |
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
| tests/ | bad inputs for the project's checks and the metal-only stage's edit lists (cases/), and sign-off's planted faults (faults/) |
| tools/ | tool commands and settings |
