Saury-TTD interface
===================

The block has three kinds of interface. The converter lanes bring DDR samples
on forwarded clocks, the modem takes the beam and gives the frame
strobe on ``core_clk``, and software reaches the registers over a
daisy-chained byte ring on ``ring_clk``. Sample formats, the arithmetic and
the tracking behaviour are in *Saury-TTD specification*. This document gives
what can be seen at the ports and registers.

Ports
-----

Only the converter lanes in functional mode are timed at their pins. The
beam, strobe, ring and scan budgets, and the converter budgets in shift mode,
count from the mean clock arrival at the block's port registers, taken at the
reference register that the block SDC names. At the pins each of those
outputs is therefore valid, and each input must be held, later than the
budget gives by that clock's latency inside the block. *Saury-TTD integration
notes*, section Top-level constraints, give that latency for each clock. In
shift mode all clock pins run at 10 ns and each data port has 2.0 ns of input
or output delay on its clock.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 13 20 10 28

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 0.888889 ns period
     - north, centre
     - core clock from the terminal PLL
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - one ``core_clk`` period to the synchronizer
     - north
     - core reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - 1.777778 ns period
     - south, in the middle of lane N
     - clock forwarded by converter lane N
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - one ``rx_clkN`` period to the synchronizer
     - north
     - reset of the capture and FIFO write side of lane N, active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 16
     - ``rx_clkN``, both edges
     - valid 300 ps before and after each edge
     - south, lane N
     - I in [15:8], Q in [7:0], even sample around the rising edge, odd
       sample around the falling edge
   * - ``beam_data``
     - out
     - 24
     - ``core_clk``, rising
     - 400 ps output delay
     - south, east end
     - beam sample, I in [23:12], Q in [11:0], from the output register
   * - ``beam_valid``
     - out
     - 1
     - ``core_clk``, rising
     - 400 ps output delay
     - south, east end
     - ``beam_data`` holds a beam sample
   * - ``frame_strobe``
     - in
     - 1
     - ``core_clk``, rising
     - 400 ps input delay
     - south, east end
     - each cycle in which it is 1 is one strobe
   * - ``ring_clk``
     - in
     - 1
     -
     - 4.0 ns period
     - north, west half
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - one ``ring_clk`` period to the synchronizer
     - north
     - ring node reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``, rising
     - 1.8 ns input delay
     - north, west half
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``, rising
     - 1.8 ns input delay
     - north, west half
     - 1 with the first byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``, rising
     - 1.8 ns output delay
     - north, west half
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``, rising
     - 1.8 ns output delay
     - north, west half
     - 1 with the first byte of a frame
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     -
     - north
     - scan shift, 1 in shift mode and 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static in each mode
     -
     - north
     - test mode, 1 in shift mode and 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clock of chain k
     - 2.0 ns input delay in shift mode
     - north, east half
     - input of scan chain k
   * - ``scan_out``
     - out
     - 16
     - clock of chain k
     - 2.0 ns output delay in shift mode
     - north, east half
     - output of scan chain k

``beam_valid`` is 0 while the core is in reset. It rises on the
(``FARROW_TAPS`` + 17)th rising edge of ``core_clk`` that sees the core domain
reset released, the 20th at 3 taps, when the lane pipelines hold only data
written since the reset. It then stays 1 in each cycle until the next core
reset, even while every lane is down. A lane that is down or not yet released
adds zeros to the beam.

``frame_strobe`` is sampled at the pin register. A strobe sampled at edge k
reads the steering tables at edge k + 1, with ``commit_index`` as it is in
that cycle, and loads the steering registers at edge k + 2. The first beam
sample computed with the new words enters the output register at edge
k + 14. Strobes in consecutive cycles are legal, and each starts one table
read. The strobe is ignored while the core is in reset.

Reset pins
----------

A reset pin must stay asserted for at least one period of its domain clock.
``core_rst_n`` must stay asserted for at least 12 ns (three ``ring_clk``
periods), so that the ring node sees every core reset through its
synchronizer. The domain reset ends four rising edges of the domain clock
after the pin is released. With the pin released between edges k and k + 1,
the logic of the domain is held at edge k + 4 and runs from edge k + 5 on. A
release within the setup window of the first synchronizer stage can add one
edge.

