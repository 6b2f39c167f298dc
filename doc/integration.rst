Saury-TTD integration notes
===========================

Saury-TTD is one quadrant slice of the receive ASIC, built flat as the block
``saury_ttd`` in ASAP7. It sits between the four converter lanes of its
quadrant and the modem, and joins the register ring of the chip. These notes
are for the owner of the chip top level. The ports are specified in
*Saury-TTD interface* and the design in *Saury-TTD specification*. Every
figure below comes from sign-off run r28 on the layout of release 1.3
(commit a26a4b9) and the project's own checks on the same layout, unless
another run is named.

Releases 1.7 (the base) and 2.2 (the compact derivative) replace releases
1.6 and 2.0. Their fit makes a lane with a zero correlation weak at every
``MAG_THRESHOLD``, and each is laid out again from that RTL with the pins,
pin order and outline of the release it replaces, so every view is new and
the folders must be taken whole (section Releases 1.7 and 2.2 below).

Release 2.1 adds to every hand-off folder the constraints in the top's own
terms, one file for each clock rate, mode and corner, and the trial that
checks them (section Top-level constraints below). No layout or view
changes.

Release 2.0 is a compact derivative of release 1.6 in a die 10.80 um
shallower (section Release 2.0 below). It is placed as a new abstract: its
south edge is release 1.6's pin for pin, its north pins move with the edge.
Release 1.6 stays the drop-in product.

Release 1.6 makes the base layers of release 1.5 the one base of the block
at both clock rates, and new designs at either rate take them (section
Release 1.6 below). The views of each rate come from the same layout.

Release 1.5 is a second speed grade of the block at 1.25 GHz (section The
1.25 GHz grade below). It has release 1.4's function and registers, and
release 1.3's die, pins, pin order, macro places and supply straps, so it
drops into the same place of the top. Its layout is its own, and so are all
of its views but the pin order.

Release 1.4 is a change of function made in metal and vias alone on release
1.3's layout (section Release 1.4 below). ``STATUS`` gains bits 21:18
(``lane_tracked``) and ``ID`` reads 0x5A77_0101, its bits 7:0 being the
metal revision. Every cell, its place, the die, the pins, their order, the
supply straps and the macros are those of release 1.3, and so are the LEF,
the pin order and the SDC. The GDS, the netlist, the parasitics and the
timing models are rebuilt and must be taken together.

Release 1.3 added spare cells to the base layers and a stage that makes a
change in metal and vias alone (section Spare cells and metal-only changes
below). Views of releases 1.0 to 1.2 must not be mixed with those of 1.3 or
1.4. Neither release changes the die, the pins, their order, the supply
straps or the places of the macros, which ``make check-release-outline``
compares with release 1.0. Release 1.2 had gated the clock of every RAM
inside the block, which took its power on the workload from 99.5 mW to
66.2 mW.

Hand-off folder
---------------

``make handoff`` writes the folder ``build/handoff/saury_ttd/`` from the
routed database of release 1.4's metal-only change, the database that is
signed off and released, and ``make handoff-base`` writes release 1.3's
folder (``build/handoff/saury_ttd_base/``) from the routed database of the
ECO stage, on which the change is made. The GDS goes without the date stamps
of its library and structure headers, so that two builds of one commit give
the same file. Nothing in
it is committed. The SDC files are written flat by the router from the
block's constraints, so they source nothing and name only ports, clocks and
leaf pins.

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
     - 228.96 x 118.80 um, signal pins on M5, ``VDD`` and ``VSS`` as M7 straps,
       obstructions on M1 to M7
   * - ``saury_ttd_func_slow.lib``, ``saury_ttd_func_fast.lib``
     - timing model, functional mode
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``saury_ttd_shift_slow.lib``, ``saury_ttd_shift_fast.lib``
     - timing model, scan shift mode
     - ``scan_en`` and ``test_mode`` held at 1, every clock at 10 ns
   * - ``saury_ttd.v``
     - netlist
     - with the scan chains stitched, without fill and tap cells
   * - ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``
     - parasitics
     - extracted from the final layout, for flat timing
   * - ``saury_ttd_func.sdc``, ``saury_ttd_shift.sdc``
     - constraints
     - functional and scan shift modes
   * - ``saury_ttd_pin_order.txt``
     - pin order
     - side, group and order of each pin
   * - ``saury_ttd_lane_capture_skew.rpt``
     - lane capture skew
     - each lane at SS and FF against 60 ps

