Saury-TTD specification
=======================

Saury-TTD forms one receive beam from four subarrays. It is one of four
quadrant slices in the receive ASIC of a Ka-band flat-panel terminal. Each
subarray arrives from its converter lane as 16 DDR data bits with a forwarded
clock, which carries two 8-bit I/Q samples per clock. The samples cross into
the core clock through an elastic FIFO and are steered by an integer delay, a
Farrow fractional delay and a complex weight. The beam adder sums the four
lanes and sends one 12-bit I/Q sample per core cycle to the modem.

A tracking path keeps the steering aligned with the signal. Every 4,096 cycles
it takes a snapshot of each subarray and of the beam, channelizes them into
64 bins, correlates each bin of each subarray against the beam and fits a new
delay and phase for each lane. The new steering words go into a history
table, and the modem's frame strobe swaps the latest complete update into the
lanes.

We build the block flat, as one level named ``saury_ttd``, in ASAP7 with 15
of the kit's fakeram macros. The core clock runs at 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). The plan counted on about 50,000 cells, and the
first synthesis gave 63,664 at the chosen size (see Sizing). At this size a
hierarchy would buy no run time and would add views, budgets and a flat
timing step, so the floorplan separates the four lanes with region guides
instead. The Farrow subfilters follow the weighted least-squares design of
*Efficient FPGA implementation of high speed digital delay for wideband
beamforming using parallel architectures*, section 2.

The ports, the ring protocol and the registers are specified in *Saury-TTD
interface*.

Data flow
---------

- Each lane captures its 16 data bits on both edges of ``rx_clkN`` and
  forms a 32-bit word of two samples at the next rising edge.
- The word enters an eight-word FIFO, which releases it into ``core_clk`` at a
  fixed latency. The core side reads one sample per core cycle.
- The sample goes straight into the tap register of the steering lane. The
  integer delay selects the Farrow window from that register, the three
  subfilters run in parallel, a Horner stage applies the fractional delay and
  a complex multiplier applies the weight.
- The beam adder sums the four lanes, rounds and saturates to 12 bits and
  drives ``beam_data``.
- The snapshot RAMs take 512 samples of each lane as received and 512 of the
  beam, rounded to 8-bit I/Q. The channelizer and correlator turn them into
  per-bin correlations, and the fit turns these into four steering words.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - terminal PLL, north pin
     - 0.888889 ns (1.125 GHz)
     - 30 / 8 ps
     - everything behind the FIFOs
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded by converter lane N, south pin
     - 1.777778 ns (562.5 MHz)
     - 40 / 8 ps
     - capture and FIFO write side of lane N
   * - ``ring_clk``
     - register ring, north pin
     - 4.0 ns (250 MHz)
     - 100 / 8 ps
     - ring node

The six clocks are treated as mutually asynchronous. Each ``rx_clkN`` comes
from the same PLL as ``core_clk`` and is locked to it at 1:2, but at a phase
that is unknown and differs between lanes. Each crossing is bounded by a
maximum delay of one ``core_clk`` period that ignores clock latency, and its
hold check is removed. No clock group is used, because a clock group would
leave the crossings unbounded.

The block has two modes, functional (``func``) and scan shift (``shift``). In
shift mode all clock pins run at 10 ns, ``scan_en`` and ``test_mode`` are 1,
and each data port has 2.0 ns of input or output delay on its clock. The
flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift
paths get hold repair and registers behind clock gates stay clocked. Only the
sign-off modes hold them by case analysis.

Resets
------

Each domain has an active-low reset pin: ``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n``. A reset is asserted
asynchronously and released through a ``reset_sync`` in its domain, which
keeps it asserted for four rising edges of the domain clock after the pin
rises. Only the synchronizers have asynchronous resets. Control registers are
reset synchronously and datapath registers have no reset, because the
ASAP7 scan flops have no reset pin. While ``test_mode`` is 1 every domain is
held out of reset and the scan chains alone set the state. An OR gate does
this, so the raw reset pin reaches nothing but its synchronizer.

No port accepts a transfer while the logic behind it is in reset. Each reset
can be asserted alone, at any time, and the table gives what it clears and
what the rest of the block sees. The pin timing that this needs is given in
*Saury-TTD interface*, section Reset pins.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset alone
     - Clears
     - Seen by the rest of the block
   * - ``core_rst_n``
     - steering lanes, beam adder, tracking path, CSRs (``RX_PHASE``
       included), table arbiters, FIFO read sides, ``commit_index`` and
       ``table_valid``
     - ``beam_valid`` is low and ``frame_strobe`` is ignored. Each steering
       register holds the reset word. Each FIFO write side sees the core reset
       through a synchronizer, stops and clears its count, so both sides
       restart together and every lane releases again without force. The
       ring node sees the core reset through its own synchronizer and answers
       requests with an error response.
   * - ``rx_rst_nN``
     - FIFO write side of lane N
     - The read side stops reading on the writer's stop or on its own
       synchronizer of the lane reset, whichever comes first, and marks the
       lane down. That synchronizer also sets the sticky fault bit. Lane N
       feeds zeros into its steering lane. The fit holds the loop and table
       word of lane N in every fit that starts while the lane is down and in
       the next two fits after its release. The beam continues from the
       other three lanes.
   * - ``ring_rst_n``
     - ring node
     - Frames in flight are dropped and ``ring_out_frame`` stays low. Core
       registers keep their values. A core access that the core has already
       seen completes, and its response is dropped.

The write side stops only on edges of ``rx_clkN``, under either reset of its
crossing, so the converter clock must run while they are asserted
(*Saury-TTD interface*, section Reset pins, gives what happens otherwise).

Each unit clock gate is forced open while the reset of its domain is
asserted. A gate sees the reset within one cycle, and ``reset_sync`` holds the
reset for four edges, so at least three edges reach each gated register while
its synchronous reset is asserted. Without this, a unit that was idle when the
reset came would keep its old state. The RAM gates of release 1.2 do the
opposite and stay closed in core reset, because a RAM holds no state that the
reset must reach and its access inputs may be unknown there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Edge
   * - converter lanes
     - ``rx_clkN``, ``rx_dataN[15:0]`` for N = 0 to 3 (68 pins)
     - ``rx_clkN``, both edges
     - south, west to east
   * - modem
     - ``beam_data[23:0]``, ``beam_valid``, ``frame_strobe`` (26 pins)
     - ``core_clk``
     - south, east end
   * - register ring
     - ``ring_clk``, ``ring_in_data[7:0]``, ``ring_in_frame``,
       ``ring_out_data[7:0]``, ``ring_out_frame``
     - ``ring_clk``
     - north, west half
   * - core clock
     - ``core_clk``
     -
     - north, centre
   * - resets
     - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``ring_rst_n``
     - asynchronous
     - north
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain clock in shift mode
     - north, east half

Pipeline and units
------------------

``FARROW_TAPS`` in ``saury_pkg`` is the sizing parameter. It is accepted from
3 to 6 and set to 3 (see Sizing). The coefficient package
``farrow_coef_pkg`` holds one table for each tap count from 3 to 6, and the
RTL picks the table for ``FARROW_TAPS``.

The top ``saury_ttd`` holds the four lanes (``u_lane0`` to ``u_lane3``, module
``steer_lane``), ``u_beam_adder``, the tracking path ``u_tracker``, the four
steering tables ``u_steer_table0`` to ``u_steer_table3``, ``u_ring_node``,
``u_csr`` and the reset synchronizers. A lane contains the capture, FIFO,
integer delay, Farrow filter and weight units of the table below, and the
tracking path contains the schedule, snapshots, channelizer, correlator and
fit.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Main resources
   * - ``rx_capture`` (x4)
     - 16 rising-edge and 16 falling-edge capture flops, word of two samples
       at the next rising edge
     - ``rx_clkN``
   * - ``rx_fifo`` (x4)
     - eight 32-bit words in flops, a Gray write count and a word toggle
       sampled on both ``core_clk`` edges, each side sees the reset of the
       other, release at a fixed latency, one sample per core cycle out,
       overflow and underflow pulses
     - the crossing
   * - ``int_delay`` (x4)
     - history of ``FARROW_TAPS`` + 6 samples that gives both the integer
       delay of 0 to 7 samples and the Farrow window
     -
   * - ``farrow`` (x4)
     - three subfilters of ``FARROW_TAPS`` constant taps as adder trees on I
       and Q, Horner evaluation in the 9-bit fractional delay mu, six stages
     - four multipliers
   * - ``weight_mul`` (x4)
     - complex multiply by the 10-bit steering weight, two stages
     - four multipliers
   * - ``beam_adder``
     - pair sums between the lane columns, a transport stage to the east, the
       final sum with rounding and saturation into the output register
     - distributed tree
   * - ``snapshot`` (x5)
     - 512 samples of each lane and of the beam, two samples a word, and the
       arbiter of its RAM
     - one ``sram_256x32`` each
   * - ``channelizer``
     - polyphase front end (4 taps a branch, 256-entry coefficient ROM) and a
       64-point radix-2\ :sup:`2` streaming FFT
     - two ``tpram_64x64`` (partial sums, beam bins)
   * - ``correlator``
     - bin k of each subarray frame times the conjugate of bin k of the beam,
       read-modify-write accumulation
     - four ``tpram_64x64``
   * - ``fit``
     - three passes over the band, delay and phase measurement, steering
       words, table write and commit
     - ``conj_mul``, ``cordic``, ``fit_loop``
   * - ``conj_mul``
     - c[k+1] conj(c[k]) of adjacent bins in three stages
     - four multipliers
   * - ``cordic``
     - 16 steps of one stage each, vectoring or rotation, one operand a cycle
     -
   * - ``fit_loop``
     - sums and means over the active lanes, loop updates, loop state
       registers and their loads from the ring
     -
   * - ``track_ctrl``
     - update schedule, capture control, void and restart, ring reads of the
       snapshots
     -
   * - ``steer_table`` (x4)
     - history of the last 256 steering words and the steering register of
       the lane
     - one ``sram_256x32`` each
   * - ``ring_node``, ``csr``
     - ring node in ``ring_clk``, register access handshake into
       ``core_clk``
     -
   * - wrappers
     - ``sram_256x32``, ``tpram_64x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync`` over fakeram7_256x32, fakeregfile_64x64, the ICG cell
       and flops
     -

The steering word is 32 bits wide, and a table entry holds exactly one word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``int_delay``
     - integer delay D, 0 to 7 samples
   * - 28:20
     - ``mu``
     - fractional delay, unsigned, value mu/512 of a sample
   * - 19:10
     - ``weight_i``
     - real part of the weight, signed, 1.0 = 256
   * - 9:0
     - ``weight_q``
     - imaginary part of the weight, signed, 1.0 = 256

The word travels down the lane with its sample. Each output sample is
therefore computed with one word, even when a swap lands while earlier samples
are still in the pipeline.

Sizing
------

We set ``FARROW_TAPS`` from the first synthesis of the complete RTL (run
r01), made at the slow corner with RVT and LVT cells before scan and layout.

.. list-table::
   :header-rows: 1

   * - ``FARROW_TAPS``
     - Cells
     - Registers
   * - 4
     - 65,215
     - 13,548
   * - 3
     - 63,664
     - 13,284

Both are above the planned 50,000, and 3 taps comes nearest, so we build 3
taps. The 3-tap table keeps the delay error within 0.097 sample and the
amplitude within -0.72 to +0.14 dB over abs(w) <= 0.5 pi. The interpolation
point and the latency are the same at 3 and 4 taps.

The size is above the plan mainly because of two units of the tracking path.

- The fit has about 19,000 cells (19,349 with 3,432 registers). Its phase
  pass derotates every bin of the band, one a cycle, within the schedule, so
  the CORDIC is pipelined over 16 stages (5,951 cells) instead of iterating.
  The adjacent-bin multiplier takes 4,226 cells and the loop arithmetic
  3,805.
- The channelizer has about 10,600 cells (10,603 with 3,163 registers). About
  1,700 of its registers are the delay lines of the FFT.

These unit figures come from synthesis of each unit on its own at the slow
corner and the core clock. In the same kind of run the four lanes and the beam adder
came to about 25,600 cells at 4 taps. The routed design of sign-off run
r17, at 3 taps and with scan flops, clock trees and repair buffers, has
71,521 placed cells (65,569 in the synthesized netlist), and that of release
1.2 (run r23) 68,597 (63,310).

Sample-path arithmetic
----------------------

The model, the RTL and the testbench follow these rules bit for bit. A
converter sample has I on ``rx_dataN[15:8]`` and Q on ``rx_dataN[7:0]``, both
8-bit two's complement. Inside the core a lane sample is ``{I[7:0], Q[7:0]}``
and I and Q are processed alike. The notation is:

- ``>>>`` is an arithmetic shift right (floor),
- ``rnd(x, k) = (x + 2^(k-1)) >>> k`` rounds half up,
- ``sat(x, w)`` clamps x to the signed w-bit range.

For output sample n of a lane, with N = ``FARROW_TAPS``, interpolation point
c = floor((N - 1) / 2) and the steering word {D, mu, wi, wq} that travels with
the sample::

    x[t]  = input sample number (n - D - t),  t = 0 .. N-1   (t = 0 is the newest)
    s_m   = sum over t of h_m[t] * x[t]                       m = 0, 1, 2   (exact)
    v_m   = sat(rnd(s_m, 6), 14)                              1/16 input LSB
    p2    = (mu * v2) >>> 9
    t1    = sat(v1 + p2, 15)
    p1    = (mu * t1) >>> 9
    y     = sat(v0 + p1, 15)
    zr    = sat(rnd(yr * wi - yi * wq, 8), 16)                1/16 input LSB
    zi    = sat(rnd(yr * wq + yi * wi, 8), 16)
    S     = z0 + z1 + z2 + z3                                 18 bits, exact
    beam  = sat(rnd(S, 2), 12)                                1/4 input LSB

The coefficients ``h_m[t]`` are signed 12-bit integers at a scale of 1.0 =
1024, and the polynomial is of order 2. They make the interpolated delay
(c + mu) samples relative to tap c. The delay of a lane output relative to
its input is D + c + mu samples, plus the pipeline latency. A lane that is
down feeds zero samples into its steering lane.

The RTL sizes each register from the range that the coefficient table can
reach, and builds a clamp only where that range leaves the format. With the
present tables no clamp of v_m, t1 or y can act at any tap count, and the
magnitude of y stays below about 2,800 at 4 taps, so none of these clamps is
built and neither is the 16-bit clamp of the weight stage. The 12-bit clamp
of the beam is built. The widths and clamps are worked out from the table
when the RTL is elaborated, so a regenerated table that can reach a clamp
gets it built.

``scripts/farrow_coef.py`` designs the coefficients by weighted least squares
over the band abs(w) <= 0.5 pi, with weight 1 in the band and 0 outside. It
fixes h0 to a unit impulse at tap c and h0 + h1 + h2 to a unit impulse at tap
c + 1. The delay at mu = 0 is then exact, which makes the latency measurement
exact, and the delay runs on without a step from (D, 511/512) to (D + 1, 0).
We narrowed the band from 0.8 pi because a second-order filter of four taps
designed to 0.8 pi droops by 3.8 dB at mu = 1/2 at the band edge. The
generator reports the worst error over the band and over all values of mu,
which gives the figures below.

.. list-table::
   :header-rows: 1

   * - Taps
     - c
     - Delay error (samples)
     - Amplitude (dB)
   * - 3
     - 1
     - 0.097
     - -0.722 to +0.137
   * - 4
     - 1
     - 0.013
     - -0.365 to +0.129
   * - 5
     - 2
     - 0.022
     - -0.189 to +0.026
   * - 6
     - 2
     - 0.017
     - -0.131 to +0.017

The method alone does not fix the rounding of the coefficients, so the
integers below define the filter. Each cell lists ``h_m[t]`` from t = 0, the
newest tap, at 1.0 = 1024.

.. list-table::
   :header-rows: 1

   * - Taps
     - h0[t]
     - h1[t]
     - h2[t]
   * - 3
     - 0, 1024, 0
     - -640, -134, 792
     - 640, -890, 232
   * - 4
     - 0, 1024, 0, 0
     - -378, -673, 1375, -378
     - 378, -351, -351, 378
   * - 5
     - 0, 0, 1024, 0, 0
     - 163, -708, -278, 1086, -264
     - -163, 708, -746, -62, 264
   * - 6
     - 0, 0, 1024, 0, 0, 0
     - 95, -505, -611, 1437, -505, 95
     - -95, 505, -413, -413, 505, -95

``beam_data`` carries I of the beam in bits 23:12 and Q in bits 11:0.

Crossing and release
--------------------

``rx_clkN`` is locked to ``core_clk`` at 1:2 with a fixed but unknown phase. A
pointer synchronizer alone would resolve the release a cycle early or late at
some phases, and the latency of the lane would then move at each reset. The
release therefore follows a word toggle that is seen at a known edge.

The write side runs on ``rx_clkN``.

- ``write_run`` is 0 during the rx reset and while the core reset is seen
  through a synchronizer. The write count and its Gray copy clear on the edge
  that stops the writer.
