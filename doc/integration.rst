Saury-TTD integration notes
===========================

Saury-TTD is one quadrant slice of the receive ASIC, built flat as the block
``saury_ttd`` in ASAP7. It sits between the four converter lanes of its
quadrant and the modem, and joins the register ring of the chip. These notes
are for the owner of the chip top level. The ports are specified in
*Saury-TTD interface* and the design in *Saury-TTD specification*.

A top takes one of two releases. Both are signed off at 1.25 GHz and at
1.125 GHz, and the same layout serves both rates with the timing views of
each:

- Release 1.7, the base, is the drop-in product. It has release 1.3's die,
  pins, pin order, macro places and supply straps, so it goes into the same
  place of the top at either rate.
- Release 2.2, the compact derivative, is 10.80 um shallower and is placed
  as an abstract of its own. Its south edge is release 1.7's pin for pin
  (section Pins).

The two hold the same synthesized netlist, laid out by the same scripts.
Their function is release 1.4's with one rule more: a lane whose
adjacent-bin or derotated correlation sum is zero is weak at every
``MAG_THRESHOLD`` and for every band, so the angle of a zero vector never
reaches a tracking loop (*Saury-TTD interface*, section Tracked lanes).
Releases 1.3 and 1.4 do not have this rule. They are not offered for
integration, and no view of theirs goes to a top (section Releases 1.3 and
1.4). *Saury-TTD release history* gives the earlier releases.

The sign-off figures of releases 1.7 and 2.2 come from the release runs
(r71 at commit 4a6ec3b, r79 at commit d9c630b, with the same final DEFs)
and the working build's sign-off runs that they matched (r65 to r67), and
the owner's trial figures from run r78. A figure measured on release 1.3's
layout is marked as such.

Hand-off folder
---------------

``make grade-checks`` writes release 1.7's folder,
``build/handoff/saury_ttd_1_7/``, and ``make compact-checks`` writes release
2.2's, ``build/handoff/saury_ttd_2_2/``. These are the only hand-off
folders. Each holds the views of its layout once, and a subfolder for each
clock rate, ``rate_1250/`` and ``rate_1125/``, with the views that depend on
the periods. A top takes the files of one folder with one of its
subfolders. It never mixes the models of one rate with the SDC of the
other, or the views of the two releases. Nothing in the folders is
committed.

The GDS goes without the date stamps of its library and structure headers,
so that two builds of one commit give the same file. The SDC files are
written flat by the router from the block's constraints, so they source
nothing and name only ports, clocks and leaf pins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - View
     - Notes
   * - ``saury_ttd.gds``
     - layout
     - merged with the standard cells. The kit has no layout for its fakeram
       macros, so the 15 macros are empty cells with their names, which the
       top must fill or keep as black boxes.
   * - ``saury_ttd.lef``
     - abstract
     - 228.96 x 118.80 um (release 1.7) or 228.96 x 108.00 um (release 2.2),
       signal pins on M5, ``VDD`` and ``VSS`` as M7 straps, obstructions on
       M1 to M7
   * - ``saury_ttd.v``
     - netlist
     - with the scan chains stitched, without fill and tap cells
   * - ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``
     - parasitics
     - extracted from the final layout, for flat timing
   * - ``saury_ttd_pin_order.txt``
     - pin order
     - side, group and order of each pin, the same file in both releases
   * - ``saury_ttd_lane_capture_skew.rpt``
     - lane capture skew
     - each lane at SS and FF against 60 ps, the same report at both rates
   * - ``saury_ttd_func_slow.lib``, ``saury_ttd_func_fast.lib``
     - timing model, functional mode
     - in each rate's subfolder, ``scan_en`` and ``test_mode`` held at 0
   * - ``saury_ttd_shift_slow.lib``, ``saury_ttd_shift_fast.lib``
     - timing model, scan shift mode
     - in each rate's subfolder, ``scan_en`` and ``test_mode`` held at 1,
       every clock at 10 ns
   * - ``saury_ttd_func.sdc``, ``saury_ttd_shift.sdc``
     - constraints
     - in each rate's subfolder, functional and scan shift modes with that
       rate's periods
   * - ``saury_ttd_<mode>_<corner>_top.sdc``
     - top-level constraints
     - in each rate's subfolder, for each mode and corner (section Top-level
       constraints)

