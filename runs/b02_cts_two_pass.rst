Clock trees in two passes
=========================

We built the clock trees of the placed full design (74,453 instances, 12,259 core_clk registers, four
clock gates and 15 SRAMs) twice from the same placed database, with 8 threads and wires estimated from
the placement.

The first version of ``flow/cts.tcl`` gave the tree builder every net in one call with ``-clk_nets``:
core_clk, the four gated nets behind the ICGs, ring_clk and the four FIFO branches. Each SRAM clock pin
went straight onto the nearest leaf net. The clock report after that tree:

.. code-block:: text

   clock      group       sinks  insertion_ps  skew_ps  result
   core_clk   registers   12259         456.4    261.4  FAIL
   core_clk   SRAMs          21         464.0        -  FAIL
   clock tree at SS against 350 ps insertion and 80 ps skew: FAIL

With a list of nets, each net becomes a tree of its own, and a gated branch is not balanced against
the free registers of core_clk. Every gated tree (about 185 ps) therefore stood on top of the gate's
place in the core_clk tree. Repair behind that tree needed 4,798 hold buffers and still left setup at
-133.9 ps.

The script now builds only the four FIFO branch trees by net list and then leaves the converter clocks
out with ``set_cts_config -skip_nets``. The flow's own ``clock_tree_synthesis`` call builds core_clk and
ring_clk from their ports, which balances the gated branches. ``flow/post_cts.tcl`` gives each SRAM a
buffer of its own, one size up from the nearest leaf buffer and driven from the same net, because the
two clock pins of a register file load a leaf as much as about 80 flops.

.. code-block:: text

   clock      group       sinks  insertion_ps  skew_ps  result
   core_clk   registers   12259         256.4     14.2  PASS
   core_clk   SRAMs          21         291.8        -  PASS
   clock tree at SS against 350 ps insertion and 80 ps skew: PASS

=============================================  ==========  ===========
after the clock tree step                       one call    two passes
=============================================  ==========  ===========
core_clk insertion at SS (ps)                   456.4       256.4
core_clk skew at SS (ps)                        261.4       14.2
latest SRAM clock pin at SS (ps)                464.0       291.8
worst setup slack after repair (ps)             -133.9      +16.0
hold buffers added by the repair                4,798       1,925
=============================================  ==========  ===========

- The SRAM buffer and the two passes changed in the same step, so their shares of the gain were not
  measured apart.
- The SRAMs are clocked up to 35 ps after the latest register. That helps hold at their inputs and
  costs setup on their read paths. The worst setup path of the block keeps 16 ps.