- While ``write_run`` is 1, one word {odd, even} is written on every rising
  edge. Bit 0 of the write count is the word toggle.

The read side runs on ``core_clk``.

- Two samplers follow the toggle. The rising sampler is the parity of the
  Gray count after its two-flop synchronizer. The falling sampler is a
  two-flop synchronizer of the toggle on the falling edges of ``core_clk``.
- A sampler sights a word at the first rising edge whose control logic sees
  the change. When the toggle changes in the first half of a core cycle the
  falling sampler sights the word one cycle before the rising sampler, and
  when it changes in the second half both sight it in the same cycle.
- The read side arms when it sees ``write_run`` low. After a core reset this
  happens only once the writer has seen that reset, so an old count is never
  taken for a new word.
- Without force, the even sample of the first word enters the tap register
  two cycles after the first sighting by the rising sampler after arming.
  Two words are held by then, and from then on the lane reads one sample per
  cycle, even first.
- With force, the release waits for the sampler given by the forced edge (0
  rising, 1 falling), and the first sample enters the tap register 2 + slot
  cycles after that sampler's sighting.
- The measured edge is 1 when both samplers sight a word in the same cycle
  and 0 when the falling sampler is a cycle ahead. It is measured again on
  every word while the writer runs. The release without force always takes
  slot 0, so the measured slot is always 0.

For a given phase each release without force gives the same latency, except
where the toggle changes within a few picoseconds of a rising core edge.
There the rising sampler can resolve either way, and two releases can differ
by one cycle. Forcing a pair changes the latency as follows:

- the measured pair gives the latency of the release it was measured on,
- slot 1 adds one cycle,
- edge 1 with slot 0 gives one cycle less where the measured edge is 0.

The forced pair holds the latency only where its sampler is away from the
toggle. Near a rising edge that is the case when the measured edge is 1,
because the falling sampler is then half a period away. Near a falling edge
the release without force is already fixed, and the measured pair holds it
when its edge is 0. In the other case the forced sampler itself sits at the
toggle and can still move by one cycle. *Saury-TTD integration notes* give the
calibration procedure.

The read side checks the level on every read after release.

- The level is the synchronized write count less the read count, modulo 16.
  It is normally 1 or 2. Underflow is flagged at 0 or 8 to 15 (the reader
  ahead), and overflow at 7.
- Each flag is a one-cycle pulse, registered twice and dropped if
  ``write_run`` is seen low by then, so a writer that stops never raises a
  flag. ``STATUS`` holds the flags sticky.
- ``lane_fault`` pulses when the read side sees the rx reset fall. A lane that
  is already in reset when the core leaves reset raises no fault.
- ``lane_valid`` is 1 for each sample in the tap register that came from the
  FIFO, and ``lane_down`` is its inverse.

The constraints and the scan chains find the crossings of lane N under
``u_laneN/u_rx_fifo`` by these first stages.

.. list-table::
   :header-rows: 1

   * - First stage
     - Clock
     - From
   * - ``u_sync_core_rst``
     - ``rx_clkN``, rising
     - core reset synchronizer output
   * - ``u_sync_gray`` (4 bits)
     - ``core_clk``, rising
     - Gray write count
   * - ``u_sync_toggle``
     - ``core_clk``, falling
     - word toggle
   * - ``u_sync_run``
     - ``core_clk``, rising
     - ``write_run``
   * - ``u_sync_rx_rst``
     - ``core_clk``, rising
     - rx reset synchronizer output

The stored words are read through a select straight into the history and
window registers of ``u_int_delay``. A word is written at least 3.5 core
cycles before its first read and is not written again for 16 cycles, so a
bound of one rx period on these paths is safe. The Gray bits need a bound of
one core period, so that a sample sees at most one bit change.
``u_sync_toggle`` clocks on the inverted ``core_clk``, which synthesis maps to
falling-edge flops without an inverter, and its output reaches rising-edge
logic in half a period. The scan chains on ``core_clk`` must put these two
flops first.

Latency budget
--------------

Latency is counted from the rising edge of ``rx_clkN`` that captures a
sample's word to the beam output register that carries that sample, at the
interpolation point with mu = 0 and D = 0. The interpolation point is tap c,
so the filter adds one sample at 3 or 4 taps and two at 5 or 6. The
programmed integer delay comes on top and is left out of the limit, because
the modem calibrates the total once. The limit is 21 core cycles at each
accepted tap count.

.. list-table::
   :header-rows: 1

   * - Stage as built
     - Core cycles
   * - capture on the rising rx edge to the FIFO write (one rx cycle)
     - 2
   * - write to the sighting by the rising sampler (two synchronizer stages
       and the control register)
     - 2 to 3
   * - sighting to the tap register (one count cycle, then the read)
     - 2
   * - capture to tap register, rounded up at every phase
     - 7
   * - filter to its interpolation point (3 or 4 taps / 5 or 6 taps)
     - 1 / 2
   * - Farrow filter (tap-group sums, rounded subfilters, mu v2, t1, mu t1, y)
     - 6
   * - weight (four products, rounded sums)
     - 2
   * - beam adder (pair sums, transport to the east, final sum with rounding
       and saturation)
     - 3
   * - total (3 or 4 taps / 5 or 6 taps)
     - 19 / 20

This leaves two cycles of the limit at the chosen size and one at 5 or 6
taps. The window register for output n is loaded on the edge on which sample
n enters the tap register, and the steering word is taken on that edge with
it. A lane output appears 8 cycles after its sample entered, and the beam 3
cycles after that. The odd sample of a word is captured one core cycle after
the even one and leaves one cycle after it, so both samples see the same
latency. The testbench measures the figure at the pins, rounded up to whole
core cycles.

DDR capture window
------------------

The converter data is center-aligned. With ``rx_clkN`` at 562.5 MHz, the half
period is 888.9 ps, and each bit is valid at the pin from 300 ps before to
300 ps after each clock edge. This is an input delay of 0.300 ns minimum and
0.589 ns maximum (888.9 - 300 ps) against each edge at the pin.

Let s be the data pin-to-D delay less the clock pin-to-CK delay of one capture
flop. Its setup and hold slacks are then::

    setup slack = 300 ps - s - t_setup - 40 ps
    hold slack  = 300 ps + s - t_hold  -  8 ps

The largest setup and hold entries of the LVT scan flops (rising and falling
edge) in the SS library are about 60 ps each. With both at 60 ps, each
capture flop meets timing when s lies between -232 ps and +200 ps, a range of
432 ps. The lane capture skew, which is the spread of s over the 32 capture
flops of a lane (16 bits on both edges), is limited to 60 ps at SS and FF.
The remaining 372 ps absorb the position of the lane mean and its shift
between corners. The data path has one buffer level fewer than the clock
path, so the mean of s is about minus one buffer delay, well inside the range.

Tracking schedule
-----------------

A free-running counter ``sched`` counts the 4,096 cycles of an update. It is
4065 in the first cycle after core reset, so the first capture starts 31
cycles later, after ``beam_valid`` has risen at every tap count. At each step
from 4095 to 0 ``CTRL.track_en`` decides whether the coming update runs. An
update that has begun runs to its end. With ``track_en`` at 0 the count goes
on, but nothing is captured or started.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``sched``
     - Step
   * - 0 to 511
     - capture, where sample n of every stream is the one at the tracker's
       inputs when ``sched`` is n
   * - 2 to 512
     - snapshot word w written at 2w + 2, in all five RAMs at once
   * - 512
     - channelizer start
   * - 513 to 3072
     - snapshot reads, 20 blocks of 128 cycles (frame 0 beam, lanes 0 to 3,
       then frames 1 to 3 in the same order)
   * - 659 to 3154
     - bins leave the FFT, from 146 cycles after the first read of their
       block
   * - 3159
     - last accumulator write
   * - 3160
     - fit start
   * - 3160 + 12B + 96
     - fit done, after the table write and the commit, for a band of B bins
       where B is 6 or more (see Fit as built for narrower bands)
   * - 4065 to 4095
     - lead-in of the next capture

With the reset band (B = 32) the fit is done at 3640, and with a full band of
64 bins at 4024, so every band commits before the lead-in. Each strobe that
holds the table port during the write adds one cycle. The channelizer writes
the bins of each beam frame, in FFT output order, into the bin buffer and
correlates the next four subarray frames against it at the same addresses.
The correlator writes its accumulators on the first frame of each update and
adds on the others. Read and write of one address of a two-port RAM never fall
in the same cycle.

The tracker sees the registered ``frame_strobe``.

- A strobe while ``sched`` is 0 to 511 of a running update splits the
  snapshot between two steerings. That update is void. ``VOID_COUNT`` counts
  it and stops at 65,535, and the schedule restarts. The interrupted update
  starts no channelizer and no fit and commits nothing.
- A strobe while ``sched`` is 0 to 511 of an update that does not run voids
  nothing and does not restart the schedule.
- A strobe in the lead-in (``sched`` 4065 to 4095) also restarts the
  schedule, because its word would reach the beam during the capture. It
  voids nothing, and it restarts the schedule whether or not the coming update
  runs.
- A restart sets ``sched`` to 4065 in the next cycle, so the new capture takes
  its sample 0 exactly 32 cycles after the edge that samples the strobe at
  the pin. The new word reaches the beam output register 14 cycles after that
  edge (the table read, the steering register and twelve stages from the
  window register to the pin), so the new capture sees only the new word.
- A strobe 4,096 cycles after a restarting one lands at ``sched`` 4064,
  outside the capture and the lead-in, so strobes every 4,096 cycles restart
  the schedule at most once and void at most one update. An update that
  starts after a restart completes whenever the next strobe comes at least
  544 cycles (32 + 512) after the last, so with any strobe period of 544
  cycles or more at most every second update is void.

An update is also void, without a restart, when ``CTRL.freeze`` is 1 or
``beam_valid`` is 0 in any cycle of its capture. Its fit goes straight to its
done pulse and writes nothing, and ``VOID_COUNT`` does not count it. The mark
is cleared at ``sched`` 4095. While ``freeze`` is 1 no capture word is
written, and the channelizer and correlator still run on the frozen
snapshots. The fit takes ``CTRL.hold`` or ``CTRL.freeze`` as its hold, sampled
at its start.

Tracking arithmetic
-------------------

The tracking path follows the rules below bit for bit, as the reference model
does. Notation is that of the sample path, and ``wrap16`` keeps the low 16
bits as a signed value.

The channelizer takes frame f (0 to 3) as the 256 samples from 64f on. The
window ROM holds 256 entries of 12 bits with a peak of 2047, a
Kaiser-windowed sinc (beta 6) with its cutoff at half a bin.

- Partial sums are ``u[n] = sum over r = 0..3 of h[64r + n] * x[64f + 64r + n]``
  for n = 0 to 63, exact in 20 signed bits.
- The FFT input is ``sat(rnd(u, 8), 12)``, which never saturates because
  abs(u) / 256 is at most 1165.

The FFT is a 64-point radix-2\ :sup:`2` decimation in frequency with three
stage pairs. Within a block of N points (64, 16, 4) the input index is
n = (N/2) n1 + (N/4) n2 + n3 and the output index is k = k1 + 2 k2 + 4 k3.
Each pair works on I and Q alike.

1. BF2I over n1, at full precision.
2. Multiply by -j where k1 = 1 and n2 = 1, so (re, im) becomes (im, -re).
3. BF2II over n2, then ``rnd(., 1)``, the only scaling in the FFT.
4. Twiddle W\ :sub:`N`\ :sup:`n3 (k1 + 2 k2)`, which is entry
   e = (64 / N) n3 (k1 + 2 k2) mod 64 of the 12-bit twiddle ROM (1.0 = 1024).
   The products are summed and rounded with ``rnd(., 10)``. The last pair has
   no twiddle.
5. Saturate to the width of the pair, 14, 15 and 16 bits.

Bins leave in bit-reversed order (bin k at position bitrev6(k)) as 16-bit I
and Q, equal to the DFT divided by 8. After pair p the magnitude is at most
2\ :sup:`p+1` x 2896, so the saturation never engages for 12-bit inputs. The
RTL is a single-path delay feedback pipeline with natural order in. It keeps
13, 13, 15, 15, 16 and 16 bits after its six butterflies and 14 and 15 after
its two twiddles, folds the -j rotation into the adders of the second
butterfly and builds no saturation.

The correlator forms ``re = rnd(xr*br + xi*bi, 2)`` and
``im = rnd(xi*br - xr*bi, 2)`` for each lane, bin and frame, with x the lane
bin and b the beam bin of the same frame. Frame 0 writes and frames 1 to 3
add, into 32-bit I and Q accumulators at the FFT output address. Bins stay
within 23,170 in magnitude, so four rounded products stay under 2\ :sup:`30`.

The memories of the tracking path hold these layouts.

- A lane snapshot holds the lane samples as received, ``{I[7:0], Q[7:0]}``,
  and the beam snapshot holds ``sat(rnd(x, 4), 8)`` of beam I and Q. Word w
  holds sample 2w in bits 15:0 and sample 2w + 1 in bits 31:16.
- Step j of a channelizer block reads tap {j[6], j[0]} of the branch pair
  j[5:1]. Taps 0 and 1 of each branch are summed in the first 64 steps and
  stored in the partial-sum buffer, one branch an entry, as
  ``{re[39:20], im[19:0]}`` with bits 63:40 at 0. Taps 2 and 3 are added in
  the second 64 steps, and one branch sum leaves every cycle, in natural
  order.
- The bin buffer holds the beam bin of the current frame at its FFT output
  position, ``{re[31:16], im[15:0]}`` in bits 31:0.
- Each correlator RAM holds one lane's accumulators, ``{re[63:32],
  im[31:0]}``, at the FFT output position. The fit asks for natural bin
  numbers, and the correlator reverses the bits.

The fit works on the band bins ``k_j = (lo + j) mod 64`` for j = 0 to J, with
``J = (hi - lo) mod 64``, so the band wraps when lo is above hi and holds
B = J + 1 bins. The signed frequency ``f_j`` is ``k_j``, or ``k_j - 64`` for
bins of 32 and above.

- Exponent. m is the OR, over the four lanes, the band bins and both parts, of
  v for v >= 0 and ``~v`` otherwise. With L the bit length of m,
  s = max(0, L - 15) and ``c = C >>> s``, so c fits in 16 bits.
- Delay. ``A = sum over j = 0..J-1 of c[k_(j+1)] * conj(c[k_j])`` in 40-bit
  accumulators, normalized to 20 bits (sA = max(0, L_A - 19)) and vectored.
  The angle a (2\ :sup:`-16` turn) gives the measured delay d = -a in units of
  2\ :sup:`-10` sample, because one bin turns by 1/64 of a cycle per sample of
  delay.
- Phase. ``P = sum over j = 0..J of rotate(c[k_j], wrap16(-a * f_j))`` in
  26-bit accumulators, normalized to 20 bits (sP) and vectored, gives the
  phase p (2\ :sup:`-16` turn) and the magnitude r.
- Threshold. A lane is weak when r * 2\ :sup:`s + sP` is below
  ``MAG_THRESHOLD``. In those units r is K\ :sup:`2` times the magnitude of the
  derotated sum of the raw accumulators. The RTL makes the same test by
  marking a lane weak when r is at most ``(MAG_THRESHOLD - 1) >>> (s + sP)``.
  A lane is also weak, at every threshold and for every band, when its
  adjacent-bin sum A or its derotated sum P is zero, because the CORDIC
  gives a zero vector an angle of about 99.9 degrees. The RTL sees this as a
  CORDIC output x of 0, which the vectoring of any nonzero input never gives.
  A band of one bin has no adjacent pair, so every lane is weak in it.
- Active lanes. A lane takes part when it is not weak, it was up during this
  update and the previous one, and the hold is 0. With fewer than two active
  lanes no loop moves, but the words are still computed from the loop states
  and committed.
- Mean. ``mean_d = rnd(sum of d_i * R, 16)`` over the active lanes, with
  R = 32768, 21845 and 16384 for two, three and four lanes.
- Delay loop. The state has 20 bits, {int 3, mu 9, frac 8}, in units of
  2\ :sup:`-17` sample. The target is
  ``(REF_DELAY << 8) - (d_i - mean_d) * 128`` and the update is
  ``state += (target - state) >>> DELAY_SHIFT``, clamped to 0 and
  2\ :sup:`20` - 1. The word takes {int, mu} from state bits 19:8.
- Phase loop. The state has 16 bits, 2\ :sup:`16` to the turn. With p_ref the
  phase of the lowest-numbered active lane, ``o_i = wrap16(p_i - p_ref)``,
  ``mean_o = rnd(sum of o_i * R, 16)`` and the target is
  ``wrap16(mean_o - o_i)``. The update is
  ``state = wrap16(state + (wrap16(target - state) >>> PHASE_SHIFT))``.
- Weight. ``x0 = rnd(LANE_GAIN * 39797, 10)`` is rotated from (x0, 0) by the
  phase state to (x, y), and ``weight_i = sat(rnd(x, 6), 10)``,
  ``weight_q = sat(rnd(y, 6), 10)``. The constant 39797 is 2\ :sup:`16` / K,
  so a gain of 256 at phase 0 gives (256, 0).

