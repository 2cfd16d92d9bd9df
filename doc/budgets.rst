.. ===========================================================================
.. budgets.rst : port budgets of the partitions
.. ===========================================================================

=============
Port budgets
=============

1 Basis
=======

Each partition is constrained on its own, so every port carries the part of
the 714 ps cycle that lies outside the partition. The top's budgets are the
specification's: 285 ps on the event stream, the basis channels and the
scan ports, 357 ps on the results, 4 ns on the register port and 2 ns on
every port in shift mode. The partition budgets below are derived from the
floorplan and from the slow corner of the kit. They were revised once,
after the first flat timing run across both levels (run P5), as section 6
describes, and the tables of sections 2 and 3 give the revised budgets
next to those of the RTL freeze.

The budgets count from the mean clock arrival at the partition's
registers, as sign-off times them. A port register of the top may lie up to
30 ps from that mean before the clock check of sign-off fails, so every
budget carries a 30 ps balance allowance. The figures of the kit at the slow
corner (LVT, 0.63 V, 100 C) that the derivations use are given in the
following table.

.. table:: Slow-corner figures

   ==============================================  ========
   Element                                         Delay
   ==============================================  ========
   Flip-flop clock to output (DFFHQNx2, 5 fF)      78 ps
   Flip-flop setup                                 16 ps
   Repeater driving 120 um of wire (BUFx4, 21 fF)  66 ps
   Wire delay over 120 um                          30 ps
   Port buffer and its short wire                  40 ps
   Repeated spine wire                             0.45 ps/um
   Two gates of control logic                      50 ps
   ==============================================  ========

2 Engine
========

Every engine has its own spine stage below its south edge, and its fill
pins lie under its own fill ports in the north strip. One constraint set
therefore holds in all four positions. The south ports meet a spine
register within about 120 um, so an engine keeps most of the cycle. The
fill ports take the top's 285 ps and the strip's port buffer. The scan
ports run to a pipeline stage beside the top's scan pins at the south
centre, which engine 0 reaches over about 410 um of spine. The engine's
budgets are given in the following table. The frozen budgets were derived
from the figures above. Each revised budget is the worst flat figure over
the four engines at SS in run P5 (section 6, column Needed) with a margin
of 15 ps, rounded up to 5 ps. The margin covers the top's next layout,
which moves the spine's wires, and the 4 to 6 ps by which hold inside a
block reads worse flat than alone.

.. table:: Engine port budgets

   ======================================  =========  ======  =======  ==========================================
   Port group                              Direction  Frozen  Revised  Derivation of the frozen budget
   ======================================  =========  ======  =======  ==========================================
   ``search_*`` inputs                     input      200 ps  210 ps   clock to output 78, repeater 66, wire 30,
                                                                       balance 30
   ``cfg_*`` inputs                        input      200 ps  210 ps   as ``search_*``
   ``result_ready``                        input      200 ps  225 ps   as ``search_*``
   ``cfg_rdata``                           output     200 ps  210 ps   repeater 66, wire 30, one gate 25,
                                                                       setup 16, balance 30, rounded up
   ``result_data``                         output     200 ps  280 ps   as ``cfg_rdata``
   ``basis_req_*``                         output     200 ps  305 ps   as ``cfg_rdata``
   ``search_credit``                       output     200 ps  315 ps   as ``cfg_rdata``
   ``result_valid``                        output     250 ps  385 ps   as above, with the queue's write enable
                                                                       and its buffers (90) for the one gate
   ``fill_*``                              input      355 ps  350 ps   top budget 285, port buffer 40, balance 30
   ``scan_*``, ``test_mode`` (func)        input      400 ps  305 ps   stage clock to output 70, 410 um of spine
                                                                       300, balance 30, rounded up
   ``scan_out`` (func)                     output     400 ps  270 ps   stage setup 30, spine 300, balance 30
   ``rst_n``                               input      (300)   300 ps   see below
   every port (shift)                      both       2.3 ns  2065 ps  top budget 2000, spine 185 and its port
                                                                       buffer, balance 30, rounded up
   ======================================  =========  ======  =======  ==========================================

``rst_n`` was an asynchronous input at the RTL freeze, bounded at 300 ps to
the synchronizer's clear pins. It is now driven by a register in the
engine's own spine stage (specification, section 2.3), so it is a clocked
input like ``search_*``. Run P5 has no flat figure for it, so it keeps the
300 ps: the register's clock to output (78 ps) and up to about 400 um of
repeated wire (180 ps) fit with the balance allowance, and the clear pins
of the synchronizer have about 300 ps of the cycle inside. The shift-mode
budget is the worst flat shift figure of any engine port (the fill inputs,
2047 ps) with the same margin.

3 Front end
===========

