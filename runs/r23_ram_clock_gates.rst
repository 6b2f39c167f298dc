r23: clock gates at the RAMs
============================

Cause. The power report of the signed-off layout (runs r17 to r22) gave 99.5 mW on the workload at the
typical corner, 69.0 mW of it in the macros: 27 mW of fixed per-macro figures and about 40 mW of clock-pin
energy, since every RAM was clocked whether it was accessed or not. Commit 0a59ada gates each RAM's
clock with its own access enable, closed in core reset. All twelve bench runs end on the cycles of 1.1,
and ``make pin-trace`` finds every output change of every run identical to release 1.1's RTL.

Judged after the clock tree, with placement parasitics (place took 2 minutes, the tree 1.5):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - all sinks insertion / skew (ps)
     - registers insertion / skew (ps)
     - macro pin against its earliest launching register (ps)
     - hold buffers after the tree
   * - release 1.0 (r17 database), buffer per macro
     - 301.8 at the macro pins / not reported
     - 251.2 / 19.6
     - not reported
     - 1,580
   * - gate on the leaf's input net, ICGx5
     - 292.4 / 69.2
     - 258.3 / 35.1
     - -31 to -56
     - 1,135
   * - tap up to two levels above, any net
     - 345.8 / 119.4 (FAIL)
     - 326.4 / 100.0 (FAIL)
     - -33 to +72
     - 1,220
   * - buffered levels only, registers measured with the gate on, ICGx4
     - 278.2 / 51.5
     - 268.5 / 41.8
     - -41 to +10
     - 831

The second try tapped the psum RAM's read gate on the channelizer's unit-gate output and two others on the
root of their unit's tree: the gate and its wire to the macro slowed every register below by about 70 ps.
The third tries only nets driven by a clock buffer and measures the launching registers with the gate on
each candidate, so a tap that slows them is seen. The sizing query gave 154 to 157 ps for ICGx1, 91 to
93 for ICGx2, 72 to 75 for ICGx3, 64 to 67 for ICGx4 and 61 to 64 for ICGx5 into a macro pin at SS; the
weakest within 5 ps of the fastest is ICGx4.

At global route, before detailed routing, setup was +11.8 ps and hold +10.4 ps with estimated wires, no
gcell overflowed (19.1% of the tracks used, release 1.0 19.0%), and ``core_clk`` had 280 ps of insertion
and 48 ps of skew over all sinks. Routing, fill, ECO and the hand-off views then took 7 minutes. The ECO added 2 hold buffers. ``make
signoff`` on commit 9c55c48's layout (run r23, 1,510 s) passed every check but ``record``, whose stored
figures are those of release 1.0::

    FAIL  record       19 of 21 items passed, 0 s
            fail power_mw: 66.237, recorded as 99.545 (within 1.99)
            fail synth_cells: 63310, recorded as 65569 (within 1.31e+03)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 (r17)
     - release 1.2 (r23)
   * - power on the workload, typical corner
     - 99.5 mW (macros 69.0)
     - 66.2 mW (macros 36.4)
   * - setup at SS, hold at FF (both modes)
     - +25.8 ps, +8.3 ps
     - +26.2 ps, +9.9 ps
   * - core_clk registers, insertion / skew at SS
     - 238.0 / 25.2 ps
     - 245.0 / 33.0 ps
   * - core_clk with the 21 macro pins, insertion / skew at SS
     - 262.9 / 50.0 ps
     - 259.3 / 47.4 ps
   * - hold buffers, in all / in chains ending on macro inputs
     - 2,172 / 1,118
     - 1,430 / 375
   * - static IR drop, VDD / VSS
     - 0.83% / 0.73%
     - 0.55% / 0.50%
   * - lane capture skew, worst spread SS / FF
     - 2.4 / 2.1 ps
     - 2.2 / 1.8 ps
   * - cells synthesized / placed, routed utilization
     - 65,569 / 71,521, 59.9%
     - 63,310 / 68,597, 59.1%
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The clock report at SS, macro pins against their launching registers (margin = earliest register less the
pin; release 1.0's were -16 to -38 ps at SS and -7 to -33 ps at FF)::

    core_clk   registers   11995         245.0     33.0  PASS
    core_clk   SRAMs          21         259.3        -  PASS
    core_clk   all sinks   12016         259.3     47.4  PASS
    u_steer_table0.u_ram.u_macro/clk                  222.5       59     215.6     233.6     -6.9
    u_tracker.u_snapshot0.u_ram.u_macro/clk           239.2       66     215.1     245.0    -24.1
    u_tracker.u_channelizer.u_psum_ram.u_macro/rclk   217.8       16     230.5     234.1     12.7
    u_tracker.u_correlator.u_acc_ram0.u_macro/rclk    259.3       19     221.9     244.4    -37.4

At FF the margins are -5.5 to -28.3 ps, and +5.9 to +7.5 ps at the channelizer's RAMs. The worst gate
enables at SS have 139 ps of slack (the psum RAM's read gate, from the channelizer's tap pipeline); the
strobe register reaches lane 0's table gate with 262 ps (gate setup 53 ps, gate clock 59 ps ahead of the
macro pin), and the fit's table write with 231 ps.

Power groups from sign-off's report (mW, leakage included in each)::

    macro 36.39   sequential 15.94   combinational 9.31   clock 4.60   total 66.24   leakage 1.95
    steering table 0.147 each   snapshot 0.707 to 0.722   psum 2.025   bin 1.077   correlator 0.531 to 0.533

Channels between macros (``scripts/macro_channels.py``): cells and hold buffers in each channel at or
below release 1.0's, for example 537 cells and 212 hold buffers between the beam snapshot and the psum RAM
in 1.0 against 382 and 66 now. Routed wire rose by at most 4.6 points of a layer's tracks in a channel
(M5 between steering table 3 and the beam snapshot), and no layer of any channel is above 34% used.

Also run on the same layout: the routed netlist proved equal to the RTL (``make equivalence-routed``),
``make check-release-outline`` (156 pins, 15 macros, 12 wiring groups, 24 via groups as in release 1.0),
the scan shift through all 16 chains, the four-state check on RTL and netlist with 25 gates watched and
21 RAM gates closed in reset, the lane skew and SLVT (0%) checks.

The mutant draw changed with the RTL: number 12 is a new survivor (an equivalent change, see the
specification's section Verification) and number 19 is now caught.