The sign conventions follow from these rules. A lane whose snapshot arrives
late measures a larger d and gets a smaller delay, which closes the loop in
the right direction. Bin k is rotated by ``wrap16(-a f)``, which takes out
the delay slope and leaves the phase at bin 0, and the weight turns against
the measured phase.

One CORDIC serves both modes, with 16 iterations (i = 0 to 15) and a gain
K = 1.646760. Each step updates x and y from their old values, and every
shift is arithmetic. The angle register carries four guard bits
(2\ :sup:`-20` turn), with the arctangent table
round(atan(2\ :sup:`-i`) / 2 pi * 2\ :sup:`20`)::

    131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20 10 5

- Vectoring. For x < 0 the vector is first turned by a quarter, to (y, -x)
  with z = +2\ :sup:`18` when y >= 0 and otherwise to (-y, x) with
  z = -2\ :sup:`18`. In each step with y >= 0, x += y >>> i, y -= x >>> i and
  z += atan_i, and the signs reverse otherwise. The angle is
  ``wrap16(rnd(z, 4))`` and the magnitude is x, which includes K. Inputs are
  20 bits, x and y 22 bits and z 21 bits.
- Rotation. z = angle << 4. For z > 2\ :sup:`18`, (x, y) becomes (-y, x) and
  z -= 2\ :sup:`18`, and for z < -2\ :sup:`18`, (x, y) becomes (y, -x) and
  z += 2\ :sup:`18`. In each step with z >= 0, x -= y >>> i, y += x >>> i and
  z -= atan_i, and the signs reverse otherwise. Inputs are 16 bits, x and y
  19 bits.

Fit as built
~~~~~~~~~~~~

The fit reads the band of every lane three times through the single
accumulator port, 4B reads a pass.

1. Scan. The OR of the one's-complement values gives the common exponent s.
   One idle cycle follows, because s settles two cycles after the last read.
2. Pairs. Each lane's adjacent-bin sum is normalized to 20 bits and vectored
   as soon as it is complete, which gives the lane's angle a.
3. Rotate. Each bin is rotated by ``-a f`` in the CORDIC and summed. A lane's
   bins start once its angle is back, and the four derotated sums are
   vectored after the last bin.
4. Loops. Sums, means and four update stages, one lane a cycle.
5. Words. Four rotations of the scaled gain by the new phase states, back to
   back.
6. Table write and commit. ``table_we`` stays high until the four tables have
   taken the write, ``commit_index``, ``table_valid`` and ``UPDATE_COUNT``
   change at the next edge, and the done pulse follows.

From start to done this takes 12B + 96 cycles for a band of 6 bins or more,
and 122, 131, 140, 149 and 158 cycles for 1 to 5 bins, plus one cycle for
each strobe that holds the table port. The table write is in the cycle before
the done pulse. A void update goes from start straight to done.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
   * - accumulator sample, as read
     - 32 + 32 bits
   * - common exponent s
     - 5 bits, 0 to 16
   * - scaled bin c
     - 16 + 16 bits
   * - adjacent-bin product
     - 33 + 33 bits
   * - band sums (one accumulator for both passes)
     - 40 + 40 bits
   * - normalized sum, shift max(0, L - 19) up to 21
     - 20 + 20 bits
   * - CORDIC x and y, z
     - 22 bits, 21 bits
   * - weak-lane limit
     - 25 bits a lane
   * - delay loop error
     - 26 bits
   * - mean products
     - 34 bits (the phase product wraps at 32)
   * - weight start vector x0
     - 16 bits unsigned (a gain of 1023 gives 39,758, which saturates the
       weight at 511)

The fit takes its inputs at these times.

- ``PASSBAND``, the hold and the record of lanes that went down are taken at
  the start.
- ``MAG_THRESHOLD`` is taken when each derotated sum is normalized.
- ``REF_DELAY`` and the loop shifts are taken in each lane's update stage,
  one lane a cycle in lane order, so a write during the loop stage reaches
  only the later lanes of that commit. ``LANE_GAIN`` and the loop states are
  taken in the word stage.
- A lane counts as down in an update if it was down at any time since the
  previous start of a fit that was not void. The fit holds a lane that was
  down in its own update or in the update before, so after a release the
  lane is held in the next two fits and tracks again from the third, 8,192
  to 12,288 cycles after the release.
- A load of a loop state from the ring takes effect at once. A load between
  the start and the loop write of that lane cancels the fit's write of that
  state, so the loaded value stays. The words use the states as they stand at
  the word stage, so a load made during the measurement is in the words of the
  same commit.

The fit and the loop arithmetic are bit exact to the model. Over 200,000
random vectors of the model's arithmetic (model figures) the vectoring angle of
a normalized 20-bit input was within 1.03 (rms 0.35) of 2\ :sup:`-16` turn,
about 0.001 sample of delay, and every steering weight was within one step of
the rounded ideal. Sums of only 12 bits give angles within 26 of
2\ :sup:`-16` turn, which matters only for weak lanes that the threshold keeps
out of the loops.

Steering updates and the frame strobe
-------------------------------------

The errors are measured against the beam, which contains all four lanes, so
they sum to zero over the lanes and their common part is invisible to the
loops. The fit therefore removes the mean error of the active lanes and
steers the mean delay of the loops to ``REF_DELAY`` and their mean phase to
0. The lane snapshots are taken before steering, so the difference between
the measured delays of two lanes is their arrival difference, whatever words
are applied. The targets do not depend on the loop states, and the targets of
the active lanes average to ``REF_DELAY`` within rounding, so the loops cannot
drift together and the beam latency stays where the modem calibrated it.

- Each loop moves its state a fraction 2\ :sup:`-DELAY_SHIFT` or
  2\ :sup:`-PHASE_SHIFT` of the way to its target at each update. It works on
  the loop state, not the applied word, so a long frame does not wind it up.
- The delay state is clamped at 0 and at its full scale, so {int, mu} stays
  between 0 and 7 + 511/512.
- A lane that is inactive holds its loop, and its word is written again
  unchanged. A lane that goes down therefore holds until one full update
  after its release has passed (see Fit as built). The CORDIC result for a
  zero vector (about 99.9 degrees) never reaches a loop, because a zero sum
  makes its lane weak (see Threshold above).
- Ring writes to ``LANE_DELAY_STATE`` and ``LANE_PHASE_STATE`` load the loop
  state as described under Fit as built, and ``LANE_GAIN`` is used from the
  next word stage on. The ring never writes the table.

The pipeline lag of the beam against the lane snapshots is common to all
lanes and drops out with the mean. It must stay under 32 samples, where the
adjacent-bin angle wraps, and is about 12 + D + c samples here.

The four new words are written in one cycle, at address ``commit_index + 1``
of all four tables. Only then does ``commit_index`` advance and
``table_valid`` become 1. On a frame strobe each lane reads the entry at
``commit_index`` of its table into its steering register. A strobe
therefore always swaps in one complete update for all four lanes, and a
strobe in the cycle of the write takes the previous entry. The new word takes
effect on the sample that enters the tap register in the cycle after the word
is loaded.

After a core reset the tables hold no valid entry. All lanes then apply
the reset word {``REF_DELAY.int``, ``REF_DELAY.mu``, 1.0, 0}, and each strobe
loads the reset word until the first complete commit after that reset.

Each steering table RAM serves three requesters in a fixed priority:
the lane read at a strobe, the write of the fit, then a ring read. A fit
write that loses to a strobe waits one cycle, and the four tables move
together. The lane reads once per strobe and the fit writes once per update,
so neither starves the other unless strobes come in consecutive cycles.

Passband
--------

The samples are complex, so bins 32 to 63 are negative frequencies. The band
wraps past bin 63 when ``lo`` is above ``hi``, and the reset band, lo 48 and
hi 15, is centred on zero and covers abs(w) < 0.5 pi, the band of the Farrow
design. A band on one side of zero, such as lo 4 and hi 28, still converges,
but a delay error then leaks into the phase (about one radian per sample of
delay), because the derotation pivots near the band's centre instead of at
zero.

We measured the reference model with a source flat over abs(w) < 0.5 pi at
24 LSB rms on each lane, independent noise of 3 LSB rms on each lane, lane
offsets of 0.3, -0.7, 1.2 and -0.8 samples, and the beam snapshot 12 samples
behind the lanes. The single-update figures come from 40 sources with the
steering already aligned, and the loop figures from 20 sources after 16
updates from reset with both shifts at 2. They are model figures, not
measurements of the RTL.

.. list-table::
   :header-rows: 1

   * - Band
     - One update, delay rms (max)
     - One update, phase rms (max)
     - Loop, delay rms (max)
     - Loop, phase rms (max)
   * - lo 4, hi 28
     - 0.077 (0.19) sample
     - 0.074 (0.18) rad
     - 0.042 (0.11) sample
     - 0.042 (0.11) rad
   * - lo 48, hi 15
     - 0.047 (0.13) sample
     - 0.007 (0.03) rad
     - 0.022 (0.07) sample
     - 0.011 (0.02) rad

Floorplan
---------

The outline is about twice as wide as deep, at 54% starting utilization with
macros counted. Routing uses M1 to M7. We sized it first from an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - scan flops
     - 13,000 x 0.36 um\ :sup:`2` = 4,680 um\ :sup:`2`
   * - other cells
     - 37,000 x 0.11 um\ :sup:`2` = 4,070 um\ :sup:`2`
   * - 256x32 macros
     - 9 x 8.36 x 42 um = 3,160 um\ :sup:`2`
   * - 64x64 macros
     - 6 x 8.36 x 28 um = 1,404 um\ :sup:`2`
   * - core at 54%
     - 13,314 / 0.54 = 24,660 um\ :sup:`2`, about 224 x 112 um

The first synthesis of the complete RTL (run r01, at 4 taps) gave
9,570 um\ :sup:`2` of cells and 4,565 um\ :sup:`2` of macros, and the first
outline was sized from it. At RTL freeze the outline was set again from the
frozen netlist at 3 taps, whose cells and macros cover 14,011 um\ :sup:`2` at
the floorplan (run r14), so 54% asks for 25,946 um\ :sup:`2` of core. We keep
the core in steps of 2.16 um, which is eight rows and 45 M4 tracks, so the
north core edge, and with it the top of every 256x32 RAM, lies on the M4 pin
grid of the macros. The nearest such core about twice as wide as deep is
224.64 x 114.48 um (104 by 53 steps), 54.5% full. With a margin of 2.16 um
(8 rows) for the pins the die is 228.96 x 118.80 um, 27,200 um\ :sup:`2`,
within the 27,300 um\ :sup:`2` of the locked limits. One step more or less
in the width moves the utilization by about one point, so the floorplan check
holds it to half a point of 54%.

The pins follow from the data flow. They stand on M5 at a pitch of 0.96 um
(20 tracks), in groups.

- The south edge holds the 94 converter and modem pins: lanes 0 to 3 from west
  to east with 17 pins each, then the 26 modem pins at the east end. Within a
  lane the order is data bits 0 to 7, ``rx_clkN``, then data bits 8 to 15, as
  the converter macro fixes it. Each lane group (16.3 um) is centred under
  the capture region of the lane, and the modem group ends 2 um inside the
  east core edge. Spread evenly, the 94 pins would be 2.44 um apart on the
  228.96 um edge of the die, about 51 tracks of M5, so the order binds and
  the pitch does not.
- The north edge holds the other 60 pins. The ring group (the ring data and
  frame pins with ``ring_clk``) is centred at a quarter of the width,
  ``core_clk`` at the centre, and the control group (the resets, ``scan_en``,
  ``test_mode`` and the 32 scan pins) at three quarters.
- ``flow/pin_order.txt`` gives the side, group and order of each pin. It is
  written by ``scripts/pin_order.tcl``.

The die is divided into bands and columns.

- North band, 42 um deep. Macros sit flush with the north core edge, upright,
  because their pins lie on one vertical M4 edge, with a 2 um halo. Pairs of
  macros face each other with their pin edges across one channel, one of
  them mirrored.
- Lane slots, four of 27.74 um from the west core edge, lane 0 at the west.
  Each is as wide as its snapshot RAM and steering table with their shared
  7.02 um channel and two halos, and the two macros stand over its middle.
  The lane datapath has a region guide from the capture strip up to the
  north band, sized from its synthesized area at 60% density and no wider
  than the slot (about 19.8 um). The router keeps every other cell out of a
  region, clock and repair buffers included, so a column must stay narrow
  enough that the tree's leaf buffers beside it reach its middle.
- Tracking section east of the lanes, 113.7 um wide. Its macros stand flush
  with the east core edge, 96.3 um from one 256x32 RAM, six 64x64 register
  files, three 10.26 um channels and one 7.02 um channel. The beam snapshot
  faces the partial-sum buffer of the channelizer, the bin buffer faces
  correlator RAM 0 and RAM 1 faces RAM 2, each pair across a 10.26 um
  channel, and RAM 3 faces a 7.02 um channel at the east core edge. The
  15.4 um of the north band west of the beam snapshot hold logic.
- In the tracking section the fit fills the south over the full width, the
  channelizer the west above it, beside its buffers and the beam snapshot and
  in the free part of the north band, and the correlator the east under its
  four RAMs. Each gets a region sized from its area at 65% for global
  placement, and the regions are dropped after it, so that legalization, the
  clock tree and repair see no fence there. Without them the placer put the
  FFT in the south-east corner, 100 um from the rest of the channelizer.
- The beam adder's last stage and output registers have a guide of
  28.9 x 4.32 um under the 26 modem pins at the east end of the south edge.
- Capture strips, 20 x 2.16 um, directly above the pins of each lane, hold
  its 32 capture flops and the input buffers of the lane.
- The beam adder is a distributed tree. Lanes 0 and 1 are summed between
  their columns, lanes 2 and 3 likewise, and the final sum is made in the
  east, so no lane output crosses the die in one cycle with an add behind it.
- The ring node sits under the ring pins in the north-west.

The channels must hold the hold buffers that the macro inputs need at each
corner, about five per input at about 0.07 um\ :sup:`2` each. Placed at 50%
density along the pin edge, they take 3.6 um for a 64x64 register file (142
inputs on a 28 um edge) and 0.7 um for a 256x32 RAM (42 inputs on a 42 um
edge), which fits the 10.26 um and 7.02 um channels with room to route the
pins out. A script places the macros by querying them by name, on the
manufacturing grid.

From release 1.3 the core also holds 75 spare clusters (section Spare cells
and metal-only changes): none inside a channel between macros but a small
one at the north end of each, none in a capture strip or the beam adder's
output guide, and the lanes' clusters inside their regions. They take free
sites after placement repair, so the placement of release 1.2's cells does
not move for them; they add 1,278 cells and 164.1 um\ :sup:`2` (1.54% of
the standard-cell area). The floorplan check at 54% reads the floorplan,
before the spares, and is unchanged. Against release 1.2's layout rebuilt
from its commit, each channel between macros holds its small cluster, and
channels 3, 4 and 6 also one cell each of a full cluster beside them, which
legalization moved in (the spare report counts 10 spare cells there and 9
in the others). The other
cells of a channel changed by -15 to +3, and its hold buffers by -16 to +5
(+2 between the bin RAM and correlator RAM 0, +5 between correlator RAMs 1
and 2). In all
361 hold buffers sit in chains on the macro inputs against 375, and the
channels' routed wire, weighted by channel area, is lower than in 1.2 on
every layer but M5 (14.5% of its tracks against 14.4%); in single channels a
layer is up to 1.4 points higher (M7 between steering table 0 and snapshot
1, M5 between correlator RAMs 1 and 2) or 2.7 points lower, and the most
used layer of any channel is at 34.1% against 33.8% (section Targets and how
they are measured).

Clock trees
-----------

- ``core_clk`` enters at the north centre. Insertion is at most 350 ps and
  skew at most 80 ps at SS, with the clock gate level counted. We expected an
  LVT tree of this size at about 300 ps of insertion, with 40 to 45 ps more
  for the gate level. If that margin were lost, the trunk would move to
  SLVT. RVT clock cells would give about 430 ps and are not used. On the
  routed design of run r17 the register tree had 238 ps of insertion and
  25 ps of skew at SS. From release 1.2 on the 21 SRAM clock pins count as
  sinks too: in run r23 the registers had 245 ps and 33 ps, and all sinks
  259 ps and 47 ps. From release 1.3 the 132 spare flops on ``core_clk`` are
  sinks too, each hung on its nearest leaf buffer after the tree is built
  (section Spare cells and metal-only changes). On the layout of release 1.3
  the registers have 250.3 ps and 38.6 ps, the spare flops 247.9 ps, and all
  sinks 260.9 ps and 49.2 ps at SS; the ring and lane trees carry their own
  domains' spare flops within their skew.
