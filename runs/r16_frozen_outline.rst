r14 to r16: the block on the frozen outline
===========================================

At RTL freeze the locked limits took the outline as a goal, a die of at most 27,300 um2. The frozen
netlist's cells and macros cover 14,011 um2 at the floorplan, so the core became 224.64 x 114.48 um
(54.5%) and the die 228.96 x 118.80 um (27,200 um2). Each lane slot shrank to its two macros with their
channel and halos (27.74 um), and the tracking section took the rest (113.7 um). Three runs followed the
clock tree fix of run r13, each through routing and the ECO stage. The figures are the ECO stage's own
report with the flow's constraints.

=====================  ==============  ==============  ==============
figure                 r14             r15             r16
=====================  ==============  ==============  ==============
core_clk setup, SS     +14.7 ps        +19.4 ps        +14.3 ps
core_clk hold, FF      +10.5 ps        +9.0 ps         +8.7 ps
core_clk tree, SS      251 ps, 24 ps   248 ps, 26 ps   248 ps, 29 ps
lane columns           72%             not read        66%
capture strips         6%              not read        32%
global route           18.5%, no       not read        18.7%, no
                       overflow                        overflow
=====================  ==============  ==============  ==============

r14 put the scan flops back in their regions and let the tracking units' regions guide global placement
only. Every lane cell now stood in its column, which ran at 72%, while the capture strips, 12 um deep,
held only their 32 flops each (6%), because the router keeps every other cell out of a region. The worst
paths were the lanes' Farrow and weight multipliers. The run's sign-off was stopped once r15 was better.

r15 cut the capture strips to eight rows (2.16 um) and let the lane columns reach down to them, sized at
60% of the lanes' synthesized area (19.8 um wide). The picture showed the beam adder's last stage and
output registers at (168, 91) um, beside the beam snapshot and 90 um north of the modem pins: the fit's
region had kept them out of the south-east corner during global placement.

r16 gave those registers a guide of 28.9 x 4.32 um under the modem pins and left that corner out of the
fit's region. The floorplan check holds them there. Its whole sign-off run, with ``--record``, ended::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       2 of 2 items passed
    figures: ... die_area_um2=27200 ... setup_slack_ns=0.024603 hold_slack_ns=0.008864 ...
    SIGNOFF PASS saury_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its static drop was 1.31% on VDD and 1.12% on VSS, both at the channelizer's bin buffer, against 1.01%
in run r11. The specification aims at 1% inside the block, to leave half of the 2% to the top. At an M7
pitch of 10.8 um an 8.36 um macro can fall between two straps of one net, and the macro row of the
tracking section had moved with the new outline. Run r17 halves the M7 pitch.

Unchanged and not rerun between r14 and r16: the RTL, the synthesized netlist (65,569 cells) and the
constraints.
