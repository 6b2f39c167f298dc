r32: STATUS.lane_tracked in metal alone
=======================================

Cause. Release 1.4 adds ``STATUS.lane_tracked`` and the metal revision in ``ID`` as a change in metal and
vias alone on release 1.3's routed database (sign-off run r28, commit a26a4b9, rebuilt unchanged from the
frozen RTL and flow). The RTL side is the patch ``eco/rtl.patch``, the gate side the hand-mapped edit list
``eco/lane_tracked.edits`` for the metal-only stage::

    make change-layout THREADS=8

which runs ``make metal-change METAL_NAME=lane_tracked METAL_EDITS=eco/lane_tracked.edits`` in
build/metal/lane_tracked. The edit list took four versions. Each was judged by the stage's route report,
by sign-off's ``equiv`` and ``rtl`` checks on the variant (``--only equiv,rtl``) and by the stage's own
timing session at SS and FF with the views' parasitics (``make change-timing``).

Versions of the edit list
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Version
     - Read terms
     - Result
   * - 1
     - gated by ``access & in_regs & !write``, from the flops' QN through a NOR2 and a NAND2
     - ``equiv`` FAIL on the edit step's database: "5 of 13312 registers' next states differ from the
       synthesised netlist: u_csr.ack_rdata[0], u_csr.ack_rdata[18], ... [21]". The RTL loads
       ``reg_read`` on a table or snapshot read too, before the macro's data replaces it, so the
       difference never reaches a pin (design review, row R14-6). Our own equivalence run on the same
       netlist, with the patched RTL's synthesis stages as hints, ended with no answer after 13.7 minutes.
   * - 2
     - gated by ``access & !access_error`` (the netlist's net ``u_csr._0105_``) and ``!write``, one
       AO22 a bit ORed into the old D net
     - ``equiv`` PASS (82 s), ``rtl`` PASS (688 s). Setup -4.0 ps at SS into ``ack_rdata[18]``, whose old
       D net comes from an INVxp33 that now drove the AO22's inputs and 15 um of wire (60.5 ps, slew
       121 ps, then 86.8 ps in the AO22)
   * - 3
     - as 2, bit 18 through a NAND2 pair in place of its inverter, the select's NAND2 beside its driver
     - bit 18's old path 111.4 ps, but the select, the answer's latest signal (751 ps at SS), now ran
       through a NAND2, 32 um of wire and a NOR2 before the AO22: setup -32.5 ps
   * - 4
     - the select through two BUFx2 beside its driver into each bit's last gate, address and field
       decoded early beside the answer flops, bit 18's NAND2 pair kept
     - setup 41.2 ps at SS, hold 32.1 ps at FF through every touched net; ``equiv`` PASS (74 s), ``rtl``
       PASS; the version of the release

The change as made
------------------

The edit report of version 4 (26 spares in clusters g04, g07, g08, g09, g10, g16 and g22)::

    flop0      spare_g04_sdfhx1_0    SDFHx1    core_clk/u_tracker.u_cg_fit.u_icg u_tracker.u_fit.u_loop._4301_ 13.9
    flop1      spare_g04_sdfhx1_1    SDFHx1    core_clk/u_tracker.u_cg_fit.u_icg u_tracker.u_fit.u_loop._4261_ 15.2
    flop2      spare_g10_sdfhx1_0    SDFHx1    core_clk/u_tracker.u_cg_fit.u_icg u_tracker.u_fit._05231_      10.4
    flop3      spare_g10_sdfhx1_1    SDFHx1    core_clk/u_tracker.u_cg_fit.u_icg u_tracker.u_fit._05231_      15.1
    select_north spare_g09_bufx2_0   BUFx2     -         u_csr._0873_                 17.5
    select_south spare_g16_bufx2_1   BUFx2     -         u_csr._0873_                 17.5
    ...
    26 new nets, 84 spare pins connected, 5 logic pins moved
    55 nets to route again

The stage's route report::

    Metal-only route of 55 nets, 602 nets held (clock)
    violations left by the router: 0
    cells before and after: 145920 145920
    held nets whose wires changed: 0
    touched nets left without wire: 0

The whole stage took 52 s (``metal-change: lane_tracked done in 52 s``), with the flow's finish report and
GDS. The comparison of the variant's DEF with the release's::

    cells: 145920 in the release, 145920 in the variant; added 0, removed 0, changed or moved 0
    pins: 156, changed 0
    special nets (the grid): 2, changed 0
    nets: 75464 in the release, 75490 in the variant; new 26, gone 0
    nets with changed connections: 29
    nets with the same connections and new wires: 3, of them not touched by the edit: 3
      _1137_  (moved by the router)
      u_tracker.u_fit._01335_  (moved by the router)
      u_tracker.u_fit.u_loop._0741_  (moved by the router)

Besides the 55 touched nets the router rerouted three nets beside the new wires in the fit; every clock
net, strap and cell stayed. The D net of bit 18's old inverter (``u_csr._0422_``) is left with its driver
alone.

Timing of the new paths
-----------------------

