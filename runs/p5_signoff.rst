.. ===========================================================================
.. p5_signoff.rst : whole sign-off of every level
.. ===========================================================================

=====================================================
Run P5: whole sign-off runs of the three levels
=====================================================

1 What was run
==============

``signoff run`` was run whole, with ``--record``, on ``psa_engine`` and
``psa_frontend`` side by side and then on ``psa_locator``, on four to six
threads each. The layouts are those of commit d093fcc. The partitions'
layouts are bit for bit those of commit e3a2649, as the checksums of their
final DEF, GDS, LEF and views showed after each rebuild. The top's mesh on
M8 and M9 stands 10.8 um apart. The partitions were run again with the
bench of commit 43c2372, whose new checks raised their mutant figures; the
top's run used the bench before it, which catches the same 23 mutants at
the top. Earlier whole runs of the same day found the faults of section 3,
each fixed before the next run.

.. table:: Sign-off of run P5

   ============  =========  ==========  ==========  =========  ========  ========  ======================
   Level         Verdict    Setup SS    Hold FF     Power      IR drop   Mutants   Failed checks
                                                                         (all,
                                                                         control)
   ============  =========  ==========  ==========  =========  ========  ========  ======================
   psa_engine    PASS       +9.4 ps     +10.0 ps    107.2 mW   0.34%     27, 17    none
   psa_frontend  PASS       +18.3 ps    +10.2 ps    49.0 mW    0.38%     29, 19    none
   psa_locator   FAIL       +3.1 ps     +9.3 ps     491.0 mW   1.10%     23, 16    levels; open: mutants,
                                                                                   constrained
   ============  =========  ==========  ==========  =========  ========  ========  ======================

Every level has no router marker, passes DRC (markers only in the rules
that stock blocks break too) and LVS (traced to the cells' pins, since the
kit has no LVS deck), and meets setup and hold in both modes at SS, TT and
FF. Coverage is 99.6% of lines and 98.2% of branches in the engine, 99.6%
and 97.9% in the front end, and 99.7% and 98.6% over the whole design at
the top. The top's DRC took 54 minutes of its 62-minute run. Every SRAM's power by the Liberty lies between
3.9 and 4.2 mW, above the specification's 2.5 mW and 2.0 mW, so none is
raised.

The top's ``levels`` check failed because the engine's report still said
FAIL while the engine's second run was going on. It was run again with
``--only levels`` once that run ended (section 2). The surviving mutants
of every level are listed in the verification document, section 3.8.

2 Report lines
==============

.. code-block:: text

   SIGNOFF PASS psa_frontend: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS psa_engine: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 2422 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   OPEN  constrained  18 of 19 items passed, 909 s
           fail endpoints/func: 5 endpoints are unconstrained: u_engine0/rst_n,
           u_engine1/rst_n, u_engine2/rst_n, u_engine3/rst_n, u_frontend/rst_n
   PASS  drc          3 of 3 items passed, 3262 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail psa_engine: build/psa_engine/signoff/report.json says FAIL
   SIGNOFF FAIL psa_locator (not signed off): 26 passed; failed: levels;
     open: mutants, constrained
   (after the engine's run, --only levels)
   PASS  levels       2 of 2 items passed, 7 s

3 Faults found by the earlier whole runs
========================================

.. table:: Faults and fixes

   ==========================================  ============================================  ==========
   Fault (check)                               Fix                                           Commit
   ==========================================  ============================================  ==========
   Instance and net of the same name in the    Buffers named apart from their nets           02279ec
   netlist (netlist readers refused it)
   Scan-enable leaf nets at 361 ps of slew     16 enables a leaf buffer, 8 above, tree       6b567eb
   (electrical)                                released to repair
   Raw rst_n on 1,214 flops and clock-gate     Test bypass as one kept AO22 cell             395f193
   enables (crossings)
   Synthesis took the clock as out of reach    Synchronizers synthesized flat                99fda7c
   once the bypass cell was kept
   One SRAM clocked from a leaf behind a       Only leaves of the ungated tree serve         77a6fca
   clock gate (equivalence, rtl)
   Engine IR drop 1.13% against 1.0%           M5 straps at 2.7 um                           77a6fca
   Front-end branch coverage 89.6%             Partitions run all twelve bench runs          15a090a
   Reserved and sign-extension bits            Listed under ``[[allow]]`` with reasons       15a090a
   (structure)
   Removal of rst_n in shift mode (slack)      Resets held inactive by case analysis         dbeb809
   Top: 380 ps of slew on test_mode            Slew repair with the case values lifted       be95f9d
   (electrical)
   Top: result_ready without a port buffer     Last stage buffers any bare port              d7aff00
   Top: engines' reserved result bits and      Listed as static and as the partitions'       be95f9d
   rst_n pins (crossings)                      own synchronizer inputs
   Top: two exceptions without a reason        A reason above every exception                b62576e
   Top: rst_n to the partitions unbounded      414 ps bound on the partition pins            f5ebf38
   (flat timing, -119.6 ps)
   Top: IR drop 1.51% (VDD) and 1.56% (VSS)    Mesh on M8 and M9 at 10.8 um                  d093fcc
   against 1.5%
   Engine: false path to clock-gate enables    Removed                                       e3a2649
   matched nothing (exceptions)
   ==========================================  ============================================  ==========

4 Open
======

* The top's mutant bar (23 of 30 over all modules, 16 of 20 in control
  logic) and its five unconstrained ``rst_n`` pins of the partitions, both
  in ``signoff/pending``. A clocked input delay on ``rst_n`` was tried for
  the second and put the clock's latency into every reset bound (-143 ps
  at the last stage), so it was taken back.
* Flat timing fails on ``rst_n`` alone, at -228 ps, where the top's bound
  on the partition pins lands on the leaf pins behind them. Every port
  group meets flat at SS and FF (port budgets, section 6).
* M7 straps at 5.4 um were tried for the top's IR drop first. They moved
  the top's signal routes and left -12.3 ps after the last repair, so the
  mesh on M8 and M9 took the closer pitch instead.
