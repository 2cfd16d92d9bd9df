.. ===========================================================================
.. p11_clock_scan.rst : the top's scan shift and clock tree, release 1.4
.. ===========================================================================

=====================================================================
Run P11: the top's scan shift and clock tree, release 1.4
=====================================================================

1 What was run
==============

Release 1.3 (run P10, commit 4531f9c) left two regressions at the top
against release 1.2: its scan shift simulation did not end, and its setup
slack and flat timing fell to +3.3 and +3.1 ps. Run P11 finds both causes,
changes the flow where the cause lies in it, and measures the CI time. The
RTL, the bench and the case data are unchanged.

- Scan shift (section 2): the top's simulation of run P10 with a progress
  line, the netlists of runs P9 and P10 crossed, a search for loops in the
  flattened design, the spare cells taken out by type, and one flop with a
  constant clock added to run P9's netlists. All on run P9's and P10's
  builds, with the simulator at two or three threads.
- Clock tree (section 3): the clock arrival at every register of run P10's
  top at the tree stage (placement estimate), after global routing and
  once routed and extracted; then three attempts from run P10's tree stage
  in copies of its workspace, each judged by sign-off's parasitics and
  slack, flat timing, budget conformance and port skew.
- CI (section 5): ``.ci/run`` on a clean clone of commit a6697a6 with an
  empty HOME on a quiet machine, then again on commit a866b38 after the CI
  was shortened.
- Run P11: ``make -j 2 signoff SIGNOFF_RECORD=--record THREADS=6`` on a
  clean clone of commit 248a850, with the lock beside it, then the
  partitions' ``--release`` runs, ``make gds-base`` and the clock layer
  record (section 6).

2 The top's scan shift
======================

2.1 Where it stops
------------------

The simulation builds in 2 to 3 s and then runs; it does not hang. With a
line every 500 shift cycles (now in the scan bench), run P10's top shifted
its first 7,000 of 13,896 cycles in 25 s and then 500 cycles in 40 s: the
first 6,980 cycles shift constant zeros and ones into chains that start
unknown, and from there on random bits. Started with every register at 0,
the same run took 167 s for its first 500 cycles, where
run P9's whole run took 8 s. The slow-down follows the amount of defined
switching, not a point in time.

2.2 Which netlist brings it in
------------------------------

Every run below starts with the registers at 0, on three threads.

.. table:: Top's scan shift by netlist

   ===============================================  ==========================
   Netlists (top / engine / front end)              Result
   ===============================================  ==========================
   P9 / P9 / P9                                      PASS, 8 s
   P10 / P10 / P10                                   500 cycles in 167 s
   P9 / P10 / P9                                     not at 500 cycles in 60 s
   P9 / P9 / P10                                     not at 500 cycles in 60 s
   P10 / P9 / P9                                     not at 500 cycles in 60 s
   P10 / P10 / P10, every spare cell taken out       PASS, 9 s
   P10 / P10 / P10, spare SDFHx1 taken out           not at 500 cycles in 45 s
   P10 / P10 / P10, spare DFFASRHQNx1 taken out      not at 500 cycles in 45 s
   P10 / P10 / P10, both spare flops taken out       PASS, 9 s
   P10 / P10 / P10, spare tie cells taken out        not at 500 cycles in 45 s
   P10 / P10 / P10, spare gates taken out            not at 500 cycles in 45 s
   ===============================================  ==========================

Each of run P10's three netlists brings it in alone, and only the spare
flops do: with every spare flop taken out the top shifts in 9 s and
passes. The spare flops are what the specification plans (section 10.1):
every input tied, the clock pin on the group's low tie, and the output
open.

2.3 Loops, drivers and the port buffers
---------------------------------------

OpenSTA's loop check (``check_setup -loops``) on the flattened design of
run P9 and of run P10, with the slow Liberty, reported no combinational
loop. The last repair's port buffers are plain buffers between a port and
its logic (seven at the top on ``reg_addr[8]`` to ``reg_addr[11]``,
``reg_req``, ``reg_rst_n`` and ``reg_write``, one in the engine on
``cfg_addr[0]``). Every spare input is on its group's tie net, whose only
driver is the tie cell, and no spare output is connected. The 50 ps
clock-to-output delay that the project's cell models give the registers
is not the cause either: with it taken off the spare flop's model the run
stayed as slow.

2.4 The smallest case
---------------------

