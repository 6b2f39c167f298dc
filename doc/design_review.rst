Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults they could
show with a failing case. Rows R1 to R11 are their findings. A second review
found the cases in rows S1 to S4, which changed the design again. Rows L1 to
L5 are faults of the floorplan plan that layout runs showed when the outline
was set again at RTL freeze. Each fix is part of the specification, and each
row names the testbench run or the flow run that covers it.

The checks that held were the DDR capture window, the lane capture skew
budget, the 400 ps and 1.8 ns port budgets, SRAM read and write at 1.125 GHz,
the wires of the beam adder, the multiplier stages at SS, the 4,096-cycle
tracking schedule and the IR drop.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two steering banks swapped at every strobe and the fit writing the
       shadow bank near cycle 3,800, a strobe every 2,048 cycles leaves one
       bank unwritten. A strobe at cycle 3,750 applies update n to lanes 0 and
       1 and update n-1 to lanes 2 and 3.
     - high
     - The tables keep a 256-entry history. The fit writes all four words in
       one cycle at one address and only then advances a common index, and
       each strobe loads the entry at that index into all four lanes.
     - ``strobe_phase`` (strobes at every phase of the update and in bursts
       across the table write, four lanes checked on one update, the previous
       entry unchanged after each commit under a burst)
   * - R2
     - The four delay errors are measured against the beam and sum to zero. A
       bias of one mu step, or a half-LSB truncation in the integrators,
       moves all four delays together by about one sample a second until they
       reach 0 or 7 and the beam latency leaves its calibrated value.
     - high
     - The fit removes the mean error of the active lanes and holds the mean
       delay at ``REF_DELAY``. The loop targets do not depend on the loop
       states, and the delay state is clamped so that {int, mu} stays between
       0 and 7 + 511/512.
     - ``track`` (mean delay at ``REF_DELAY`` after every update, one lane
       driven to each end of its range) and ``track_exact`` (committed words
       and loop states bit for bit against the reference model, with one lane
       below threshold and a ring load during a fit)
   * - R3
     - The latency was counted to tap 0 and used all 21 cycles. A 4-tap
       filter interpolates at tap 1, so an impulse with D = 0 and mu = 0
       reached the pin at cycle 22, and at cycle 23 with 6 taps.
     - high
     - The budget is counted to the interpolation point. The FIFO word is read
       straight into the tap register, the subfilters take two stages and
       rounding is merged into the last add, for 19 cycles at 3 or 4 taps and
       20 at 5 or 6.
     - ``latency`` (figure ``latency_cycles``, at 3 taps). No run covers 5 or
       6 taps on the complete design.
   * - R4
     - ``core_rst_n`` alone for 100 cycles left the write side 50 words ahead
       of a read pointer reset to zero, so the FIFO released 6 words deep
       (33 cycles of latency) or overwrote. ``rx_rst_n1`` alone made the read
       side see 11 words and read stale storage.
     - high
     - Each FIFO side sees the reset of the other through a synchronizer, both
       pointers are held at zero until both sides are out of reset, and the
       overflow and underflow flags are masked until release.
     - ``reset_core``, ``reset_rx``, ``fifo_flags``, each checking the lane
       latency after the release against the latency before. ``reset_core``
       and ``reset_rx`` also assert each reset alone with a ring access, a
       table write, a capture or a lane release in flight and make an access
       in the first cycle after it (specification, section Verification)
   * - R5
     - With four lane columns of 45 um in a 224 um core, 44 um were left in
       the east for one 256x32 and six 64x64 macros, which need 58.5 um side
       by side before channels. The tracking logic below them would run at
       about 90% while the lane columns sat under 40%.
     - high
     - The tracking section is sized from its macros and pin channels and the
       lane columns from the synthesized lanes. In the frozen outline the
       section is 113.7 um wide and each lane slot 27.74 um.
     - floorplan run with the floorplan check, and ``make region-report``
       on the routed design (see L1 and L4 for the lane columns)
   * - R6
     - ``rx_clkN`` is locked to ``core_clk`` at 1:2. At a phase where the Gray
       pointer changes inside the window of the first synchronizer stage, the
       release is seen at core edge k or k+1, so each reset picks latency L or
       L+1 and the modem calibration is a sample off.
     - medium
     - The write side flips a word toggle with each word, the read side
       samples it on both ``core_clk`` edges, and the release follows one
       toggle sighting instead of the pointer.
     - ``phase_sweep`` (phases within 3 ps of a core edge, each lane reset
       twice, one latency per phase)
   * - R7
     - A swap from (3, 511/512) to (4, 1/512) applied the new mu to samples
       already past the tap select with the old integer delay, giving about
       3.0 samples instead of 4.0. A sample between the Horner stages saw
       c0 + mu_new (c1 + mu_old c2).
     - medium
     - The steering word travels down the lane with its sample.
     - ``swap`` (swaps across an integer boundary, beam compared sample by
       sample)
   * - R8
     - With ``rx_rst_n2`` held, the snapshot and correlation of lane 2 are
       zero. The CORDIC returns about 99.9 degrees for (0, 0) and the loop
       drives lane 2 to the end of its range within one or two updates.
     - medium
     - The fit holds the loop and table word of a lane that is down, and for
       one full update after it is up again, and ignores a correlation below
       ``MAG_THRESHOLD``. From releases 1.7 and 2.2 a zero adjacent-bin or
       derotated sum makes its lane weak at every threshold, which covers a
       lane that is up but silent at a threshold of 0 and every lane in a
       band of one bin. Releases 1.3 to 1.6 and 2.0 lack this.
     - ``reset_rx`` (the lane's table word unchanged for two commits and
       moving again at the third, two lanes down together, lanes reset at the
       table write, in a capture and again in their release); from releases
       1.7 and 2.2 the patched bench's ``fifo_flags`` (``lane_tracked`` 0001
       at a threshold of 0 with three quiet lanes) and ``make fit-bench``
       (a one-bin band, a silent lane, a zero adjacent-bin sum alone and a
       zero derotated sum alone), which fail on release 1.4's RTL
   * - R9
     - About 300 ps of ``core_clk`` insertion is expected at this size with an
       LVT tree. RVT buffers are about 1.26 times slower at SS and the clock
       gate level adds 40 to 45 ps, which gives about 430 ps against the
       350 ps limit.
     - medium
     - LVT clock buffers and gates, SLVT on the trunk only if needed, and the
       gate level counted in the budget.
     - clock report at SS after every tree (``scripts/clock_report.tcl``)
   * - R10
     - With delays on the scan ports alone, 74 inputs and 34 outputs had none
       in shift mode. With ``scan_en`` held at 1 in the flow, registers behind
       clock gates were unclocked and no shift path got hold repair.
     - medium
     - Each port keeps a delay on its clock in both modes. The flow
       leaves ``scan_en`` and ``test_mode`` free and only the sign-off modes
       hold them.
     - sign-off in shift mode and the scan shift simulation on the routed
       netlist
   * - R11
     - A ring write to a shadow word at cycle 1,000 was kept by a strobe at
       2,000 but lost to the fit write at 3,700 before a strobe at 3,900,
       which the modem cannot see. A lane reading every cycle at first
       priority would have starved the fit.
     - medium
     - The lane reads once per strobe and the fit writes once per update. The
       ring writes steering only through the loop-state CSRs, and the order on
       each RAM used by several units is stated in the interface document.
     - ``ring_csr`` (every table entry and steering register read during fit
       writes and strobes, loop-state writes reaching the table) and
       ``track_exact`` (a loop state loaded over the ring during a fit)
   * - S1
     - At a phase where the word toggle changes close to the sampling point,
       two releases of one lane can still see it one cycle apart, so a reset
       can move the latency by one cycle after the modem has calibrated it.
     - medium
     - ``RX_PHASE`` shows the measured edge of each lane and can force the
       edge and slot of its next release. Software stores the calibrated pair
       and restores it, after a core reset by writing it and pulsing the
       lane's rx reset. A forced sampler that itself sits at the toggle can
       still move by one cycle, which remains.
     - ``phase_sweep`` (measured pair forced, each lane reset twice)
   * - S2
     - Strobes whose period is a multiple of the update period can land in
       each snapshot capture, so all updates are void and tracking stops.
     - high
     - A strobe during a capture voids that update and restarts the schedule,
       so a new capture starts 32 cycles after the strobe. A strobe in the
       lead-in (``sched`` 4065 to 4095) restarts it too, without voiding,
       because its word would reach the beam during the capture.
     - ``strobe_phase`` (strobes every 4,096 cycles, the first in a capture,
       void exactly one update). The lead-in restart is exercised by
       ``reset_core`` but not checked on its own.
   * - S3
     - A unit that is gated off when its domain reset comes sees no clock
       edge, so its synchronous reset is never applied and it keeps its old
       state.
     - high
     - The enable of each functional clock gate includes the domain reset, so
       the gate is open while the reset is asserted, and ``reset_sync`` holds
       the reset for four edges.
     - ``reset_core`` reads the gated state back after each reset. The
       simulator takes an unknown gated clock as an edge, so a unit gated off
       in reset still looked reset, and neither the bench nor the output
       checks failed with the reset term removed. The four-state check now
       requires each gated clock to be known at every core edge from the
       first one in reset, and sign-off's faults plant the fit's and the
       channelizer's gate without the reset term (``make xcheck-rtl`` fails
       on both).
   * - S4
     - After a core reset the steering tables hold no valid entry, and a
       strobe before the first commit would load an unwritten word into the
       lanes.
     - high
     - All lanes apply the reset word (``REF_DELAY`` int and mu, weight
       1.0 + j0), and each strobe loads it until the first complete table
       commit after the reset.
     - ``ring_csr`` (strobe before the first commit with a changed
       ``REF_DELAY``) and ``reset_core`` (strobes during and right after the
       reset)
   * - L1
     - The scan swap re-created every flop as a new cell without its region,
       so the flops of each lane, 54% of its area, were placed outside its
       column and the capture flops outside their strips. The lane columns
       of run r11 were 37% full while the lanes spread over their slots.
     - medium
     - The scan twin joins the region of the flop it replaces.
     - floorplan check on the placed design (every lane cell in its region),
       seen to fail on r11's placement and on a copy with one lane 0 flop
       moved into lane 1 (``make check-floorplan-test``)
   * - L2
     - In this router a region also keeps every cell that is not a member
       out, clock and repair buffers included. With the fit in a region
       113 um wide a leaf buffer of its gated clock stood 70 um from its 56
       flops, and ``core_clk`` had 437 ps of insertion and 215 ps of skew
       (run r13).
     - high
     - The tracking units' regions steer global placement only and are
       dropped after it. Lane columns stay narrow, about 20 um.
     - clock report at SS after every tree (run r14: 251 ps, 24 ps)
   * - L3
     - With no guide for the tracking units the placer put the FFT in the
       south-east corner, 100 um from the rest of the channelizer and its
       buffers, because the fit held the middle of the section and the FFT's
       own nets outnumber those to its neighbours fourteen to one (run r11).
     - low
     - Regions for the fit, the channelizer and the correlator during global
       placement, by the data flow.
     - the layout picture of each run. No check holds the units' places.
   * - L4
     - The capture strips, 12 um deep, kept every other cell out and held
       only the 32 capture flops of their lane (6% full in run r14), while
       the lane columns above them ran at 72%.
     - low
     - Strips of 2.16 um, and lane columns from there to the north band at
       60% of their synthesized area.
     - ``make region-report`` on the routed design
   * - L5
     - The beam adder's last stage and output registers sat 90 um north of
       the modem pins, beside the beam snapshot, because the fit's region
       kept them out of the south-east corner during global placement (run
       r15).
     - medium
     - A guide under the modem pins for the last stage's registers, and the
       fit's region leaves that corner out.
     - floorplan check on the placed design (every register of the last
       stage in its guide)