Release 1.7's LEF has release 1.3's pins, shapes and routing obstructions,
and its pin order is the same file (``make grade-handoff-compare``). Release
2.2's LEF differs from release 1.7's only in the outline, the obstructions,
the supply straps and the places of the north pins, and its pin order is
release 1.7's file (``make compact-handoff-compare``). Neither layout holds
an SLVT cell, so the LEF of release 1.7 has no SLVT implant obstruction.
``make handoff-periods`` and ``make compact-handoff-periods`` check that the
SDC of each rate carries its own periods.

Each timing model is written by a run of its own, with one corner and one
mode loaded, from the mode's constraints less the driving cell on the ports.
With several corners loaded the fast model would take the slow clock-to-output
and hide hold at the top, and a driving cell would be counted into each arc.
The reset pins are modelled without the clock latency of the synchronizers
they reach, as their bound in the SDC is. Each input pin's capacitance is
the load that the SDC's driving cell (``BUFx4_ASAP7_75t_R``), lumped, would
need to add the same delay at the pin's loads as it adds through the port
wire in flat timing, rise and fall apart. The wire's resistance shields part
of its capacitance from the driver, so this is up to 2.5 fF below the wire's
total on the long ``scan_in`` wires. A top that drives a pin much harder or
much more weakly than that cell should time it flat. There is no
typical-corner model.

``make acceptance`` is the trial that we ran as the top-level owner would, from
the folder and the kit alone. It places the abstract in a top of its own and
checks the pins against the pin order file, the M7 supply straps, the layers
and the outline against the GDS, and it times every port flat with the
netlist and SPEF and through each model, at SS and FF in both modes (section
Top-level constraints below). ``make grade-acceptance`` and ``make
compact-acceptance`` run it on both rates of one release, and ``make
acceptance-all`` runs it with its bad copies on both releases at both rates.
Every port passes at both rates of both releases, so no margin needs to be
kept for the models (section Top-level constraints).

Port budgets and clock latency
------------------------------

The block SDC counts the 400 ps budgets of ``beam_data``, ``beam_valid`` and
``frame_strobe``, the 1.8 ns ring budgets and the scan budgets from the clock
at one port register each (``-reference_pin``), the register whose arrival
lies nearest the mean of its clock's registers, so they hold whatever the
tree's insertion. In shift mode the converter lanes count from such a
register too. In functional mode they count from their pins. At the top
these ports see the block's clock latency on top of the budget. The models
contain it, and the top-level SDCs give it as a plain port delay (section
Top-level constraints). With the SRAM clock pins and the spare flops
counted, the ``core_clk`` tree has 252.7 ps of insertion and 52.8 ps of skew
at SS in release 1.7, and 265.7 ps and 63.7 ps in release 2.2.

Top-level constraints
---------------------

The contract of the port budgets is the block SDC's: a budget counts from
the mean clock arrival, taken at the reference register that the SDC names.
Each rate's subfolder of a hand-off folder holds
``saury_ttd_<mode>_<corner>_top.sdc`` for ``func`` and ``shift`` at
``slow`` (SS) and ``fast`` (FF), written by ``scripts/top_sdc.tcl`` from the
folder's netlist and SPEF. They hold the block's clocks on its clock ports
and every budget as a plain delay against the clock port, with no inner pin
and nothing sourced:

- A port that counts from a reference register is moved by that clock's
  latency at the register, midway between its early and late arrival at
  the corner: an input's delays are the budget plus the latency, an
  output's the budget less it, for ``-max`` and ``-min`` alike.
