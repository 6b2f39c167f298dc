r11: sign-off passes
====================

After the grid's strap pitches were halved and every scan port got a buffer (r10), the whole run on the
routed ECO variant of commit 82b551e, with ``--record``, ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 22 pin shapes on M7
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS saury_ttd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
Figure                 r10             r11
=====================  ==============  ==============
IR drop, worst rail    3.99% (28 mV)   1.01% (7.1 mV)
setup slack, SS        +29.1 ps        +28.7 ps
hold slack, FF         +10.3 ps        +10.5 ps
placed cells           71,270          71,219
cell area              10,730 um2      10,733 um2
wire length            457 mm          459 mm
router markers         0               0
power, workload        99.9 mW         100.1 mW
=====================  ==============  ==============

The denser grid cost 0.4 ps of setup and no routing overflow. The project's own checks on the same
layout::

    clock tree at SS against 350 ps insertion and 80 ps skew: PASS   (core_clk 249.0 ps, 25.0 ps)
    lane 2 at SS: spread 3.6 ps over 32 flops, PASS                  (worst lane and corner)
    SLVT share 0.00% of 71219 placed cells against 25%: PASS
    SCAN SHIFT PASS: 16 chains
    check_floorplan: all rules hold



r12 repeated it from scratch: a fresh clone of commit 7b64bbe ran ``.ci/run`` (green in 1,058 s) and then
``make signoff``, which rebuilt the clock trees, routing, ECO, views and every project check and ran the
whole sign-off::

    SIGNOFF PASS saury_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