Release 1.2: clock gates at the RAMs
------------------------------------

The change of release 1.2 (a clock gate in front of every RAM clock pin, see
the specification's sections Clock trees and Power and cells) was reviewed
the same way, by reading and arithmetic, with the requirements and the
specification of the built design. These held: each gate, enabled by the
RAM's own ``ce``, ``re`` or ``we``, gives an edge at exactly the accesses of
the tracking schedule, a strobe read, a table write and a ring read among
them; a RAM gate behind a closed unit gate does not glitch; closing the RAM
gates in core reset loses no access; scan shift keeps every RAM clocked; and
the estimate of the RAM clock-pin power, from about 42 mW to about 7 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate hung where the macro pin hung in release 1.0 and driving the
       pin has 146 ps (ICGx1 LVT) to 186 ps (ICGx1 RVT) of delay at SS, with
       a slew over the cell's own limit. Each macro pin would land 113 to
       153 ps later than in 1.0, at 326 to 391 ps against registers at 213
       to 238 ps: skew of at least 88 ps against 80, insertion at or over
       350 ps, and every RAM read path short by the same time.
     - high
     - The flow holds each RAM gate off the tree with its pin, places it
       beside the pin and sizes it by query to the weakest LVT gate within
       5 ps of the fastest (ICGx4: 64 to 67 ps into the pin at SS, against
       155 ps for ICGx1). It then taps the gate at the buffered level of the
       tree that lands the pin closest to the mean latency of the registers
       that launch into it. The enable's earlier setup is timed by sign-off.
     - clock report at SS and FF with the macro pins as ``core_clk`` sinks
       and each pin against its launching registers (run r23: all sinks
       259 ps and 47 ps of skew at SS); sign-off setup with the gating checks
   * - P2
     - With the placement of 1.0 and an ICGx1 LVT gate, each macro pin is 52
       to 58 ps later at FF. The launching flops do not move, so each of the
       1,230 macro inputs needs about four more hold buffers, about 4,900
       cells, and a 64x64 pin edge would need about 13 um of channel where
       the frozen channels have 10.26 um.
     - high
     - The balancing of P1 lands each macro pin near the mean latency of
       its launching registers. Against the earliest of them every pin is
       no later than in 1.0, except the correlator RAMs' read clocks, which
       are about 10 ps later (-35 to -37 ps at SS against -24 to -28 ps).
       The hold repair at the macro inputs still shrinks, and the channels
       need no more room.
     - sign-off hold at FF; ``scripts/macro_channels.py`` on the routed
       design (run r23: 375 hold buffers in chains ending on macro inputs,
       against 1,118 in release 1.0; cells and hold buffers in every channel
       between macros at or below 1.0's, routed wire at most 4.6 points of a
       layer above it and at most 34% of a layer's tracks)

Release 1.3: spare cells and metal-only changes
-----------------------------------------------

The plan for spare cells and a metal-only change stage (specification,
section Spare cells and metal-only changes) was reviewed the same way, by
reading and arithmetic, with the requirements, the whole plan and the built
design. The review numbered its findings S1 to S5; they are rows M1 to M5
here, since S1 to S4 name the second review's rows above. These held: every
cell of the cluster exists in the kit's RVT library (there is no MUX2, and
AO22 serves); about 60 clusters of 16 cells are about 1,000 cells and
140 um\ :sup:`2`, 1.3% of the standard-cell area; a clocked spare flop with
tied D passes the constraint check where a tied clock pin would fail it;
spare flops are on no data path and add no hold path; their clock pins cost
about 0.2 mW; in ASAP7 the cell pins are on M1 and routing starts on M2, so
a rewire changes V1 and above only; the floorplan check at 54% reads the
database before the spares. Rows M6 to M8 are faults that the build and the
stage's first trials showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Spares made in the step that ends with the scan stitch are taken as
       scan flops: 120 SDFHx1 with SE tied low sit in chains 5 to 15 and the
       shift fails. Made after the stitch, the floorplan and scan check counts
       them: "N flops in chains, N+120 scan flops placed" and "scan_en
       reaches M of M+120 enables", two failures.
     - high
     - The spares are made after placement repair, which follows the
       stitch, under the prefix ``spare_``. The floorplan and scan check
       leaves the prefix out of both counts and fails if a spare is on a
       chain or on the ``scan_en`` net.
     - ``make check-floorplan`` on the placed design with the spares, and
       ``check-floorplan-test``, whose two bad databases (a spare flop on
       ``scan_en``, one spliced into a chain) each fail for their own reason;
       the scan shift through all 16 chains on the routed netlist
   * - M2
     - On a 20 um square grid the centre of each square is exactly 20 um from
       the four clusters round it, so any move to free space breaks the rule;
       a lane slot's north band has rows only in its channel; every RAM gate
       beside a 256x32 clock pin, 41 um up the macro's edge, is 41 um or more
       from a cluster in the open rows.
     - medium-high
     - A grid of about 16 um (16.05 x 16.35 um), every second point taken and
       alternate rows offset, each point moved out of the keep-outs (macros
       and halos, the eight channels, the capture strips and the beam adder's
       output guide); a cluster for the ring node, the tracking control, the
       fit and each lane's write side; clusters added where a logic cell
       outside the channels is still beyond 17 um; one small cluster at the
       north end of each channel. The rule is measured on the routed
       database.
     - ``make spare-report`` on the routed design (this layout: the farthest
       logic cell 17.03 um from a complete cluster, every channel's cluster
       3.4 to 3.7 um from its north end) and ``spare-report-test``, whose
       databases with one full cluster and one channel cluster removed each
       fail
   * - M3
     - With every spare flop on ``core_clk``, a sticky flag in the ring node
       needs a crossing, and moving its clock pin to ``ring_clk`` changes two
       trees, which a metal-only change must not do; the same holds for the
       lanes' FIFO write sides.
     - medium
     - The ring node's cluster has its flops on ``ring_clk``, and each lane's
       cluster beside its FIFO write side has its flops on that lane's
       write-side branch, never on the capture buffers. Each spare flop is
       held off the tree while it is built and then hung on the nearest leaf
       of its domain (row M9 says which leaves count).
     - the spare report by domain (132 on ``core_clk``, 75 of them behind a
       unit's gate, 2 on ``ring_clk``, 2 below each ``rx_clkN_fifo``
       buffer); the clock report with the spare flops counted in every
       tree; the lane capture skew report at SS and FF
   * - M4
     - The rehearsal passes frozen, routing, DRC, LVS and equivalence, none
       of which times it; the router moves neighbours and clock trunks
       whatever their wire type. With 9.9 ps of hold at FF, a trunk branch
       moved by 10 ps breaks hold while every listed check passes.
     - medium
     - Every metal-only variant is signed off with the full configuration and
       a ``[frozen]`` section (``signoff/saury_ttd_metal.toml``), and the
       clock and lane skew reports are run on it. The stage routes the
       touched nets with the clock nets held as special wires, and checks
       that no held wire changed.
     - the rehearsal's full sign-off and its clock, lane skew and comparison
       reports (run record r29)
   * - M5
     - A scratch variant kept in the build beside the one design reads as a
       second design; a refill after the route places FILLER and DECAP cells
       again, which are base-layer cells, so frozen base_layers fails.
     - low
     - The rehearsal is the stage's test, run by ``make metal-change`` in a
       folder of its own, outside the release build, and recorded in runs/.
       The stage keeps every cell and its place, fill included, and changes
       wires and vias only.
     - the rehearsal's run record r29 and sign-off's frozen check (cells
       added, removed, moved: 0)
   * - M6
     - The project's scan trace on the routed netlist also counted every
       scan flop: with the spares in, "142 scan flops are on no chain" and the
       scan shift stopped before it ran.
     - high
     - The trace leaves the prefix out of its count, as the floorplan check
       does, and fails if a spare is on a chain.
     - ``make scan-sim``, and ``test-scan-spare``, whose netlist with a spare
       flop spliced into chain 9 fails the trace
   * - M7
     - Spares made after global placement and hung on the tree as ordinary
       sinks (the first layout of this release) pulled leaf clusters apart:
       527 hold buffers at the macro inputs against 375 in release 1.2. With
       the spare flops held off the tree it was still 483, because the
       clusters took sites that repair and the hold buffers had used.
     - medium
     - The clusters go into free sites after placement repair, with every
       other cell locked, and the spare flops join the tree after it is
       built (third layout: 335 hold buffers; 361 once row M9's fix had
       changed the tree, against 375 in release 1.2).
     - ``scripts/macro_channels.py`` on the routed design, against release
       1.2's layout rebuilt from its commit (run record r27: 361 with the
       final tree, see row M9)
   * - M8
     - A net held for the metal-only route with both its own wire and the
       copy as special wires reads to the router as shorted to itself: the
       first trial left 41,676 cut shorts on V1 to V6 and did not close.
     - medium
     - The held net's wire is detached while its copy stands and attached
       again after the route; the stage then compares every held wire with
       its state before.
     - the rehearsal's route report (no violation, 0 held wires changed)
   * - M9
     - Spare flops of ``core_clk`` hung on the nearest free-running leaf
       buffer: the tracking section's units are gated, so its spares hung 30
       to 48 um from their leaf, twelve on one leaf, and sign-off failed the
       clock slew at TT (run r27: 60.2 ps against 60 ps at
       ``spare_f03_sdfhx1_0/CLK``, 2 of 13,426 pins). Spread at two a leaf
       over free-running leaves only, they hung up to 200 um away (103 ps).
     - medium
     - A spare flop takes the leaf of its clock, behind a unit's gate too,
       whose buffer or register sinks stand nearest to it, at most two to a
       leaf. A spare behind a gate is clocked while its unit runs and in
       scan shift, and the metal-only stage names its domain with the gate.
     - sign-off's clock slew on the layout of release 1.3 (run r28); the
       spare report by domain and gate

