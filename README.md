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

Figures from the sign-off run r11 (`signoff run signoff/saury_ttd.toml --record`) and the project's own
checks on the same layout, commit 82b551e, at 3 Farrow taps. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | measured | measured by |
|---|---|---|---|
| core_clk at SS, 5% OCV, extracted | 0.889 ns | setup slack +28.7 ps (SS), hold slack +10.5 ps (FF), both modes | sign-off slack |
| uncertainty (setup / hold) | 30, 40, 100 / 8 ps | as limited | sign-off sdc |
| core_clk insertion | 350 ps | 249 ps at SS | scripts/clock_report.tcl |
| core_clk skew | 80 ps | 25 ps at SS over the registers, clock gates included (sign-off's figure over all sinks: 70 ps) | scripts/clock_report.tcl |
| lane capture skew, every lane | 60 ps at SS and FF | at most 3.6 ps (SS), 2.4 ps (FF) | scripts/lane_skew.tcl |
| latency, rx edge to beam pin | 21 cycles | 19 cycles at every lane and phase | bench FIGURE latency_cycles |
| beam throughput | one sample a cycle | 100% | bench FIGURE beam_rate_pct |
| steering update | every 4,096 cycles | 4,096 cycles | bench FIGURE update_interval_cycles |
| SLVT share | 25% of cells | 0% (75% RVT, 25% LVT) | scripts/slvt_share.tcl |
| static IR drop | 2% a rail | 1.01% (7.1 mV), worst rail | sign-off ir |
| starting utilization | 54% | 52.9% at the floorplan, 59.0% routed | floorplan check, sign-off placement |
| size | about 50,000 cells | 65,569 synthesized, 71,219 placed | sign-off size and placement |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | sign-off |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants |

The die is 233.28 x 118.80 um (27,714 um2), the core 228.96 x 114.48 um. Power on the workload is 100 mW
at the typical corner, 69 mW of it in the macros; the macros' views are typical-only, so power, drop and
the timing of paths through the macros are estimates.

## What is closed and what is open

The block is signed off: sign-off run r11 on commit 82b551e gave SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own scripts
passed on the same layout: clock insertion and skew, lane capture skew at SS and FF, the SLVT share, the
floorplan and scan check, the scan shift through all 16 chains on the routed netlist, and the four-state
run on the RTL and the synthesized netlist. `make ci` and then `make signoff` in a fresh clone of commit
7b64bbe rebuilt everything from the committed files to GDS and gave SIGNOFF PASS again (run r12, 29
checks including record, the same figures). signoff/pending is empty. The RTL is frozen at commit
39850e7 (see the specification, section RTL freeze).

Still open, and written down in the documents:

- The size is above the planned 50,000 cells (65,569 synthesized, 71,219 placed) at the smallest
  accepted tap count. The fit's pipelined CORDIC and adjacent-bin multiplier (about 19,000 cells) and the
  channelizer (about 10,600) carry most of it; see the specification, section Sizing.
- The macros' timing views are typical-only, so their paths, power and drop are estimates.
- A forced crossing phase (RX_PHASE) restores the calibrated latency after an rx reset, but a forced
  sampler that itself sits at the word toggle can still move by one cycle; zero-delay simulation cannot
  show this. After a core reset, software restores RX_PHASE and pulses the lane's rx reset.
- The top-level owner has not yet accepted the hand-off views (`make handoff`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/saury_ttd.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (synthesis, floorplan, placement with setup repair, checked for unconstrained ends,
constraints that match nothing, illegal macros and unconnected supplies), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan
check with its bad-input test.

`make` builds every result from the committed files: synthesis, floorplan, placement, clock trees,
routing, the scripted ECO, the hand-off folder (`make handoff`, in build/handoff/saury_ttd: GDS, LEF,
Liberty and SPEF for each corner, netlist, SDC for func and shift, pin order and the lane capture skew
report) and the project's own checks (`make layout-checks`, `region-report`, `scan-sim`, `xcheck`, and
`checks-test`, which feeds each check a bad input that must fail). `make signoff` adds the full sign-off
run. `make bench` runs the testbench in Verilator. Results go to `build/`, which the
repository does not hold.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
OpenROAD flow scripts with the ASAP7 platform, Yosys, Verilator, KLayout and Python 3 with NumPy. The
synthesis, place-and-route, simulation and equivalence tools and their settings are described in
[tools/README.rst](tools/README.rst).

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/gen/ holds generated coefficient packages |
| tb/ | self-checking top-level testbench and the project's macro and clock-gate models |
| model/ | reference model of the sample and tracking paths, and its tests |
| scripts/ | coefficient generators, pin order, the project's own checks, the layout picture |
| sdc/ | constraints for the flow and for the func and shift sign-off modes |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing, ECO and view scripts |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and records of the runs that decided something |
| tools/ | tool commands and settings |