The front end sits at the middle of the strip, above the top's event and
scan pins, with the dispatcher in the spine below it. The event stream
crosses the 20 um spine through a port buffer. ``trace_ready`` is formed
from the dispatcher's credit counters, and ``trace_valid`` steers the
dispatcher's credit and select logic, so both take two gates more than a
plain register input. The front end's budgets are given in the following
table. The revised budgets are derived as the engine's.

.. table:: Front-end port budgets

   ======================================  =========  ======  =======  ==========================================
   Port group                              Direction  Frozen  Revised  Derivation of the frozen budget
   ======================================  =========  ======  =======  ==========================================
   ``event_*`` inputs                      input      355 ps  375 ps   top budget 285, port buffer 40, balance 30
   ``event_ready``                         output     355 ps  375 ps   as the event inputs
   ``scan_*``, ``test_mode`` (func)        input      355 ps  395 ps   as the event stream
   ``scan_out`` (func)                     output     355 ps  465 ps   as the event stream
   ``trace_ready``                         input      250 ps  190 ps   clock to output 78, two gates 50,
                                                                       repeater 66, wire 30, balance 30
   ``trace_valid``                         output     250 ps  400 ps   repeater 66, wire 30, two gates 50,
                                                                       enable buffer 40, setup 16, balance 30
   ``trace_data``                          output     200 ps  220 ps   as the engine's south outputs
   ``cfg_rdata``                           output     200 ps  110 ps   as the engine's south outputs
   ``cfg_*`` inputs                        input      200 ps  215 ps   as the engine's south inputs
   ``rst_n``                               input      (300)   300 ps   as the engine's, from a register at the
                                                                       centre of the spine
   every port (shift)                      both       2.3 ns  2180 ps  as the engine; revised from the worst
                                                                       flat shift figure (``scan_out``, 2160 ps)
   ======================================  =========  ======  =======  ==========================================

4 Resets and crossings
======================

``rst_n`` and ``reg_rst_n`` assert asynchronously at their synchronizers,
so in functional mode each is bounded by a maximum delay of one core cycle
(714 ps) from its port and has no hold check. ``rst_n`` ends at the root
synchronizer at the centre of the spine. Every unit takes the core reset
from its own register on ``clk`` (specification, section 2.3), so each
partition's ``rst_n`` pin is a clocked input with the budget of sections 2
and 3. Each partition's timing view times it against ``clk`` as a
recovery check at its synchronizer's clear pins, and the top times the
register to the pin against that arc. The paths from a reset port through
the root synchronizer's cleared stages, and through a test bypass, to
register data pins are false in functional mode, because the assertion is
asynchronous there and the bypass is held off. Shift mode holds both
resets inactive.

Between ``clk`` and ``reg_clk`` every path is bounded, with no hold check.
The bounds are given in the following table.

.. table:: Crossing bounds

   ========================  ==========  ========  ====================================================
   From, to                  func        shift     Derivation
   ========================  ==========  ========  ====================================================
   ``reg_clk`` to ``clk``    4714 ps     2714 ps   port budget and one core cycle, so address and data
                                                   settle within a cycle of the request
   ``clk`` to ``reg_clk``    714 ps      714 ps    one core cycle, well inside the two ``reg_clk``
                                                   cycles of the acknowledge synchronizer
   ========================  ==========  ========  ====================================================

5 Loads and drivers
===================

Every input of a partition is driven by a ``BUFx2_ASAP7_75t_R``, as at the
top, and every output drives 10 fF (a repeater of the top and about 40 um of
wire). The timing views of a partition are written from its constraints
with the Tcl variable ``timing_view`` set to 1, which leaves out the
driving cell, because a view would otherwise count it into every arc.

6 Flat timing against the budgets
=================================

Flat timing times the top with the four engines and the front end, each
with its own netlist and extracted parasitics, against the top's
constraints (``make flat-timing``). For an input, the flat figure is the
latest arrival at the partition's first cell after its clock edge, and for
an output the time that the path still needs after the pin, each the worst
over the four engine instances. It is given here as the budget at which
the partition alone would show the same worst slack as flat, so it compares
with the budget directly. Setup is the worst flat slack of the group in
functional mode at SS, and Hold the worst flat hold slack at FF.

Run P5 timed the layouts of the RTL freeze with the frozen budgets. The
revised budgets of sections 2 and 3 were set from its figures, both
partitions were laid out again with them, and the top on their new views,
with the root reset of the specification's section 2.3. Run P6 times those
layouts with the same constraints. The before and after figures are given
in the following table (ps).