- Each SRAM clock pin is driven by its own RAM gate (below). The gates and
  the pins are held off the tree while it is built. Each gate is then placed
  beside its pin, sized to the weakest LVT ICG whose delay into the pin at SS
  is within 5 ps of the fastest (ICGx4, 64 to 67 ps, where an ICGx1 takes
  about 155 ps), and tapped at the buffered level of the tree, from the leaf's
  input up to two levels above it, that lands the pin closest to the mean
  latency of the registers that launch into its inputs. The gate's delay so
  replaces one or two buffer levels. A pin clocked behind its launching
  registers costs hold buffers at every macro input, and one clocked ahead of
  them costs setup on the RAM's read paths.
- Clock wires are estimated on M5 and the trunk gets double spacing.
  Insertion and skew at SS are reported after every tree, and after routing
  the clock report gives each macro pin's latency against its launching
  registers at SS and FF.
- Each ``rx_clkN`` drives its 32 capture flops from one dedicated buffer
  level, placed symmetrically about the clock pin, and the FIFO write side
  from a separate branch. The data pins get the same input buffer cell as the
  clock. These cells are fixed and left alone by repair, so that the lane
  capture skew stays within 60 ps at SS and FF.
- ``ring_clk`` gets a small tree under the ring pins.

Clock gates sit in front of the snapshot, channelizer, correlator and fit,
which are idle for most of each update. Each is an ICG with its scan enable on
``scan_en``. Every unit gate is also open while the core reset is asserted, so
the synchronous resets behind it act.

From release 1.2 on, every RAM wrapper also gates its own macro clock. The
enable is the RAM's access enable, which the macro samples at the same edge,
so the macro sees an edge in exactly the cycles in which it is accessed, and
what it stores and returns is unchanged. The RAM gates are closed while the
core reset is asserted, since no RAM holds state that a reset must reach and
the first capture starts 31 cycles after the reset. Their scan enable is
``scan_en`` too, so every RAM is clocked in scan shift as before. A RAM gate
behind a unit gate is a second gate level. Its enable sets up at the gate,
one gate delay ahead of the macro pin, and sign-off times it as a clock
gating check. In run r23 the gate's clock pin was 59 ps ahead of lane 0's
table pin and the gate's setup 53 ps at SS, and the strobe register, 187 um
away by Manhattan distance, still reached that gate with 262 ps of slack. The
worst enable of any RAM gate, the psum RAM's read enable from the
channelizer's tap pipeline, had 139 ps, so no enable is taken a cycle early.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Open while
   * - ``u_cg_snapshot``
     - ``sched`` 0 to 512 of a running update, a channelizer read, or a ring
       read waiting for its grant
   * - ``u_cg_channelizer``
     - the start pulse and the channelizer's busy flag, which covers its
       reads and the bins of its last block
   * - ``u_cg_correlator``
     - a bin from the channelizer, the correlator's own pipeline, and an
       accumulator read with the cycle after it
   * - ``u_cg_fit``
     - the start pulse, the fit's busy and done, a ring write of a lane's
       delay or phase state, and any lane down
   * - ``u_ram_gate`` of each steering table (4)
     - a strobe read, the fit's table write, a granted ring read; behind no
       unit gate
   * - ``u_ram_gate`` of each snapshot (5)
     - a capture write, a channelizer read, a granted ring read; behind
       ``u_cg_snapshot``
   * - ``u_read_gate``, ``u_write_gate`` of ``u_psum_ram`` and ``u_bin_ram``
     - the register file's ``re`` and ``we``; behind ``u_cg_channelizer``
   * - ``u_read_gate``, ``u_write_gate`` of ``u_acc_ram0`` to ``u_acc_ram3``
     - the register file's ``re`` and ``we`` (the lane's read-modify-write
       and the fit's reads); behind ``u_cg_correlator``

The fit keeps its loop states and its record of lanes that went down behind
its gate, which is why a ring write and a lane that is down open it.

Scan uses 16 chains: 0 to 3 on ``rx_clk0`` to ``rx_clk3``, 4 on ``ring_clk``
and 5 to 15 on ``core_clk``. No chain crosses a domain, falling-edge flops
come first in their chain, and no chain ends on the first stage of a
synchronizer. The scan ports stand in the RTL with the outputs tied low, so
the RTL, the netlist and the LEF agree.

Power and cells
---------------

- The grid has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps
  0.288 um wide every 5.4 um, and M7 straps 0.544 um wide every 5.4 um that
  are the supply pins of the block. Nothing is routed above M7. At wider M7
  pitches an 8.36 um macro of the north band can fall between two straps of
  one net. It dropped 4% with straps every 21.6 um (run r10) and 1.31% with
  straps every 10.8 um (run r16).
- The macros have their supply rails on M4, so M5 straps cross each macro
  every 2.16 um and join the M6 straps above.
- Static IR drop is at most 2% on each rail, taking 2.0 mW for each 256x32 and
  1.5 mW for each 64x64 macro, 27 mW for the 15 macros. Sign-off computes it
  at the typical corner, where 2% of 0.70 V is 14 mV.
- In the chip the block is one level of a hierarchy, and its drop adds to the
  drop in the grid and bumps above it. The 2% limit is then divided between
  the levels. We sign off the block fed at its M7 pins and aim at no more
  than 1% there, leaving at least half of the limit to the top.
- Flops are RVT or LVT and clock cells LVT. SLVT is used only where a path
  needs it, within 25% of the cells.

The kit's RAM views charge 1.345 pJ on each rising and each falling edge of a
clock pin, whether the RAM is selected or not, which is about 3.0 mW a pin
clocked in every cycle. Sign-off adds a fixed 2.0 mW for each 256x32 and
1.5 mW for each 64x64, 27 mW for the 15 macros, which no design change moves.
Until release 1.1 the steering tables were clocked in every cycle and the
tracking RAMs whenever their unit's gate was open. From release 1.2 on a RAM's
clock pin sees an edge only when it is accessed (see Clock trees). The table
gives the edges of each clock pin on the workload run (61,619 cycles, counted
by ``make ram-access``) and the clock-pin power that the edges give at
1.125 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - RAM
     - Pins
     - Edges a pin, 1.1
     - Edges a pin, 1.2
     - Clock pins, 1.1 (mW)
     - Clock pins, 1.2 (mW)
   * - steering table, each of 4
     - 1
     - 61,619
     - 360 to 362
     - 3.03
     - 0.02
   * - snapshot, each of 5
     - 1
     - 46,243
     - 11,576
     - 2.27
     - 0.57
   * - ``u_psum_ram``
     - 2
     - 39,695
     - 19,200 read, 19,200 write
     - 3.90
     - 1.89
   * - ``u_bin_ram``
     - 2
     - 39,695
     - 15,360 read, 3,840 write
     - 3.90
     - 0.94
   * - ``u_acc_ram0`` to ``u_acc_ram3``, each
     - 2
     - 22,160
     - 4,320 read, 3,840 write
     - 2.18
     - 0.40
   * - all 15
     - 21
     -
     -
     - 40.0
     - 7.3

Each gated pin's edges equal its accesses, and each ungated pin's edges
equal its unit's clock cycles, on every pin of the run. The estimate for
release 1.2 was then about 27 + 7 = 34 mW in the macros and about 65 mW in
all, against 99.5 mW in release 1.0 (run r17).

Sign-off's power report on the workload at the typical corner gave 66.2 mW
for the layout of release 1.2 (run r23). The groups include their leakage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.0, r17 (mW)
     - 1.2, r23 (mW)
     - Change (mW)
   * - macros, with the fixed 27 mW
     - 69.0
     - 36.4
     - -32.6
   * - sequential
     - 16.1
     - 15.9
     - -0.1
   * - combinational
     - 9.4
     - 9.3
     - -0.1
   * - clock tree and clock gates
     - 5.1
     - 4.6
     - -0.5
   * - total
     - 99.5
     - 66.2
     - -33.3
   * - of it leakage
     - 2.0
     - 2.0
     - 0.0

Each macro's own figure from the same reports, without the fixed part,
follows its edge count above: a steering table fell from 3.16 to 0.15 mW
(0.13 mW of it leakage), a snapshot from 2.42 to 0.71 mW, ``u_psum_ram``
from 4.04 to 2.03 mW, ``u_bin_ram`` from 4.03 to 1.08 mW and each
correlator RAM from 2.31 to 0.53 mW. The 21 RAM gates take 0.05 mW. The clock
group fell by 0.5 mW although it gained 21 gates: release 1.0's 15 macro
clock buffers took 0.26 mW, driving their macro pins in every cycle, where
the gates take 0.05 mW and switch their pins only at an access, and the
buffers of the rebuilt tree take 4.49 mW against 4.76 mW (instance figures
of the same reports).

From release 1.3 the block carries 1,278 spare cells (section Spare cells
and metal-only changes). Sign-off's power report on the workload gave
66.39 mW for the layout of release 1.3 (run r28), 0.16 mW more than release
1.2's 66.24 mW: the sequential group rose from 15.94 to 16.13 mW with the 142
spare flops' clock pins, the clock tree and gates from 4.60 to 4.63 mW, the
combinational group fell from 9.31 to 9.25 mW, the macros stayed at
36.39 mW and the leakage at 1.95 mW. Static IR drop was 0.55% on ``VDD`` and
0.51% on ``VSS`` (release 1.2: 0.55% and 0.50%).

Spare cells and metal-only changes
----------------------------------

From release 1.3 on the block carries spare gates and flops in its base
layers, and the flow has a stage that makes a change of function or a late
timing fix in metal and vias alone. The function, the outline, the pins, the
macro places and the power grid of release 1.2 stay.

**Cluster mix.** A full cluster is the mix that the late changes of a block
like this need: a status or control bit with its register, load enable,
reset term and read-mux term, or a gate-level fix of a few gates. It holds
2 INVx2, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 2 AO22x1, 1
XOR2x1, 1 XNOR2x1 and 2 SDFHx1, all RVT, and 2 TIELOx1 that tie its inputs.
The kit has no MUX2: AO22 with an inverter is the mux. SDFHx1 is the flop
that the design uses, so a spare flop can take the place of any register. A
small cluster, at the north end of each channel between macros, holds 2
BUFx2, 2 INVx2, 1 NAND2x1, 1 NOR2x1, 1 AO22x1, 1 SDFHx1 and one TIELOx1:
enough for a RAM gate's enable term or a buffer on a macro input, in the
little room of a channel.

**Ties.** Every input of a spare, D, SE and SI of the flops included, is
tied to a TIELOx1 of its own cluster; outputs stay open. Neither the Liberty
files nor the constraints set a fanout limit, so the project bounds a tie
cell at 20 inputs: a full cluster's 38 inputs take two tie cells and a
small cluster's 15 one. The
combinational spares, the tie cells and the tie nets are dont_touch, so that
repair and buffer removal leave them. Every spare's name starts with
``spare_``, then its cluster, its cell type and a number
(``spare_g17_nand2x1_1``); a tie net is ``spare_<cluster>_lo<n>``. A spare
is unused while all its inputs but the clock sit on its cluster's tie nets
and its outputs drive nothing.

**Placement rule.** Full clusters stand on a grid of 16.05 x 16.35 um over
the core, every second point taken and alternate rows offset by one pitch,
so that no point of the standard-cell area is far from one. A point that
falls into a keep-out moves to the nearest allowed place; 46 of the 49
points are kept. The keep-outs are the macros with their halos, the eight
channels between macros, the four capture strips and the beam adder's output
guide, each widened by half a cluster. The ring node, the tracking control
and the fit get a cluster each at the centroid of their cells, and each lane
one at the centroid of its FIFO write-side registers. Where a logic cell
outside the channels is then still more than 17 um (3 um inside the rule of
20 um, for legalization) from a cluster, a cluster is added beside it, worst
cell first: 14 such clusters. Each channel gets a small cluster at its north
end, near the macros' clock pins and the RAM gates. A cluster inside a
lane's region joins that region's group.

The clusters are made on the placed and repaired database, after the scan
stitch and before the clock trees, by ``flow/spares.tcl``, which finds
everything by query. Every other cell is locked while detailed placement
puts the spares into free sites, so no placed cell moves. Made earlier, in
global placement, they pulled the leaf clusters of the tree apart and cost
hold buffers (design review, row M7).

**Count and area.** 67 full and 8 small clusters: 1,278 cells with 142 tie
cells, 164.1 um\ :sup:`2`, 1.54% of the 10,675.8 um\ :sup:`2` of standard
cells (fill, taps and decap left out). The plan's estimate was about 60
clusters, 1,000 cells and 140 um\ :sup:`2`; the 14 clusters of the coverage
step and the tie cells make the difference. On the routed database every
logic cell outside the channels is within 17.03 um (Manhattan, cell to
cluster centre) of a complete full cluster, and each channel's small cluster
stands 3.4 to 3.7 um below its north end.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Where
     - Clusters
     - Cells
     - um\ :sup:`2`
   * - lanes 0 to 3 (their regions)
     - 4 to 7 each
     - 90, 72, 90, 126
     - 11.7, 9.3, 11.7, 16.3
   * - channels between macros
     - 8 small
     - 9 or 10 each
     - 1.0 to 1.3 each
   * - tracking section
     - 
     - 414
     - 53.7
   * - elsewhere (ring node, beam adder, control)
     - 
     - 411
     - 53.0

**Spare flops and clocks.** A spare flop is clocked, since an unclocked
register pin fails the constraint check and a flop whose clock pin is tied
cannot be used without a new clock connection, which would change a tree.
The 142 spare flops are held off the trees while they are built. Each is
then hung on the leaf of its own clock whose buffer or register sinks stand
nearest to it, since the router joins it there, with at most two spare flops
on one leaf: 132 on ``core_clk``, the ring node's 2 on ``ring_clk``, and
each lane's 2 on its ``rx_clkN`` write-side branch (below the buffer
``rx_clkN_fifo``), never on the capture buffers, so lane capture skew does
not move. A ``core_clk`` spare may hang behind a unit's clock gate, since
the snapshot, channelizer, correlator and fit are gated and fill most of the
tracking section: such a spare is clocked while its unit runs and in scan
shift, which suits a change in that unit, and the metal-only stage names its
domain with the gate (``core_clk/u_tracker.u_cg_fit.u_icg``). Held to the
free-running leaves, the spares of the tracking section hung 30 to 200 um
from their leaves, twelve on one leaf, and their clock pins broke the 60 ps
slew limit at TT (design review, row M9). The clock report counts the spare
flops in every tree.

**Scan.** The spares are made after the stitch, so no spare flop is on a
chain and none is on the ``scan_en`` tree; their SE and SI are tied low. The
floorplan and scan check and the scan trace on the routed netlist leave the
prefix out of their counts and fail if a spare is on a chain or on
``scan_en``.

**Cost.** The spares add about 1.5% to the standard-cell area and about half
a point to the utilization (59.7% routed, against 59.1% in release 1.2).
Their inputs never switch, so their power is the spare flops' clock pins and
the leakage of 1,278 cells: sign-off's power report on the workload gave
66.39 mW against 66.24 mW in release 1.2 (run r28; see Power and cells).

**Metal-only change stage.** ``make metal-change METAL_NAME=NAME
METAL_EDITS=FILE`` works on the release's routed database in a folder of its
own, build/metal/NAME, outside the release build. It reads an edit list, one
statement a line, ``#`` starting a comment:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Statement
     - Meaning
   * - ``reach UM``
     - largest distance from the named cell to a spare (default 30 um)
   * - ``gate LABEL TYPE DOMAIN near INSTANCE``
     - the nearest unused spare of TYPE (``INVx2``, ``SDFHx1``, ...) whose
       clock domain is DOMAIN to INSTANCE. A flop's domain is the clock port
       that its clock pin reaches through the tree, followed by each clock
       gate on the way (``core_clk``, ``rx_clk2``,
       ``core_clk/u_tracker.u_cg_fit.u_icg``); a gate without a clock has
       ``-``
   * - ``gate LABEL use INSTANCE``
     - the named spare, which must be unused
   * - ``net NAME``
     - a new net
   * - ``connect LABEL/PIN NET``
     - a pin of a chosen spare onto an existing or new net; an output only
       onto a net that has no driver
   * - ``move INSTANCE/PIN NET``
     - a data input pin of a logic cell onto another net

The stage checks every statement before it changes anything. It refuses a
list that names a spare in use or a cell that is not a spare, that asks for a
type or domain with no free spare within reach, that drives a net twice or
leaves a new net without a driver. It then reconnects the pins, destroys the
wires of every net whose pins changed, tie nets included, and writes the
edited database and DEF. A second session reads that DEF, holds the clock
nets (every net from a clock port through buffers, inverters and clock gates
to the registers) as special wires, so that the router can neither move nor
reroute them, routes the touched nets and checks that no held wire changed,
no cell was added and every touched net has its wire. The router cures any
antenna fault with metal alone. The flow's finish then reports the database
and streams the GDS, and ``scripts/metal_compare.py`` compares the variant's
DEF with the release's: cells, pins, grid and every net's connections and
wires. The stage places nothing and fills nothing again: FILLER and DECAP
cells are base-layer cells. In ASAP7 the cell pins are on M1 and routing
starts on M2, so a change touches V1 and above.