.. table:: One flop added to run P9's netlists, registers at 0

   ===============================================================  ===================================
   Case                                                             Result
   ===============================================================  ===================================
   run P9's netlists                                                PASS, 8 s
   + one SDFHx1_ASAP7_75t_L, clock tied to 0                        did not end within 100 s
   + one SDFHx1_ASAP7_75t_L, clock tied to 1                        not at 500 cycles in 45 s
   + one DFFHQNx1_ASAP7_75t_L, clock tied to 0                      not at 500 cycles in 45 s
   + one SDFHx1_ASAP7_75t_L on ``clk``, other inputs tied low       ended in 19 s (four runs at once)
   + one tie cell and one NAND2 on it                               ended in 18 s (four runs at once)
   run P9's top netlist, partitions as empty modules                whole run in 8 s
   the same + one SDFHx1, clock tied to 0                           first 500 cycles in 28 s
   ===============================================================  ===================================

A single register with a constant clock slows the simulator's run of the
whole design about thirtyfold; a register with the same ties on a real
clock does not. The smallest netlist shown is run P9's top alone (24,500
cells) with one such flop. Generated netlists did not show the full
effect: a chain of 20,000 scan flops on one clock ran 5,000 cycles in
1.0 s with or without such a flop, and two chains of 10,000 on two clocks
in 1.0 s without and 1.6 s with it (200 flops: 0.24 and 0.42 s).

The netlist is legal and the flops are placed as the specification plans,
so the cause lies in the simulator. The row ``scan-shift:psa_locator``
stays listed with a reason that starts with ``tool:``, and the smallest
own check stands in: the same bench, traced chains and netlists in
Verilator, with cell models that Yosys writes from the kit's slow Liberty
and the project's clock gate under each gate's name
(``make scan-shift-standin``). On run P10's netlists it built and shifted
the top in 468 s and passed every chain; on the broken engine of
``scan-shift-bad`` it failed, with chain 1 failing in the simulation
itself (``make scan-shift-standin-bad``). The scan check's summary now
reads PASS only when every level passes, and OPEN with the listed level
otherwise.

3 The top's clock tree
======================

3.1 Cause
---------

Run P10's record put the top's lower setup slack down to the routing of
the clock. The clock arrival at every register of run P10's top at the
slow corner, at the tree stage (placement estimate), at global route and
once routed and extracted, gave the following.

.. table:: Clock arrival at the top's 4,629 clk registers, run P10, SS

   ========================  ==================  ===================  ======================
   Stage                     Mean (ps)           Range (ps)           Offset from routed,
                                                                      by register (ps)
   ========================  ==================  ===================  ======================
   Tree stage, placement     590.2               586.0 to 594.9       -15.7 to +10.5,
   estimate                                      (8.9)                standard deviation 5.4
   Global route estimate     690.0               664.6 to 711.1       -16.8 to +22.5,
                                                 (46.5)               standard deviation 9.0
   Routed, extracted         586.4               567.7 to 597.9       --
                                                 (30.2)
   ========================  ==================  ===================  ======================

The routing moves whole branches: ``u_result_output`` 10.6 ps and
``u_spine3`` 4.9 ps earlier than the estimate had them (single registers
up to 15.7 ps), ``u_requests`` 5.9 ps and ``u_dispatch`` 5.0 ps later.
The global route's estimate of the clock is further from the routed tree
than the placement estimate, so balancing on it was not expected to help
(attempt 2 tried it). The trunk nets themselves stayed on their layers in
run P10: 1.0% of their length lies outside M4 to M7, against 5.4% in run
P9, whose ``clknet_13_0_0_clk`` had 108.7 of its 148.6 um on M2 (section
3.3).

The worst setup path of run P10 at SS, from ``u_spine3.request_data_q[1]``
to ``u_requests.held_q[7][1]``, has its launch clock at 585.8 ps and its
capture clock at 518.6 ps after the edge, with 16.4 ps of reconvergence
credit. Its clock paths part after the second level of a tree of 18
levels, so the 5% derates of the slow corner (late on the launch, early on
the capture) act on some 470 ps of each: about 47 of the 67 ps between
the two arrivals come from the derates and the rest from the routed
imbalance above. The top's registers sit about 590 ps down the tree so as
to meet the partitions' registers, which lie behind the partitions' own
trees; that depth is what the derates act on.

3.2 Attempts
------------

Each attempt rebuilt run P10's top from its tree stage (the placement,
tree and partition views unchanged) in a copy of its workspace, at four
threads, and was judged by sign-off's parasitics and slack, flat timing,
budget conformance and port skew. Every attempt held the top's clock trunk
nets (every clock net whose loads are clock cells or partition clock pins,
126 nets) to M4 to M7 in global routing, detailed routing and the last
ECO, on top of the clock layer range, which binds global routing alone.

