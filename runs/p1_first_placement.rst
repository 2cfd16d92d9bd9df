.. ===========================================================================
.. p1_first_placement.rst : first placement of the three levels
.. ===========================================================================

======================================
Run P1: first placement at full size
======================================

1 What was run
==============

The first synthesized netlists of the three levels (LANES = 32) were placed
on the designed floorplans at commit 7b1a107, with scan flops swapped in,
chains stitched by location, clock gates in the netlist, and placement-stage
design and timing repair. Timing is at the slow corner with 5% OCV, 21 ps
setup uncertainty and ideal clocks. The top was placed with the partitions
as abstracts and placement-stage timing views. No clock tree, routing or
hold repair was run.

.. table:: Results of run P1

   ============  ===============  ======  =======  ======  ===========  ====================================  ==========
   Level         Outline (um)     Util    Cells    SLVT    clk WNS      Worst other group                     TNS (ns)
   ============  ===============  ======  =======  ======  ===========  ====================================  ==========
   psa_engine    210.8 x 243.0    62.1%   41,633   11%     -19.5 ps     -147.0 ps, rst_n to result_valid      -48.4
   psa_frontend  110.2 x 243.0    59.4%   28,118   9%      -86.4 ps     -145.4 ps, rst_n to event_ready       -24.4
   psa_locator   1073.5 x 268.4   81.5%   17,971   16%     -238.3 ps    -3,370 ps, reg_rst_n to reg_ack       -5.0
   ============  ===============  ======  =======  ======  ===========  ====================================  ==========

The chains came out at four of 1,757 or 1,758 flops in the engine, two of
3,197 in the front end, and two of 2,379 on ``clk`` and one of 33 on
``reg_clk`` in the top, with every synchronizer flop left off the chains.
The floorplan check and the early sign-off passed on each placed DEF.

2 Diagnosis
===========

Most of the misses share one cause. Every handshake output was formed as a
register ANDed with the internal reset, so the reset tree sat in each output
path. Synthesis also merged the reset synchronizer's ``test_mode`` bypass
into the downstream gates (an OA222 with a redundant term), which kept
``rst_n`` itself sensitized into every synchronous reset in functional mode.
At the top, the core reset gated the partitions' inputs across 1 mm of spine
in one cycle (``u_core_reset.hold_n[1]`` to ``u_engine0``, -238 ps), and the
port input ``result_ready`` fanned out through the east output queue
(-229 ps).

Inside the partitions, the front end's 8:1 event-queue read select
(``u_queue.captured_macro_q[0]`` to ``u_queue.selected_data_q[40]``,
-86 ps), its level multiply (``u_control.product_q`` to ``numerator_q``,
-71 ps) and its interpolation step (-72 ps) missed. The engine's lane square
(-127 ps before repair) and first adder-tree level (-119 ps before repair)
were closed only by the placer's timing repair.

3 Fix
=====

Handshake outputs come straight from registers cleared one stage earlier in
the reset synchronizer, so they still fall at the edge at which the internal
reset reaches the logic, with no gate after the register. The synchronizer's
hierarchy is kept in synthesis, so the ``test_mode`` case analysis holds.
The top keeps registered copies of its reset at each spine stage, the east
output queue takes the port's ready into a pointer only, and the long
partition paths each get one more register stage. Run P2 gives the figures
after these changes.