Each variant is signed off in full with ``signoff/saury_ttd_metal.toml``,
which is the release's configuration with a ``[frozen]`` section that keeps
base_layers, pins, pin_order and outline against the release's routed
design, and the clock and lane skew reports are run on it (``make
metal-checks``), since a held clock net cannot move but the timing of the
touched nets and their neighbours' coupling can.

The spare report reads a variant too. It tells used spares from free ones
by the stage's own test, lists each used spare with the change that took it
(from the stage's edit report), and fails on a used spare that no change
names or on a named one that the database shows unused. Completeness and
reach are measured on free spares alone; on a variant the 20 um rule is held
on the clusters placed whole, which a change in metal cannot undo, and the
reach of the complete ones is reported as what is left for the next change.
The route step reads the design from DEF, which carries no dont_touch, so the
edit step writes the start database's marks to a list and the route step puts
them back.

The stage was rehearsed once on the full design with an inverter pair of two
spares put into one net (run record r29): the stage took ``spare_ch2_invx2_0`` and
``spare_ch2_invx2_1``, 1.5 and 2.8 um from the register, and routed the 4
touched nets in seconds with the 602 clock nets held; no other net's wire,
no cell, pin or strap moved. The variant's full sign-off with the frozen
section passed (cells added, removed, resized and moved 0, nets rerouted 4),
with the release's slack and power, and its clock and lane skew reports are
identical to the release's.

STATUS.lane_tracked in metal alone
----------------------------------

Release 1.4 is the first change of function made through the spares: a block
takes such a change after its base masks are made. Software could not tell
which lanes the tracking loops follow, since a lane under ``MAG_THRESHOLD``,
down or held keeps its old steering word, and that showed only by reading
``LANE_DELAY_STATE`` across updates. ``STATUS`` bits 21:18 (``lane_tracked``)
now hold the fit's ``active`` bits of the last commit, and ``ID`` bits 7:0
hold a metal revision, 0x01, so that software can tell the changed design
from release 1.3 (0x5A77_0100). The field's behaviour, with the cases of
reset, hold, a weak or down lane, void updates, ``track_en``, ``freeze`` in
both of its phases and a read in the cycle of a commit, is given in
*Saury-TTD interface*, section Tracked lanes. The loops move only when at
least two lanes take part, so a field with one bit set leaves every loop
where it was.

The base layers of release 1.3 stay exactly: every cell, fill and decap
included, keeps its master and place, and the die, pins, pin order, macro
places and power grid are unchanged. Only metal and vias differ.

**RTL patch.** The frozen RTL in ``rtl/`` does not change, so that make
still rebuilds release 1.3's routed database. The change is the patch
``eco/rtl.patch``, which ``make change-src`` applies to a copy in
build/eco/src. It adds four registers ``lane_tracked`` in the fit beside
``commit_index``, with its reset and its enable (``table_we &&
table_write_done``), so they are behind the fit's clock gate, and the read
terms in csr's register read (``STATUS`` bits 21:18, ``ID`` 0x5A77_0101).
``tracker`` and the top carry the four bits from the fit to csr. The patched
RTL is synthesized as the base is (``make change-synth``, 65,537 cells by
sign-off's count, with 13,288 registers), and that netlist is ``files.synth`` of the change's
sign-off.

**Gate-level mapping.** The change is mapped by hand onto release 1.3's
spares in ``eco/lane_tracked.edits``, the metal-only stage's edit list. The
nets it reads are found in the routed netlist from the registers that
synthesis named (``commit_index``, ``table_valid``, ``over_threshold``,
``down_held``, ``hold_loops``, csr's ``access``, ``write`` and ``addr``) by
tracing their fan-out and comparing each net's function with the RTL's
term. SDFHx1 has only QN, so each bit stores the field itself, as every flop
of the design does (D is the next value), and a spare inverter turns QN back
into the field for the hold term::

    D = (en & rst_n & active) | (!en & rst_n & field),  field = !QN

``en & rst_n`` and ``!en & rst_n`` exist in the netlist as the load and hold
terms of ``update_count`` and ``commit_index``, and each ``active`` bit as an
input of the loops. In csr the answer word takes ``reg_read`` on an access
without error that is not a write, whichever space the address is in, so
each read term is gated the same way. The netlist has that select
(``access & !access_error``) as one net, which arrives late (about 750 ps at
SS) and lies on the answer's longest path. It is taken through two buffers
beside its driver and enters each bit in its last gate, an AO22 whose second
AND has both inputs on the old D net, so the old answer passes unchanged
wherever the term is 0. The address and the field are decoded early beside
the answer flops. Bit 18's old D net comes from an INVxp33 that was too weak
for an AO22's inputs and the wire to them (-4 ps at SS), so there the
inverter's input and the term go into a NAND2 pair in its place
(D = !(old_n & !(select & tracked))), and the inverter is left without a
load.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - Function
     - Spares
     - Cluster
     - Distance to the named cell (um)
   * - field flops, lanes 0 and 1 (fit's gated clock)
     - 2 SDFHx1, 2 AO22x1, 2 INVx2
     - g04
     - 12.6 to 15.2 from the lanes' ``active`` gates
   * - field flops, lanes 2 and 3 (fit's gated clock)
     - 2 SDFHx1, 2 AO22x1, 2 INVx2
     - g10
     - 9.1 to 15.1 from the commit enable
   * - select buffers
     - 2 BUFx2
     - g09, g16
     - 17.5 from the select's driver
   * - address decode (``STATUS`` and ``ID`` reads)
     - 1 NAND2x1, 1 NOR2x1
     - g08, g22
     - 6.6 and 8.9
   * - field terms, bits 18 to 21
     - 4 NOR2x1
     - g22, g08, g07
     - 5.2 to 16.1 from the answer flops
   * - last gates, bits 0 and 19 to 21
     - 4 AO22x1
     - g22, g08, g07
     - 5.6 to 14.4
   * - last gates, bit 18
     - 2 NAND2x1
     - g22
     - 15.1 and 15.4

The stage took 26 spares in 7 clusters, connected 84 spare pins and moved
the D pins of five answer flops (``ack_rdata`` bits 0 and 18 to 21). It
routed 55 nets with the 602 clock nets held, in about a minute, with no
violation left. The router also rerouted three nets that the edit did not
touch, beside the new wires (``_1137_``, ``u_tracker.u_fit._01335_``,
``u_tracker.u_fit.u_loop._0741_``). The route step now puts back the
dont_touch marks of the start database, which the DEF does not carry.

**Scan.** The four field flops stay off the chains with SE and SI on their
tie nets, and the chains, ``scan_en`` and the scan shift are those of
release 1.3: 4 of 13,264 flops (0.03%) can be neither loaded nor observed
by scan. The change's 22 gates are tested only where they lie between
scanned flops (the address decode and the select buffers into the answer
flops); the load and hold terms of the field are seen only through the
unscanned flops.

**Timing of the new paths.** The stage's own timing session reads the
variant with the hand-off views' parasitics, one corner a session, and
reports the worst setup and hold path through every net that the edit list
made or reconnected (``make change-timing``). The worst setup slack through
the change is 41.2 ps at SS, on bit 19's old path through its new AO22, and
the worst hold slack 32.1 ps at FF, on ``write`` into bit 18. No hold buffer
was needed. The field's own paths have over 400 ps of setup at SS, and its
long run from the fit to csr (about 100 um) needs no buffer.

**What is left.** 1,110 of the 1,136 spares are unused. 60 of the 67 full
clusters and all 8 small ones are still complete. Measured on complete
clusters alone, the farthest logic cell (``u_lane2.u_farrow._3990_``) is
32.27 um from one, against 17.03 um on release 1.3, because the clusters
round csr and the fit gave up cells; every logic cell is still within
17.03 um of a full cluster placed whole, most of whose cells are free. The
fit's domain keeps 2 free spare flops in each of clusters f01, g11 and fit.

**Evidence.**

- Equivalence of the variant's routed netlist with the patched RTL's
  synthesis (``equiv``) and with the patched RTL (``rtl``) in sign-off. The
  project's own equivalence run (``make change-equivalence``) ends undecided,
  with about 200 registers of the patched RTL that it pairs with none, and is
  not counted.
- The bench's copy (``eco/bench.patch``) on the patched RTL in all twelve
  runs, with coverage and mutants at their bars, and the four-state run on
  the variant's routed netlist with the four flops judged known after core
  reset.
- At the pins, the locked bench with only the expected ``ID`` changed, on the
  patched RTL and on the variant's netlist, against the locked bench on
  release 1.3's RTL (``make change-pin-compare``).
- The locked bench on the changed RTL fails on the ``ID`` check alone (48
  errors in 12 runs, ``reset_core`` stopping at its limit of 30).
- Sign-off of the variant in full with ``signoff/saury_ttd_lane_tracked.toml``,
  whose ``[frozen]`` section keeps base_layers, pins, pin_order and outline
  against release 1.3's routed design.

The 1.25 GHz grade
------------------

Release 1.5 is a speed grade of the block for a receive ASIC whose PLL runs at
1.25 GHz with 1.25 GS/s converters. It has release 1.4's function (the RTL of
record with ``eco/rtl.patch``, ``ID`` 0x5A77_0101), release 1.3's die, pins,
pin order, macro places and grid, and it is judged by the patched bench,
which is locked beside the locked testbench. The 1.125 GHz grade of releases
1.3 and 1.4 stays as it is, and make rebuilds it unchanged.

**Clocks and budgets.** The grade's clocks and uncertainties are below. The
derates (5% on cells and nets, 10% on the macros) and every port budget but
the converter window are those of the 1.125 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Note
   * - ``core_clk``
     - 0.800 ns (1.25 GHz)
     - 30 / 8 ps
     -
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.600 ns (625 MHz)
     - 40 / 8 ps
     - two samples a period, one a core cycle, as at 1.125 GHz
   * - ``ring_clk``
     - 4.0 ns
     - 100 / 8 ps
     - unchanged
   * - every clock in scan shift
     - 10 ns
     - as in functional mode
     - unchanged

**Converter window.** The converter budget is absolute: an input delay of
588.9 ps maximum and 300 ps minimum against both edges, as at 1.125 GHz. At
625 MHz the half period is 800 ps, and the converter's own window, 300 ps
either side of each edge, would give 500 ps maximum. The grade therefore
meets a window that opens 211.1 ps before each edge instead of 300 ps. With
the relations of section DDR capture window, a capture flop meets timing
when s lies between -232 ps and +111 ps, a range of 343 ps, and the measured
s is -34.8 to -31.5 ps at SS and -19.7 to -17.1 ps at FF.

**Constraints from the periods.** The functional constraints take the three
periods in ps from the environment (``CORE_CLK_PERIOD``, ``RX_CLK_PERIOD``,
``RING_CLK_PERIOD``): make sets them for ``GRADE=1250``, and sign-off's mode
variables set them in the grade's configuration. Without them the file is the
1.125 GHz grade's. Every bound that follows from a period is computed from
them: the crossing bounds at one core period, the reset bounds at one period
of each domain's clock, and the scan ports' 20% of their chain's period. The
written SDC of release 1.3's database is the same file before and after this
change, and release 1.3's and 1.4's final DEFs rebuild byte for byte. Shift
mode takes its 10 ns from one variable of its own.

**Measurement.** Release 1.4's routed database, timed with the grade's
constraints and its views' parasitics, misses setup at SS by 71.1 ps, with
-16.6 ns of total negative slack over 612 of 27,632 ends (*Saury-TTD run
records*, run r37). Hold, FF setup and shift mode all pass. The classes that
fail are the weight multipliers (-71.1 ps, 208 ends), the Farrow adder trees
(-71.0 ps, 169), the channelizer (-54.4 ps), the fit (-51.0 ps), csr's answer
select (-47.7 ps), the correlator (-35.8 ps) and the beam adder's pair sums
(-26.9 ps). Ports (+59.9 ps), the falling sampler's half-cycle paths (+37.7
ps), the FIFO read side (+51.7 ps), the RAM-gate enables (+80.2 ps), the macro
inputs (+92.8 ps), the crossing bounds (+352.9 ps) and the reset bounds
(+545.1 ps) keep their slack, as the design review expected. Each step below
is for the failing classes, and each moved all of them, since all are
arithmetic logic synthesized for the old period.

**Flow of the grade.** The grade is the same flow with ``GRADE=1250``, in a
build folder of its own (build/grade1250) and under database names of its own
(``saury_ttd_1250``). What differs:

- Synthesis takes the patched RTL at 0.8 ns with the same RVT and LVT
  libraries (65,799 cells by sign-off's count, against 65,537 at 0.889 ns).
- SLVT is loaded but barred from the repair. The repair after placement sets
  the barred cells itself, since the flow's step does not (design review,
  G4).
- SLVT enters by swap only: the cells of every path still under 15 ps after
  the placement's repair, under 5 ps after the tree's, and under 0 ps in the
  ECO. After routing, the ECO gives every SLVT cell back to RVT, else LVT,
  wherever the paths through it keep 5 ps of setup and 3 ps of hold, and
  paths that the later swaps left short get SLVT again.
- Every register of a synchronizer is LVT (below).
- Each lane's reset synchronizer belongs to its lane column (G6), the global
  route keeps a 5% reserve on M2 to M4 (G7), and the spare step measures its
  reach again on the legalized clusters (G8).
- The hold repair keeps the 8 ps uncertainty and the flow's 10 ps margin.

**Closure.** The repair after placement met the estimate with LVT alone, by
swapping 22,334 cells between RVT and LVT. After the tree 12 ends were under
5 ps, and 168 cells of their paths went to SLVT. The routed database had
23.7 ps of setup at SS before the ECO, and the leakage recovery gave 87 of
the SLVT cells back, which left 10 SLVT cells and 6.3 ps in the ECO's own
timing. No useful skew was needed, and the tree builder's own balance
stands. The layouts that led there are in run r38. Sign-off (run r39) reads
+7.5 ps of setup at SS, on the beam adder's final sum (``east_low_i`` to
``beam_data[12]``), and +9.8 ps of hold at FF. By class on the final layout
the Farrow adder trees have +6.3 ps, the weight multipliers +7.0 ps, the beam
adder +8.8 ps, the fit +28.4 ps, the channelizer +38.4 ps and csr +70.3 ps in
our own session, which reads a few ps less than sign-off.

**Threshold voltages.** Of 72,376 placed cells 74.2% are RVT, 25.8% LVT and
0.01% (10 cells) SLVT, against the plan of at most 15% and the limit of 25%.
Clock cells and the 96 synchronizer registers are LVT. The leakage at the
typical corner is given with the power below.

**Clock trees.** ``core_clk`` has 260.9 ps of insertion and 56.7 ps of skew
at SS with the SRAM clock pins and the 134 spare flops counted (registers
alone 250.1 ps and 45.9 ps), and 159.7 ps and 38.2 ps at FF. The lane write
sides have 137 ps at SS as in release 1.3, and the lane capture skew is at
most 2.9 ps at SS and 2.5 ps at FF.

**Synchronizers.** A metastable first stage has the setup slack of its path
to the second stage to resolve. The time constant tau and the window T0 of
the synchronizers' scan flops were measured in SPICE at SS, 0.63 V, 100 C
(``make metastability``, fit over 6 to 10 tau of excess delay): 21.5 ps and
6.7 ps for the RVT SDFHx1, 12.2 ps and 3.9 ps for the LVT one, 12.1 ps and
6.0 ps for the LVT SDFLx1, 13.1 ps and 4.8 ps for the LVT SDFLx3. With RVT
flops, release 1.4's layout at 1.25 GHz would give the FIFO pointer
synchronizers an MTBF of 0.004 years each, so every synchronizer register of
the grade is LVT. MTBF = exp(t_r / tau) / (T0 f_clock f_data), with t_r the
slack at SS and f_data the changes a second: rx/2 to rx/8 for the Gray bits
(4-bit reflected count, one word an rx cycle) and the rx rate for the word
toggle. A level that changes on events gets the probability of a failure at
each change, T0 f_clock exp(-t_r / tau).

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 10 12 22

   * - First stage (least slack of the group)
     - Count
     - Cell
     - Clock
     - t_r (ps)
     - MTBF, or failure a change
   * - ``u_sync_gray.meta[0]`` (Gray bit 0, rx/2)
     - 4
     - SDFHx1, LVT
     - 800 ps
     - 636.9
     - 1.2e9 years
   * - ``u_sync_gray.meta[1]`` (rx/4)
     - 4
     - SDFHx1, LVT
     - 800 ps
     - 615.8
     - 4.1e8 years
   * - ``u_sync_gray.meta[2]``, ``[3]`` (rx/8)
     - 8
     - SDFHx1, LVT
     - 800 ps
     - 639.5
     - 5.8e9 years
   * - ``u_sync_toggle.meta`` (word toggle, rx, falling edge)
     - 4
     - SDFLx1, LVT
     - 800 ps
     - 633.2
     - 3.9e8 years
   * - ``u_sync_run``, ``u_sync_rx_rst`` (levels)
     - 8
     - SDFHx1, LVT
     - 800 ps
     - 636.6
     - 8.9e-26 a change
   * - ``u_sync_core_rst`` (core reset into each lane)
     - 4
     - SDFHx2, LVT
     - 1,600 ps
     - 1,424.9
     - 5.1e-52 a change
   * - csr ``u_req_sync``, ``u_drop_sync`` (ring request, drop flag)
     - 2
     - SDFHx1, LVT
     - 800 ps
     - 649.3
     - 3.1e-26 a change
   * - ring node ``u_ack_sync``, ``u_core_ready_sync``
     - 2
     - SDFHx1, SDFHx2, LVT
     - 4,000 ps
     - 3,730.7
     - 4.4e-131 a change

Each row gives the least t_r of its group. The 20 synchronizers of a stream
together have an MTBF of 1.0e8 years at SS (``make grade-synchronizers``,
layout of run r39), and the record of run r39 lists every synchronizer.

The reset synchronizers' first registers (DFFASRHQNx1) release through
three more stages. Their recovery metastability could not be characterized
then (section Release 1.6: one base for both clock rates), and release 2.1
adds it (section Release 2.1). The 1.125 GHz grade of releases 1.3 and 1.4 has
RVT synchronizers: its least MTBF is 0.3 years (``u_lane3`` word toggle, 676.5
ps of slack), and its 20 synchronizers of a stream together have 0.08 years
at SS. That stays open for those releases, since a threshold voltage is a
base layer.

**Power and IR drop.** Sign-off gives 72.40 mW on the workload at the
typical corner and 0.8 ns (run r39), against the grade's goal of 74.8 mW:
macros 37.23 mW (27 mW of it the fixed figure), sequential 18.16 mW,
combinational 11.73 mW, clock tree 5.28 mW, leakage 1.96 mW. Without the
fixed 27 mW that is 36.3 pJ a cycle, against 35.0 pJ in release 1.4 and
38.2 pJ at release 1.2's bar. The static drop is 0.87% (6.1 mV) on the worse
rail with the locked macro figures. Those figures are the 1.125 GHz mission's;
scaled by frequency (2.22 and 1.67 mW, 3.0 mW more in all) the drop would
grow with the current to about 0.90%, an estimate by proportion and not a
run. The 0.55% of release 1.4 is that release's drop, not a margin of the
grade.

**What was not run.** Sign-off's bench, coverage, mutants and gate-level runs
of the grade stop on the locked bench's ``fifo_flags``, whose ring slot
spacing holds only at 0.889 ns (design review, G3). They were open rows at
release 1.5, and release 1.6 closes them by taking the spacing from the
periods (section Release 1.6: one base for both clock rates). The grade's
own equivalence run (``make GRADE=1250 equivalence-routed``) proves the routed netlist equal to the
patched RTL, as sign-off's ``equiv`` and ``rtl`` do. The comparison at the
pins against release 1.4 and the pin trace against release 1.1 were not run
on the grade, since its function is release 1.4's RTL, which those runs
already cover.

Release 1.6: one base for both clock rates
------------------------------------------

Release 1.6 makes the base layers of release 1.5 the one base of the block
at both clock rates. The same layout (release 1.4's function, every
synchronizer register LVT, all 1,152 spares free) is signed off at 1.25 GHz
and again at 1.125 GHz, and a chip at either rate takes it with the views of
its own rate. No layout was made for this release and the RTL did not
change.

**Reason.** The synchronizers of releases 1.3 and 1.4 are RVT scan flops
(SDFHx1 and SDFLx1, tau 21.5 ps and T0 6.7 ps at SS). At 1.125 GHz their
least MTBF at SS is 0.3 years (the word toggle of lane 3), and the block's
20 stream synchronizers, five in each lane, have 0.08 years together. With
the level synchronizers counted as below, the block has 0.03 years. A
terminal that runs for years cannot ship that, and a threshold voltage is a
base layer, so no metal change can mend it. Releases 1.3 and 1.4 stay
buildable and signed off as they are, with these figures.

**Decision.** Release 1.5's layout becomes the base of both rates. At 1.125
GHz no bound is tighter than at 1.25 GHz: the periods are longer, the
converter window is the mission's 300 ps where the grade met 211 ps, the
beam, strobe, ring and shift budgets are absolute, hold is checked on the
same edge, and the half-cycle, crossing and reset bounds grow with the
period. The runs below show it. The alternative was a new 1.125 GHz layout
with LVT synchronizers. We did not take it, because it adds a third set of
base layers for no function, where one layout signed off at both rates
serves both terminals from one wafer. The cost of the one base is power at
1.125 GHz, which is measured below.

**Clock rate in the flow.** ``RATE`` sets the periods that every timing step
reads, apart from the build folder. ``make GRADE=1250 RATE=1125 ...`` writes
the base's views, clock and lane skew reports and synchronizer report at
1.125 GHz in ``build/grade1250/rate1125``, and the layout's own stages stop
rather than rebuild at a rate other than their build's. Sign-off of the
1.125 GHz rate (``saury_ttd-1250_at_1125``) sets the three periods in both
of its modes and holds ``period_ns`` to at least 0.8888 ns and each rx period
to at least 1.7777 ns, so that a run timed at the 1.25 GHz clocks fails
under that name. Each rate's hand-off SDC is checked for its own periods.

**Bench.** The patched bench takes the ring header slot spacing from the
periods it runs at, as the nearest whole number of core periods to two ring
periods, and stops where that number is more than 1 ps away. 8.0 / 0.888889
is 8.99999887, so an exact test would stop release 1.4's own run. Run
``fifo_flags`` passes at 0.888889 ns (9 cycles) and at 0.8 ns (10 cycles),
and the bench stops at 0.85 ns (``make bench-slots``). That is the one change
to ``eco/bench.patch``.

**Sign-off at both rates.** Both rates are signed off on the same files
(synthesis, DEF and GDS of release 1.5). Runs r42 (``saury_ttd-1250``) and r43
(``saury_ttd-1250_at_1125``) at commit 4c19030 each gave SIGNOFF PASS with 30
checks passed, and the release runs r44 to r46 repeated them in a fresh
clone of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 1.25 GHz (r42)
     - 1.125 GHz (r43)
   * - ``core_clk`` and ``rx_clkN`` periods
     - 0.800 and 1.600 ns
     - 0.8889 and 1.7778 ns
   * - setup at SS, hold at FF, both modes
     - +7.5 ps, +9.8 ps
     - +78.7 ps, +9.8 ps
   * - worst rx port skew against its limit
     - 62.8 ps of 80 ps
     - 62.8 ps of 88.9 ps
   * - power on the workload (typical corner)
     - 72.40 mW (goal 74.8 mW)
     - 68.06 mW (goal 70 mW)
   * - static IR drop, worse rail
     - 0.87% (6.1 mV)
     - 0.79% (5.5 mV)
   * - clock slew at a register
     - 34.5 ps
     - 34.5 ps
   * - latency, throughput, update interval (bench)
     - 19 cycles, 100%, 4,096 cycles
     - 19 cycles, 100%, 4,096 cycles
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Hold, the clock arrivals and the port skew are the same figures at both
rates, since they do not depend on the period. The tree-based figures of the
project's own reports are the same files at both rates (``make
grade-checks``): ``core_clk`` insertion 260.9 ps and skew 56.7 ps at SS with
the SRAM clock pins and the 134 spare flops counted (registers alone 250.1 ps
and 45.9 ps), lane capture skew at most 2.9 ps at SS and 2.5 ps at FF, 10
SLVT cells (0.01%), every logic cell within 16.70 um of a complete spare
cluster, and the shift through all 16 chains. Sign-off holds the port skew to
5% of its clock's period, so 80 ps at 1.25 GHz and 88.9 ps at 1.125 GHz.

**Synchronizer MTBF.** A first stage fails at a rate of T0 f_clock f_change
exp(-t_r / tau), with t_r its second stage's setup slack at SS and tau and T0
those of section The 1.25 GHz grade. The block's rate is the sum over every
synchronizer, and its MTBF must be at least 1,000 years at each rate. The
Gray bits change at rx/2 to rx/8 and the word toggle at the rx rate. A level
has no count, so it enters with a bound: it is a register's output and
changes at most once a cycle of that register's clock. The ring request and
drop flag thus count at 250 MHz, the ack and the core reset into the ring
node and the lanes at the core rate, and the lanes' run flag and rx reset
into the core at the rx rate. The protocols allow far fewer changes (a ring
request needs four ring_clk periods at least), so the bound is loose.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At SS, 100 C (``make grade-synchronizers``)
     - 1.25 GHz
     - 1.125 GHz
     - releases 1.3 and 1.4 at 1.125 GHz
   * - least MTBF of a stream synchronizer
     - 3.9e8 years (word toggle, lane 1)
     - 7.6e11 years (Gray bit 1, lane 3)
     - 0.30 years (word toggle, lane 3)
   * - least MTBF of a level synchronizer
     - 5.7e8 years (run flag, lane 0)
     - 1.1e12 years (run flag, lane 0)
     - 0.085 years (ring request in csr)
   * - the 20 stream synchronizers together
     - 1.0e8 years
     - 1.9e11 years
     - 0.085 years
   * - the block, every synchronizer but the reset releases
     - 6.0e7 years
     - 1.1e11 years
     - 0.028 years
   * - against the target of 1,000 years
     - pass
     - pass
     - fail

The reset synchronizers' first registers (DFFASRHQNx1) are released through
three more stages. Their recovery was swept in SPICE like the data edge
(``make metastability-recovery``: RESETN released against the capturing
edge, D and SETN high), but the cell cannot be characterized from its
output. Its master latch stays metastable just above half supply (0.335 V
in LVT), and the output inverter switches below that level, so QN passes
half supply while the master is still undecided and its delay gives no
exponential. The nominal recovery delay is 72.2 ps (LVT) and 101.6 ps (RVT)
and the balance points lie 23.6 ps and 32.3 ps after the clock edge, in
agreement with the kit's Liberty. A look at the node before the output
inverter gave a slope of about 14 to 15 ps in LVT, which we take as a hint
and not a figure. The releases stay out of the total here. Release 2.1
times them at the master node and adds them (section Release 2.1).

**Power and drop at 1.125 GHz.** Sign-off gives 68.06 mW on the workload at 0.889
ns (run r43), against 66.4 mW for release 1.4 and the goal of 70 mW, which
the review's estimate of 68.1 mW foresaw. Macros take 36.39 mW (27 mW of it
the fixed figure), sequential cells 16.35 mW, combinational cells 10.56 mW,
the clock tree 4.76 mW and leakage 1.96 mW. Most of the 1.7 mW over release
1.4 is combinational (10.56 against 9.2 mW): the 0.8 ns closure left more
cells (72,376 placed against 69,855) and a quarter of them LVT. The static
drop is 0.79% (5.5 mV) on the worse rail, against 0.55% for release 1.4, so a
1.125 GHz top built on the base has 1.21% of the 2% for its own grid and
bumps, 0.24% less than on release 1.4.