- The converter lanes in functional mode keep their delays of 588.9 ps and
  300 ps against ``rx_clkN`` at the pins.
- The reset bounds and the crossings are those of the block SDC.
- The head of each file lists every reference register with its latency.

The file for a corner goes with that corner's model. The block's derates
(5% on cells and nets, 10% on the RAMs) are in the file and apply to the
block's model as they stand. The model's check arcs already hold the OCV,
and a cell delay derate leaves them alone. Its clock-to-output arcs are
written from underated delays and take the derate here, once. Set no other
derate on the model. With its derate at 1.0 the model reads up to 21.8 ps
too much slack at ``beam_valid`` at SS (release 1.3). The top's own cells
keep the top's derates.

Latency at each reference register (run r78, the trial on the working build
of commit 9ae1d4b, whose final DEFs are those of the release run; the tables
of this section are written by ``scripts/integration_tables.py`` from that
run's top-level SDCs and trial reports). The two clock rates of one layout
give the same figures. In release 1.7 the registers nearest the mean of
``core_clk``, ``rx_clk0`` and ``ring_clk`` are spare flops:

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - Layout
     - Clock
     - Reference register
     - SS, mean (early, late) ps
     - FF, mean (early, late) ps
   * - release 1.7
     - ``core_clk``
     - ``spare_ch3_sdfhx1_0``
     - 217.9 (199.0, 236.8)
     - 134.1 (123.0, 145.2)
   * - release 1.7
     - ``rx_clk0``
     - ``spare_lane0_sdfhx1_0``
     - 126.5 (115.4, 137.6)
     - 76.5 (70.4, 82.6)
   * - release 1.7
     - ``ring_clk``
     - ``spare_ring_sdfhx1_0``
     - 102.6 (95.0, 110.2)
     - 57.7 (53.5, 61.8)
   * - release 1.7
     - ``rx_clk1``
     - ``u_lane1.u_rx_fifo.store[0][22]$_DFFE_PP_``
     - 125.7 (114.6, 136.7)
     - 76.3 (70.2, 82.4)
   * - release 1.7
     - ``rx_clk2``
     - ``u_lane2.u_rx_fifo.store[2][21]$_DFFE_PP_``
     - 125.0 (114.0, 135.9)
     - 75.6 (69.6, 81.6)
   * - release 1.7
     - ``rx_clk3``
     - ``u_lane3.u_rx_fifo.store[2][18]$_DFFE_PP_``
     - 125.8 (114.9, 136.7)
     - 75.6 (69.7, 81.5)
   * - release 2.2
     - ``rx_clk0``
     - ``spare_lane0_sdfhx1_0``
     - 124.5 (113.7, 135.2)
     - 75.0 (69.1, 80.9)
   * - release 2.2
     - ``core_clk``
     - ``u_lane0.u_farrow.g_part[0].v0_delay[0][1]$_DFF_P_``
     - 223.0 (205.2, 240.7)
     - 128.8 (119.1, 138.4)
   * - release 2.2
     - ``rx_clk1``
     - ``u_lane1.u_rx_fifo.store[0][9]$_DFFE_PP_``
     - 126.6 (115.5, 137.7)
     - 76.6 (70.5, 82.7)
   * - release 2.2
     - ``rx_clk2``
     - ``u_lane2.u_rx_fifo.store[1][22]$_DFFE_PP_``
     - 125.4 (114.5, 136.2)
     - 75.5 (69.5, 81.4)
   * - release 2.2
     - ``rx_clk3``
     - ``u_lane3.u_rx_fifo.store[1][21]$_DFFE_PP_``
     - 127.1 (116.3, 138.0)
     - 76.3 (70.4, 82.3)
   * - release 2.2
     - ``ring_clk``
     - ``u_ring_node.absorb$_SDFF_PP0_``
     - 103.3 (94.9, 111.7)
     - 64.7 (59.9, 69.6)

Under the block SDC the sign-off launched an input from the reference
register's late arrival and checked its hold from the early one, so flat
timing under the top-level SDC gives each moved input its half spread of
slack back. An output gains that less the clock reconvergence credit of its
path: the block SDC checks it against the reference register's clock and
credits the clock path that its launching register shares with it, which a
top's own capture register does not share. The sign-off's extra pessimism
at each port group, the flat slack under the top-level SDC less that under
the block SDC, setup and hold alike, in ps (run r78):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port group
     - release 1.7, SS
     - release 1.7, FF
     - release 2.2, SS
     - release 2.2, FF
   * - ``beam_data``
     - 11.7
     - 7.5
     - 10.2
     - 5.9
   * - ``beam_valid``
     - 11.7
     - 7.5
     - 10.2
     - 5.9
   * - ``core_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``frame_strobe``
     - 18.9
     - 11.1
     - 17.7
     - 9.6
   * - ``ring_in_data``
     - 7.6
     - 4.2
     - 8.4
     - 4.8
   * - ``ring_in_frame``
     - 7.6
     - 4.2
     - 8.4
     - 4.8
   * - ``ring_out_data``
     - -0.9
     - 0.0
     - -8.1 to -2.8
     - -4.5 to -1.5
   * - ``ring_out_frame``
     - -0.9
     - 0.0
     - -8.1
     - -4.5
   * - ``ring_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``rx_data``
     - 0.0 to 11.1
     - 0.0 to 6.1
     - 0.0 to 11.1
     - 0.0 to 6.1
   * - ``rx_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in``
     - 7.6 to 18.9
     - 4.2 to 11.1
     - 8.4 to 17.7
     - 4.8 to 9.6
   * - ``scan_out``
     - -18.1 to 11.7
     - -10.3 to 7.5
     - -8.4 to 10.2
     - -4.4 to 5.9

A negative figure is a port where the sign-off read more slack than the
top-level SDC gives: ``scan_out`` ports whose launching register shares
more of its tree with the reference register than half the register's
spread. The SDC check holds every port to its expected figure within 1 ps.
The model check times each port through the model and flat, both under the
top-level SDC. Its largest differences (model less flat, in ps; the
allowance is 5 ps above and 10 ps below):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Folder, rate
     - most above flat, ps
     - most below flat, ps
   * - release 1.7, 1.25 GHz
     - +2.14 (``scan_in[4]``, func, slow)
     - -2.36 (``scan_in[14]``, func, slow)
   * - release 1.7, 1.125 GHz
     - +2.14 (``scan_in[4]``, func, slow)
     - -2.36 (``scan_in[14]``, func, slow)
   * - release 2.2, 1.25 GHz
     - +2.61 (``ring_in_data[0]``, func, slow)
     - -2.80 (``ring_in_data[0]``, func, slow)
   * - release 2.2, 1.125 GHz
     - +2.61 (``ring_in_data[0]``, func, slow)
     - -2.80 (``ring_in_data[0]``, func, slow)

Both releases pass the model check at every port, at both rates (run
r78), with each input's capacitance written as the driving cell sees it
through the port wire (section Hand-off folder). A bad copy of the trial
with 4 fF more on ``scan_in[14]`` must fail there.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch or
second domain. Both are brought out as vertical straps on M7 across the full
height of the core, 0.544 um wide and 0.128 um apart, one pair every 5.4 um
from 2.16 um inside the west core edge, 42 straps of each. The top connects to
them from its M8 straps. Nothing inside the block is routed above M7.

Pins
----

All 94 converter and modem pins are on the south edge, in the order that the
converter macro fixes. Lanes 0 to 3 run from west to east with 17 pins each,
data bits 0 to 7, then ``rx_clkN``, then data bits 8 to 15, each group centred
under its lane's capture flops. The 26 modem pins (``beam_data[0]`` to
``beam_data[23]``, ``beam_valid``, ``frame_strobe``) follow at the east end,
ending 2 um inside the east core edge. The other 60 pins are on the north
edge: the ring group in the west, ``core_clk`` at the centre, and the resets,
``scan_en``, ``test_mode`` and the scan ports in the east. Pins are on M5 at
0.96 um pitch within each group. The pin order file gives each position, and
the LEF matches it.

