.. ===========================================================================
.. p7_budgets.rst : the top holds its side of the partition budgets
.. ===========================================================================

=======================================================
Run P7: the top holds its side of the partition budgets
=======================================================

1 What was run
==============

Run P7 is one ``make signoff SIGNOFF_RECORD=--record THREADS=6`` on a
fresh clone of commit 04b7a79 with an empty ``build/``. It synthesized and
laid out every level, ran the whole sign-off of the engine and the front
end side by side and then that of the top, and then the project's own
checks, among them flat timing and the new budget conformance check. The
partitions' final DEFs equal those of run P6, checksum for checksum, so
only the top's layout is new. The bench is that of the basis content and
the cycle-exact room check (verification document, sections 3.3.1 and
3.9).

2 Causes in run P6
==================

Run P6 closed flat timing, but twelve port groups lay above their budgets in
the budget-equivalent column of the port budgets document (section 6), and
more in the raw figure at the pin. The partitions absorbed the overrun from
their own slack. The causes were read from run P6's flat paths at SS and
from its placement (the layout of run P5 is not kept, so what moved between
P5 and P6 is judged from P6's layout alone). The top was synthesized flat,
so only registers carry their unit's name, and the unit of a register is
placed wherever the placer took it. The placement of the top's registers
in run P6 is given in the following table, in x along the 1,073.5 um
strip.

.. table:: Registers of the spine in run P6 (x in um)

   =====================  ==============  ===============  ==================
   Unit                   Serves          Registers at     Pins they serve
   =====================  ==============  ===============  ==================
   ``u_spine0``           ``u_engine0``   209 to 542       0 to 217
   ``u_spine1``           ``u_engine1``   289 to 625       227 to 444
   ``u_spine2``           ``u_engine2``   500 to 869       575 to 792
   ``u_spine3``           ``u_engine3``   572 to 966       802 to 1,019
   ``u_dispatch``         front end       351 to 646       523 to 560
   ``u_result_output``    east ports      823 to 894       1,073
   =====================  ==============  ===============  ==================

Each spine stage passes the search, result, configuration and return
buses on to its neighbour, towards the centre, and serves its engine's
pins. Its registers sit between the two, and the placer, which saw the
partition pins only through the partitions' views and their slack, drew
them towards the centre. The causes of each group above its budget are
given in the following table, with a path of run P6 for each.

.. table:: Causes of the overruns in run P6

   =========================  ==============================================  ==============================================
   Group (worst pin)          Path in run P6                                  Cause
   =========================  ==============================================  ==============================================
   Engine ``search_*``        ``u_spine3.search_data_q[39]`` at x 654 to the  Spine register 212 um from its engine's pin,
   (``u_engine3``,            pin at x 866: clock to output 121.5 ps          driven by a weak scan flop (SDFHx1) and six
   ``search_data[39]``)       (SDFHx1), an inverter and six repeaters; cells  repeaters.
                              281 ps, wires 63 ps
   Engine ``basis_req_*``     from the pin of ``u_engine0`` at x 71 to        The spine stage's request register east of
   (``u_engine0``,            ``u_spine0.request_data_q[21]``: eight          its engine; P6's placement drew all of
   ``basis_req_data[21]``)    repeaters, 361 ps                               ``u_spine0`` east of x 209.
   Engine ``result_data``     from ``u_engine0`` to                           As ``basis_req_*``; the result entries of
                              ``u_spine0.u_local.entry_q``: five repeaters    ``u_spine0`` lay beyond engine 0.
                              and the entry's select, 361 ps
   Engine ``cfg_*``,          spine stage's configuration and return          As above; the configuration registers of each
   ``search_credit``,         registers                                       stage sat towards the centre.
   ``rst_n``                  ``u_spine1.engine_rst_q`` through the test      Reset register of the stage towards the
                              bypass and four repeaters                       centre, with the bypass cell in the path.
   Engine ``fill_*``          port, a delay cell as port buffer (HB1xp67,     Hold repair of the top. At FF the engines'
   (``u_engine3``,            28 ps) and two hold cells (HB1xp67, 65 ps)      registers took the clock after the register
   ``fill_data[506]``)                                                        from which the top's port delays count.
   Front end ``trace_data``   ``u_frontend`` pin to                           Dispatcher spread over 295 um; a BUFx4 into
   (``trace_data[16]``)       ``u_dispatch.west_data[16]``: a 33 fF wire,     a 33 fF wire, then two BUFx2.
                              three repeaters and a select, 357 ps
   Front end ``cfg_*``        ``u_spine_centre`` configuration registers      Centre stage spread from x 456 to 733.
                              to the pins at x 476 to 481
   Front end                  through the dispatcher's credit logic           As ``trace_data``.
   ``trace_valid`` and
   ``scan_out``
   =========================  ==============================================  ==============================================

The new root-reset registers of run P6 (``core_rst_q`` and one register per
unit) lie on no path of these groups but ``rst_n``. Between P5 and P6 the
top was placed again on the revised partition views, and its registers
moved: ``basis_req_*`` rose from 286.4 to 378.4 ps and ``trace_data`` from
202.5 to 261.8 ps (budget-equivalent figures), both by the distance from
their pins to the spine registers that the placer chose.

3 Fixes
=======

* The top's layout constraints (``constraints/psa_locator.layout.sdc``)
  add its side of every partition budget. A readable script
  (``constraints/psa_locator.budgets.sdc``) runs each partition's own
  functional constraints in an interpreter of its own, records their port
  delays and sets them on the pins of each instance, counted from the
  register from which the top's own port delays count. Pins without an arc
  in the partition's view are left out. Every stage sets them again once
  its parasitics are known, so that placement, the tree's repair, global
  routing and the last repair all see them.
* Registers of the spine, the dispatcher, the result queue and the
  register port that reach a partition pin or a port within two cells are
  held under the mean of those pins while the rest of the logic is placed
  around them (``flow/place_psa_locator.tcl``), and are legalized with it.
  The others are left to the placer: held at the edge of their region, as
  a first try did, they crowded global routing at the regions' edges and
  the spine overflowed.
* The tree builder brought every partition's clock pin to the same time,
  but the front end's own tree is 42 ps shorter than an engine's, so its
  registers took the clock up to 30 ps before the top's. Buffers ahead of
  each partition's clock pin now bring its registers within half a buffer
  of the top's (``flow/cts_psa_locator.tcl``): two for the front end and
  one for each engine.
* With both corners loaded, a pin's arrival figures mix the slow and the
  fast corner, so the budgets read the clock's spread from the slow corner
  alone.
* The last repair of the top keeps 50 ps of setup and runs below 40 ps, so
  that flat timing, which counts the top's ports from the mean of every
  register, ends at +10 ps or more.
* A port buffer of the last repair could not reach a test-mode select kept
  whole (``dont_touch``); it now reconnects the select's input and keeps
  the cell.

No RTL changed. The partitions were not laid out again: their layouts
were rebuilt bit for bit (equal final DEF checksums with run P6).

4 Results
=========

The results of the whole run are given in the following table. The
partitions' figures are those of run P6's layouts with the new bench.

.. table:: Sign-off of run P7

   ============  =========  ========  =======  =======  ======  ==========
   Level         Verdict    Setup SS  Hold FF  Power    IR      Mutants
                                                        drop    (all,
                                                                control)
   ============  =========  ========  =======  =======  ======  ==========
   psa_engine    PASS       +18.5 ps  +10.2    108.5    0.45%   28, 17
                                      ps       mW
   psa_frontend  PASS       +27.1 ps  +10.6    49.2     0.30%   29, 20
                                      ps       mW
   psa_locator   OPEN       +17.2 ps  +7.3     496.5    0.94%   23, 17
                                      ps       mW
   ============  =========  ========  =======  =======  ======  ==========

The top passes 29 checks and leaves the mutant bar open, as in run P6.
Flat timing meets at SS and FF in both modes: +5.1 ps of setup at SS and
+6.7 ps of hold at FF (+14.0 ps at SS). The budget conformance check fails
on one group of one instance, the fill channel of ``u_engine1``, by 0.1 ps
(port budgets document, section 6, where every group is listed). Every
other own check passed: floorplan, views, scan shift through 27 chains,
four-state reset and bench, request latency (10 cycles), SLVT share
(engine 10.6%, front end 7.0%, top 29.9%), layout results, fill toggle
(100.00% of 7,880 bits), summed IR drop and port skew (within 22.6 ps of
the mean at SS). The whole ``make signoff`` took 98 minutes.

.. table:: Flat figures, runs P6 and P7

   ===============================================  ==========  ==========
   Figure                                           Run P6      Run P7
   ===============================================  ==========  ==========
   Setup at SS, worst, functional mode              0.0 ps      +5.1 ps
   Hold at FF, worst                                +9.7 ps     +6.7 ps
   Groups above budget at the pin (58, func mode)   26          1  
   Worst overrun at the pin                         +122.4 ps   +0.1 ps
   ===============================================  ==========  ==========

.. image:: images/p7_psa_locator_routed.png

5 Report lines
==============

.. code-block:: text

   SIGNOFF PASS psa_engine: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   SIGNOFF PASS psa_frontend: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   OPEN  mutants      1 of 2 items passed, 2305 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF OPEN psa_locator (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, record
   FLAT TIMING PASS (report: build/flat/report.txt)
   budget-conformance: func: u_engine1 fill_* (in) at fill_data[289]:
     350.1 ps at the pin against a budget of 350 ps
   budget-conformance: FAIL
   fill data toggle over 12 runs: 7880 of 7880 bits, 100.00%
   IR SUM PASS; PORT SKEW PASS SS, TT, FF; views: PASS

6 Not met, and open
===================

* Budget conformance: the fill channel of ``u_engine1`` lies 0.1 ps above
  its 350 ps budget (``signoff/pending``). The top's port budget of 285 ps
  leaves 65 ps for the port buffer and the hold delay that the engine's
  fill registers need at FF, and the hold delay costs about twice as much
  at SS as it gives at FF.
* Flat setup ends at +5.1 ps, not the +10 ps aimed at, on the result
  queue's read to the ``result_data`` ports, a path of the top alone. The
  top alone meets it with +17.2 ps; flat timing counts the top's port
  delays from the mean of every register, about 12 ps earlier on this
  path. The last repair already keeps 50 ps by its own estimate.
* The top's mutant bar, 23 of 30 (17 of 20 in control logic).
* No release run at the top, since it is not signed off; ``v1.1`` tags
  the layout of run P7 for hand-off.