**What was not run.** The comparison at the pins and the pin trace were not
run on the base, since its function is release 1.4's RTL, which those runs
cover. The four-state run covers the RTL and the synthesized netlist, not
the routed one. The reset synchronizers' recovery had no MTBF in this
release (see section Release 2.1).

Release 2.0: a compact derivative
---------------------------------

Release 2.0 lays release 1.6's synthesized netlist out again in a smaller
outline: the same function (release 1.4's, ``ID`` 0x5A77_0101), the same
files from synthesis, every synchronizer register LVT, in a core of the same
width and 10.80 um less depth. The die is 228.96 x 108.00 um, 24,727.7 um2,
9.1% less than release 1.6's 27,200 um2. It is signed off at 1.25 GHz and at
1.125 GHz. It is not a drop-in: the outline and the north pins move, while the
south edge is release 1.6's pin for pin. Release 1.6 stays the drop-in product
and rebuilds byte for byte, as do releases 1.3 and 1.4.

**Reason.** The block stands four times on the receive ASIC, and release
1.6's core is mostly air: 54% at the floorplan and 61% routed with the macros
counted, with open rows between the lane columns and in the tracking section.
A cost-reduced terminal wants the same function in less area.

**The outline from the netlist.** Release 1.6's synthesized cells and macros
fill 14,080 um2 at the floorplan (54.75% of its 224.64 x 114.48 um core, from
the floorplan check on the base). The whole depth step of 2.16 um nearest 60%
of that is 48 steps: a core of 224.64 x 103.68 um gives 60.45%, where 47
steps give 61.7% and 49 steps 59.2%. The floorplan check holds the derivative
to 60% within half a point and to its aspect, and fails on the base's
floorplan for its 54.75% (``make compact-floorplan-test``).

**Why the width stays.** The macro row (four lane slots of 27.74 um, then the
tracking section's macros and channels) and the south pin groups follow the
data flow. A narrower core would take all of its width from the tracking
section, the densest part, and at a 211.68 um core it would open a 6.39 um
gap between lane 3's steering table and the beam snapshot, which the spare
and channel scripts count as a channel. With the width kept, the macro row,
its channels and halos, the lane slots and every one of the 94 south pins
stand where they stand in release 1.6. The north edge and its 60 pins move
10.80 um south with the edge, each group keeping its place along it. All of
these come from the same query-based scripts; ``OUTLINE=compact`` sets the die
and core and the settings below, and no coordinate of the base is a constant
in them.

**Regions and densities.** Below the macro row every lane slot and the
tracking section lose 10.80 of their 72.48 um of depth.

- The fit, channelizer and correlator regions are sized together from the
  room that the tracking section has, at one density: 5,445.9 um2 of cells
  in 8,562.9 um2 (63.6%), the fit 4,258.0 um2, the channelizer 3,184.5 um2
  and the correlator 1,120.4 um2 (52.74 x 21.25 um). The correlator's box
  stands under its four RAMs, from the west halo of the first accumulator
  RAM, and the channelizer takes the rest, the gap and the strip under the
  partial-sum and bin RAMs. Sized one after the other, at 0.65 for the fit
  and the channelizer, the correlator would get what is left, which at this
  depth is too little.
- The lane regions keep their density of 0.60 as long as 4 um stay free
  between columns for the beam adder's pair stages, the clock tree's leaf
  buffers and repair. At this depth the gap binds: each lane region is
  23.76 x 59.52 um in its 27.74 um slot, and its density rises instead.
- The spare clusters follow the same grid and reach rules, so their count
  follows the grid: 992 cells in 66 clusters, 1.28% of the standard-cell
  area.

At global placement the region report gives the tracking section 69.5%
against its bar of 80%, and every lane about 68% against 85% (``make
compact-placement-density``, which also fails at a 65% bar for the tracking
section alone).

**What the congestion map and the paths showed.** Each idea was judged at
placement and global route before any detailed routing (runs r47 to r51).

- r47: with the correlator's box sized from the width left to it (26.84 um
  wide), global route overflowed by one M6 track at (137.94, 70.68) um, over
  the beam snapshot. The correlator's tree was one level deep, so the clock
  tree tapped its accumulator RAMs' gates from the root, and the RAMs came
  45 to 67 ps late: ``core_clk`` skew was 84.4 ps at SS, over 80 ps.
- r48: the correlator's box under its RAMs took the skew to 66.8 ps, but the
  gates were still tapped from the root, and M6 still overflowed at
  (137.94, 68.97) um: the register block's cells had moved from (89, 46) um in
  the base to (138, 69) um, into the strip under the partial-sum and bin
  RAMs.
- r49: the strip given to the channelizer moved the overflow to
  (137.94, 74.10) um, where the beam adder, register block and tracking
  control cells filled the channel east of the fourth snapshot RAM.
- r50: soft blockages over the eight channels of the north band during
  global placement, lifted before detailed placement, kept the channels
  clear, and every RAM gate was placed beside its tap's leaf buffer: no
  overflow (0.3% of the die over 100%), +14.5 ps setup and +9.3 ps hold
  after routing, but with every RAM gate at its tap the clock report's
  margin at the lanes' snapshot RAMs fell to -57 ps.
- r51: the gates beside their tap for the correlator's RAMs alone: no
  overflow (tightest area 115%, 0.2% of the die over 100%), +19.5 ps setup
  placed and routed at SS, +9.1 ps hold at FF, no SLVT cell. The ECO stage's
  power recovery had then left ``scan_in[8]`` driving a synchronizer's scan
  input directly, so the ECO stage now puts a buffer beside any input port
  that drives logic, ahead of the hold repair (releases 1.3 and 1.6 have no
  such port and do not change).

The congestion map after global route (``make compact-congestion``) has its
worst layer M3 at 94% and no gcell over 100%.

**Figures at both rates.** Sign-off figures are from runs r52 and r53
(``signoff --record``, commit 06bc863) and the release runs r54 to r56 (commit
ca6c4f4); the project's own reports are from ``make compact-checks`` in run
r54. The base's are from runs r42, r43 and ``make grade-checks``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - base, 1.25 GHz
     - derivative, 1.25 GHz
     - base, 1.125 GHz
     - derivative, 1.125 GHz
   * - die area
     - 27,200 um2
     - 24,727.7 um2
     - 27,200 um2
     - 24,727.7 um2
   * - setup at SS, hold at FF
     - +7.5, +9.8 ps
     - +23.6, +8.9 ps
     - +78.7, +9.8 ps
     - +74.5, +8.9 ps
   * - power on the workload (typical corner)
     - 72.40 mW
     - 72.76 mW (goal 73.1)
     - 68.06 mW
     - 68.38 mW (goal 68.7)
   * - static IR drop, worse rail
     - 0.87%
     - 0.55% (3.9 mV)
     - 0.79%
     - 0.52% (3.6 mV)
   * - wire length
     - 432,093 um
     - 396,265 um
     - 432,093 um
     - 396,265 um
   * - placed cell area
     - 11,170.8 um2
     - 11,218.9 um2
     - 11,170.8 um2
     - 11,218.9 um2
   * - latency, throughput, update interval (bench)
     - 19, 100%, 4,096
     - 19, 100%, 4,096
     - 19, 100%, 4,096
     - 19, 100%, 4,096

The derivative's own reports, which do not depend on the period: ``core_clk`` insertion
272.4 ps and skew 64.3 ps at SS with the SRAM clock pins and the 114 spare
flops counted (registers alone 253.4 ps and 45.3 ps; the base 260.9 and 56.7
ps), lane capture skew at most 2.7 ps at SS and 1.9 ps at FF (the base 2.9
and 2.5 ps), no SLVT cell among 72,558 placed cells (the base 10 of 72,376),
992 spares free with every logic cell within 16.96 um of a complete cluster
(the base 1,152 and 16.70 um), the shift through all 16 chains, and the
routed netlist proved equal to the patched RTL. The region report on the
routed layout gives the lanes 70.1% to 70.8% and the tracking section 72.0%
of 7,134.4 um2 (the base 68.5% to 69.1% and 65.5% of 8,501.0 um2), and the
placed design fills 68% of the core with the macros counted (the base 62%).
The synchronizers' least slack to resolve at SS is 606.1 ps at 1.25 GHz and
695.0 ps at 1.125 GHz, which gives the block an MTBF of 2.3e7 years and
4.5e10 years against 1,000 years (the base 6.0e7 and 1.1e11 years); the
least for one synchronizer is 4.2e7 years (a stream synchronizer) at
1.25 GHz. Every figure of this paragraph is from ``make compact-checks`` in
run r54; the clock, skew, spare and density figures equal run r51's.

**What was not run.** The four-state run was not repeated on the derivative:
it covers the RTL and the synthesized netlist, which are the base's. The
comparison at the pins and the pin trace were not run, since the function is
release 1.4's and the routed netlist is proved equal to the patched RTL. The
congestion map counts each layer's raw tracks, without the routing reserve
or the blockages, so its percentages are a guide to where, not a bar. The
snapshot RAMs are clocked 31 to 51 ps after the earliest register that
launches into them (the steering tables 10 to 20 ps), which the sign-off's
hold timing covers, but which leaves the first snapshot RAM with the least
margin of the clock report.

Release 2.1: timing views compared like for like
------------------------------------------------

Release 2.1 changes no layout. The final DEFs of releases 1.3, 1.4, 1.6 and
2.0 rebuild byte for byte, and the scripts that write the GDS, LEF, netlist,
SPEF and Liberty models did not change. It adds what the top-level owner needs to read the block's timing in
the top's own terms, a check of those constraints, the reset synchronizers'
release in the MTBF, and a release run of ``make signoff`` from start to
end.

**Reason.** Every acceptance trial since release 1.0 had the models read up
to 20 ps more slack than flat timing at ``frame_strobe`` and ``scan_in`` at
SS, and the integration notes asked the top to keep that margin. The trial
did not time both sides under one constraint. Flat timing took the
reference register's late arrival to launch a setup path and its early one
for hold, and the model was given the midpoint, so half the register's
spread appeared on both sides, and the trial's tolerance absorbed it. A
model 15 ps optimistic would have passed. Next, the reset synchronizers had
no recovery MTBF, and release 2.0's release run had been repaired midway.

**Top-level constraints.** Each hand-off folder holds, for each clock rate,
mode and corner, ``saury_ttd_<mode>_<corner>_top.sdc``, written by
``scripts/top_sdc.tcl`` from the folder's netlist and SPEF. It is the
hand-off SDC with every port budget that counts from a reference register
(``at_mean_arrival``: beam, strobe, ring and scan ports, and the converter
lanes in shift mode) moved to the clock port by that clock's latency at the
same register, midway between its early and late arrival at that corner:
an input's delays are the budget plus the latency, an output's the budget
less it, one number for ``-max`` and ``-min``. The converter lanes in
functional mode count from their pins and keep their delays. The reset
bounds and the crossings are those of the hand-off SDC. The file lists each
reference register with its latency, early and late arrival.

The plan took the models to hold the block's OCV on every arc and asked the
top to set the model's derate to 1.0. We measured otherwise on release 1.3's
folder (run r57). The model's check arcs hold the derates. Its
clock-to-output arcs are built from underated delays: with flat timing at a
derate of 1.0 the outputs agree within 1 ps, and with the model's derate at
1.0 against flat timing with the derates, the model reads 21.8 ps more setup
and hold slack at ``beam_valid`` at SS. A cell delay derate does not touch
check arcs, so the top-level SDC keeps the block's derates, which apply to
the model once as written, and the top must set no other derate on it.

**The two checks.** ``make acceptance`` times every port, not every group,
at SS and FF in both modes, three ways: flat under the block SDC, flat
under the top-level SDC, and through the model under the top-level SDC.

- The SDC check compares the two flat sessions. A port timed at its pin
  must gain nothing. A moved input gains its reference register's half
  spread in setup and hold alike. A moved output gains that less the clock
  reconvergence credit of its path under the block SDC: there it is checked
  against the reference register's clock, and the clock path that its
  launching register shares with it is credited, which the top's own
  capture register cannot share. Each difference must be within 1 ps of
  its expected gain.
- The model check compares the model with flat timing, both under the
  top-level SDC. The model may read up to 5 ps more slack (what is left of
  the port wire's shielding, which a pin capacitance cannot hold exactly)
  and up to 10 ps less, and the reset
  ports 5 ps either way. It cannot see an error in the SDC, which moves both
  sessions alike, which is what the first check is for.

In the release run (run r59) every port of every folder and rate is within
0.01 ps of its expected gain. The model check passes on releases 1.3, 1.4
and 1.6, with outputs within 1.9 ps of flat timing and inputs from -5.7 to
+4.4 ps. It fails on release 2.0 at two north inputs, ``ring_in_data[3]``
and ``scan_in[14]``, at SS in both modes and at both rates, where the model
reads 5.23 and 5.14 ps more hold slack than flat timing and 6.01 and 5.71 ps
less setup slack. That is the port wire, which those models held as one
capacitance on the pin, so the driver's delay grew. The models of releases
1.7 and 2.2 write each input pin's capacitance as the SDC's driving cell
sees it through the wire, and pass at every port within 2.61 ps above and
2.80 ps below flat timing (run r78).

``make acceptance-test`` makes six bad copies of a folder and the trial
must fail on each for its own fault alone: a pin moved in the LEF, the
``beam_valid`` clock-to-output tables scaled by 1.2 (the model check fails
at that port only), 4 fF more on ``scan_in[14]`` in the functional SS model
(the model check fails at that port only), 20 ps more ``core_clk`` latency (the SDC check fails at
the 48 ``core_clk`` ports in functional mode at SS only), the lanes moved by
their latency in functional mode (the 64 lane ports only), and the model's
derate set to 1.0 (the model check fails at the 50 outputs only).

**Reset release.** The output of the reset synchronizer's first register
(DFFASRHQNx1) passes half supply while its master latch is still metastable,
so a release is timed at the master latch's storage node instead (net 9 of
the kit's cell netlist, probed at the gate of M8). A release is taken as
the time at which the node settles within 10% of the supply of its rail
(``make metastability-recovery``: RESETN released against the capturing
edge, D and SETN high, at SS, 0.63 V and 100 C). The output can still move
for up to 31.6 ps (LVT) or 50.8 ps (RVT) after the node has settled, on
either side of the balance point, so the window is counted from the nominal
delay less that lag.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 14 24

   * - Cell, 6 to 10 tau
     - tau
     - T0
     - points
     - R squared
     - nominal delay, balance point
   * - DFFASRHQNx1, LVT
     - 15.75 ps
     - 95.8 ps
     - 9
     - 0.99999
     - 72.2 ps, 23.6 ps
   * - DFFASRHQNx1, RVT
     - 26.11 ps
     - 70.0 ps
     - 9
     - 0.99999
     - 101.6 ps, 32.3 ps

Tau moves by under 0.1 ps when the settling band is 5% or 20%, the time step
halved or the tolerance tightened tenfold. A release always follows an
assertion of at least one period of its domain clock, and 12 ns for
``core_rst_n``, which the interface asks to be held for three ring_clk
periods, so one release a period (one each 12 ns for the core reset) bounds the
rate. Real releases come at power-up and at lane restarts, far more rarely.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Block MTBF at SS, 100 C, with the six releases (``make grade-checks``, ``make compact-checks``)
     - base
     - derivative
     - without the releases (base, derivative)
   * - 1.25 GHz
     - 7.0e3 years
     - 7.9e3 years
     - 6.0e7, 2.3e7 years
   * - 1.125 GHz
     - 2.2e6 years
     - 2.5e6 years
     - 1.1e11, 4.5e10 years

The core reset's release sets the block's figure at both rates (665.3 ps of
slack at 1.25 GHz in the base). The release of every lane and of the ring
is above 1e24 years. At the 12 ns bound the block passes at 1.25 GHz by a
factor of seven, and with the window counted from the clock edge, with no
credit for the output's lag, it would fail at 534 years (base) and 599
years (derivative). Releases 1.3 and 1.4, whose first registers are RVT,
fall from 0.028 to 0.0032 years at 1.125 GHz.

**Release run.** ``make signoff`` runs each layout's checks in turn, and a
sign-off runs only when its own layout's checks passed; every sign-off is
let finish, the DEF hashes are compared whatever the runs gave, and the
target fails at the end if any part did. The derivative's final DEF joins
the hash comparison with the sha256 of a build of release 2.0's last commit
in a clean clone (run r57). Three sign-offs run side by side: the whole
process tree of the derivative's run peaks at 13.7 GiB (run r58).

**What was not run.** On release 2.0's folder the bad copies of ``make
acceptance-test`` did not run to their end, since the first needs the timing
to pass. The check arcs and the output arcs of the model were
told apart by their response to a derate, not by reading the model writer's
code. The MTBF's margin at 1.25 GHz rests on the credit for the output lag,
measured over the sweep's offsets and taken as constant beyond them.

Releases 1.7 and 2.2: zero sums never reach a loop
--------------------------------------------------

Releases 1.7 and 2.2 add one rule to release 1.4's function: a lane whose
adjacent-bin sum or derotated sum is zero is weak in that update, at every
``MAG_THRESHOLD`` and for every band (Tracking arithmetic, Threshold).
Release 1.7 is the base at both clock rates and release 2.2 the compact
derivative, each laid out again from the mended RTL by the same scripts,
settings, pins and outline as releases 1.6 and 2.0.

**Reason.** The weak-lane limit is ``MAG_THRESHOLD - 1``, so at a threshold
of 0 a zero derotated sum passed it, and the adjacent-bin sum that gives the
delay was never tested. A lane that is up but silent then measured the zero
vector's angle, d = -18183 (about -17.8 samples), which entered ``mean_d``
and moved the targets of the live lanes by about 1.2 samples at every
update. A band of one bin has no adjacent pair, so every lane measured that
angle, and every delay state ran to ``REF_DELAY << 8``.

**RTL.** ``eco/zero_vector.patch`` applies to release 1.4's patched RTL
(``make mend-src`` writes the copy in ``build/mend/src``). The fit flags a
CORDIC output x of 0. For a derotated sum the flag clears the lane's
over-threshold bit, and for an adjacent-bin sum it loads a new register a
lane, ``delay_zero``, which clears ``active``. Vectoring gives x = 0 only
for a zero input. The quarter turn leaves x >= 0, and x > 0 or y /= 0 for a
nonzero input. Each step then adds ``y >>> i`` to x when y >= 0 and
subtracts it when y < 0, which never lowers x, and step 0 makes x positive
when y is nonzero. Normalized inputs stay under 2\ :sup:`19`, so x stays
under 1.65 * 1.42 * 2\ :sup:`19`, inside its 22 bits.

**Layouts.** The mend needs four registers and a zero test on the CORDIC
output. A metal-only change on the spares of releases 1.6 and 2.0 was the
alternative, and we did not take it. Both layouts would need an edit list
mapped by hand onto their own spares, and the top level has not yet taken
either set of base layers. A new run from the committed scripts keeps every
result buildable by ``make``, and both layouts met timing at both rates with
no SLVT cell. ``ID`` stays 0x5A77_0101, because it names the function level
and the register map and not the mask set (*Saury-TTD interface*, section
The 1.25 GHz grade).

**Releases 1.3 and 1.4** keep the fault and are withdrawn from
integration. Releases 1.7 and 2.2 replace them, and no view of release 1.3
or 1.4 goes to a top. A ``MAG_THRESHOLD`` above 0 and a band of two bins or more do not
make them safe, since a lane whose every second bin in the band is zero
still gives a zero adjacent-bin sum at any threshold. Their layouts stay
only as the frozen design (release 1.3) and its metal-only change (release
1.4), which ``make`` rebuilds and ``make signoff`` signs off, because
release 1.7's sign-off holds its die, pins, pin order and outline against
release 1.3's routed layout. Release 1.3's testbench has no test of the
fault, and its sign-off passes. Release 1.4's patched bench does (run
``fifo_flags`` expects ``lane_tracked`` 0001 with lanes 1 to 3 quiet at a
threshold of 0), so its sign-off lists that run and the checks that need it
in ``tb/pending`` and stays open.

**Tests.** The patched bench's run ``fifo_flags`` passes on the mended RTL
and fails on release 1.4's. The fit's unit testbench (``tb/fit_tb.sv``,
``make fit-bench``) runs normal tracking, a one-bin band, a silent lane at a
threshold of 0 against a reference run with that lane down, a zero
adjacent-bin sum alone and a zero derotated sum alone. On release 1.4's RTL
(``make fit-bench-test``) it must fail on exactly the checks of the four
zero cases. The reference model counts both zero sums as weak, and two model
tests (a silent lane at a threshold of 0, a one-bin band) fail on the model
without the rule.

Targets and how they are measured
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - setup and hold in both modes at SS and FF, with extracted parasitics
       and 5% OCV, port budgets, slew, capacitance and fanout
     - ``signoff``
   * - placement, routing, power grid, static IR drop at most 2% per rail,
       DRC and LVS
     - ``signoff``
   * - throughput of one beam sample every cycle and a steering update every
       4,096 cycles
     - testbench figures ``beam_rate_pct`` and ``update_interval_cycles``
       from the workload run
   * - latency of at most 21 cycles plus the integer delay
     - testbench figure ``latency_cycles``
   * - ``core_clk`` insertion at most 350 ps and skew at most 80 ps at SS,
       the SRAM clock pins counted
     - the project's clock report script, after each clock tree
   * - power on the workload at most 70 mW at the typical corner (from
       release 1.2)
     - ``signoff`` power, with ``make ram-access`` for each RAM's edges
   * - outputs at every pin as in release 1.1, die, pins, macro places and
       power grid as in release 1.0
     - ``make pin-trace`` and ``make check-release-outline``
   * - lane capture skew at most 60 ps for each lane at SS and FF
     - the project's lane capture skew report
   * - SLVT at most 25% of cells
     - the project's cell count script
   * - 54% starting utilization, pin sides, keep-outs, macro orientation,
       scan chains, routing layers
     - the project's floorplan check on the placed design
   * - size of about 50,000 cells
     - placed standard cells without fill, tap or decap, from ``signoff``
   * - spares of about 1.3% of the standard-cell area, every logic cell
       outside the channels within 20 um of a complete cluster, one small
       cluster at the north end of each channel, none in a capture strip or
       the beam adder's output guide, spare flops by domain (from release
       1.3)
     - the project's spare report on the routed design
   * - hold buffers at the macro inputs and wire in the channels between
       macros no worse than release 1.2's (from release 1.3)
     - ``scripts/macro_channels.py`` on the routed design against release
       1.2's layout rebuilt from its commit
   * - a metal-only variant changes wires and vias only and meets every
       target above (from release 1.3)
     - ``signoff`` with ``signoff/saury_ttd_metal.toml`` (frozen base
       layers, pins, pin order and outline), the clock and lane skew reports
       on the variant
   * - release 1.4: ``STATUS.lane_tracked`` and ``ID`` 0x5A77_0101 in metal
       alone, with 0 cells added, removed, resized or moved and every target
       above met on the variant; at the pins the outputs of release 1.3 but
       for ring answers to ``STATUS`` bits 21:18 and ``ID`` bit 0
     - ``signoff`` with ``signoff/saury_ttd_lane_tracked.toml`` (the patched
       RTL and bench, frozen base layers, pins, pin order and outline),
       ``make change-pin-compare``, ``make change-xcheck``, ``make
       change-scan-sim`` and the clock and lane skew reports on the variant
   * - release 1.5: release 1.4's function at ``core_clk`` 0.800 ns and
       ``rx_clkN`` 1.600 ns on release 1.3's pins, pin order and outline, at
       most 74.8 mW on the workload, every target above met, and every
       synchronizer's MTBF at SS given
     - ``signoff`` with ``signoff/saury_ttd_1250.toml`` (goals on the periods
       and the power, frozen pins, pin order and outline), ``make
       grade-checks`` (the layout reports, scan, four-state runs, outline,
       equivalence, synchronizer slack and MTBF, abstract against release
       1.3's)
   * - release 1.6: release 1.5's layout signed off at 1.25 GHz and at
       1.125 GHz with the release bars, at most 70 mW on the workload at
       1.125 GHz, and an MTBF of at least 1,000 years for the block's
       synchronizers together at each rate
     - ``signoff`` with ``signoff/saury_ttd_1250.toml`` and
       ``signoff/saury_ttd_1250_at_1125.toml`` (goals on the periods, so a run
       at the wrong rate fails), ``make grade-checks`` at both rates
       (``scripts/mtbf.py``, ``scripts/sdc_periods.py``), ``make
       grade-acceptance`` on each rate's views
   * - release 2.0: release 1.6's netlist in a die of 228.96 x 108.00 um
       (at most 24,800 um2, 60% at the floorplan within half a point),
       release 1.6's south pins, pin order and ports, the tracking section
       at most 80% at global placement, signed off at 1.25 GHz and at
       1.125 GHz with at most 73.1 mW and 68.7 mW, and every target above
       met at each rate
     - ``signoff`` with ``signoff/saury_ttd_compact.toml`` and
       ``signoff/saury_ttd_compact_at_1125.toml`` (goals on the periods, die
       and power, frozen ports and pin order), ``make compact-checks``
       (floorplan, placement density, layout reports, scan, equivalence,
       MTBF at both rates, abstract against release 1.6's), ``make
       compact-acceptance``
   * - release 2.1: for every hand-off folder and rate, constraints in the
       top's terms whose flat timing differs from the block SDC's by the
       expected gain within 1 ps at every port, models within 5 ps above
       and 10 ps below flat timing under them, the reset releases in the
       block's MTBF, and a release run of ``make signoff`` from start to end
     - ``make acceptance-all`` (the SDC check, the model check and five bad
       copies on each folder and rate), ``make grade-checks`` and ``make
       compact-checks`` (``scripts/mtbf.py`` with the recovery summary),
       ``make signoff`` and ``make release-defs``

A target that is not met yet stands in ``tb/pending`` with its figure.

Verification
------------

The testbench drives the block at its pins and checks only what the pins and
the registers show, so the same runs serve the RTL, the synthesized and routed
netlists and the mutated RTL of the sign-off's mutant check. A reference of
the sample path inside the testbench predicts every beam sample from the
applied steering words. Each run starts from a core reset and judges nothing
before the reset has acted, so it passes from any start state of the
registers without reset. Every run passes in Verilator and in the four-state
simulator and ends on the same cycle in both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``workload``
     - all four lanes with a steered source, tracking and strobes; the beam
       sample by sample, the throughput, latency and update interval figures
   * - ``latency``
     - an impulse in each lane at each integer delay; the latency to the pin
   * - ``reset_core``
     - core resets with strobes and ring requests during and near the reset;
       reset values, the reset word, the first commit timed to the cycle.
       Then, from a new bring-up, core resets that cut ring accesses, at the
       table write, in a capture and in a lane release, with an access in the
       first cycle after each
   * - ``reset_rx``
     - an rx reset of each lane alone and of two lanes; the lane's zeros, its
       first word and latency after release, its word held in two commits and
       moving again in the third. Then, from a new bring-up, rx resets of
       every lane at the table write, in a capture and in a release, and ring
       resets at the table write and in a capture
   * - ``reset_ring``
     - ring resets in a frame, before and after the core takes an access and
       in a response; lost and completed accesses, forwarding afterwards
   * - ``strobe_phase``
     - strobes at every phase of the update and in bursts across the table
       write; the four lanes apply one update, the previous entry keeps its
       words, void and restarted updates
   * - ``swap``
     - steering swaps across an integer delay boundary; the beam against the
       reference sample by sample
   * - ``track``
     - tracking of steered sources, one lane at each end of its range; the
       mean delay at ``REF_DELAY`` after every update
   * - ``ring_csr``
     - every register and table entry, error responses, ``ring_drop``,
       snapshots and loop-state loads during fit writes and strobes
   * - ``phase_sweep``
     - rx phases within a few picoseconds of a core edge, rx resets repeated;
       one latency per phase, forced ``RX_PHASE`` kept
   * - ``fifo_flags``
     - a stopped and a fast rx clock, a lane in reset with its clock stopped,
       a core reset; the sticky FIFO flags and the realigned latency
   * - ``track_exact``
     - model-generated lanes; snapshots and committed words bit for bit
       against the reference model

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

Each reset is asserted alone while traffic is in flight, and an access is
made in the first cycle of the domain after the reset ends. The tables give
the run and the check for each case. A check is named by the message that the
testbench prints when it fails.

.. list-table:: ``core_rst_n``
   :header-rows: 1
   :widths: 24 18 58

   * - In flight
     - Run
     - Check
   * - sample stream
     - ``reset_core``, ``fifo_flags``
     - the beam before and after the reset against the reference,
       ``beam_valid`` low in the reset, each lane's latency after the release
       equal to the latency before
   * - ring access waiting for its answer
     - ``reset_core``
     - a read of ``ID`` and a write of ``MAG_THRESHOLD`` cut by a reset at 60
       offsets, from the last byte of the request to past its response: the
       answer is the normal response or an error with data 0, a write took
       effect or not, ``ring_drop`` stays 0. A steering-table read that a
       strobe in every cycle keeps off the table port is answered with an
       error.
   * - steering-table write
     - ``reset_core``
     - resets two cycles before to two cycles after the write edge:
       ``COMMIT_INDEX``, ``UPDATE_COUNT`` and ``VOID_COUNT`` read 0, the table
       is not valid, the next commit writes entry 1 with the reset state and
       reaches the beam on its cycle
   * - snapshot capture
     - ``reset_core``
     - the first capture after the reset starts 31 cycles after it ends
       (snapshot words against the testbench's record), that update commits
       and ``VOID_COUNT`` stays 0
   * - FIFO release
     - ``reset_core``
     - a reset while lanes 1 to 3 release on a forced slot: the beam from the
       reset words, ``RX_PHASE`` cleared, each lane's latency equal to the
       latency before
   * - first cycle after
     - ``reset_core``
     - a ring request whose header arrives in the first ring cycle after the
       reset ends is answered normally (``ID``, ``MAG_THRESHOLD``, a table
       entry), a strobe sampled at the first edge loads the reset word and
       restarts the schedule, each lane releases without force

.. list-table:: ``rx_rst_n0`` to ``rx_rst_n3``
   :header-rows: 1
   :widths: 24 18 58

   * - In flight
     - Run
     - Check
   * - sample stream
     - ``reset_rx``
     - every lane: zeros from the cut-off sample, the other lanes unchanged,
       ``lane_down`` and the sticky fault bit, ``beam_valid`` high throughout
   * - ring access waiting for its answer
     - ``reset_rx``
     - ``STATUS`` reads made while the lane is in reset are answered normally.
       The rx domain has no path into the ring, so there is nothing to cut.
   * - steering-table write
     - ``reset_rx``
     - lanes 1 and 2 reset within two cycles of the write: the commit is made,
       the lane's word is held in the next commit
   * - snapshot capture
     - ``reset_rx``
     - lanes 2 and 0 reset in a capture: the update is not void, the lane's
       word is held
   * - FIFO release
     - ``reset_rx``
     - lanes 3 and 1 reset again while they release: the lane comes back at
       its old latency, its word is held one update longer
   * - first cycle after
     - ``reset_rx``, ``phase_sweep``
     - the first word written is the one captured at rx edge 4 or 5 after the
       release, the latency equals the latency before for the same phase,
       ``lane_down`` falls, the word is held in two commits and moves in the
       third

.. list-table:: ``ring_rst_n``
   :header-rows: 1
   :widths: 24 18 58

   * - In flight
     - Run
     - Check
   * - sample stream
     - ``reset_ring``, ``reset_rx``
     - the beam against the reference across every ring reset
   * - ring access waiting for its answer
     - ``reset_ring``
     - a reset in a request frame, on its last byte (the core never sees the
       access), two ring cycles later (the write lands and no response
       leaves) and in a response (nothing more is sent)
   * - steering-table write
     - ``reset_rx``
     - the commit is made and ``COMMIT_INDEX`` reads it in the first request
       after the reset
   * - snapshot capture
     - ``reset_rx``
     - the update commits, ``ID`` reads normally after the reset
   * - FIFO release
     - none
     - The release runs on ``rx_clkN`` and ``core_clk`` and the ring node has
       no path into it. No run resets the ring during a release.
   * - first cycle after
     - ``reset_ring``, ``reset_rx``
     - a request whose header arrives in the first ring cycle after the reset
       ends is served

What the runs leave out:

- No run resets the ring node during a lane's FIFO release.
- ``ring_csr`` reads every steering-table entry during fit writes and strobes
  but checks only that each read is answered. The entries' words are checked
  in ``strobe_phase``, ``reset_core`` and ``track_exact``.
- The rx resets in a capture and at the table write hold several lanes within
  a few updates. A lane that is held alone with the others active is checked
  in ``reset_rx``'s first part, where its word stays for two commits and
  moves at the third.
- The core reset sweep over a waiting ring access holds the reset until the
  response is complete, so at early offsets the reset lasts about 40 ns. The
  minimum of 12 ns is used where the response has already left.
- Verilator and the four-state simulator draw different random stimulus from
  the same seed, so the two runs of a test do not apply the same traffic.
  Every check passes in both, but neither repeats the other.

The testbench is held as it was in release 1.1 from release 1.2 on, so that
the outputs at every pin can be compared across the RAM clock gating. These
weaknesses therefore stay, and the README lists them as open.

Mutants that no run can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check draws single-bit changes from the RTL and
counts one as caught when a testbench run fails or hangs on it. Its proof
replaces a mutant that changes no output from a start of zeros, within about
a minute. The survivors below were not replaced, because the proof did not
finish or the equivalent start is not all zeros. For each we give the reason
that no output of the block can change, so no run can catch it. None of them
was removed by changing the design or the draw. Mutant 109 of the draw of
release 1.0 (a write of lane 1's table on the strobe's address) survived
release 1.0 and was caught from release 1.1 on by ``strobe_phase``, which
reads the previous entry after every commit under a strobe burst.

The draw follows the RTL, so the RAM gates of release 1.2 changed some of its
mutants (sign-off run r23). Number 19 is now the gated write clock of
``u_acc_ram0`` inverted at the macro pin. That clock rises in the middle of
the cycle after the write, with the next cycle's enable, address and data, so
writes are lost or misplaced and ``track_exact`` catches it. Number 12 is new
among the survivors. The rows below give the survivors of run r23, and the
row of number 19 gives the argument for release 1.1's RTL, where the write
clock was not gated.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Draw
     - Change
     - Why no output changes
   * - 12
     - ``u_tracker.u_channelizer``: bit 1 of ``stream`` stuck at 0 in the
       comparison ``stream == 4`` that selects the beam snapshot
     - The comparison then also holds for ``stream`` = 6. The register has
       no reset, but it is loaded with 4 by every start, the same start that
       sets ``reading``, and then counts 4, 0, 1, 2, 3, 4 and so on, so it
       is never 6 while ``reading`` is 1, and ``snap_re`` is the AND of the
       two. Before the first start, when ``stream`` may hold any value,
       ``reading`` is 0 from the core reset. The proof from zeros did not
       finish within its time.
   * - 14
     - ``u_lane2.u_weight_mul``: bit 3 of ``fill_count + 1`` inverted
     - The count only decides when ``out_valid`` rises, at ``FILL - 1`` = 16
       with 3 taps, and it stops once ``out_valid`` is 1. From its reset value
       the mutated count runs 0, 9, 2, 11, 4, 13, 6, 15, 24, 17, 26, 19, 28,
       21, 30, 23, 16, so it reaches 16 after 16 steps, as the true count
       does. The count itself reaches no output. At 4 taps the two would part
       (17 is not reached on step 17), but the block is built with 3.
   * - 19 (release 1.1)
     - ``u_tracker.u_correlator.u_acc_ram0``: write clock inverted
     - The register file then writes on the falling edge inside the cycle in
       which the write is issued, with the same address, data and enable,
       which stand from the rising edge. That is half a cycle before the true
       write. Only a read issued in the same cycle for the same address would
       see the difference, and the design never issues one (see Tracking
       schedule). The wrapper's assertion checks this in every run.
   * - 91
     - ``u_tracker.u_fit``: ``word_picked`` stuck at 1 as the enable of
       ``word_start``, ``word_send_lane`` and ``word_phase``
     - ``word_picked`` is ``word_request`` one cycle later, and the registers
       it enables copy ``word_gain``, ``word_picked_lane`` and
       ``word_picked_phase``, which load only under ``word_request``. So their
       sources change only on the edge that also raises ``word_picked``, and
       loading them in every cycle gives the same values. The CORDIC takes
       them only with ``word_send``, one cycle after ``word_picked``.
   * - 99
     - ``u_csr``: ``ack`` not cleared by the core reset
     - ``ack`` can be 1 at the reset only while the node's ``req`` is 1, and
       the reset clears ``held`` and ``access``, so ``ack`` can stay but not
       rise. The node sees ``ack`` and the core reset through synchronizers of
       the same depth, and the reset is asserted at once, so a kept ``ack`` is
       seen, if at all, together with the reset. The node then answers with an
       error and data 0, as it does when ``ack`` is cleared, lowers ``req``,
       and the kept ``ack`` falls two core edges later while the node is still
       sending its response. Only a core reset too short for the node to see,
       which the interface does not allow, would show it. ``reset_core``
       was run on this mutant with the reset at 60 offsets across a read and a
       write and gave the same responses.
   * - 103
     - ``u_lane3.u_rx_fifo.u_sync_toggle``: first stage inverted
     - The falling-edge sighting of the word toggle is used only as
       ``flip_fall``, the exclusive OR of ``toggle_fall`` and its value one
       rising edge earlier. The inversion inverts both, so ``flip_fall``, the
       forced-edge release and ``RX_PHASE`` are unchanged. Neither flop has a
       reset. The equivalent start has both flops at 1, which is why the
       proof from zeros did not replace it.

RTL freeze
----------

The RTL is frozen at commit 39850e7, the last change that the sign-off
runs called for (the reset synchronizer's test-mode OR). From there on the
testbench reaches 100% of the RTL's lines and 99.8% of its branches, and CI
holds it to 90% of both. A later RTL change needs a reason from a report, a
review or a failing test, and gets the review that the plan got.

The runs added for release 1.1 (resets in mid-traffic, the previous table
entry under strobe bursts, the lane hold ending at the third commit) found
no fault in the RTL, so it is unchanged and the layout of release 1.0 is kept.
They found two statements of this document that did not match the design,
and both were corrected here: the fit takes 12B + 96 cycles, not 12B + 88
(``reset_core`` measured its table write at sched 3639), and a lane is held in
the two fits after its release, which the earlier wording left open.

Release 1.2 changes the RTL after the freeze, for a reason from a report:
the power report of the signed-off layout (sign-off runs r17 to r22) gave
99.5 mW on the workload at the typical corner, 69.0 mW of it in the 15
macros, and about 40 mW of those were the macros' clock pins, which were
clocked whether the RAM was accessed or not. Every RAM wrapper now gates its
own macro clock with its access enable (see Clock trees), and the change got
the review that the plan got (design review, section Release 1.2). The
changed files are:

- ``rtl/sram_256x32.sv`` and ``rtl/tpram_64x64.sv``, which hold the gates;
- ``rtl/steer_table.sv``, ``rtl/snapshot.sv``, ``rtl/channelizer.sv``,
  ``rtl/correlator.sv``, ``rtl/tracker.sv`` and ``rtl/saury_ttd.sv``, which
  carry the core reset and the scan enable to the wrappers.

The testbench is that of release 1.1 and did not change. All twelve runs
pass and end on the same cycle as before, and ``make pin-trace`` finds every
change of every output port in all twelve runs identical to release 1.1's
RTL. The block was laid out again from this RTL on the frozen outline, with
the die, pins, macro places and power grid of release 1.0, which
``make check-release-outline`` compares.

Release 1.4 changes function in metal alone (see STATUS.lane_tracked in
metal alone), and ``rtl/`` stays as it was frozen for release 1.2, so that
make rebuilds release 1.3's layout, on which the change is made. The RTL
change is the patch ``eco/rtl.patch`` on a copy: the fit, the tracker, the
top and csr. The locked testbench does not change either. Its copy with the
field and the new ``ID`` is ``eco/bench.patch``, and a second copy whose only
change is the expected ``ID`` is ``eco/pin_bench.patch``.
