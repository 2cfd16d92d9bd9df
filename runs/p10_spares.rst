.. ===========================================================================
.. p10_spares.rst : spare cells at every level, release 1.3
.. ===========================================================================

=====================================================================
Run P10: spare cells at every level, release 1.3
=====================================================================

1 What was run
==============

Release 1.2 (run P9, commit 062af29) held no spare cell, so a functional
fix found after the masks would need a new layout of its level and of
every level above it. Run P10 adds the spare groups of the specification,
section 10.1, to every level and keeps the rest of the flow.

- Trial layouts of every level with the spare stage, on a copy of run
  P9's synthesis and floorplans, set the grid pitches and reach of the
  plan (section 2). In them the front end passed its whole sign-off
  (**SIGNOFF PASS**, 29 checks) with its spares, and equivalence of the
  engine's and the front end's routed netlists was proved. The engine's
  sign-off failed one item, a port whose net repair had hung a gate on
  beside its buffer (``cfg_addr[0]``), which the last repair now treats
  as a bare port (commit 724421c). The rerun of its last stages put the
  port on a buffer of its own.
- Three attempts at the port skew of run P9 were made on a copy of run
  P9's workspace (section 3).
- Run P10: ``make -j 2 signoff SIGNOFF_RECORD=--record THREADS=6`` on a
  clean clone of commit 4531f9c, with the lock beside it, 11,730 s. A first
  start with ``PARTITION_SIGNOFF=--release`` was refused by sign-off,
  which records no figures in a release run, so the partitions' release
  bars were judged in runs of their own after the recording run, as in
  run P9. The restart did not redo the layout, whose inputs had not
  changed.
- ``make spare-maps gds-base`` on run P10's build wrote the pictures and
  the GDS record of section 6.

2 Spare cells
=============

The plan is the specification's, section 10.1: groups of eleven LVT cells
(two flops, NAND2, NOR2, inverter, AO21, OA21, XOR2, buffer and the two
tie cells) on a grid over each level's standard-cell area, with more
groups wherever a register of the named control logic lies out of reach
after the first placement. The flow stage is ``flow/spares.tcl``, sourced
by the placement between the scan stitching and the timing-driven
placement.

The trials showed three things that set the plan's figures:

- The engine's control logic lies mostly in the SRAM pin channels (514 of
  542 ``u_fill`` and 145 of 198 ``u_control`` registers in run P9). A
  keep-out of 6 um around the SRAMs left the channels without a group,
  and the front end's check then failed with ``u_input`` registers up to
  59.9 um from a spare. The SRAM keep-out is 3 um, which leaves 6 um of
  row in a channel, and the partitions' keep-out of 6 um stays at the
  top.
- A slot clamped to the right end of its free span was rounded up to the
  next site and then rejected, which dropped every channel slot of the
  grid (fixed before run P10).
- The top's 2% allows 25 groups. A 60 um grid along the middle of the
  spine and up the east column covers every named register there within
  the 38 um reach, so the top takes no group of its own over the named
  logic.

The following table gives the spares of run P10 (``make spare-check``).

.. table:: Spares of run P10

   ==================  ======  =====  ===========  =======================================  ============
   Level               Groups  Cells  Share        Named logic                              Worst reach
   ==================  ======  =====  ===========  =======================================  ============
   ``psa_engine``      51      561    1.30%        1,676 registers, 14 groups added          23.4 um
   ``psa_frontend``    38      418    1.54%        784 registers, 2 groups added             22.6 um
   ``psa_locator``     25      275    1.99%        904 registers, none added                 37.7 um
   ==================  ======  =====  ===========  =======================================  ============

Share is of the level's synthesized cells (43,037, 27,106 and 13,822).
Worst reach is the largest distance from a register of the named logic
to the nearest spare of some type, against the plan's 40 um. Every type
has one cell in every group, so the count of each type equals the
groups. The full reports are ``runs/p10_spare_check_LEVEL.txt``, written
by ``make spare-check`` on run P10's build. The following pictures, from
``make spare-maps``, show the spare groups in red and the named logic's
registers in blue.