Release 1.4: STATUS.lane_tracked in metal alone
-----------------------------------------------

The plan for the first change of function through the spares (specification,
section STATUS.lane_tracked in metal alone) was reviewed by reading and
arithmetic, with the requirements, the whole plan and the built design of
release 1.3. These held: the commit condition is the right load; ``active``
is stable from the loop start to the next fit start; void updates,
``track_en`` 0 and ``clear_status`` leave the field, and hold, a weak lane
and a down lane give 0; the first two commits after a core reset read 0000;
the fit's clock gate is open at the commit and in core reset; a read in the
commit cycle returns the old field with the old ``table_valid``; the run of
about 240 um from the fit to csr has setup to spare and no hold risk; the
spare flops' clock pins already sit on the fit's leaves and the clock nets
are held, so insertion, skew and lane skew cannot move; no ``STATUS`` mask of
the locked bench covers bits 21:18. The review's findings are rows R14-1 to
R14-5. Rows R14-6 to R14-9 are faults that the build of the change showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - ``freeze`` gives 0000 or keeps the field by the schedule phase at
       which it is set: with all four lanes tracked, ``freeze`` written at
       ``sched`` 100 voids every update while it is 1 and the field reads
       1111 throughout; written at ``sched`` 1,000 the fit starts at 3,160
       with its hold set and commits 0000.
     - medium
     - The interface notes state both outcomes with their phases, and the
       case of ``freeze`` set once the fit has started; software reads
       ``CTRL.freeze`` and ``VOID_COUNT`` beside the field.
     - the bench copy's two freeze cases in run ``fifo_flags`` (set at
       ``sched`` 40: 1111 kept, the update void; set at 1,000: 0000
       committed)
   * - R14-2
     - SDFHx1 has only QN. With an AOI22 and a NOR2 before D and QN fed back,
       the field reads 1111 after core reset, and in each of about 480 gated
       edges of a fit without a commit the bit toggles.
     - low
     - Each bit stores the field itself (D = next value, as every flop of the
       design does), and a spare inverter turns QN back into the field for
       the hold term: D = (en & rst_n & active) | (!en & rst_n & field),
       one AO22 from the netlist's own load and hold terms. The read terms
       take QN.
     - ``equiv`` and ``rtl`` in the change's sign-off; the bench copy's
       core reset case; the four-state run on the variant's netlist
   * - R14-3
     - The spare report failed every spare input not on a tie net, so the
       variant's hand-off could not build, and it counted a cluster complete
       by its cells' names, so the reach figure overstated what is left.
     - medium
     - The report tells used from unused spares by the stage's own test (now
       one file that both source), lists the used ones by the change that
       took them, and measures completeness and reach on unused spares; on a
       variant the 20 um rule is held on clusters placed whole and the reach
       of complete ones is reported as what is left.
     - ``make change-spare-report`` (26 used, the farthest logic cell 32.27 um
       from a complete cluster, 17.03 um from one placed whole) and
       ``spare-report-test``, whose two old bad inputs still fail and whose
       new ones (a spare driving logic that no change names, a change whose
       spares the database shows unused) fail for their own reasons
   * - R14-4
     - The locked bench stops at its limit of 30 errors on the changed
       ``ID`` in run ``reset_core``, so nothing after that gives pin output,
       and the patched bench changes the runs' stimulus, so it cannot stand
       in for a comparison at the pins.
     - medium
     - A second copy of the locked bench whose only change is the expected
       ``ID`` (``eco/pin_bench.patch``) runs on the changed RTL and on the
       variant's netlist, and its outputs are compared with the locked bench
       on release 1.3's RTL, every difference listed.
     - ``make change-pin-compare`` (158 answers differ, 134 to ``ID`` reads in
       bit 0, 23 to ``STATUS`` reads in bits 21:18, one echoed write to ``ID``,
       nothing else, on the changed RTL and on the variant's netlist) and its
       test with two planted differences; ``make change-locked-bench`` (48
       errors in 12 runs, all on the ``ID``, ``reset_core`` stopping at 30).
       The netlist runs in the four-state simulator, since the cell models in
       Verilator took 23 minutes for one test, against the locked bench on
       release 1.3's RTL in the same simulator.
   * - R14-5
     - ``make xcheck`` runs on the RTL and the synthesized netlist, which for
       the change hold none of the spares, so the hand-made reset and hold
       terms are never simulated in four states.
     - low
     - The four-state bench also runs on the variant's routed netlist, with
       ``scan_out`` left out of the judged outputs and the four field flops
       judged known after core reset.
     - ``make change-xcheck`` and ``change-xcheck-test``, whose edit list
       with one reset term left off must fail it
   * - R14-6
     - The first edit list gated the read terms with ``in_regs``. The RTL
       loads ``reg_read`` into the answer word on every access without error
       that is not a write, a table or snapshot read too, before the macro's
       data replaces it. The difference never reaches a pin, but sign-off's
       equivalence found five answer flops (``ack_rdata`` bits 0 and 18 to
       21) whose next states differ from the patched RTL's synthesis.
     - medium
     - The terms are gated as ``reg_read`` is, with the netlist's own net for
       ``access & !access_error`` and ``!write``.
     - ``equiv`` and ``rtl`` on the variant (run record r32)
   * - R14-7
     - The stage's route step reads the design from DEF, which carries no
       dont_touch, so every spare and tie net of a variant lost the mark and
       the spare report failed on all 1,136.
     - low
     - The edit step writes the marks of the start database to a list, and
       the route step puts them back after reading the DEF.
     - ``make change-spare-report``; ``make metal-change-test``
   * - R14-8
     - Timing of the read terms at SS: an AO22 fed from bit 18's old D net,
       driven by an INVxp33, left -4.0 ps; the select ``access &
       !access_error`` taken early and decoded with the address left -32.5
       ps, since it is the answer's latest signal and its extra load slowed
       the old paths too.
     - medium
     - Bit 18 takes a NAND2 pair in place of its inverter, and the select
       enters each bit in its last gate through two spare buffers beside its
       driver, the address and field decoded early (worst setup through the
       change 41.2 ps at SS, hold 32.1 ps at FF).
     - ``make change-timing`` at SS and FF with the views' parasitics, and
       sign-off's timing of the variant
   * - R14-9
     - The hand-off abstract of the variant is not the same file as release
       1.3's: the writer lists the supply pins first once the design has been
       read from DEF.
     - low
     - The abstracts are compared by content, every pin's shapes and the
       obstructions, and found the same; pin order and constraints are the
       same files.
     - ``make change-handoff-compare``

Release 1.5: the 1.25 GHz grade
-------------------------------

The plan for a 1.25 GHz grade of the block with release 1.4's function, pins
and outline (specification, section The 1.25 GHz grade) was reviewed by
reading and arithmetic, with the requirements, the whole plan, the locked
limits and the built design of release 1.4. These held: the locked periods
are longest values, so 0.8 and 1.6 ns pass them; the absolute converter
budget is tighter than the converter's own window at 625 MHz (211 ps of setup
at the pin against 300 ps); the weight multipliers go from +25.3 ps to about
-64 ps at 0.8 ns, which is the closure the plan sets out; the port, crossing,
reset, RAM-gate and strobe paths keep positive slack less 88.9 ps; hold is
checked on the same edge and does not move with the period; the falling
sampler's two stages keep a full period and only their path to rising-edge
logic gets half; insertion, skew and lane capture skew do not depend on the
period; latency, throughput and the update interval are counted in cycles;
the IR drop stays near 0.6%; the die stays under the locked 27,300 um2; the
locked bench takes its period from the design description's first clock and
derives the rx clocks from it. The review's findings are rows G1 and G2. Rows
G3 to G10 are faults that the build of the grade showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Built from ``rtl/``, the grade has release 1.3's function and reads
       ``ID`` 0x5A77_0100. Software written for release 1.4 reads
       ``STATUS`` bits 21:18 after every commit and sees 0000, "no lane took
       part", on every update. Taken later in metal, the edit list's worst
       path (+41.2 ps at 888.9 ps) would be about -47.7 ps at 800 ps.
     - medium
     - The grade is synthesized from the patched copy of the RTL that make
       writes for release 1.4 (``rtl/`` untouched), reads ``ID``
       0x5A77_0101, and is judged by the patched bench, which is locked
       beside the locked testbench.
     - the grade's sign-off: ``equiv`` and ``rtl`` against the patched RTL,
       the bench's ``lane_tracked_checks`` goals, ``lock``
   * - G2
     - A power goal of 70 x 1.25 / 1.125 = 77.8 mW scales the 27 mW that
       sign-off adds for the macros at any clock rate, so a grade at 77.5 mW
       would pass while its scalable part costs 40.4 pJ a cycle against 38.2
       pJ at the 70 mW bar.
     - low
     - The goal is 27 + 43 x 1.25 / 1.125 = 74.8 mW. The frequency-scaled
       macro figures serve only as an IR-drop sensitivity in the
       specification.
     - the goal on ``power_mw`` in the grade's configuration
   * - G3
     - The locked bench copy places its reads in a commit's cycle through
       ring header slots, which it takes to come every 9 core cycles: two
       ring periods at 0.889 ns. At 0.8 ns they come every 10, so run
       ``fifo_flags`` finds no slot ("no header slot for a read in cycle
       75114") and fails with 5 errors on the grade. Coverage and the
       mutants start from that run and stop, and the gate-level runs of
       ``fifo_flags`` fail the same way.
     - medium
     - None in the design, and the bench copy is locked. The five items are
       pending rows of the grade's sign-off. A copy of the bench with the
       spacing taken from the grade's periods (10) passes ``fifo_flags`` on
       the patched RTL at 0.8 ns, and the locked copy fails it on the same
       build. Coverage and the mutants of the same RTL and bench are
       measured in full by release 1.4's sign-off at 0.889 ns.
     - ``make grade-bench-slots``; sign-off ``bench`` of the grade (pending)
   * - G4
     - The flow's repair after placement sets no list of barred cells, so
       with SLVT loaded it took SLVT freely: 6,153 cells (8.9%) after
       placement in the grade's first layout, on paths that met as well as
       on failing ones.
     - low
     - The grade sets the flow's barred cells, SLVT among them, ahead of
       that repair. SLVT enters only through the swaps on failing paths.
     - the grade's SLVT report after each layout
   * - G5
     - The first layout stopped at fill: the legalizer wants fill of an
       SLVT cell's own implant beside it, and the fill list had none.
     - low
     - Fill takes every threshold voltage of the grade.
     - the grade's flow
   * - G6
     - Placed freely, the four lane reset synchronizers went 80 um north
       into the tracking section, and each lane's write-side tree grew a
       branch to them (201.8 ps insertion on ``rx_clk0``, 137 ps in release
       1.3). The capture flops then stood up to 114.5 ps from their clock's
       mean arrival at SS, against a limit of 5% of 1.6 ns (80 ps).
     - high
     - Each lane's reset synchronizer is a member of the lane's column.
     - sign-off ``clocks`` (port skew) of the grade; the grade's clock report
   * - G7
     - With the synchronizers in their columns, one gcell edge in the
       tracking section stood one track over the global route's 10% reserve
       (with free tracks), and the detailed route's entry check stopped the
       run.
     - low
     - The grade keeps a 5% reserve on M2 to M4. Every layer is under 30%
       used.
     - the entry check of the grade's detailed route; sign-off ``routing``
       and ``drc``
   * - G8
     - The legalizer moved a spare cluster in lane 0's fuller column 9 um
       from its point, which left a buffer 22.56 um from the nearest
       complete cluster, over the 20 um rule.
     - medium
     - In the grade the spare step measures every logic cell again against
       the clusters where their cells stand, and adds a cluster at the
       allowed point nearest the farthest cell until all are within 17 um
       (two were added).
     - the grade's spare report
   * - G9
     - The synchronizers are RVT scan flops, whose time constant at SS is
       21.5 ps (measured in SPICE), against 12.2 ps for LVT. With release
       1.4's layout at 1.25 GHz, the least MTBF of a synchronizer of a FIFO
       pointer or word toggle would be 0.004 years. At 1.125 GHz, in
       releases 1.3 and 1.4, it is 0.3 years.
     - high
     - Every register of a synchronizer is LVT in the grade. Releases 1.3
       and 1.4 keep RVT, since a threshold voltage is a base layer: listed
       as open for them.
     - ``make grade-synchronizers`` (second-stage slack and MTBF on the
       routed layout); ``make metastability`` inputs
   * - G10
     - The stage hashes of the clock tree, routing and ECO did not cover the
       flow's settings file, so a changed margin there would not have rerun
       them.
     - low
     - The hashes cover the settings file and the swap procedures too.
     - the Makefile's stage stamps

Release 1.6: one base layer set for both clock rates
----------------------------------------------------

The plan to make release 1.5's base layers the one base of both clock rates
(specification, section Release 1.6) was reviewed by reading and arithmetic,
with the requirements, the whole plan, the locked limits and the built design
of release 1.5. These held: power at 1.125 GHz of about 68.1 mW against the
70 mW goal (72.40 mW less the 27 mW of fixed macro power and 1.96 mW of
leakage, the rest scaled by 1.125/1.25, both added back); the RVT word
toggle's MTBF of 0.35 years at 1.125 GHz; about 7.6e11 years for the same
toggle in LVT, which gains 88.9 ps of resolution time; no timing bound is
tighter at 1.125 GHz than at 1.25 GHz (the converter window, hold on the same
edge, the crossing, reset and scan-port bounds, the rx port skew limit and
the half-cycle paths); insertion, skew and lane capture skew do not depend on
the period; the locked periods are longest values; the name
``saury_ttd-1250_at_1125`` includes the locked limits, and the grade's
pending rows did not cover it. The findings are rows B1 to B5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Sign-off runs the bench with ``+period_ns=0.888889`` and the ring at
       4.0 ns, and 8.0 / 0.888889 is 8.99999887. A bench that stops unless
       two ring periods are a whole number of core periods would stop
       ``fifo_flags`` in release 1.4's sign-off and in the new 1.125 GHz one,
       and with it bench, coverage, mutants and two gate-level runs.
     - high
     - The patched bench takes the header slot spacing as the nearest whole
       number of core periods to two ring periods, and stops only where that
       is more than 1 ps off. It is the one change to ``eco/bench.patch``.
     - ``make bench-slots`` (passes at 0.888889 ns with 9 and at 0.8 ns
       with 10, stops at 0.85 ns); the sign-offs of release 1.4, of the base
       at both rates (runs r42 to r46)
   * - B2
     - ``make acceptance`` reads the pin order from the folder, and the
       models and SDC under names without a rate. One folder holding both
       rates would judge one rate twice, or one rate's models with the
       other's SDC. A 1.125 GHz top built on release 1.4 took 1.45% of the
       2% drop for its own grid, which the base's drop cuts, unsaid.
     - high
     - The base's folder holds the GDS, LEF, netlist, SPEF, pin order and
       lane capture skew report once, and ``rate_1250/`` and ``rate_1125/``
       each the four models and both SDC under acceptance's names. The
       trial reads the models and SDC from a folder of their own. The
       integration notes give the base's power and drop at 1.125 GHz against
       release 1.4's.
     - ``make grade-acceptance`` on each rate; the integration notes
   * - B3
     - The base's build exists with ``GRADE=1250`` alone and exports 800,
       1,600 and 4,000 ps. A configuration with the 1.125 GHz modes and no
       variables, with goals on power and the bench alone, would time at
       0.8 ns and pass under the 1.125 GHz name. The views, the clock, lane
       skew and MTBF reports made from that build would be 1.25 GHz ones
       too.
     - medium
     - Both modes of ``saury_ttd-1250_at_1125`` set 888.889, 1,777.778 and
       4,000 ps; goals hold ``period_ns`` at least 0.8888 and each rx period
       at least 1.7777. ``RATE`` sets the periods apart from the build
       folder, and the layout's stages refuse another rate. Each rate's
       hand-off SDC is checked for its periods.
     - the goals of run r43; ``make handoff-periods``, and
       ``handoff-periods-test``, where each rate's SDC fails as the other's
   * - B4
     - Release 1.4's parts (RVT synchronizers) and release 1.6's (LVT) both
       read ``ID`` 0x5A77_0101, and a later metal change on either base
       would read 0x5A77_0102 on two mask sets.
     - medium
     - ``ID`` names the function level and register map, so the same
       function reads the same value on either base, and a metal change
       that adds function raises ``metal_revision`` on both. The mask set is
       told by the chip's own revision identifier, which the integration
       notes ask the top-level owner to raise with release 1.6's base
       layers. Changing ``ID`` would need a metal change and a new sign-off
       at both rates for no function.
     - the interface, section Registers; the integration notes
   * - B5
     - Each lane has five stream synchronizers, so the 20 are the block's.
       The level synchronizers were given a failure probability a change,
       which cannot be added to an MTBF without a change rate, and the total
       covered the 20 streams alone.
     - low
     - Every level enters the block's total with a bounding change rate:
       the clock of the register that drives it, at most one change a cycle,
       and for a reset release one a domain period (12 ns for the core
       reset). The script prints the block's total against 1,000 years.
     - ``make grade-synchronizers`` at each rate; its bad inputs, release
       1.3's layout among them

Release 2.0: a compact derivative
---------------------------------

The plan for release 2.0 (specification, section Release 2.0) was reviewed
by reading and arithmetic, with the requirements, the whole plan, the locked
limits and the built design of release 1.6. These held: the macro row of
207.28 um; the outline and die arithmetic; the standard-cell area outside
macros, halos and capture strips (about 18,400 um2 falling to 16,000 um2,
so 61% rising to 70% on average); the pin counts (94 south, 60 north) and
that no groups overlap; the lane columns at 0.60 stay inside their slots;
the capture strips and rx trees carry over, and so does the lane capture
skew; the beam output guide keeps its local geometry; the M7 straps still
cross every macro; an IR drop of about 0.96%; the period goals and the
explicit 1.125 GHz periods; ``[frozen]`` ports and pin order against release
1.6 can pass with the pins' shapes and the outline left out; both names
include the locked limits; the spare count follows the cluster grid and no
script holds 1,152. The findings are rows C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tracking macros stand flush with the east core edge. At a core
       of 211.68 um they start at 117.504 um, 6.39 um east of lane 3's
       steering table (which ends at 111.112 um, where the base has
       19.35 um). The spare script and report count every gap of 5 to 12 um
       as a channel, find nine, and the place stage stops. The north band's
       logic strip between halos would also shrink from 4.4 um to 2.38 um.
     - high
     - The width stays the base's 224.64 um core and the saving comes from
       the depth alone: 48 steps, a core of 224.64 x 103.68 um and a die of
       228.96 x 108.00 um. The macro row, its channels, the lane slots and
       all 94 south pins stand where they stand in release 1.6.
     - the derivative's place stage (eight channels, run r51); ``make
       compact-handoff-compare`` (south pins equal, and a copy with a south
       pin moved fails)
   * - C2
     - The tracking section, not the die's average, sets the density. The
       region report measured its zone at 64% in run r17. At the plan's
       first outline of 211.68 x 110.16 um it comes to about 77% to 86%
       with release 1.6's cells, over the report's 85%. Sized fit and
       channelizer first at 0.65, with the correlator from what is left,
       the correlator's box gets about 268 um2 for about 562 um2 of cells.
     - high
     - The width is kept (C1), so the section loses 15% of its depth like
       the lanes. Its bar is 80% at global placement, a stated target. The
       fit, channelizer and correlator regions are sized together at one
       density from the room that the section has. The lane columns keep
       0.60 and at least 4 um between them. Where 48 steps cannot be met,
       the core takes 49 and the 60% is a listed miss.
     - ``make compact-placement-density`` (tracking 69.5% at global
       placement, and the same report fails at a bar of 65%); the global
       route without overflow (run r51)
   * - C3
     - ``THREADS`` is in the content stamps of the floorplan, place, route
       and ECO stages and becomes the flow's core count. ``make signoff
       THREADS=4``, to run sign-offs side by side, lays releases 1.3 and 1.6
       out again, and release 1.4's change then runs on a new database, as
       in run r40. The record check's 2% tolerance still passes, so the
       byte-for-byte claim fails unseen.
     - medium
     - ``make signoff`` stops unless ``THREADS`` is 8, builds every layout
       and its checks first, and then runs the six sign-offs side by side
       under ``SIGNOFF_JOBS`` and ``SIGNOFF_CORES``, which no stamp holds.
       After them, ``make release-defs`` compares the final DEFs of
       releases 1.3, 1.4 and 1.6 by hash with those of runs r28, r34 and
       r39. No check writes into another layout's build folder. The release
       run in a fresh clone found two undeclared inputs, now declared: the
       SPICE summaries of the MTBF step and release 1.4's synthesized
       netlist (commits ca6c4f4 and f1a1b87).
     - ``make release-defs`` and ``release-defs-test`` (a copy of release
       1.3's DEF with one point of one wire moved fails) in the release run
       (run r54; see its record for which parts ran)
   * - C4
     - The power goals of the plan (72.4 and 68.1 mW) are at or below the
       base's own figures (72.4005 and 68.058 mW in the record). A goal of
       72.4 fails the base's own layout, and at 1.125 GHz the margin is
       0.04 mW, where two layouts of one netlist differed by 0.08 mW.
     - medium
     - The goals are the base's figure and 1% (73.1 and 68.7 mW), the 1%
       being the spread between layouts of one netlist. The README gives
       the difference from the base.
     - the goals in both of the derivative's sign-offs (runs r52, r53)

Release 2.1: timing views compared like for like
------------------------------------------------

The plan for release 2.1 (specification, section Release 2.1) was reviewed
by reading and arithmetic, with the requirements, the whole plan and the
built design of release 2.0 (constraints, views and trial scripts, run
records). These held: the reset release characterized from the master node
with a two-sided window fits the MTBF script, which takes the slack from the
first stage to the second as the resolution time, and a bound of one release
a domain period is conservative. The findings are rows D1 to D5. Two of the
review's premises did not hold when measured, and the fixes of D2 and D3
differ from the review's for that reason (run r57).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The trial timed the model against flat timing, both moved alike, so
       a top-level SDC with ``core_clk`` latency 20 ps too high passed it
       (``frame_strobe`` at SS: both fall by 20 ps). Moving the converter
       lanes, which count from their pins in functional mode, by
       ``rx_clk0``'s latency (about 129 ps at SS) gives a top 129 ps of
       false hold margin, and the trial passed that too.
     - high
     - A second check, the SDC check, times the netlist flat under the
       top-level SDC and under the block SDC and compares every port with
       its expected gain within 1 ps. Only ports that count from a
       reference register are moved. ``make acceptance`` fails when the
       check fails.
     - The SDC check in ``make acceptance`` on every hand-off folder and
       rate, and in ``make acceptance-test`` its two bad copies: 20 ps more
       ``core_clk`` latency fails the 48 ``core_clk`` ports in functional
       mode at SS alone, and lanes moved by their latency fail the 64 lane
       ports alone (run r57)
   * - D2
     - A per-group check of "the half spread within 1 ps" fails a correct
       hand-off: the mean latency is not the reference register's, and the
       scan group mixes six clocks.
     - high
     - The latency is taken at the reference register that the block SDC
       names, midway between early and late arrival at that corner, and the
       check runs per port. Measured on release 1.3's folder, inputs gain
       exactly the half spread, but outputs gain the half spread less the
       clock reconvergence credit of their path: under the block SDC an
       output is checked against the reference register's clock, and the
       clock path that its launching register shares with it is credited,
       which a top's own capture register cannot share (7.90 ps at
       ``beam_valid`` at SS, 14.17 ps at ``scan_out[0]``). The check reads
       each path's credit in the block session and expects the difference.
     - The SDC check's report at SS and FF in both modes, every port of
       every folder and rate within 0.01 ps of its expected gain (runs r57
       and r59)
   * - D3
     - The review took the models' arcs to hold the block's OCV, so that a
       top derating the model would count it twice. Measured, this holds
       for the check arcs only. With the model's cell derate at 1.0 the
       model reads 21.8 ps more setup and hold slack than flat timing at
       ``beam_valid`` at SS, and every output fails the model check. With
       flat timing at derate 1.0 the outputs agree within 1 ps: the timing
       model writer builds clock-to-output arcs from underated delays. A
       cell delay derate leaves check arcs alone.
     - medium
     - The top-level SDC keeps the block's derates, which apply to the
       model as written, once, and says that the top must set no other
       derate on the model. The model check reads the same SDC in both
       sessions.
     - The model check on every folder and rate (outputs from -1.9 to
       +1.1 ps, run r59), and the bad copy that sets the model's derate to
       1.0, which fails at all 50 outputs and nowhere else (runs r57 and
       r59). The derivative's folder fails the model check at two inputs for
       another cause, the port wire, which stays open
   * - D4
     - GNU time reports the largest single process of a sign-off, not its
       tree, so concurrency set from it would repeat the kill of run r54.
     - high
     - ``scripts/tree_memory.py`` samples the whole tree from /proc every
       2 s. The Makefile keeps three runs of five cores and states the
       measured peak.
     - ``make signoff-memory`` on the derivative at 1.25 GHz, 13.7 GiB (run
       r58), and the release run of ``make signoff`` with nothing beside it,
       three runs at a time (run r59)
   * - D5
     - The derivative's final DEF had no recorded hash, the hash step came
       after the sign-offs in one recipe, and one failing check stopped all
       six sign-offs.
     - medium
     - The derivative's sha256 comes from a build of commit 895812e in a
       clean clone at ``THREADS=8`` (run r57). Each layout's checks run in
       turn and leave a mark, each sign-off runs on its own layout's mark,
       every run is let finish, ``release-defs`` runs whatever they gave,
       and ``make signoff`` fails at the end if any part did.
     - ``make release-defs`` with four rows and ``release-defs-test`` in
       the release run (run r59)