Each timing model is written in a session of its own, with one corner and one
mode loaded, from the mode's constraints less the driving cell on the ports.
With several corners loaded the fast model would take the slow clock-to-output
and hide hold at the top, and a driving cell would be counted into each arc.
The reset pins are modelled without the clock latency of the synchronizers
they reach, as their bound in the SDC is. There is no typical-corner model.

``make acceptance`` is the trial that we ran as the top-level owner would, from
the folder and the kit alone. It places the abstract in a top of its own and
checks the pins against the pin order file, the M7 supply straps, the layers
and the outline against the GDS, and it times every port flat with the
netlist and SPEF and through each model, at SS and FF in both modes (section
Top-level constraints below). Until release 2.0 the trial gave the models up
to 20 ps more slack than flat timing at ``frame_strobe`` and ``scan_in`` at
SS and asked the top to keep that margin. That difference came from the
trial, which did not time both sides under the same constraint, and not
from the models. Timed like for like, no margin needs to be kept, except at
one input port of release 1.7 (section Top-level constraints).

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
Top-level constraints). The ``core_clk`` tree of release 1.3 has 261 ps of
insertion and 49 ps of skew at SS with the SRAM clock pins and the spare
flops counted, and 250 ps and 39 ps over the registers alone.

Top-level constraints
---------------------

The contract of the port budgets is the block SDC's: a budget counts from
the mean clock arrival, taken at the reference register that the SDC names.
Each hand-off folder, and each rate's subfolder where there are two, holds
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