.. table:: Clock tree attempts on run P10's top

   =======  ============================================  ==============  ===============  ============  ===============  =======
   Attempt  Rule                                          Top setup /     Flat setup SS /  Port skew     Trunk length     Budgets
                                                          hold (ps)       hold FF (ps)     SS / TT / FF  off M4-M7
   =======  ============================================  ==============  ===============  ============  ===============  =======
   P10      none                                          +3.3 / +7.1     +3.1 / +8.1      pass          1.0%             58/58
   1        trunks held to M4-M7; the routed tree evened  +7.6 / +7.2     +10.6 / +7.6     pass (top     0.3%             58/58
            out on its extracted parasitics after                                          +16.4 /
            detailed routing, rounds judged by the worst                                   +12.6 /
            slack                                                                          -18.3)
   2        trunks held to M4-M7; the tree evened out on  +6.3 / +0.7     +6.8 / +6.0      pass (top     0.3%             58/58
            the global route's parasitics before the                                       -19.6 /
            repair at global route                                                         -18.6 /
                                                                                           -21.6)
   3        as 1, with the trunks at twice the width and  -10.3 / +3.5    -14.3 / -3.3     not run       0.3%             not run
            spacing of their layers                                       (fail)
   =======  ============================================  ==============  ===============  ============  ===============  =======

The balancing of attempt 1 ran two rounds after detailed routing, which
took the routed skew that the layout reads on ``clk`` (partition clock
pins with their insertion included) from 89.4 to 80.3 ps and the routed
setup slack from -48.4 to -35.2 ps. The same rounds judged by skew alone
gave the same result. Attempt 2 balanced on an estimate that is 100 ps
late and less faithful than the placement's (section 3.1), and its hold
fell to +0.7 ps. Attempt 3's wider trunks came out of the router with a
routed skew of 108.7 ps, and its balancing rounds traded setup for skew;
it failed flat timing. Attempt 1 is the flow from commit ecf5c1c on.

Attempt 1 did not bring back release 1.2's +11.8 ps. Its worst setup path
is no longer between the top's registers but from the scan input
``scan_in[12]`` (functional mode) through four hold delay cells to the
top's scan input stage, where the hold repair at FF and the input's
budget meet. Between the top's registers, the derates on the top's depth
(section 3.1) remain what limits it.

3.3 Clock trunk layers
----------------------

Routed length of the top's clock trunk nets by layer, in um, from each
run's final DEF (``checks/clock_layers.py --exclude 'clknet_leaf_*'``).

.. table:: Top's clock trunk nets by layer

   =========  =====  =======  ======  =====  ======  ======  ======  ======
   Run        Nets   Total    M2      M3     M4      M5      M6      M7
   =========  =====  =======  ======  =====  ======  ======  ======  ======
   P9         105    4785.6   217.5   39.5   931.4   786.4   2665.3  145.5
   P10        121    5066.3   20.5    29.6   932.9   884.0   2897.9  301.5
   Attempt 1  121    5084.8   7.5     6.3    826.5   956.4   3014.3  273.8
   P11        121    5084.8   7.5     6.3    826.5   956.4   3014.3  273.8
   =========  =====  =======  ======  =====  ======  ======  ======  ======

What remains on M2 and M3 are the ways into the buffers' pins. Run P11's
top is attempt 1's: its final DEF is byte for byte the one of attempt 1,
since the tree stage and everything before it are unchanged from run P10.

3.4 Run P11's tree
------------------

.. table:: Clock arrival at the top's clk registers, SS, tree stage against routed

   ===========================  ======================  ======================
   Figure                       Run P10                 Run P11
   ===========================  ======================  ======================
   Tree stage, range            586.0 to 594.9 (8.9)    586.0 to 594.9 (8.9)
   Routed, range                567.7 to 597.9 (30.2)   582.6 to 602.1 (19.5)
   Mean, tree stage / routed    590.2 / 586.4           590.2 / 590.4
   Routed against estimate,     -15.7 to +10.5,         -7.8 to +10.8,
   by register                  deviation 5.4           deviation 3.7
   By unit (mean shift)         u_result_output -10.6,  u_result_output +5.6,
                                u_requests +5.9,        u_spine_centre -3.0,
                                u_dispatch +5.0,        u_spine0 +2.9,
                                u_spine3 -4.9           u_spine2 -2.8
   ===========================  ======================  ======================

