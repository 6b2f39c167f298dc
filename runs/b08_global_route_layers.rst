Global route layer adjustments
==============================

The global route step routes the clock-tree database of the full design, repairs setup and hold on its
estimates and routes the changes again. Detailed routing starts only where the congestion report of
the last incremental route is empty (``flow/detail_route.tcl``). We set the capacity of each layer from
the congestion that each run left, starting from a reserve on M2 and M3 for pin access.

Overflow is counted in tracks over the adjusted capacity, on the first route and at the end of the
global route (over how many gcell edges).

===============================  ===========  =============  ===================
adjustment on M2 to M7           first route  left at end    layers left over
===============================  ===========  =============  ===================
0.50 0.35 0.25 0.25 0.25 0.25    19,117       138 on 123     all, most M2 and M3
0.25 on every layer              15,919       31 on 31       all
0.15 0.25 0.20 0.25 0.20 0.25    13,644       20 on 20       all
0.10 0.25 0.15 0.25 0.15 0.25    13,292       8 on 8         M3, M5, M7
0.10 0.15 0.15 0.20 0.15 0.20    11,961       2 on 2         M3
0.10 0.10 0.15 0.20 0.15 0.20    11,696       0              none
===============================  ===========  =============  ===================

Demand hardly moved between runs (about 80,000 tracks on M2 and 250,000 on M3), so the reserve on M2
and M3 only took capacity away. In the last runs every layer is between 13% and 28% used. The
overflow sat in single gcells at the top of the south band, where the lane columns meet the capture
flops (x about 6, 47, 49 and 96 um, y 13 to 18 um), and later in the tracking section. Lower
adjustments on the horizontal layers cleared the first group and lower ones on the vertical layers
the rest.

Two later databases each left one overflowed edge with these settings, and the entry check stopped
detailed routing both times:

.. code-block:: text

   detailed route: the global route left overflow, see .../congestion_post_recover_power.rpt

- After the change to the clock tree script (``runs/b02_cts_two_pass.rst``), one track on an M6 edge at
  (72.4, 79.8) um. M6 at 0.10 cleared it.
- After a new placement, one track on an M2 edge at (39.3, 14.8) um, at the top of the south band in
  lane 1. M2 at 0.05 left two edges instead. M4 at 0.10, with M2 back at 0.10, cleared it.

With M2, M3, M4 and M6 at 0.10 and M5 and M7 at 0.20 the global route of the current database ends
without overflow, and detailed routing finished with no violations. Setup slack at global route stayed
between 9 and 16 ps and hold at 10 ps throughout.

- The adjustments leave little reserve for pin access. Detailed routing had no trouble with that here,
  but a denser placement may need it back.
- The overflow keeps returning in single gcells where a lane column meets the south band. That is
  placement density at the region edges, which belongs to the floorplan and was not changed.