Worst slack through the touched nets (``make change-timing``, views' parasitics, the locked
uncertainties), before and after the versions that mended setup. No hold fix was needed, so there is no
before and after for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - release 1.3, SS setup
     - version 2, SS setup
     - version 4, SS setup
     - version 4, FF hold
   * - old D net of ``ack_rdata[18]`` (bit 18's inverter input in version 4)
     - 171.7 ps
     - -4.0 ps
     - 91.5 ps
     - 68.3 ps
   * - old D net of ``ack_rdata[19]``
     - 165.3 ps
     - 36.5 ps
     - 41.2 ps
     - 54.9 ps
   * - ``u_csr._0105_`` (the select)
     - not touched
     - -4.0 ps
     - 41.2 ps
     - 111.2 ps
   * - the field nets, QN of the field flops to csr
     - none
     - 500.7 ps or more
     - 427.3 ps or more
     - 79.2 ps or more
   * - worst of all touched nets
     - 47.8 ps
     - -4.0 ps
     - 41.2 ps
     - 32.1 ps

The release 1.3 column is the same script on release 1.3's database for the nets that exist there.

Sign-off of the variant
-----------------------

``signoff run signoff/saury_ttd_lane_tracked.toml`` on version 4 (run r33) passed every check but the
record, since the configuration then carried release 1.3's name and its resynthesized netlist's cell
count (65,537) was held to release 1.3's (63,310). Renamed ``saury_ttd-lane_tracked``, it was run again
with ``--record`` (run r34)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS saury_ttd-lane_tracked: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.3 (r28)
     - release 1.4 (r34)
   * - setup slack, SS
     - 25.339 ps
     - 25.343 ps
   * - hold slack, FF
     - 8.095 ps
     - 8.043 ps
   * - power on the workload
     - 66.394 mW
     - 66.396 mW
   * - wire length
     - 413,626 um
     - 414,584 um
   * - timed endpoints
     - 54,827
     - 54,835
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 58

The worst setup and hold paths of the block are those of release 1.3; none runs through the change.

Reports on the variant
----------------------

The spare report (``make change-spare-report``)::

    cell                      count  used  area_um2
    AO22x1_ASAP7_75t_R          142     8     18.63
    BUFx2_ASAP7_75t_R           150     2     10.94
    INVx2_ASAP7_75t_R           150     4      8.75
    NAND2x1_ASAP7_75t_R         142     3     12.42
    NOR2x1_ASAP7_75t_R          142     5     12.42
    SDFHx1_ASAP7_75t_R          142     4     51.76
    26 of 1136 spares in use (tie cells left out), changes given: lane_tracked
    60 complete full clusters of 75 clusters, 7 more placed whole with cells in use
    farthest logic cell, clusters placed whole: u_beam_adder.east_low_q\[13\]$_DFF_P_ at (211.17, 2.83) is 17.03 um from spare_g06, the nearest full cluster placed whole
    farthest logic cell: u_lane2.u_farrow._3990_ at (76.46, 40.63) is 32.27 um from spare_g02, the nearest complete full cluster
    SPARE REPORT PASS

The timing of the touched nets (``make change-timing``)::

    worst setup slack through the change at slow: 41.2 ps
    worst hold slack through the change at slow: 75.3 ps
    nets that the change left without a load: 1 u_csr._0422_
    worst setup slack through the change at fast: 426.9 ps
    worst hold slack through the change at fast: 32.1 ps

The comparison at the pins (``make change-pin-compare``), two of its 24 run lines and its end::

    changed_rtl reset_rx: pass, 23924 ring and 107657 core cycles, 0 differences not allowed, allowed ID 3, STATUS 23, reference BENCH PASS, changed_rtl BENCH PASS
    netlist reset_core: pass, 22006 ring and 99028 core cycles, 0 differences not allowed, allowed ID 114, reference BENCH PASS, netlist BENCH PASS
    changed_rtl reset_rx: ring_clk cycle 3629 (14515.300 ns): answer to read of 0002 (STATUS), data bits 21:18, reference 00020000, variant 003e0000: allowed
    316 differences listed in build/eco/pins/differences.txt
    PIN COMPARE PASS

The 316 lines are the same 158 differences on the changed RTL and on the variant's netlist. The clock
report of the variant differs from release 1.3's in five lines at SS (``make change-reports``): core_clk's
register skew 38.5 ps against 38.6 ps, the spread of its spare flops 32.5 ps against 32.9 ps, rx_clk3's
write side and one RAM pin by 0.1 ps. The lane capture skew report is the same file.

The locked bench on the changed RTL (``make change-locked-bench``), which must fail on the ``ID`` alone::

    workload: 1 errors, 0 of them not on the ID, ran to its end
    reset_core: 30 errors, 0 of them not on the ID, stopped at the error limit
    reset_rx: 3 errors, 0 of them not on the ID, ran to its end
    reset_ring: 5 errors, 0 of them not on the ID, ran to its end
    ring_csr: 2 errors, 0 of them not on the ID, ran to its end
    (one error, on the ID, in each of the seven other runs)

The bench's copy on the patched RTL (``make change-bench``) passed all twelve runs, and printed
``FIGURE lane_tracked_checks`` 12, 37, 7 and 31 in reset_core, reset_rx, ring_csr and fifo_flags.

What was not checked here
-------------------------

The gate-level mapping rests on nets that synthesis
named in release 1.3's netlist (``u_tracker.u_fit._01312_`` and so on); they are frozen with that
netlist, and the equivalence of the variant with the patched RTL is what shows that each is the term the
edit list says.