.. image:: images/p10_psa_engine_spares.png
   :width: 45%

.. image:: images/p10_psa_frontend_spares.png
   :width: 25%

.. image:: images/p10_psa_locator_spares.png
   :width: 100%

The spares moved no timing figure of the partitions: the engine's layout
ended at +9.9 / +10.3 ps and the front end's at +8.3 / +10.5 ps, against
+10.0 / +10.4 and +7.2 / +10.1 ps in run P9, and sign-off's figures are
in section 6.

3 Port skew
===========

3.1 Cause
---------

In run P9, 30 registers of ``u_spine0``'s local queue lay 38.9 ps after the
mean clock arrival of all port registers at SS (window 35.7 ps). They are
the registers of two leaf buffers, ``clkbuf_leaf_21_clk`` and
``clkbuf_leaf_22_clk`` (BUFx8, 15 registers each, at x of about 117 um).
The tree builder hung both on the branch buffer ``clkbuf_14_2__f_clk`` at
x = 182.5 um, 73 and 75 um away, on a net of 88.6 um with 8 leaves,
although the sibling branch ``clkbuf_14_1__f_clk`` stands 6 to 9 um from
them. The following lines come from sign-off's parasitics at SS.

::

   leaf inputs 21, 22      591.2 ps, slew 67 ps    (9 neighbours 566 to 568 ps, slew 36 ps)
   their registers         636 ps                  (neighbours 613 to 615 ps)
   mean of port registers  601.8 ps

The tree was balanced on the placement estimate, which put these groups
4 ps after the top's mean and priced the far branch's wire at 10 ps.
Routed, it costs 18.8 ps. The whole west half of the spine (``u_spine0``
and ``u_spine1``) arrives 9 to 20 ps after the mean once routed, where the
estimate had it within 3 ps. Its trunk nets run long and partly on M2
and M4 (``clknet_13_0_0`` has 109 of its 149 um on M2), each 6 to 9 ps
over the estimate, 22 ps by ``clkbuf_13_0_0``, against 1 to 2 ps on the
east branches. The tree build itself did not change between P8 and P9:
run P9's placement and tree-build figures equal those of a trial build
with the earlier layout constraints, so the difference comes from the
routing of the clock, which moves by 20 ps between nearly equal
layouts.

3.2 Attempts
------------

Each attempt rebuilt run P9's top from the clock-tree stage in a copy of
its workspace, with the rule in the top's clock-tree script, and was
judged by sign-off's parasitics and slack, the port skew check, flat
timing and budget conformance. The following table gives the figures.

.. table:: Port skew attempts on run P9's top

   =======  ==============================================  =======================  ===============  ===============  ========
   Attempt  Rule                                            Port skew SS / TT / FF   Top setup /      Flat setup /     Budgets
                                                            (top, ps)                hold (ps)        hold (ps)
   =======  ==============================================  =======================  ===============  ===============  ========
   P9       none                                            +38.9 / +42.6 / +43.3    +11.75 / +8.33   +12.4 / +8.4     pass
   1        a far leaf moves to a sibling branch over 40    +45.8 / +37.3 / +32.2    +5.07 / +7.71    -7.9 / +8.7      pass
            um nearer, judged on the placement estimate
   2        late subtrees judged on a global route at the   +24.3 / +19.2 / -20.3    -3.66 / +1.39    -46.1 / +6.6     pass
            tree stage, 15 ps margin: one chain buffer      (all levels +30.5)
            of the west trunk and one of the east taken
            out, two leaves moved
   3        as 2 with a 20 ps margin: one chain buffer of   +16.3 / +19.1 / +22.4    +1.34 / +1.76    -9.2 / +6.4      pass
            the west trunk taken out                        (all levels +30.6)
   =======  ==============================================  =======================  ===============  ===============  ========

