r29: rehearsal of the metal-only change stage
=============================================

Cause. Release 1.3 carries spare cells so that a late change can be made in metal and vias alone. The
stage that makes such a change (``make metal-change``, ``flow/metal.mk``) is tested once on the full
design with a change that keeps the function, and the variant is signed off in full with a frozen
section, as the design review's rows M4 and M5 ask. The variant is not released.

The change
----------

``tests/cases/metal_inverter_pair.edits`` puts an inverter pair of two spares into the net
``u_ring_node._044_``, from the ring node's read-mux gate into the D pin of ``out_data[2]``, a
``ring_clk`` register with over a nanosecond of setup slack. The stage ran on the routed database of
release 1.3's layout (sign-off run r28, commit a26a4b9) with::

    make metal-change METAL_NAME=inverter_pair METAL_EDITS=tests/cases/metal_inverter_pair.edits

in build/metal/inverter_pair, outside the release build. Its edit report::

    Metal-only change: metal_inverter_pair.edits on 6_final.odb

    label      spare                                type      domain    near                         distance_um
    inv_a      spare_ch2_invx2_0                    INVx2     -         u_ring_node.out_data\[2\]$_SDFF_PP0_ 1.5
    inv_b      spare_ch2_invx2_1                    INVx2     -         u_ring_node.out_data\[2\]$_SDFF_PP0_ 2.8

    2 new nets, 4 spare pins connected, 1 logic pins moved
    4 nets to route again:
      eco_ring_out_data2
      eco_ring_out_data2_n
      spare_ch2_lo0
      u_ring_node._044_

Its route report::

    Metal-only route of 4 nets, 602 nets held (clock)
    violations left by the router: 0
    cells before and after: 145920 145920
    held nets whose wires changed: 0 
    touched nets left without wire: 0

The whole stage, the flow's finish report and GDS included, took 96 s, while a sign-off run shared the
machine (54 s and 75 s on layout 3 of run record r27, also beside a sign-off run).

What the router moved
---------------------

The route session read the edited DEF, held the 602 clock nets (every net from a clock port through
buffers, inverters and clock gates to the registers) as special wires and routed the 4 touched nets:
the two new nets, ``u_ring_node._044_`` and the tie net ``spare_ch2_lo0``, which lost two loads. Every
other net was left as a plain routed net. ``scripts/metal_compare.py`` compared the variant's DEF with the
release's::

    Metal-only change: build/metal/inverter_pair/results/asap7/saury_ttd/metal/6_final.def against build/pnr/results/asap7/saury_ttd/eco/6_final.def

    cells: 145920 in the release, 145920 in the variant; added 0, removed 0, changed or moved 0
    pins: 156, changed 0
    special nets (the grid): 2, changed 0
    nets: 75464 in the release, 75466 in the variant; new 2, gone 0
    nets with changed connections: 2
      spare_ch2_lo0
      u_ring_node._044_
    nets with the same connections and new wires: 0, of them not touched by the edit: 0

So the router moved no wire of an untouched net, clock net or not, and no cell, pin or strap.

Sign-off of the variant
-----------------------

::

    signoff run signoff/saury_ttd_metal.toml -D results=build/metal/inverter_pair/results/asap7/saury_ttd \
        -D variant=metal --out build/metal/inverter_pair/signoff

gave SIGNOFF PASS in 1,670 s, 31 checks passed (antenna, rebuilt and levels not applicable), the record
check against release 1.3's figures among them (21 of 21)::

    PASS  frozen       4 of 4 items passed, 704 s
    frozen: base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4
    SIGNOFF PASS saury_ttd: 31 passed; not applicable: antenna, rebuilt, levels

Against run r28 on the release: setup +25.3 ps at SS and hold +8.1 ps at FF in both modes, unchanged;
power 66.39 mW, unchanged to 0.01 mW; routed wire 413,628.9 um against 413,626.1 um and 639,612 vias
against 639,609; static drop 0.55% on VDD as before; DRC, LVS and equivalence pass, the spares that the
change took now read as logic.

``make metal-checks`` wrote the variant's views and ran the project's clock report (SS and FF) and lane
capture skew report on it: each report is identical, line for line, to the release's (all sinks 260.9 ps
of insertion and 49.2 ps of skew at SS; lane capture skew at most 2.1 ps at SS and 1.6 ps at FF). The
changed path, timed by the project's own session with the views' parasitics and the functional
constraints (no derate): setup at SS from 1,585.9 to 1,541.6 ps, hold at FF from 2.2 to 18.2 ps.

The four refusals of ``make metal-change-test`` (a spare in use, a ring_clk flop asked for 69.3 um from
the only ring_clk spares, a type that no cluster holds, a logic cell named as a spare) and its stop on a
held clock net whose wire was taken out passed on the same release database.