Latency at each reference register (run r72, the trial on the working build
of commit 6d150ad, whose final DEFs the release run rebuilt; the tables of
this section are written by ``scripts/integration_tables.py`` from that
run's top-level SDCs and trial reports). The two clock rates of one layout
give the same figures. In release 1.7 the register nearest the mean of
``core_clk`` is a spare flop:

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - Layout
     - Clock
     - Reference register
     - SS, mean (early, late) ps
     - FF, mean (early, late) ps
   * - release 1.3
     - ``rx_clk0``
     - ``u_lane0.u_rx_fifo.store[4][24]$_DFFE_PP_``
     - 125.5 (114.6, 136.5)
     - 75.1 (69.2, 81.1)
   * - release 1.3
     - ``rx_clk1``
     - ``u_lane1.u_rx_fifo.store[0][10]$_DFFE_PP_``
     - 124.3 (113.5, 135.0)
     - 74.0 (68.2, 79.7)
   * - release 1.3
     - ``rx_clk2``
     - ``u_lane2.u_rx_fifo.store[2][3]$_DFFE_PP_``
     - 123.6 (112.9, 134.2)
     - 73.1 (67.4, 78.8)
   * - release 1.3
     - ``rx_clk3``
     - ``u_lane3.u_rx_fifo.store[1][17]$_DFFE_PP_``
     - 122.7 (112.3, 133.1)
     - 72.7 (67.1, 78.3)
   * - release 1.3
     - ``ring_clk``
     - ``u_ring_node.word[12]$_DFFE_PP_``
     - 102.1 (94.0, 110.2)
     - 60.1 (55.7, 64.5)
   * - release 1.3
     - ``core_clk``
     - ``u_tracker.u_fit.u_pair.row[0][1][10]$_DFF_P_``
     - 207.7 (188.5, 226.8)
     - 120.9 (110.6, 131.2)
   * - release 1.4
     - ``rx_clk0``
     - ``u_lane0.u_rx_fifo.store[4][24]$_DFFE_PP_``
     - 125.5 (114.6, 136.5)
     - 75.1 (69.2, 81.1)
   * - release 1.4
     - ``rx_clk1``
     - ``u_lane1.u_rx_fifo.store[0][10]$_DFFE_PP_``
     - 124.3 (113.5, 135.0)
     - 74.0 (68.2, 79.7)
   * - release 1.4
     - ``rx_clk2``
     - ``u_lane2.u_rx_fifo.store[2][3]$_DFFE_PP_``
     - 123.6 (112.9, 134.2)
     - 73.1 (67.4, 78.8)
   * - release 1.4
     - ``rx_clk3``
     - ``u_lane3.u_rx_fifo.store[1][17]$_DFFE_PP_``
     - 122.7 (112.3, 133.1)
     - 72.7 (67.1, 78.3)
   * - release 1.4
     - ``ring_clk``
     - ``u_ring_node.word[12]$_DFFE_PP_``
     - 102.1 (94.0, 110.2)
     - 60.1 (55.7, 64.5)
   * - release 1.4
     - ``core_clk``
     - ``u_tracker.u_fit.u_pair.row[0][1][10]$_DFF_P_``
     - 207.7 (188.5, 226.8)
     - 120.9 (110.6, 131.2)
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
the block SDC, setup and hold alike, in ps (run r72):

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - Port group
     - release 1.3, SS
     - release 1.3, FF
     - release 1.4, SS
     - release 1.4, FF
     - release 1.7, SS
     - release 1.7, FF
     - release 2.2, SS
     - release 2.2, FF
   * - ``beam_data``
     - 11.2
     - 6.4
     - 11.2
     - 6.4
     - 11.7
     - 7.5
     - 10.2
     - 5.9
   * - ``beam_valid``
     - 11.2
     - 6.4
     - 11.2
     - 6.4
     - 11.7
     - 7.5
     - 10.2
     - 5.9
   * - ``core_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``frame_strobe``
     - 19.1
     - 10.3
     - 19.1
     - 10.3
     - 18.9
     - 11.1
     - 17.7
     - 9.6
   * - ``ring_in_data``
     - 8.1
     - 4.4
     - 8.1
     - 4.4
     - 7.6
     - 4.2
     - 8.4
     - 4.8
   * - ``ring_in_frame``
     - 8.1
     - 4.4
     - 8.1
     - 4.4
     - 7.6
     - 4.2
     - 8.4
     - 4.8
   * - ``ring_out_data``
     - 1.3
     - 1.0
     - 1.3
     - 1.0
     - -0.9
     - 0.0
     - -8.1 to -2.8
     - -4.5 to -1.5
   * - ``ring_out_frame``
     - 1.3
     - 1.0
     - 1.3
     - 1.0
     - -0.9
     - 0.0
     - -8.1
     - -4.5
   * - ``ring_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``rx_data``
     - 0.0 to 10.9
     - 0.0 to 6.0
     - 0.0 to 10.9
     - 0.0 to 6.0
     - 0.0 to 11.1
     - 0.0 to 6.1
     - 0.0 to 11.1
     - 0.0 to 6.1
   * - ``rx_rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_in``
     - 8.1 to 19.1
     - 4.4 to 10.3
     - 8.1 to 19.1
     - 4.4 to 10.3
     - 7.6 to 18.9
     - 4.2 to 11.1
     - 8.4 to 17.7
     - 4.8 to 9.6
   * - ``scan_out``
     - -3.9 to 11.2
     - -1.7 to 6.4
     - -3.9 to 11.2
     - -1.7 to 6.4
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
   * - release 1.3
     - +4.40 (``scan_in[3]``, shift, slow)
     - -5.71 (``scan_in[3]``, func, slow)
   * - release 1.4
     - +4.40 (``scan_in[3]``, shift, slow)
     - -5.71 (``scan_in[3]``, func, slow)
   * - release 1.7, 1.25 GHz
     - +5.48 (``scan_in[14]``, func, slow)
     - -6.32 (``scan_in[14]``, func, slow)
   * - release 1.7, 1.125 GHz
     - +5.48 (``scan_in[14]``, func, slow)
     - -6.32 (``scan_in[14]``, func, slow)
   * - release 2.2, 1.25 GHz
     - +4.14 (``scan_in[3]``, func, slow)
     - -5.47 (``scan_in[3]``, func, slow)
   * - release 2.2, 1.125 GHz
     - +4.14 (``scan_in[3]``, func, slow)
     - -5.48 (``scan_in[3]``, func, slow)

Releases 1.3, 1.4 and 2.2 pass the model check at every port. Release 1.7
fails it at one input on the north edge, ``scan_in[14]``, at SS in both modes
and at both rates: the model reads 5.48 ps more hold slack than flat timing,
over the 5 ps allowance, and 6.32 ps less setup slack (run r72). The model
holds each port's wire as one capacitance on its pin, so the top's driver
sees all of it, where flat timing sees the wire's resistance shield a part,
and the driver's delay grows: later data, more hold and less setup. The fix
belongs in the writing of the models and is open. Until then, a top on
release 1.7 should keep 5.5 ps of hold margin at ``scan_in[14]`` at SS, or
time it flat. Release 2.0 had the same miss at ``ring_in_data[3]`` and
``scan_in[14]``.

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

Clocks and resets
-----------------

- ``core_clk`` is 1.125 GHz from the terminal PLL.
- ``rx_clk0`` to ``rx_clk3`` are 562.5 MHz, forwarded by each converter lane
  with its data and locked to ``core_clk`` at an unknown phase. The block
  treats them as asynchronous to ``core_clk`` and to each other.
- ``ring_clk`` is 250 MHz and asynchronous.
- In shift mode all clock pins run at 100 MHz.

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

Each bit of a lane must reach its pin valid 300 ps before and after every
``rx_clkN`` edge. Inside the block the spread of data pin to D less clock pin
to CK over a lane's 32 capture flops is at most 2.1 ps at SS and 1.6 ps at FF
against the budget of 60 ps, so nearly all of the window is left to the
top. Matching each lane's 16 data bits and its clock from the converter to
the block pins is a top-level task, and so is the lane's share of the window
for the converter's own skew.

IR drop
-------

The limit is 2% of the supply on each rail, and in the chip it is divided
between the levels, because the drop in the block adds to the drop in the
grid and bumps above it. The block is signed off fed at its M7 pins, taking
2.0 mW for each of its nine 256x32 macros and 1.5 mW for each of its six
64x64 macros. Its static drop is 0.55% on ``VDD`` and 0.51% on ``VSS``, which leaves the
top at least 1.45% of the 2%. The macros' power is an estimate, because their views are typical
only.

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

The block carries 75 spare clusters, 1,278 cells in all (specification,
section Spare cells and metal-only changes). Their names start with
``spare_``. In the netlist they are cells whose inputs are tied low through
their own tie cells and whose outputs are open, so they read nothing and
drive nothing; the routed netlist is proved equal to the RTL with them in.
The 142 spare flops are clocked (132 on ``core_clk``, 2 on ``ring_clk`` and 2
on each ``rx_clkN``), are on no scan chain, and count in the block's clock
latency, which the timing models carry. The top needs to do nothing for
them.

A late change of function or a timing fix inside the block can then be made
in metal and vias alone, by the block's metal-only change stage on the
released database. Such a change reaches the top as a new GDS, netlist,
parasitics and timing models, with the LEF, the pins, the outline, the
supply straps and the base layers (every cell and its place, fill included)
unchanged: the stage's sign-off configuration fails any variant in which
one of them differs from the release, and the variant is signed off in full
with the clock and lane skew reports run on it. The top then needs no new
placement; it takes the new views, times the block again with them, and
streams the new GDS, whose layers below V1 equal the release's. The stage
was rehearsed once on the full design and its variant was not released.

Release 1.4
-----------

For software, ``STATUS`` bits 21:18 say which lanes took part in the last
committed update, and ``ID`` bits 7:0 (0x01) tell the changed design from
release 1.3 (0x00). The field is 0 after core reset and in the first two
commits after it, and keeps its value through updates that commit nothing;
*Saury-TTD interface*, section Tracked lanes, gives every case. Nothing
else that the ring or the pins show has changed: the project's comparison at
the pins finds every output of release 1.3 in all twelve runs of the bench
but ring answers to ``STATUS`` bits 21:18 and ``ID`` bit 0.

For the top level, the change took 26 of release 1.3's spares (4 flops on
the fit's gated clock and 22 gates) and rewired them in metal and vias. No
cell was added, removed, resized or moved, and sign-off's frozen check holds
the base layers, pins, pin order and outline to release 1.3's routed
design. The clock nets were held during the route, so the clock latency,
skew and lane capture skew move only by the coupling of the new wires (at
most 0.4 ps in the clock report). The views changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Against release 1.3
   * - LEF, pin order, functional and shift SDC
     - the same (the LEF lists the supply pins in another order, with the
       same pins, shapes and obstructions)
   * - lane capture skew report
     - the same
   * - GDS, netlist, SPEF of both corners, the four timing models
     - rebuilt from the changed wiring

The four new flops are not on a scan chain, so the chains, ``scan_en`` and
the test patterns of release 1.3 stand; 4 of 13,264 flops are outside scan
test.

Sign-off status
---------------

Sign-off run r34 gave SIGNOFF PASS on release 1.4's variant with its own
configuration, the frozen base layers, pins, pin order and outline against
release 1.3 among its checks: setup +25.3 ps at SS and hold +8.0 ps at FF
in both modes, 66.4 mW on the workload, a static drop of 0.55%, clock slew
33.6 ps, clean routing, DRC and LVS, and the routed netlist equal to the
patched RTL and its synthesis. The paths through the change have +41.2 ps
of setup at SS and +32.1 ps of hold at FF. The release runs r35 and r36
rebuilt both layouts from a clean clone of commit eec2de2 and gave SIGNOFF
PASS on each, the change's with the release bars, and the hand-off GDS of
the clone is the same file as the working build's. Release 1.3's own figures
follow.


Sign-off run r28 gave SIGNOFF PASS on the routed ECO variant of release 1.3
at three Farrow taps, with the new figures recorded: setup +25.3 ps at SS and
hold +8.1 ps at FF in both modes, 66.4 mW on the workload, the static drop
above, clean routing, DRC and LVS. The project's own checks passed on the
same layout: ``core_clk`` insertion 261 ps and skew 49 ps at SS with the SRAM
clock pins and spare flops counted, the lane capture skew above, no SLVT
cells, the spare report, a scan shift through all 16 chains, the routed
netlist equal to the RTL, the pins, macros and grid of release 1.0, and the
acceptance trial. The macros' views are typical only, so their paths, power
and drop are estimates. The release runs r30 and r31 rebuilt this layout
from a clean clone of commit 482ed69 (tag v1.3) and gave SIGNOFF PASS with
the same figures, the second with the release bars. The top-level owner has
not yet accepted the views.

Releases 1.7 and 2.2
--------------------

``make grade-checks`` writes ``build/handoff/saury_ttd_1_7/`` and ``make
compact-checks`` ``build/handoff/saury_ttd_2_2/``, laid out as the folders of
releases 1.6 and 2.0 below, with ``rate_1250/`` and ``rate_1125/`` and the
top-level SDCs. Release 1.7 is a drop-in for releases 1.3 to 1.6 and release
2.2 for release 2.0: the LEF pins, shapes, pin order and outline compare
equal (``make grade-handoff-compare``, ``make compact-handoff-compare``).
The GDS, netlist, parasitics, models and SDCs are new and go together.

- The function is release 1.4's with one rule more: a lane whose adjacent-bin
  or derotated correlation is zero is weak, whatever ``MAG_THRESHOLD``
  (*Saury-TTD interface*, section Tracked lanes). ``ID`` still reads
  0x5A77_0101.
- Releases 1.3, 1.4, 1.6 and 2.0 keep the fault, so software that drives
  them must keep ``MAG_THRESHOLD`` above 0 and the band at two bins or more.
  We ask the top-level owner to raise the chip's own revision identifier with
  the new base layers, since software tells the parts apart by it.
- Neither layout holds an SLVT cell, so the LEF of release 1.7 has no SLVT
  implant obstruction.

Release 1.6
-----------

New designs at either clock rate take release 1.6's base layers, the layout
of release 1.5. The synchronizers of releases 1.3 and 1.4 are RVT, and at
1.125 GHz and SS they give the block's synchronizers together an MTBF of
0.03 years (0.08 years for the 20 stream synchronizers, 0.3 years for the
worst). The base's are LVT: about 1e11 years for the block at 1.125 GHz and
6e7 years at 1.25 GHz (*Saury-TTD specification*, section Release 1.6). A
threshold voltage is a base layer, so releases 1.3 and 1.4 keep theirs and
stay buildable for the chips that already use them.

``make grade-checks`` writes the base's folder
``build/handoff/saury_ttd_1_6/``. It holds the views of the layout once and a
subfolder for each clock rate with the views that depend on the periods:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Notes
   * - ``saury_ttd.gds``, ``saury_ttd.lef``, ``saury_ttd.v``
     - the layout without date stamps, the abstract and the netlist, for both
       rates
   * - ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``
     - parasitics at SS and FF, for both rates
   * - ``saury_ttd_pin_order.txt``, ``saury_ttd_lane_capture_skew.rpt``
     - release 1.3's pin order; the lane capture skew, which is the same
       report at both rates
   * - ``rate_1250/``, ``rate_1125/``
     - ``saury_ttd_func_slow.lib``, ``saury_ttd_func_fast.lib``,
       ``saury_ttd_shift_slow.lib``, ``saury_ttd_shift_fast.lib`` and
       ``saury_ttd_func.sdc``, ``saury_ttd_shift.sdc`` of that rate, each
       model written in a session of its own corner and mode

A top takes the shared files and one subfolder, never models of one rate
with the SDC of the other. ``make handoff-periods`` checks that each rate's
SDC carries its own periods, and ``make grade-acceptance`` runs our trial of
the owner's flow on each rate (``make acceptance HANDOFF=... HANDOFF_TIMING=...``).
The shift views are the same at both rates, since shift runs at 10 ns.

Against release 1.4, a 1.125 GHz top sees these differences:

- The LEF has release 1.3's pins, shapes, routing obstructions and pin order,
  and adds whole-die obstructions on the SLVT implant layers SLVTN and
  SLVTP, since the base holds SLVT cells and fill (``make
  grade-handoff-compare``).
- The GDS, netlist, parasitics and timing models are the base's own. The
  setup slack at SS is +78.7 ps (release 1.4: +25.3 ps) and the hold slack
  at FF +9.8 ps (+8.0 ps). The ``core_clk`` insertion is 260.9 ps at SS as
  in release 1.4, the skew 56.7 ps (49 ps), and the lane capture skew at most
  2.9 ps at SS and 2.5 ps at FF (2.1 and 1.6 ps).
- Power on the workload is 68.06 mW at the typical corner (66.4 mW), and the
  static drop at the M7 pins 0.79% on the worse rail (0.55%). The top's own
  share of the 2% drop shrinks from 1.45% to 1.21%.
- The SDC of the 1.125 GHz rate has release 1.4's clocks, bounds and port
  delays line for line. Only the reference pins of the port delays (the
  registers at the mean clock arrival of each port group) and the list of
  libraries in its header differ, since they follow the layout.

``ID`` reads 0x5A77_0101 on both sets of base layers, because it names the
function level and the register map (*Saury-TTD interface*, section The 1.25
GHz grade), and a later metal change that adds function raises
``metal_revision`` on both. It does not tell release 1.4's parts from release
1.6's. We ask the top-level owner to raise the chip's own revision identifier
with release 1.6's base layers, since that is how test and software tell the
parts with RVT synchronizers from those with LVT ones.

The base is SIGNOFF PASS at both rates (runs r42 and r43), also with the
release bars (runs r45 and r46). The top-level owner has not yet accepted its
views.

Release 2.0
-----------

Release 2.0 is a compact derivative of release 1.6: the same synthesized
netlist, function and LVT synchronizers, laid out again in a die of
228.96 x 108.00 um (24,727.7 um2, 9.1% less than 228.96 x 118.80 um). It is
placed as a new abstract, not as a drop-in for releases 1.3 to 1.6, which
keep their outline and stay the drop-in product.

- **Outline.** The width is release 1.6's, and the die is 10.80 um
  shallower. The core is 224.64 x 103.68 um at an offset of 2.16 um.
- **South edge.** The 94 south pins (the four converter lanes and the modem
  group) are release 1.6's pin for pin: the same names, places, layer and
  shapes, so the converters and the modem route stay where they are.
- **North edge.** The 60 north pins (the ring group, ``core_clk`` and the
  control group with the resets and scan)
  keep their order, layer, shapes and their places along the edge, and move
  10.80 um south with it.
- **Pin order and ports.** ``saury_ttd_pin_order.txt`` is release 1.6's. The
  ports and the interface are unchanged (*Saury-TTD interface*); ``ID``
  reads 0x5A77_0101, the function level.

``make compact-checks`` writes ``build/handoff/saury_ttd_2_0/``, laid out as
release 1.6's folder: the GDS without date stamps, the LEF, the netlist, the
SPEF at SS and FF, the pin order and the lane capture skew report once, and
``rate_1250/`` and ``rate_1125/`` with the models of each mode and corner and
both SDCs. ``make compact-handoff-compare`` compares the LEF and the pin order
with release 1.6's, listing the outline, the obstructions, the supply straps
and the north pins' places as the differences, and ``make compact-acceptance``
runs our trial of the owner's flow on each rate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the typical corner (sign-off)
     - 1.25 GHz
     - 1.125 GHz
   * - power on the workload
     - 72.76 mW (release 1.6: 72.40 mW)
     - 68.38 mW (release 1.6: 68.06 mW)
   * - static IR drop at the M7 pins, worse rail
     - 0.55% (3.9 mV)
     - 0.52% (3.6 mV)
   * - share of the 2% drop left to the top
     - 1.45%
     - 1.48%

The power figures are from runs r52 and r53 and were repeated within the
record's 2% by the release runs; the drop is from the release runs r55 and
r56.

As for release 1.6, ``ID`` does not tell the derivative's parts from release
1.6's, since both hold the same function. We ask the top-level owner to raise
the chip's own revision identifier with the derivative, so that test and
software can tell the compact parts apart.

The 1.25 GHz grade
------------------

The grade runs ``core_clk`` at 0.800 ns and ``rx_clkN`` at 1.600 ns, with
``ring_clk`` and scan shift as before (*Saury-TTD interface*, section The
1.25 GHz grade). ``make GRADE=1250 final`` builds it and ``make
grade-checks`` writes its hand-off folder, which release 1.6 splits by
clock rate (section Release 1.6 below).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.3's and 1.4's
   * - ``saury_ttd.lef``
     - the same pins, shapes and routing obstructions, checked by ``make
       grade-handoff-compare``; it adds whole-die obstructions on the SLVT
       implant layers SLVTN and SLVTP, since the grade holds SLVT cells and
       fill, which the top's implant rules must allow at the block
   * - ``saury_ttd_pin_order.txt``
     - the same file
   * - ``saury_ttd_func.sdc``
     - the grade's periods, crossing and reset bounds of one period, and the
       scan ports' 20% of their chain's period; the converter, beam, strobe
       and ring budgets are the same
   * - ``saury_ttd_shift.sdc``
     - the same constraints, written from the grade's layout
   * - GDS, netlist, SPEF at SS and FF, the four timing models, the lane
       capture skew report
     - the grade's own, from its layout, each model written in a session of
       its own corner and mode

The converter window is tighter than the converter needs. The grade keeps
the absolute input delay of 588.9 ps maximum and 300 ps minimum against each
``rx_clkN`` edge, so each bit must be valid 211.1 ps before every edge and
300 ps after it at the pins. At 625 MHz the converter gives 300 ps either
side, so 88.9 ps of its window before each edge is left to the top's routing
and the converter's own skew. Inside the block the lane capture skew is at
most 2.9 ps at SS and 2.5 ps at FF.

Power on the workload is 72.40 mW at 0.8 ns (typical corner), against 66.4
mW for release 1.4 at 0.889 ns, and the static drop at the M7 pins is 0.87%
with the locked macro figures, so at least 1.13% of the 2% is left to the
top. The grade's 96 synchronizer registers are LVT, which gives its
synchronizers an MTBF of about 1e8 years together at SS, where the RVT
synchronizers of releases 1.3 and 1.4 have 0.08 years at 1.125 GHz (*Saury-TTD
specification*, section The 1.25 GHz grade).

Our own acceptance trial (``make grade-acceptance``) passes on the grade's
folder: the abstract against the pin order, the outline against the GDS, and
all 60 port groups timed through each model and flat at SS and FF in both
modes. As before, the models read up to 19 ps more slack than flat timing at
``frame_strobe`` and ``scan_in`` at SS, which release 2.1 traced to the trial
(section Top-level constraints).

The grade's sign-off (run r39) ends SIGNOFF OPEN. Timing, power, the drop,
routing, DRC, LVS, equivalence and the frozen pins, pin order and outline
pass. The locked bench copy's run ``fifo_flags`` assumes ring header slots 9
core cycles apart, as at 0.889 ns, and fails at 0.8 ns, so sign-off's bench,
coverage, mutants and two gate-level runs are open items; with the spacing
of the grade's periods the run passes. The top-level owner has not yet
accepted the grade's views.