Attempt 1 moved the two leaves, but the routing then made the groups of
``u_spine1`` 38 to 45 ps late. Attempt 2 also took a buffer out of the
east branch, which made the capture clock of ``u_register_port`` 27 ps
earlier and failed setup from ``u_core_reset``. Attempt 3 brought the skew
inside the window at every corner, but the west registers' move changed
the register from which the layout counts the top's port delays, the last
hold repair then padded the east result outputs (250 cells against 183),
flat timing failed by 9.2 ps on ``result_data[9]``, and the last routing
left 628 violations in the east corner. None was taken into the flow. The
rule of attempt 3 is kept as ``runs/p10_port_skew_attempt.diff``.

What was not tried: routing the top's clock nets on M4 to M7 alone, which
the settings ask for but the trunk's M2 wires show the router did not
hold to, and keeping the port-delay reference fixed while the tree
changes.

3.3 Run P10
-----------

Run P10 kept the tree rule of run P9. The same imbalance shows in the top's
worst setup path at SS, from ``u_spine3.request_data_q[1]`` to
``u_requests.held_q[7][1]``, with +3.3 ps (run P9's top had +11.8 ps on
another path). Its launch clock reaches ``u_spine3`` 578 ps after the
edge and its capture clock the request arbiter in the centre at 519 ps,
so 59 ps of the cycle go to the tree. The port skew check itself passed
at every corner in run P10, with the top's port registers at worst
+17.3 ps (SS), -11.4 ps (TT) and -16.4 ps (FF) from the mean of all
levels' port registers, against the 35.7 ps window. That comes from run
P10's own routing of the clock, not from a fix, so the row is closed by
the figure, and the cause of section 3.1 stays in the tree.

4 The top's own layout figures
==============================

The top's last layout stage reads -11.9 ps setup and +5.0 ps hold in run
P10 (run P9: -11.2 / -0.9 ps), where sign-off reads +3.3 / +7.1 ps. The
layout constraints keep an 8 ps setup margin on the top's ports and the
partitions' views, and count port delays from the stricter of the top's
and the flat mean clock arrival (run record P9, section 3), so the
layout's figure lies below sign-off's by at least that margin. The hold
figure is positive with the margin in. The setup figure stays listed as
``layout-results:psa_locator``, with that cause. The margin was not taken
off, because it is what made sign-off and flat timing agree with the
layout in run P9.

5 CI time
=========

The CI of commit bfdd43f, run by the landing of release 1.2 on this
machine with nothing else running, took 2,514 s, over the 30 minutes. Its
steps in the dry run of commit c4b5047 were, in seconds: set-up and model
tests 43, unit tests 96, synthesis 23, layout 1,123, floorplan check 74,
early sign-off 527, equivalence 99, bench 340 and mutants 1,244 beside the
implementation, then the own checks 465 (of which 318 the bad inputs).
The critical path was the implementation.

The CI now lays out the engine and the front end side by side, runs the
three early sign-off runs side by side (one make target a level), runs
the unit tests beside the implementation with the bench and the mutants,
and runs the checks on bad inputs four at a time. No step is dropped, and
the spare check and the bad inputs of the spare and GDS checks are added.
The shortened CI has not been measured on a quiet machine: the release
run took the machine until the end of this work, and the next landing's
CI will be the first measurement. The row ``ci-time`` stays open.

6 Run P10
=========

The following table gives the figures of run P10 beside run P9's.