.. table:: Budgets and flat figures, runs P5 and P6 (ps)

   ============  ===========================  ====  ======  ======  =======  ======  ======  =======  =======
                                                   Run P5                   Run P6
   Partition     Port group                   Dir   Budget  Flat    Setup    Budget  Flat    Setup    Hold FF
   ============  ===========================  ====  ======  ======  =======  ======  ======  =======  =======
   psa_engine    ``search_*`` inputs          in    200     190.6   +41.2    210     239.7   +23.6    +76.8
   psa_engine    ``result_ready``             in    200     209.1   +49.8    225     257.2   +56.2    +84.8
   psa_engine    ``cfg_*`` inputs             in    200     191.7   +51.7    210     189.0   +61.9    +70.0
   psa_engine    ``fill_*``                   in    355     332.2   +32.2    350     332.0   +36.7    +23.0
   psa_engine    ``scan_*``, ``test_mode``    in    400     285.7   +156.9   305     251.2   +156.0   +89.9
   psa_engine    ``rst_n``                    in    --      --      -228.0   300     369.9   +118.0   +86.1
   psa_engine    ``search_credit``            out   200     295.6   +113.8   315     341.3   +77.2    +71.1
   psa_engine    ``result_data``              out   200     264.2   +28.1    280     298.1   +55.3    +68.2
   psa_engine    ``result_valid``             out   250     367.4   +51.4    385     401.4   +65.1    +91.7
   psa_engine    ``basis_req_*``              out   200     286.4   +44.5    305     378.4   +19.5    +68.2
   psa_engine    ``cfg_rdata``                out   200     191.8   +111.2   210     233.7   +61.2    +73.0
   psa_engine    ``scan_out``                 out   400     252.6   +207.6   270     225.7   +130.5   +78.1
   psa_frontend  ``event_*`` inputs           in    355     359.8   +41.3    375     353.2   +63.0    +23.7
   psa_frontend  ``trace_ready``              in    250     174.4   +144.9   190     140.7   +145.3   +100.2
   psa_frontend  ``cfg_*`` inputs             in    200     195.6   +73.4    215     226.1   +37.4    +101.1
   psa_frontend  ``scan_*``, ``test_mode``    in    355     377.6   +99.2    395     363.6   +114.0   +30.4
   psa_frontend  ``rst_n``                    in    --      --      +502.6   300     164.0   +225.8   +146.4
   psa_frontend  ``event_ready``              out   355     357.9   +78.3    375     365.2   +91.9    +84.2
   psa_frontend  ``trace_data``               out   200     202.5   +77.6    220     261.8   +59.0    +77.6
   psa_frontend  ``trace_valid``              out   250     384.0   +25.9    400     419.0   +86.7    +89.8
   psa_frontend  ``cfg_rdata``                out   200     94.9    +228.9   110     4.6     +200.6   +91.5
   psa_frontend  ``scan_out``                 out   355     445.2   +0.4     465     488.0   +37.1    +99.1
   ============  ===========================  ====  ======  ======  =======  ======  ======  =======  =======

Run P6 meets at SS and FF in both modes, with no negative slack (flat
timing report, section 5). The worst flat setup slack is 0.0 ps at SS, on
a path of the top alone, from the result queue's read pointer to
``result_data[95]``, where flat timing counts the top's port delays from
the mean clock arrival of all registers, about 8 ps earlier than the top's
own sign-off. The worst hold is +9.7 ps at FF, inside the top's spine.
Shift mode meets with +318.2 ps at SS and +9.7 ps of hold at FF.