Release 2.2 has the same ports, pin order, layer and pin shapes as release
1.7, and its core is 224.64 x 103.68 um at an offset of 2.16 um. Its 94
south pins stand where release 1.7's stand, so the
converter and modem routes of the top stay where they are. Its 60 north pins
keep their order and their places along the edge and move 10.80 um south
with it.

Clocks and resets
-----------------

- ``core_clk`` is 1.125 GHz or 1.25 GHz from the terminal PLL.
- ``rx_clk0`` to ``rx_clk3`` are 562.5 MHz (625 MHz with ``core_clk`` at
  1.25 GHz), forwarded by each converter lane with its data and locked to
  ``core_clk`` at an unknown phase. The block treats them as asynchronous to
  ``core_clk`` and to each other.
- ``ring_clk`` is 250 MHz and asynchronous.
- In shift mode all clock pins run at 100 MHz.

*Saury-TTD interface*, section The 1.25 GHz grade, gives the periods of both
rates. The beam, strobe and ring budgets are the same at both.

Each crossing inside the block is bounded with a maximum delay and has no
hold check, so the top needs no clock groups for the block.

The reset pins are asynchronous and active low. The chip must hold
``core_rst_n`` low for at least 12 ns, and it must keep each converter clock
running while ``core_rst_n`` or that lane's ``rx_rst_nN`` is low. A lane whose
clock stops through a core reset stays down until its rx reset is pulsed with
the clock running. The four rx resets must therefore be under software
control, for this and for the latency calibration below. *Saury-TTD
interface*, section Reset pins, gives the full rules.

