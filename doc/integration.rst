Saury-TTD integration notes
===========================

Saury-TTD is one quadrant slice of the receive ASIC, built flat as the block
``saury_ttd`` in ASAP7. It sits between the four converter lanes of its
quadrant and the modem, and joins the register ring of the chip. These notes
are for the owner of the chip top level. The ports are specified in
*Saury-TTD interface* and the design in *Saury-TTD specification*.

Hand-off views
--------------

The flow's views step writes the views from the routed database after the
ECO stage into ``build/backend/views/``, and the project's checks write their
reports into ``build/backend/checks/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - File
     - Notes
   * - layout
     - ``saury_ttd.gds``
     - merged with the standard cells. The kit has no layout for its
       fakeram macros, so the 15 macros are empty cells with their names.
   * - abstract
     - ``saury_ttd.lef``
     - pins, M7 supply straps and obstructions
   * - timing model
     - ``saury_ttd_slow.lib``, ``saury_ttd_fast.lib``
     - one session per corner, written from the functional constraints
       without a driving cell on the ports
   * - netlist
     - ``saury_ttd.v``
     - final netlist with the scan chains stitched, without fill and tap
       cells
   * - parasitics
     - ``saury_ttd_slow.spef``, ``saury_ttd_fast.spef``
     - extracted from the final layout
   * - constraints
     - ``sdc/saury_ttd_func.sdc``, ``sdc/saury_ttd_shift.sdc``
     - functional and scan shift modes, from the repository
   * - pin order
     - ``flow/pin_order.txt``
     - side, group and order of each pin, from the repository
   * - lane capture skew
     - ``build/backend/checks/lane_skew.rpt``
     - each lane at SS and FF against 60 ps

The timing model of each corner is written in a session that has only that
corner loaded. A session with several corners gives all views the slow
clock-to-output, which hides hold at the top. The model also leaves out the
driving cell of the ports, because it would be counted into each arc and
make hold at the top look about 25 ps better than flat timing. There is no
typical-corner model yet.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch or
second domain. Both are brought out as vertical straps on M7 across the full
height of the core, 0.544 um wide and 0.128 um apart, one pair every 21.6 um
from 2.16 um inside the west core edge. The top connects to them from its M8
straps. Nothing inside the block is routed above M7.

Pins
----

All 94 converter and modem pins are on the south edge, in the order that the
converter macro fixes. Lanes 0 to 3 run from west to east with 17 pins each,
data bits 0 to 7, then ``rx_clkN``, then data bits 8 to 15. The 26 modem pins
(``beam_data[0]`` to ``beam_data[23]``, ``beam_valid``, ``frame_strobe``)
follow at the east end. The other 60 pins are on the north edge: the ring
group in the west, ``core_clk`` at the centre, and the resets, ``scan_en``,
``test_mode`` and the scan ports in the east. Pins are on M5 at 0.96 um pitch
within each group. The pin order file gives each position, and the LEF
matches it.

Clocks and resets
-----------------

- ``core_clk`` is 1.125 GHz from the terminal PLL. The block tree has at most
  350 ps of insertion and 80 ps of skew at SS.
- ``rx_clk0`` to ``rx_clk3`` are 562.5 MHz, forwarded by each converter lane
  with its data and locked to ``core_clk`` at an unknown phase. The block
  treats them as asynchronous to ``core_clk`` and to each other. Each must
  reach its pin with its 16 data bits valid 300 ps before and after each
  edge. Matching the lane between the converter and the block pins is a top
  level task. Inside the block the lane capture skew is at most 60 ps at SS
  and FF.
- ``ring_clk`` is 250 MHz and asynchronous.
- In shift mode all clock pins run at 100 MHz.

Each crossing inside the block is bounded with a maximum delay and has no
hold check, so the top needs no clock groups for the block.

The reset pins are asynchronous and active low. The chip must hold
``core_rst_n`` low for at least 12 ns, and it must keep each converter clock
running while ``core_rst_n`` or that lane's ``rx_rst_nN`` is low. A lane whose
clock stops through a core reset stays down until its rx reset is pulsed with
the clock running. *Saury-TTD interface*, section Reset pins, gives the full
rules.

IR drop
-------

The limit is 2% of the supply on each rail, and in the chip it is divided
between the levels, because the drop in the block adds to the drop in the
grid and bumps above it. The block is signed off fed at its M7 pins, taking
2.0 mW for each of its nine 256x32 macros and 1.5 mW for each of its six
64x64 macros. We aim at no more than 1% inside the block, which leaves at
least 1% to the top. The sign-off figure will be given here once it exists.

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
   its calibrated pair before the modem relies on the beam. The chip must
   therefore give software control of the four rx resets.

The forced pair holds the latency only where its own sampler is away from the
word toggle. Where the forced sampler itself sits at the toggle, a release can
still move that lane by one cycle.

Scan
----

The block has 16 scan chains, each in one clock domain, with ``scan_in[k]``
and ``scan_out[k]`` on the north edge. Chains 0 to 3 shift on ``rx_clk0`` to
``rx_clk3``, chain 4 on ``ring_clk`` and chains 5 to 15 on ``core_clk``.
Shift mode has ``scan_en`` and ``test_mode`` at 1 and all clocks at
100 MHz. While ``test_mode`` is 1 every domain is held out of reset, so
the scan chains alone set the state, and the reset pins only clear the
synchronizers. The scan flops of
the kit have an inverting output, and the stitching report gives the length
and inversion of each chain.

Sign-off status
---------------

Sign-off run r11, on the routed ECO variant at three Farrow taps, gave
SIGNOFF PASS: setup +28.7 ps at SS and hold +10.5 ps at FF in both modes,
1.01% of static drop on the worse rail with the macros at 2.0 and 1.5 mW,
clean routing, DRC and LVS. The project's own checks passed on the same
layout: ``core_clk`` insertion 249 ps and skew 25 ps at SS, lane capture skew
at most 3.6 ps at SS and 2.4 ps at FF, no SLVT cells, and a scan shift
through all 16 chains. The macros' views are typical only, so their paths,
power and drop are estimates. The top-level owner has not yet accepted the
views.