The new top layout moved the spine's wires, so several flat figures lie
above the revised budgets (search data, basis requests, trace data and the
front end's ``scan_out`` and configuration inputs). The partitions absorb
them inside, and every group meets flat with at least +19.5 ps. The
``rst_n`` rows of run P5 are the asynchronous reset wire of that layout,
which missed by 228 ps at engine 0's bypass cell. In run P6 it is the
clocked pin that a spine register drives.


Run P7 times the layout in which the top holds its side of every budget
(section 7). The figure at the pin, the measure of the budget itself, is
given for runs P6 and P7 in the following table, with run P7's
budget-equivalent figure (Needed) and flat hold at FF, each the worst over
the instances (ps, functional mode, SS).

.. table:: Figures at the pin, runs P6 and P7 (ps)

   ============  ============================  ====  ======  ========  ========  ========  ========
   Partition     Port group                    Dir   Budget  P6 pin    P7 pin    P7 need   Hold FF
   ============  ============================  ====  ======  ========  ========  ========  ========
   psa_engine    ``cfg_*`` inputs              in    210     272.4     185.3     194.4     +67.0
   psa_engine    ``fill_*``                    in    350     379.2     350.1     355.2     +12.5
   psa_engine    ``result_ready``              in    225     240.8     143.9     148.7     +65.6
   psa_engine    ``rst_n``                     in    300     346.3     246.8     252.7     +63.6
   psa_engine    ``scan_*``, ``test_mode``     in    305     266.7     232.4     239.3     +90.5
   psa_engine    ``search_*`` inputs           in    210     332.4     204.5     192.2     +54.6
   psa_engine    ``basis_req_*``               out   305     393.5     265.4     244.1     +33.1
   psa_engine    ``cfg_rdata``                 out   210     259.8     46.5      51.6      +61.8
   psa_engine    ``result_data``               out   280     372.1     232.4     169.6     +44.2
   psa_engine    ``result_valid``              out   385     363.7     329.8     375.3     +95.7
   psa_engine    ``scan_out``                  out   270     264.9     161.8     184.9     +122.8
   psa_engine    ``search_credit``             out   315     349.4     143.3     132.9     +64.3
   psa_frontend  ``cfg_*`` inputs              in    215     304.7     193.5     202.0     +54.1
   psa_frontend  ``event_*`` inputs            in    375     345.3     351.7     381.8     +9.9
   psa_frontend  ``rst_n``                     in    300     162.1     122.5     162.1     +95.9
   psa_frontend  ``scan_*``, ``test_mode``     in    395     339.1     360.2     413.1     +15.1
   psa_frontend  ``trace_ready``               in    190     140.8     88.8      131.7     +42.9
   psa_frontend  ``cfg_rdata``                 out   110     135.8     82.5      62.6      +67.4
   psa_frontend  ``event_ready``               out   375     335.4     315.3     358.5     +72.3
   psa_frontend  ``scan_out``                  out   465     466.6     340.4     390.9     +44.7
   psa_frontend  ``trace_data``                out   220     334.1     101.8     113.6     +50.6
   psa_frontend  ``trace_valid``               out   400     379.6     355.7     401.7     +97.1
   ============  ============================  ====  ======  ========  ========  ========  ========

Every group of every instance lies within its budget in run P7 but the
fill channel of ``u_engine1``, 0.1 ps over (350.1 ps at ``fill_data[289]``,
and 2065.1 ps in shift mode). The fill inputs come straight from the
top's ports, whose budget is 285 ps, so the top has 65 ps for the port
buffer and the hold delay that the engine's fill registers need at FF,
and the layout's margin there is about a picosecond. Some groups lie within
their budget at the pin while their budget-equivalent figure lies above
it (the front end's event and scan inputs, ``trace_valid``, and the fill
channels); the partitions meet those flat with their own slack.

7 The top's side of the budgets
===============================

A budget binds both sides of a pin. From run P7 the top's layout holds
its side of every partition budget, and flat timing checks both sides.

The top's layout reads its functional constraints and, in
``constraints/psa_locator.budgets.sdc``, each partition's own functional
constraints, from which it takes the port delays, the period and the
setup uncertainty. From run P9 each side counts as the budget conformance
check of section 7.2 measures it, from the partition's own mean register
arrival at SS: the arrival of the clock at the instance's clock pin in the
top, plus the mean inside that the partition's layout writes beside its
timing views.

* Each partition input becomes an output delay on the instance's pin,
  counted from the clock's edge with no reference pin, so that an input
  must reach the pin within its budget after that mean and no path takes
  credit for a clock path shared with a reference register. Such a delay
  takes the place of the timing view's own setup check at the pin in the
  layout's timer, while sign-off reads the view and no budget. The layout
  therefore takes the budget off each input, reads the view's required
  time at SS, and sets back the tighter of the two, with the layout's
  8 ps correlation margin on the view's side.
* Each partition output becomes an input delay on the pin, counted from
  the register from which the top's port delays count, so that it follows
  the clock at every corner, and moved later by what the partition's early
  mean lies after that register's early arrival at SS.

The layout sets these delays again once each stage has estimated or
extracted its parasitics, so placement, the repairs after the tree and
after global routing, and the last repair on the extracted routes all see
them. A pin with no arc to the partition's clock in its timing view (a
tied or unread bit) has no budget to hold. Until run P8 both sides counted
from the top's reference register: a spine path to an input then took up
to 72 ps of reconvergence credit, and the layout read the view only where
the budget was not set, which left run P8's top 8.0 ps short in sign-off
(run record P9, section 2).

7.1 Placement and clock
-----------------------

The top is synthesized flat, so only its registers carry their unit's
name. Each register of the spine stages, the dispatcher, the centre stage,
the result queue and the register port that reaches a partition pin or a
port within two cells is held under the mean of those pins while the rest
of the logic is placed, and is legalized with it. The tree builder brings
every partition's clock pin to the same time, while the front end's own
tree is 42 ps shorter than an engine's at SS. Buffers ahead of each
partition's clock pin (BUFx4) make up the difference to the top's own
registers: two for the front end and one for each engine.

7.2 Check
---------

``make budget-conformance``, one of the checks of ``make signoff``, judges
every pin of every instance from the flat timing sessions, as the
verification document, section 3.10, describes. Its figure at the pin is
the flat figure of section 6 less the partition's own wire between the pin
and the cell inside.