Converter lanes
---------------

At 1.125 GHz each bit of a lane must reach its pin valid 300 ps before and
after every ``rx_clkN`` edge. At 1.25 GHz the block keeps the same input
delays against each edge, 588.9 ps maximum and 300 ps minimum, so each bit
must be valid 211.1 ps before every edge and 300 ps after it. The converter
gives 300 ps either side at 625 MHz, which leaves 88.9 ps of its window
before each edge to the top's routing and the converter's own skew.

Inside the block the spread of data pin to D less clock pin to CK over a
lane's 32 capture flops is at most 3.3 ps at SS and 2.9 ps at FF in release
1.7, and 3.0 ps and 2.5 ps in release 2.2, against the budget of 60 ps, so
nearly all of the window is left to the top. Matching each lane's 16 data
bits and its clock from the converter to the block pins is a top-level
task, and so is the lane's share of the window for the converter's own skew.

IR drop and power
-----------------

The limit is 2% of the supply on each rail, and in the chip it is divided
between the levels, because the drop in the block adds to the drop in the
grid and bumps above it. The block is signed off fed at its M7 pins, taking
2.0 mW for each of its nine 256x32 macros and 1.5 mW for each of its six
64x64 macros. Power is taken on the testbench's workload at the typical
corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Release, rate
     - Power on the workload
     - Static drop, worse rail
     - Left to the top
   * - 1.7, 1.25 GHz
     - 72.62 mW
     - 0.96%
     - 1.04%
   * - 1.7, 1.125 GHz
     - 68.25 mW
     - 0.87%
     - 1.13%
   * - 2.2, 1.25 GHz
     - 72.18 mW
     - 0.55%
     - 1.45%
   * - 2.2, 1.125 GHz
     - 67.86 mW
     - 0.52%
     - 1.48%

The macros' power is an estimate, because their views are
typical only.