``rx_clkN`` must run while ``core_rst_n`` or ``rx_rst_nN`` is asserted,
because the FIFO write side of lane N stops only on its own clock edges. A
lane whose clock is stopped through a whole core reset stays down afterwards
until ``rx_rst_nN`` is pulsed with the clock running. A lane in rx reset is
marked down, feeds zeros and raises no further FIFO flag whether or not its
clock runs, because the read side stops on its own synchronizer of the lane
reset. A lane whose clock stops outside a reset is not marked down, goes on
reading its stored words and raises its FIFO flags.

DDR timing at the pins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``rx_clkN`` frequency and period
     - 562.5 MHz, 1.777778 ns
   * - half period
     - 888.9 ps
   * - data valid before each edge, at the pin
     - 300 ps
   * - data valid after each edge, at the pin
     - 300 ps
   * - input delay against each edge (minimum / maximum)
     - 0.300 ns / 0.589 ns
   * - setup and hold uncertainty on ``rx_clkN``
     - 40 ps and 8 ps
   * - lane capture skew at SS and FF
     - at most 60 ps

The sample around the rising edge is the earlier (even) one and the sample
around the falling edge the later (odd) one. The capture forms the word
``{odd[15:0], even[15:0]}`` at the next rising edge. The lane capture skew is
the spread, over the 16 bits of a lane and both edges, of the data pin-to-D
delay less the clock pin-to-CK delay.

The 1.25 GHz grade
------------------

Release 1.5 is a speed grade of the block with release 1.4's function,
registers, pins and outline. Only the clocks and the DDR window at the pins
differ, as below. Every other figure of this document holds for both grades.
One set of base layers serves both clock rates: release 1.5's in release
1.6, and release 1.7's, laid out again with the fit's zero-correlation rule
(see Tracked lanes). A 1.125 GHz chip takes them with views timed at
1.125 GHz.