The routed tree now keeps the top's registers within 19.5 ps, and the mean
register arrival, from which the port delays count, moved by 0.2 ps
between the tree stage and the routed top (3.8 ps in run P10), so the
reference of the top's port delays stayed where the tree put it.

4 The top's own layout figures
==============================

The top's layout reads -15.2 ps setup and +8.3 ps hold after its last ECO
and -14.7 / +8.3 ps after the threshold-voltage recovery, which the layout
results check reads, in run P11 (run P10: -11.9 / +5.0 ps), where sign-off
reads +7.6 / +7.2 ps. The worst layout path runs from the input ``event_data[117]`` through its port
buffer, one hold delay cell that the hold repair put there for the fast
corner, and a slew buffer to the front end's pin: 293.0 ps of input delay
(the budget's, moved 8 ps later by the layout's correlation margin and by
the distance between the top's and the flat mean clock arrival) against
the front end's budget of 264.6 ps at the pin. Sign-off counts the same
port delay without the margin, and flat timing passes on the same path.
The layout's figure therefore lies below sign-off's by the margin and the
mean's distance, as in run P10 (run record P10, section 4), and the row
``layout-results:psa_locator`` stays listed with the new figure and that
cause. The margin was not taken off.

5 CI time
=========

Both runs used a clean clone with an empty HOME on this machine, with
nothing else running, and ``.ci/run`` as CI calls it.

The first run, at commit a6697a6 (release 1.3's CI), took 2,330 s and
gave 19 steps passed and one failed: the early sign-off failed in 4 s,
because its output folders already held files. They came from a first
start of the same measurement, stopped after a minute, whose sign-off
process went on writing by absolute path into the clone made for the
second start. Its other steps ran as in any CI. The tests beside the
implementation ran in one chain (unit tests, bench, mutants: 1,724 s), and
the own checks (531 s, of which the scan shift 335 s with the top's
simulation stopped at its 300 s limit) waited for that chain, so the
tests set the time.

The CI was then shortened without dropping a step (commit a866b38): the
mutants run in a chain of their own beside the unit tests and the bench,
the scan shift starts in the background once the layout stands, and the
own checks and the bad inputs run before the wait for the tests. The
stand-in and its bad input were added. The second run, at commit a866b38,
took **1,769 s** and passed all 20 steps.

.. table:: CI steps, seconds

   =========================  ==========  ==========
   Step                       a6697a6     a866b38
   =========================  ==========  ==========
   Set-up and model tests     75          55
   Synthesis                  36          30
   Layout                     803         851
   Layout results, spares     8           9
   Floorplan check            56          52
   Early sign-off             4 (failed,  233
                              see above)
   Equivalence                101         101
   Own checks (four-state,    114         126
   views, latency, SLVT)
   Checks on bad inputs       82          159
   Scan shift                 335         832, in the
                                          background
   Unit tests (background)    134         120
   Bench (background)         343         355
   Mutants (background)       1,247       1,197
   Whole run                  2,330       **1,769**
   =========================  ==========  ==========

In the second run the scan shift ended last: the top's run in the
simulator until its 300 s limit, then the stand-in's build and run
(495 s). Since the top's own run is listed and does not end, CI now gives
it 120 s (commit 248a850), which takes about 180 s off the scan shift;
that change was not measured on its own. The row ``ci-time`` is closed by
the second run.

6 Run P11
=========

``make -j 2 signoff SIGNOFF_RECORD=--record THREADS=6`` on a clean clone
of commit 248a850 ended with exit status 0 in about 3 h 21 min (00:25 to
03:46), and the partitions' ``--release`` runs, started once their
recording runs had ended, passed. The following table gives the figures
beside run P10's.

.. table:: Run P11 against run P10

   ==================================  =============================  =============================
   Figure                              Run P10                        Run P11
   ==================================  =============================  =============================
   Engine sign-off, ``--release``      PASS (29), PASS (30)           PASS (29), PASS (30)
   Front-end sign-off, ``--release``   PASS (29), PASS (30)           PASS (29), PASS (30)
   Engine setup / hold                 +15.0 / +10.2 ps               +15.0 / +10.2 ps
   Front-end setup / hold              +11.0 / +10.3 ps               +11.0 / +10.3 ps
   Top sign-off                        OPEN (29 passed, mutants)      OPEN (29 passed, mutants)
   Top setup / hold                    +3.3 / +7.1 ps                 +7.6 / +7.2 ps
   Top power                           327.5 mW                       327.5 mW
   Top static IR drop (VDD / VSS)      0.74%                          0.69% / 0.74%
   Engine / front-end power            71.8 / 26.2 mW                 71.8 / 26.2 mW
   Top SLVT share                      13.68%                         13.48%
   Top cell area (sign-off)            --                             3,684.6 um2
   Mutants, top                        24 of 30, 17 of 20             24 of 30, 17 of 20
   Spares, engine / front end / top    561 / 418 / 275 cells          561 / 418 / 275 cells
   ==================================  =============================  =============================

The partitions did not change: their GDS files have the md5 of release
1.3, and every partition figure equals run P10's. At the top, only the
routing stages changed. Its setup rose by 4.3 ps (section 3), and its SLVT
share fell by 0.2 points: the threshold-voltage recovery ran on the new
routing and its slacks. Power, IR drop, spares and mutants stayed.

.. table:: Own checks of run P11

   ==============================  ===============================================
   Check                           Result
   ==============================  ===============================================
   Flat timing, SS and FF          pass, +10.6 ps setup (func SS), +7.6 ps hold
                                   (FF) (run P10: +3.1 / +8.1 ps; run P9:
                                   +12.4 / +8.4 ps)
   Budget conformance              58 of 58 groups (func), 48 of 48 (shift)
   Port skew across the levels     pass at SS, TT and FF; top worst +16.4,
                                   +12.6, -18.3 ps (window 35.7 ps)
   Static IR drop summed           pass, worst 0.98% (top with an engine, VSS)
   SLVT share                      4.50%, 2.33%, 13.48%
   Spare check                     pass at every level; worst reach 23.4,
                                   22.6, 37.7 um
   GDS comparison                  pass at every level, partitions equal their
                                   copies in the top
   Layout results                  engine and front end pass, the top open and
                                   listed (section 4)
   Request latency                 10 cycles over 175 patterns
   Fill toggle                     pass, 7,880 of 7,880 bits
   Four-state reset and bench      pass, 0 of 12 bench runs failed
   Hand-off views                  pass
   Scan shift                      engine 3 s and front end 2 s, pass; the
                                   top's four-state run stopped at its 300 s
                                   limit and is listed (``tool:``); its
                                   Verilator stand-in built and passed all
                                   21 chains in 434 s; summary OPEN
   ==============================  ===============================================

The worst setup path of the top in sign-off (SS, functional mode) runs from
the input ``scan_in[12]``, whose delay counts from the register
``u_spine3.u_local.entry_q[1][15]`` (clock at 600.7 ps), through four hold
delay cells, to ``u_scan_in_stage.scan_out[12]`` (clock at 520.0 ps after
the next edge), with +7.6 ps. The worst path between the top's registers
runs from ``u_core_reset.hold_n[1]`` (launch clock 596.8 ps) to
``u_register_port.cfg_select_q[4]`` (capture clock 524.6 ps), with 15.9 ps
of reconvergence credit and +11.9 ps. Run P10's worst path, from
``u_spine3.request_data_q[1]`` to ``u_requests.held_q[7][1]`` (+3.3 ps),
is no longer among the worst. The worst hold path runs from the input
``fill0_data[132]`` to ``u_engine0`` at FF, with +7.2 ps.

The GDS of each level, its checksum and the shape count of every layer
are in ``runs/p11_gds_base/LEVEL.txt``, written by ``make gds-base`` on run
P11's build. They are the base of a later metal-only change, compared with
``make gds-xor``.

::

   psa_engine    final.gds  md5 ffb61f0644c3f23a4f265f3f01afcd3e  (release 1.3's)
   psa_frontend  final.gds  md5 4ad9185d4f6435c710158f28800ce04f  (release 1.3's)
   psa_locator   final.gds  md5 06c060e04f04250787214f2cd847a93c

7 What stays open
=================

* The top's setup slack (+7.6 ps) and flat timing (+10.6 ps) stay below
  release 1.2's (+11.8 and +12.4 ps) after three attempts (section 3.2).
  What limits them: the 5% derates on the top's 590 ps of clock insertion
  for paths between the top's registers, and the hold delay cells on the
  scan input ``scan_in[12]``.
* The top's scan shift in the four-state simulator (``tool:``, section 2).
  The stand-in does not see unknown bits (verification document, section
  3.13).
* The top's own layout figure (section 4).
* Mutants at the top, 24 of 30 (verification document, section 3.8).
* The spare flops are off the scan chains (specification, section 10.1).
* Figures that rest on the fakeram views are estimates, and the reset's
  assertion paths through the clear pins stay untimed (design review, row
  C5).