Latency calibration and RX_PHASE
--------------------------------

The latency from the capturing ``rx_clkN`` edge to the beam pin is 19 core
cycles at the chosen size of three Farrow taps (limit 21), plus the steering
delay. The tracking loops hold the mean steering delay of the four lanes at
``REF_DELAY``, so the modem calibrates the latency once, and ``REF_DELAY``
must not change after calibration.

The crossing of each lane releases on a word toggle seen at a ``core_clk``
edge. At a few rx phases two releases can see it one cycle apart, which moves
that lane by one core cycle. Software keeps the calibrated choice as follows.

1. After the first reset, with the converter clocks running and all lanes
   released, the modem calibrates the latency.
2. Software reads ``RX_PHASE`` of each lane and stores the measured edge and
   slot. It writes them back as the forced pair with ``force`` at 1. An rx
   reset alone keeps this setting, so the lane releases again with the
   calibrated pair.
3. A core reset clears ``RX_PHASE``, and every lane then releases without
   force. Software writes the stored pairs with ``force`` at 1 and then
   pulses ``rx_rst_nN`` of each lane, so that each lane releases again with
   its calibrated pair before the modem relies on the beam.

The forced pair holds the latency only where its own sampler is away from the
word toggle. Where the forced sampler itself sits at the toggle, a release can
still move that lane by one cycle.

Scan
----

The block has 16 scan chains, each in one clock domain, with ``scan_in[k]``
and ``scan_out[k]`` on the north edge. Chains 0 to 3 shift on ``rx_clk0`` to
``rx_clk3``, chain 4 on ``ring_clk`` and chains 5 to 15 on ``core_clk``.
Shift mode has ``scan_en`` and ``test_mode`` at 1 and all clocks at
100 MHz. While ``test_mode`` is 1 every domain is held out of reset, so the
scan chains alone set the state, and the reset pins only clear the
synchronizers. The scan flops of the kit have an inverting output, so chains
0 to 4 and 15 invert and the others do not. A shift through all 16 chains
passes on the routed netlist.

Spare cells and metal-only changes
----------------------------------

Both layouts carry spare clusters (*Saury-TTD specification*, section Spare
cells and metal-only changes), with 1,168 free spare cells in release 1.7
and 1,072 in 71 clusters in release 2.2. Their names start with ``spare_``.
In the netlist they are cells whose inputs are tied low through their own
tie cells and whose outputs are open, so they read nothing and drive
nothing. The routed netlist is proved equal to the RTL with them in. The
spare flops are clocked on ``core_clk``, ``ring_clk`` and each ``rx_clkN``,
are on no scan chain, and count in the block's clock latency, which the
timing models carry. The top needs to do nothing for them.

A late change of function or a timing fix inside the block can then be made
in metal and vias alone, by the block's metal-only change stage on the
released database. Such a change reaches the top as a new GDS, netlist,
parasitics and timing models, with the LEF, the pins, the outline, the
supply straps and the base layers (every cell and its place, fill included)
unchanged. The stage's sign-off configuration fails any variant in which
one of them differs from the release, and the variant is signed off in full
with the clock and lane skew reports run on it. The top then needs no new
placement. It takes the new views, times the block again with them, and
streams the new GDS, whose layers below V1 equal the release's. Release 1.4
was made this way on release 1.3's layout.

Registers for software
----------------------

Releases 1.7 and 2.2 have release 1.4's registers. ``STATUS`` bits 21:18
(``lane_tracked``) say which lanes took part in the last committed update.
The field is 0 after core reset and in the first two commits after it, and
keeps its value through updates that commit nothing. *Saury-TTD interface*,
section Tracked lanes, gives every case, and the rule that makes a lane
with a zero correlation sum weak.

