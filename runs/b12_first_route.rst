First routed database and hand-off views
========================================

This run took the current placed database of the full design through the clock trees, global and
detailed routing, filler cells, GDS, the ECO stage, the hand-off views and the project's own checks,
with 8 threads. It is the first run with the scripts as committed.

==========================  =========
stage                       wall time
==========================  =========
clock trees and repair      65 s
global route and repair     22 s
detailed route              20 s
fill, finish and GDS        49 s
ECO, its finish and GDS     128 s
views, both corners         64 s
project checks              66 s
==========================  =========

Timing by clock in ps, worst of each corner with the flow SDC. After the tree and at global route the
wires are estimated. The routed figures are extracted and read for each corner.

==========  ======  ==================  ==================  ==================
clock       corner  after tree          global route        routed, after ECO
                    setup / hold        setup / hold        setup / hold
==========  ======  ==================  ==================  ==================
core_clk    SS      -1.7 / 28.3         15.6 / 30.4         24.8 / 30.2
core_clk    FF      82.6 / 9.3          124.0 / 10.6        132.1 / 9.8
ring_clk    SS      1516.3 / 45.3       1493.0 / 45.7       1495.1 / 45.3
ring_clk    FF      1824.5 / 16.9       1814.3 / 16.5       1816.6 / 17.1
rx_clk0..3  SS      135.6 / 48.1        193.3 / 50.2        222.5 / 51.1
rx_clk0..3  FF      255.4 / 12.4        256.1 / 17.5        255.2 / 17.9
==========  ======  ==================  ==================  ==================

After the tree one core_clk path missed setup by 1.7 ps, which was also its TNS. The repair at global
route closed it, and TNS is 0 from there on. Global routing left no overflow (see
``runs/b08_global_route_layers.rst``). Detailed routing ended with no violations, and a fresh check of
the final database found none.

The ECO stage read the extraction for each corner and found no miss. It padded ends that meet hold by
less than its 3 ps margin with 11 hold buffers and 5 resized cells, and routed the 32 nets that these
touched again without a violation. Hold at FF on core_clk went from 8.1 to 9.8 ps.

Clock trees and capture skew on the final database, extracted:

.. code-block:: text

   core_clk   registers   12259         248.1     26.9  PASS
   core_clk   SRAMs          21         280.7        -  PASS
   ring_clk   registers      77          78.3      3.7  PASS
   rx_clk3    capture        32          69.3      7.0  PASS
   rx_clk3    FIFO side     271         159.9     11.8  PASS
   clock tree at SS against 350 ps insertion and 80 ps skew: PASS

   lane  corner   flops    min_ps    max_ps spread_ps  result
   3     SS          32     -35.1     -31.9       3.2  PASS
   3     FF          32     -19.7     -17.4       2.3  PASS
   lane capture skew at SS and FF against 60 ps: PASS

   SLVT share 0.00% of 72918 placed cells against 25%: PASS

Lane 3 has the widest capture spread of the four lanes at both corners. The placed cells come to
72,918 against the planned 50,000, with 15,762 um2 of cell area at 60% utilization.

Each check was also run once on a bad input and failed: the clock report with its limits tightened to
200 and 10 ps, the capture skew of a database with one capture flop of lane 1 moved 30 um north against
a limit of 5 ps (lane 1 spread 8.5 ps, against 1.6 ps before the move), the same check with a SPEF that
does not exist, and the SLVT share of a database with every third cell swapped to SLVT (33.1%).

What was not run or is open:

- Sign-off was not run on this database. Timing of the functional and shift SDCs, one corner a session
  on the extracted wires, gives 24.8 ps of setup at SS and 9.8 ps of hold at FF in both modes.
- The flow's own static drop analysis reports about 9.8% on VDD and 9.3% on VSS, with its default
  sources and activity. That is over the 2% limit, and the grid and its sources belong to the
  floorplan.
- The scan stitching leaves a net named ``scan_out[0]`` that is not the net of that port. The views
  rename it before they write the netlist and SPEF.
