.. ===========================================================================
.. p2_timing_fixes.rst : placement after the RTL timing fixes
.. ===========================================================================

======================================================
Run P2: placement after the timing fixes of run P1
======================================================

1 What was run
==============

The CI script ran on a clean clone of commit fc33ef3, which holds the RTL
timing fixes that run P1 called for (commit 0a27c95) and the reset
synchronizer kept as its own hierarchy in synthesis. It synthesized,
floorplanned and placed the three levels, then ran the floorplan check and
the early sign-off on each placed DEF. Timing is at the slow corner with 5%
OCV, 21 ps setup uncertainty and ideal clocks. No clock tree, routing or
hold repair was run.

.. table:: Results of run P2

   ============  =======  =========  ============  ======  ==========  =========
   Level         Synth    Placed     Area (um2)    SLVT    WNS (ps)    TNS (ns)
                 cells    cells      incl. macros
   ============  =======  =========  ============  ======  ==========  =========
   psa_engine    42,191   45,470     32,745 (62%)  6.5%    +13.8       0
   psa_frontend  27,512   28,998     16,102 (60%)  7.9%    +15.0       0
   psa_locator   13,832   19,146     --            12.0%   -56.3       -0.089
   ============  =======  =========  ============  ======  ==========  =========

Cell counts leave out taps and macros. The top's count leaves out the
partitions. The worst engine path is now in a lane's square stage
(``lane[6].u_lane.residual_q[6]`` to ``cross_q[10]``, +13.8 ps), and the
worst front-end path in a lane's normalization multiply (+15.0 ps).

The report lines of the top's two misses are these:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_engine0 (rising edge-triggered flip-flop clocked by clk)
                     285.0  285.0 v input external delay
                            593.5   data arrival time
                   -155.8  537.2   library setup time
                            -56.3   slack (VIOLATED)
   Startpoint: scan_in[2] (input port clocked by clk)
                            -32.5   slack (VIOLATED)

2 Diagnosis
===========

Every path of the top meets its clock but two, and both are scan inputs in
functional mode. The specification's limits time ``scan_in`` at 285 ps in
functional mode. From the port at the middle of the south edge to
``u_engine0``, about 450 um west, the repeated wire takes about 300 ps, and
the engine's timing view asks for 130 to 156 ps more from its pin to the
first flop of the chain. The engine's own budget for ``scan_in`` (500 ps of
input delay) therefore does not hold at its farthest position, so the
budget and the engine's chain heads disagree.

The early sign-off passed on each placed DEF, and the floorplan check passed
on each level.

3 What follows
==============

The fix belongs to the budget set of the RTL freeze: the engine's chain
heads will be placed at the scan pins, so that the view asks for no more
than the flop's own setup, and the engine's ``scan_in`` budget will be set
from the wire to the farthest engine position. The flow's clock tree,
routing and sign-off come next and may move these figures.