``ID`` names the function level and the register map, not the clock plan or
the mask set. It reads 0x5A77_0101 on release 1.4's layers (RVT
synchronizers), on release 1.6's (LVT synchronizers) and on the layers of
releases 1.7 and 2.2. Only releases 1.7 and 2.2 count a lane whose
correlation is zero as weak, so software that sets ``MAG_THRESHOLD`` to 0 or
a band of one bin tells them from the earlier layers by the chip's own
revision identifier. A later metal change that adds function raises
``metal_revision`` on every set of base layers that takes it. Test and
software tell the mask sets apart by the chip's own revision identifier,
which the top level raises with each new set of base layers, and the clock
rates by the chip's own clock plan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 1.125 GHz (releases 1.3, 1.4; release 1.6's base)
     - 1.25 GHz (release 1.5; release 1.6's base)
   * - ``core_clk``
     - 1.125 GHz, 0.888889 ns
     - 1.25 GHz, 0.800 ns
   * - ``rx_clkN``
     - 562.5 MHz, 1.777778 ns
     - 625 MHz, 1.600 ns
   * - ``ring_clk``
     - 250 MHz, 4.0 ns
     - 250 MHz, 4.0 ns
   * - every clock in scan shift
     - 100 MHz
     - 100 MHz
   * - data valid before and after each ``rx_clkN`` edge, at the pin
     - 300 ps, 300 ps
     - 211.1 ps, 300 ps
   * - input delay against each edge (minimum / maximum)
     - 0.300 ns / 0.589 ns
     - 0.300 ns / 0.589 ns

The grade keeps the converter budget of the 1.125 GHz grade in absolute
terms. At 625 MHz the converter's own window, 300 ps either side of each
edge, would allow up to 500 ps of input delay. The grade is built to 588.9
ps, so it samples correctly with data valid only 211.1 ps before each edge,
which the converter exceeds. The beam, strobe and ring budgets are the same
on both grades.

Register ring
-------------

The ring carries one byte per ``ring_clk`` cycle. A frame is seven bytes in
consecutive cycles, and ``ring_in_frame`` is 1 with the first byte only.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header, with ``type`` in bits 7:6 and ``hop`` in bits 5:0
   * - 1
     - address bits 15:8
   * - 2
     - address bits 7:0
   * - 3
     - data bits 31:24
   * - 4
     - data bits 23:16
   * - 5
     - data bits 15:8
   * - 6
     - data bits 7:0

.. list-table::
   :header-rows: 1

   * - ``type``
     - Frame
     - Data bytes
   * - 00
     - read request
     - ignored
   * - 01
     - write request
     - value to write
   * - 10
     - response, OK
     - value read, or value written
   * - 11
     - response, error
     - 0

The ring master numbers the nodes by ``hop``. It keeps one request in flight
on the ring. A frame always takes its header and the six bytes after it, and
``ring_in_frame`` is looked at only between frames, so a 1 inside a frame is
ignored. The node is busy from the last byte of its own request until the
last byte of its response has been sent. A header that arrives in the ring
cycle in which the last byte of the response is on ``ring_out_data`` is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Arriving header
     - Node
     - Action
   * - request with ``hop`` not 0
     - idle
     - forwarded, one cycle later, with ``hop`` - 1
   * - request with ``hop`` = 0
     - idle
     - absorbed, so ``ring_out_frame`` stays 0 for its seven bytes. The access
       is made in ``core_clk``, and the response (``hop`` 0, the same address)
       is sent as soon as it is ready.
   * - response
     - idle
     - forwarded unchanged, one cycle later
   * - any
     - busy
     - dropped with its frame, and ``STATUS.ring_drop`` is set
   * - none, and no frame to forward or send
     - any
     - ``ring_out_frame`` and ``ring_out_data`` are 0

The response to an access is an error (type 11, data 0) in the cases below.
The access then changes nothing, except that a request caught by a core
reset may have taken effect (see Core reset alone).

- the node sees the core in reset,
- the address is not mapped (0x000A to 0x000F, 0x0024 to 0x0FFF, 0x1400 to
  0x1FFF and 0x2500 to 0xFFFF),
- a read-only register, a table entry or a snapshot word is written,
- a snapshot is read while ``CTRL.freeze`` is 0.

An OK response to a write carries the 32-bit value as written, unlisted bits
included. Each absorbed request gets exactly one response unless the ring
node is reset before it is sent, and no access is made that the ring did not
request.

The response header of a register read or write leaves the node 10 or 11 ring
cycles after the edge that samples the request header. This covers the
request bytes, two synchronizer stages each way and three core cycles of
access. An error response leaves in the same way, except that a request
whose last byte arrives while the node sees the core in reset is answered 7
ring cycles after the edge that samples its header. A table read takes three
core cycles more and waits while strobes or the fit write hold the table RAM.
A snapshot read takes about as long and waits while the channelizer reads the
same RAM, at most 128 core cycles (about 29 ring cycles).

Registers
---------

Registers are 32 bits wide at word addresses in a 16-bit address space.
Unlisted bits read 0 and ignore writes. N is the lane, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 17 22 20 17 24

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x5A77_0101
     - block identifier and metal revision
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x0000_0001
     - tracking control
   * - 0x0002
     - ``STATUS``
     - RO
     - bits 21:17 and 15:4 are 0 after a core reset, bit 16 after a ring
       reset
     - lane, tracking and ring status
   * - 0x0003
     - ``REF_DELAY``
     - RW
     - 0x0000_0600
     - mean delay of the four loops
   * - 0x0004
     - ``PASSBAND``
     - RW
     - 0x0000_0F30
     - bins used by the fit
   * - 0x0005
     - ``MAG_THRESHOLD``
     - RW
     - 0x0000_0100
     - correlation magnitude below which a lane holds
   * - 0x0006
     - ``LOOP_SHIFT``
     - RW
     - 0x0000_0202
     - loop gains
   * - 0x0007
     - ``VOID_COUNT``
     - RO
     - 0
     - voided updates
   * - 0x0008
     - ``UPDATE_COUNT``
     - RO
     - 0
     - committed updates
   * - 0x0009
     - ``COMMIT_INDEX``
     - RO
     - 0
     - table entry of the last commit
   * - 0x0010 + 4N
     - ``LANE_DELAY_STATE`` N
     - RW
     - 0x0006_0000
     - delay loop state
   * - 0x0011 + 4N
     - ``LANE_PHASE_STATE`` N
     - RW
     - 0
     - phase loop state
   * - 0x0012 + 4N
     - ``LANE_GAIN`` N
     - RW
     - 0x0000_0100
     - gain of the lane weight
   * - 0x0013 + 4N
     - ``LANE_APPLIED`` N
     - RO
     - 0x6004_0000
     - steering word the lane applies now
   * - 0x0020 + N
     - ``RX_PHASE`` N
     - RW
     - 0
     - crossing edge and slot
   * - 0x1000 + 0x100 N + e
     - ``TABLE`` N, entry e
     - RO
     - none
     - steering history of lane N, e = 0 to 255
   * - 0x2000 + 0x100 S + w
     - ``SNAPSHOT`` S, word w
     - RO while frozen
     - none
     - snapshot S = 0 to 3 for the lanes and 4 for the beam, w = 0 to 255

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 10 20 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``ID``
     - 31:8
     - ``block``
     - 0x5A77_01, the block, its function level and register map
   * -
     - 7:0
     - ``metal_revision``
     - 0x00 on the layers of release 1.3, 0x01 on release 1.4 and on the
       layers of releases 1.5 to 1.7, 2.0 and 2.2. A change of function made in
       metal alone raises it, on every set of base layers that takes the
       change. It does not tell the mask sets apart.
   * - ``CTRL``
     - 0
     - ``track_en``
     - 1 runs the tracking updates. It is sampled when ``sched`` steps from
       4095 to 0, and with 0 the next update does not run, so strobes keep
       loading the last committed entry.
   * -
     - 1
     - ``freeze``
     - 1 stops snapshot capture at once, makes the fit hold the loops and
       lets the ring read the snapshot RAMs. An update whose capture saw it at
       1 is void.
   * -
     - 2
     - ``clear_status``
     - writing 1 clears ``STATUS`` bits 15:4. It reads 0.
   * -
     - 3
     - ``hold``
     - 1 holds the four loops at their state. Updates still run and commit
       the unchanged words.
   * - ``STATUS``
     - 3:0
     - ``lane_down``
     - live, 1 while lane N feeds zeros (in reset or not yet released)
   * -
     - 7:4
     - ``lane_fault``
     - sticky, set when the read side sees an rx reset of lane N begin
   * -
     - 11:8
     - ``fifo_overflow``
     - sticky, set on a FIFO overflow of lane N after release
   * -
     - 15:12
     - ``fifo_underflow``
     - sticky, set on a FIFO underflow of lane N after release
   * -
     - 16
     - ``ring_drop``
     - set when the node drops a frame. It lives in the ring domain, is read
       through a synchronizer and is cleared only by a ring reset, so
       ``clear_status`` leaves it.
   * -
     - 17
     - ``table_valid``
     - live, 1 once a complete update has been committed since core reset
   * -
     - 21:18
     - ``lane_tracked``
     - bit 18 + N is 1 when lane N took part in the last committed update.
       Loaded at each commit, 0 after core reset, left by ``clear_status``
       (see Tracked lanes)
   * - ``REF_DELAY``
     - 11:9
     - ``int``
     - integer part, reset 3
   * -
     - 8:0
     - ``mu``
     - fractional part in 1/512 sample, reset 0
   * - ``PASSBAND``
     - 5:0
     - ``lo``
     - lowest bin used, reset 48 (bin -16). The band wraps past bin 63
       when ``lo`` is above ``hi`` and holds ((``hi`` - ``lo``) mod 64) + 1
       bins, so the reset band is centred on zero.
   * -
     - 13:8
     - ``hi``
     - highest bin used, inclusive, reset 15
   * - ``MAG_THRESHOLD``
     - 23:0
     - ``threshold``
     - least derotated correlation of a tracked lane, reset 0x100. A lane
       whose correlation is zero is weak at every value, 0 included.
   * - ``LOOP_SHIFT``
     - 3:0
     - ``delay_shift``
     - delay loop gain is 2\ :sup:`-delay_shift`, reset 2
   * -
     - 11:8
     - ``phase_shift``
     - phase loop gain is 2\ :sup:`-phase_shift`, reset 2
   * - ``VOID_COUNT``
     - 15:0
     - ``count``
     - updates voided by a strobe during their capture, saturating
   * - ``UPDATE_COUNT``
     - 15:0
     - ``count``
     - committed updates, wrapping
   * - ``COMMIT_INDEX``
     - 7:0
     - ``index``
     - table entry of the last commit
   * - ``LANE_DELAY_STATE``
     - 19:0
     - ``state``
     - {int 3 bits, mu 9 bits, fraction 8 bits}, reset to the reset value
       of ``REF_DELAY`` shifted left by 8. A write loads the delay loop.
   * - ``LANE_PHASE_STATE``
     - 15:0
     - ``state``
     - phase, 2\ :sup:`16` is one turn. A write loads the phase loop.
   * - ``LANE_GAIN``
     - 9:0
     - ``gain``
     - magnitude of the weight, 1.0 = 256
   * - ``LANE_APPLIED``
     - 31:0
     - ``word``
     - steering word in the steering register of lane N, reset word after
       core reset
   * - ``RX_PHASE``
     - 0
     - ``measured_edge``
     - RO, 1 when both samplers sight a word in the same cycle and 0 when
       the falling-edge sampler sights it a cycle earlier, defined while the
       lane is released and measured again on every word. Its value is free
       otherwise (after a core reset until the release, and while the write
       side is stopped).
   * -
     - 1
     - ``measured_slot``
     - RO, reads 0
   * -
     - 8
     - ``force``
     - 1 makes every later release of the lane use the forced edge and
       slot
   * -
     - 9
     - ``forced_edge``
     - 0 releases on the rising-edge sampler, 1 on the falling-edge
       sampler
   * -
     - 10
     - ``forced_slot``
     - 1 releases one core cycle later
   * - ``TABLE``
     - 31:0
     - ``word``
     - steering word, {int_delay 31:29, mu 28:20, weight_i 19:10, weight_q 9:0}
   * - ``SNAPSHOT``
     - 15:0
     - ``sample 2w``
     - {I[7:0], Q[7:0]}
   * -
     - 31:16
     - ``sample 2w + 1``
     - {I[7:0], Q[7:0]}

A lane snapshot holds the samples as received, with zeros while the lane is
down. The beam snapshot holds each beam component rounded to 8 bits as
``sat(rnd(x, 4), 8)``, with ``rnd`` and ``sat`` as in the specification.
Sample 0 of each snapshot is taken in the first cycle of capture, so the
five snapshots of an update cover the same 512 cycles.

A sticky bit that is set in the cycle of a ``clear_status`` write stays set.
Without ``force`` a lane releases on the rising-edge sampler in slot 0.
``RX_PHASE`` acts only at a release, so a write leaves a released lane as it
is, and the forced pair takes effect when the lane releases again after an rx
reset. A core reset clears ``RX_PHASE``, so the release after a core reset is
always without force. To restore a calibrated pair after a core reset,
software writes the pair with ``force`` at 1 and then pulses ``rx_rst_nN``.

Tracked lanes
-------------

``STATUS.lane_tracked`` tells software which lanes the tracking loops follow.
Bit 18 + N is the fit's ``active`` bit of lane N in the last committed update:
the lane's derotated correlation was nonzero and at or over ``MAG_THRESHOLD``,
its adjacent-bin correlation was nonzero, the lane was not down since the
start of the previous fit, and the loops were not held.
The field is loaded in the cycle that ``commit_index`` advances, so it always
belongs to the entry that ``COMMIT_INDEX`` names. The loops of the four lanes
move only when at least two lanes take part, so a field with one bit set
still leaves every loop where it was.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - ``lane_tracked``
   * - core reset
     - 0000, and the first two commits after it also write 0000, because
       every lane is down during the reset and a lane is held in the next two
       fits after it went down. The third commit is the first that can set a
       bit.
   * - lane N under ``MAG_THRESHOLD`` at the fit, or with a zero
       derotated or adjacent-bin correlation (a silent lane at any
       threshold, every lane in a band of one bin)
     - bit N is 0 in that commit
   * - lane N down
     - bit N is 0 in every commit whose fit starts while the lane is down
       or was down since the previous fit started, and in the two commits
       after its release
   * - ``CTRL.hold`` 1 at the fit's start (``sched`` 3160)
     - that commit writes 0000. The words are still written and committed.
   * - void update (a strobe during capture, ``beam_valid`` 0 during capture)
     - kept, because nothing is committed
   * - ``CTRL.track_en`` 0
     - kept, since no update runs
   * - ``clear_status`` written
     - kept
   * - ``CTRL.freeze`` set during a capture (``sched`` 0 to 511)
     - kept. The update is void, and so is every update whose capture sees
       ``freeze`` at 1.
   * - ``CTRL.freeze`` set after the capture and before the fit starts
       (``sched`` 512 to 3159)
     - the fit takes ``freeze`` as its hold, so that update commits 0000.
       The updates after it are void while ``freeze`` stays 1, and the field
       keeps 0000.
   * - ``CTRL.freeze`` set once the fit has started (``sched`` 3160 to 4095)
     - that commit is made as without ``freeze``, and the next update is void

Software that needs to know why a lane is not tracked reads ``CTRL.freeze``
and ``VOID_COUNT`` beside the field. The field does not say whether a commit
has happened since it was last read. ``UPDATE_COUNT`` does.

Steering table and frame strobe
-------------------------------

Each lane has a history of 256 steering words. ``commit_index`` is the entry
of the last complete update and is 0 after core reset, with ``table_valid``
0.

1. The fit writes the four new words in one cycle, at entry
   ``commit_index + 1`` of all four tables.
2. ``commit_index`` then advances by one and ``table_valid`` becomes 1. The
   history wraps after entry 255.
3. On a strobe each lane reads entry ``commit_index`` of its table into
   its steering register. While ``table_valid`` is 0 it loads the reset word
   instead.
4. The new word takes effect on the sample that enters the tap register in
   the cycle after the word is loaded, and travels down the lane with that
   sample.

The reset word is {``REF_DELAY.int``, ``REF_DELAY.mu``, 256, 0}, that is weight
1.0 + j0. ``LANE_APPLIED`` reads the reset word after core reset, 0x6004_0000
with ``REF_DELAY`` at its reset value. A void update commits nothing, and
``UPDATE_COUNT`` counts commits.

Where requests meet
-------------------

Two-port RAM, one address
   Read and write of one address of a 64x64 two-port RAM never fall in the
   same cycle, by the schedule of the channelizer and correlator. The wrapper
   reports it as an error in simulation. Its outcome is therefore not
   specified.

Snapshot RAM
   Each snapshot RAM has one port and a fixed priority: capture, then the
   channelizer, then the ring. Capture and channelizer never overlap in the
   schedule. A ring read is served only while ``CTRL.freeze`` is 1 and waits
   while the channelizer reads the same RAM, at most 128 core cycles. A ring
   read of a snapshot while not frozen gets an error response.

Steering table RAM
   Each table RAM has one port and a fixed priority: the lane read at a
   strobe, then the fit write, then a ring read. A fit write that loses waits
   one cycle, and the four tables move together, so they never hold different
   updates at one entry. A ring read waits until neither of the others needs
   the port. Strobes in consecutive cycles hold off both the fit write and
   the ring read for as long as they continue.

Strobe against the table write
   A strobe whose table read comes before ``commit_index`` has advanced takes
   the previous entry, which includes a strobe in the cycle of the write. The
   next strobe takes the new entry. The four lanes always apply words of one
   update.

Ring write of loop state against the fit update
   A ring write to ``LANE_DELAY_STATE`` or ``LANE_PHASE_STATE`` takes effect
   at once and wins over the fit's update of that state in any cycle. A fit
   that has started and not yet written that lane's loop drops its write of
   that state. The words of a commit use the loop states and ``LANE_GAIN`` as
   they stand at the fit's word stage, so a write lands in the first commit
   whose word stage comes after it. The applied word and the tables change
   only at a commit and the strobe after it.

Ring read of ``STATUS`` in the cycle of a commit
   The read takes the field and ``table_valid`` of the previous commit,
   because both are loaded at the end of that cycle. A read one cycle later
   sees the new commit in both.

Ring read of ``STATUS`` or ``ID`` against the end of a core reset
   A read that the node answers with an error while the core is in reset
   returns no data. The first read served after the reset ends returns
   ``lane_tracked`` 0000 and ``table_valid`` 0. ``ID`` reads 0x5A77_0101 at
   any time outside a core reset.

Ring frame while the node is busy
   The frame is dropped, nothing is forwarded and ``STATUS.ring_drop`` is set.
   The request in progress is not affected.

Strobe during snapshot capture
   The update is void, ``VOID_COUNT`` increments and the schedule restarts, so
   a new capture begins 32 core cycles after the strobe.

Strobe in the lead-in of a capture
   A strobe while ``sched`` is 4065 to 4095 restarts the schedule without
   voiding anything, so the capture begins 32 core cycles after the strobe.

Core reset alone
   The ring node answers each request with an error while it sees the core
   in reset. A request in progress when the reset comes gets an error
   response unless the node saw its acknowledge first, and after such an
   error response the access may or may not have taken effect. Its error
   header leaves at the third rising edge of ``ring_clk`` after
   ``core_rst_n`` falls (the fourth where the fall is in the setup window of
   the node's synchronizer), or 7 ring cycles after the edge that samples its
   header if that is later. Each lane write side sees the reset, stops,
   clears its count and drops the converter words. The ring node and the rx
   capture keep running.

Core reset, first cycle after
   A strobe sampled at the first edge after the core domain reset ends loads
   the reset word into all four lanes. ``sched`` is then in the lead-in, so
   the strobe also restarts the schedule without voiding. A ring request whose
   header arrives in the first ring cycle after the core domain reset ends is
   served normally, because the node sees the end of the reset two ring cycles
   later, before the last byte of the request. The first word written is the
   one whose even sample is captured at the third rising edge of ``rx_clkN``
   after the core domain reset ends (the fourth within the setup window of
   the lane's synchronizer). Each lane releases from it by the rules of
   *Saury-TTD specification*, section Crossing and release, and without
   force, because the core reset has cleared ``RX_PHASE``. Without a
   strobe the first capture starts 31 cycles after the core domain reset
   ends.

Rx reset of lane N alone
   The converter words of lane N are dropped. The read side stops reading on
   its own synchronizer of the rx reset, sets ``lane_down`` and feeds zeros
   into the lane, whether or not ``rx_clkN`` runs. The last converter sample
   enters the tap register at the third rising edge of ``core_clk`` after
   ``rx_rst_nN`` falls (the fourth within the synchronizer's setup window),
   and zeros follow. The same synchronizer sets ``lane_fault``. The write side
   stops and clears its count on edges of ``rx_clkN``, so that part needs
   the clock running (see Reset pins). The beam goes on from the other
   lanes with ``beam_valid`` unchanged, and the fit holds the loop and table
   word of lane N. The ring and the other lanes see nothing else.

Rx reset, first cycle after
   The word whose even sample is captured at the first rising edge that sees
   the rx domain reset released is the first one written. The lane releases
   again with the edge and slot that ``RX_PHASE`` gives, so with the same
   latency as before for the same phase and setting, and ``lane_down`` goes
   to 0. The fit holds lane N's loop and table word in the next two fits after
   the release, so for at least one full update, and lane N tracks again from
   the third fit.

Ring reset alone
   Frames in flight are dropped and ``ring_out_frame`` is 0 during the reset,
   so frames for nodes further on are lost too. Core registers keep their
   values. A core access that the core has already seen completes, and its
   response is dropped, so an interrupted request is made once or not at
   all. The lanes and tracking see nothing.

Ring reset, first cycle after
   A header that arrives in the first ring cycle after the ring reset ends is
   accepted. If a core access from before the reset is still completing, the
   new access waits until the core has finished it.

Scan mode
   With ``test_mode`` at 1 every domain is held out of reset, so the scan
   chains alone set the state. With ``scan_en`` at 1 all clock gates are open
   and each chain shifts on its domain clock. No chain crosses a domain. The
   ports then carry scan data, so the modem and the ring must ignore
   ``beam_data``, ``beam_valid`` and ``ring_out_frame`` while ``test_mode`` is
   1. The ASAP7 scan flops have an inverting output, so the data can be
   inverted along a chain, and the stitching reports the inversion of each
   chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
   * - 4
     - ``ring_clk``
   * - 5 to 15
     - ``core_clk``