.. table:: Run P10 against run P9

   ==================================  =============================  =============================
   Figure                              Run P9                         Run P10
   ==================================  =============================  =============================
   Engine sign-off, ``--release``      PASS (29), PASS (30)           PASS (29), PASS (30)
   Front-end sign-off, ``--release``   PASS (29), PASS (30)           PASS (29), PASS (30)
   Engine setup / hold                 +13.5 / +10.0 ps               +15.0 / +10.2 ps
   Front-end setup / hold              +14.4 / +9.7 ps                +11.0 / +10.3 ps
   Top sign-off                        OPEN (29 passed, mutants)      OPEN (29 passed, mutants)
   Top setup / hold                    +11.8 / +8.3 ps                +3.3 / +7.1 ps
   Top power                           327.6 mW                       327.5 mW
   Top static IR drop                  0.74%                          0.74%
   Engine / front-end power            72.1 / 26.0 mW                 71.8 / 26.2 mW
   Engine / front-end leakage at TT    2.38 / 1.06 mW                 2.37 / 1.05 mW
   Top's own leakage, TT / SS          47.5 / 320.9 uW                72.8 / 474.7 uW
   Top SLVT share (recovery report)    12.35%                         13.68%
   Engine / front-end utilization      63.1% / 64.7%                  63.2% / 64.9%
   Static IR drop, engine / front end  0.34% / 0.29%                  0.27% / 0.21%
   Mutants, top                        24 of 30, 17 of 20             24 of 30, 17 of 20
   Spares, engine / front end / top    none                           561 / 418 / 275 cells
   ==================================  =============================  =============================

The top gave **SIGNOFF OPEN**: 29 checks passed and the mutant bar is
open, as listed. The own checks of ``make signoff`` gave the following
results.

.. table:: Own checks of run P10

   ==============================  ===============================================
   Check                           Result
   ==============================  ===============================================
   Flat timing, SS and FF          pass, +3.1 ps setup, +8.1 ps hold (run P9:
                                   +12.4 / +8.4 ps)
   Budget conformance              58 of 58 groups (func), 48 of 48 (shift)
   Port skew across the levels     pass at SS, TT and FF
   Static IR drop summed           pass, worst 0.98% (top with an engine, VSS)
   SLVT share                      4.50%, 2.33%, 13.68%
   Spare check                     pass at every level
   GDS comparison                  pass at every level, partitions equal their
                                   copies in the top
   Layout results                  engine and front end pass, the top open and
                                   listed (section 4)
   Request latency                 10 cycles over 175 patterns
   Fill toggle                     pass
   Four-state reset and bench      pass, 0 of 12 bench runs failed
   Hand-off views                  pass
   Scan shift                      engine and front end pass; the top's
                                   simulation stopped at its 300 s limit,
                                   and again on an idle machine (run P9:
                                   10 s); listed as scan-shift:psa_locator
   ==============================  ===============================================

Flat timing passes but stays below run P9's setup figure, on the path of
section 3.3, so the release's aim of holding run P9's flat figures is not
met. The ``make signoff`` of run P10 ended with exit status 2 for that scan
shift time-out alone.

The GDS of each level, its checksum and the shape count of every layer
are in ``runs/p10_gds_base/LEVEL.txt``, written by ``make gds-base`` on
run P10's build. A later metal-only change is compared with the release's
GDS by ``make gds-xor``, and the layers that it may alter are V1 and up
(``checks/metal_layers.txt``). The following lines are the checksums.

::

   psa_engine    final.gds  md5 ffb61f0644c3f23a4f265f3f01afcd3e
   psa_frontend  final.gds  md5 4ad9185d4f6435c710158f28800ce04f
   psa_locator   final.gds  md5 2737e161c3c57856257cb260748e115f

7 What stays open
=================

* Port skew across the levels, and with it the top's setup slack and
  flat timing below run P9's: the top's clock tree (section 3).
* The top's own layout figure (section 4).
* Mutants at the top, 24 of 30 (verification document, section 3.8).
* The CI time of the shortened CI (section 5).
* The top's scan shift simulation does not end within its 300 s limit.
  A copy of the top's netlist without its own spares did not end within
  150 s either, and both partitions (with their spares) shift in 4 s, so
  the spare cells at the top are not the cause; the cause was not found.
  The check now prints a level that signoff/pending lists in a row of its
  own as open, as the layout results check does.
* The spare flops are off the scan chains, so logic that a change builds
  on one is not observable in test until the change stitches it in
  (specification, section 10.1).
* Figures that rest on the fakeram views are estimates, and the reset's
  assertion paths through the clear pins stay untimed (design review, row
  C5).