``ID`` reads 0x5A77_0101 on both releases, as it did on releases 1.4, 1.6
and 2.0, because it names the function level and the register map
(*Saury-TTD interface*, section The 1.25 GHz grade). It does not tell the
parts apart. We ask the top-level owner to raise the chip's own revision
identifier with each new set of base layers, since test and software tell
the parts apart by it.

Sign-off status
---------------

The release run (``make signoff THREADS=8`` in a fresh clone of commit
d9c630b, run r79, and before it of commit 4a6ec3b, run r71, on the same
final DEFs) gave SIGNOFF PASS with 31 checks on release 1.7 and on release
2.2 at both rates, and ``signoff run --release`` gave SIGNOFF PASS on all
four (runs r73 to r76). The checks cover timing in both modes at SS and
FF with 5% OCV, power, the static drop, routing, DRC, LVS, equivalence and,
for release 1.7, the die, pins, pin order and outline frozen against release
1.3's routed layout.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.7, 1.25 GHz
     - 1.7, 1.125 GHz
     - 2.2, 1.25 GHz
     - 2.2, 1.125 GHz
   * - setup slack at SS
     - +20.9 ps
     - +87.9 ps
     - +16.9 ps
     - +78.1 ps
   * - hold slack at FF
     - +10.0 ps
     - +10.0 ps
     - +9.8 ps
     - +9.8 ps
   * - clock slew at a register
     - 28.0 ps
     - 28.0 ps
     - 38.4 ps
     - 38.4 ps
   * - synchronizer MTBF of the block at SS, reset releases counted
     - 8.8e3 years
     - 2.8e6 years
     - 8.4e3 years
     - 2.6e6 years

These items stay open for a top:

- The MTBF at 1.25 GHz is set by the core reset's release at one release per
  12 ns, a hard but far from real bound, and it takes credit for the
  output's lag behind the master node.
- The macros' views are typical only, so their paths, power and drop are
  estimates.
- The comparison at the pins and the pin trace were not run on either
  layout, and the four-state run covers the RTL and the synthesized netlist
  only.
- The top-level owner has not yet accepted the views.

Releases 1.3 and 1.4
--------------------

Releases 1.3 and 1.4 are withdrawn from integration. Releases 1.7 and 2.2
replace them, as they replaced releases 1.6 and 2.0, and no view of release
1.3 or 1.4 goes to a top.

Their fit lets the CORDIC result of a zero vector (about 99.9 degrees) reach
the tracking loops, which *Saury-TTD specification*, section Steering
updates and the frame strobe, rules out. This happens in three cases:

- a lane that is released but silent, with ``MAG_THRESHOLD`` at 0
- a band of one bin, where every lane measures the angle
- a lane whose every second bin in the band is zero, which gives a zero
  adjacent-bin sum at any threshold

Keeping ``MAG_THRESHOLD`` above 0 and the band at two bins or more avoids
the first two cases but not the third. That setting is therefore not
offered as a way to integrate these releases. Their RVT synchronizers also
give the block an MTBF of 0.0032 years at 1.125 GHz with the reset releases
counted.

The two layouts are kept as the frozen design (release 1.3) and its
metal-only change (release 1.4), because release 1.7's sign-off holds its
die, pins, pin order and outline against release 1.3's routed layout, and
the abstract, pin order and outline checks of the later releases compare
against release 1.3's views. ``make`` rebuilds both and ``make signoff``
signs them off. Release 1.3 gives SIGNOFF PASS, since its testbench has no
test of the fault. Release 1.4 gives SIGNOFF OPEN on its five rows in
``tb/pending``. The locked patched testbench's run ``fifo_flags`` fails on
the fault there, and coverage, mutants and the two gate-level runs of
``fifo_flags`` need that run to pass.

``make frozen-folder`` writes release 1.3's views to
``build/frozen/saury_ttd_1_3/`` and ``make change-folder`` writes release
1.4's to ``build/frozen/saury_ttd_1_4/``, with the files of a hand-off
folder. They serve only the checks that compare later releases with them,
and no top reads them.
