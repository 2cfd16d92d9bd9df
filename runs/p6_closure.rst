.. ===========================================================================
.. p6_closure.rst : root reset, revised budgets, sign-off from a clean clone
.. ===========================================================================

=========================================================================
Run P6: root reset, revised budgets and whole sign-off from a clean clone
=========================================================================

1 What was run
==============

Run P6 is one ``make signoff SIGNOFF_RECORD=--record THREADS=6`` on a
fresh clone of commit 0d33c10 with an empty ``build/``. It synthesized and
laid out every level, ran the whole sign-off of the engine and the front
end side by side and then that of the top, and then the project's own
checks. ``signoff run --release`` followed at each level that signed off,
on the same clone. The clone rebuilt the layouts bit for bit as the working
tree had built them (equal checksums of every level's final DEF), so the
flat timing of the working tree (port budgets, section 6) is that of these
layouts.

The run closes the findings of run P5: the five unconstrained ``rst_n``
pins of the partitions at the top, the flat miss on ``rst_n``, the one
revision of the partition budgets and the front end's utilization.

2 Causes and fixes
==================

The partitions' views time ``rst_n`` with a setup arc against ``clk`` (a
recovery check at the synchronizer's clear pins), so the comment of the
top's constraints that they carry no arc was wrong. The top drove the pins
straight from the asynchronous ``rst_n`` port, so no clocked path reached
the arc, and ``check_setup`` counted the pins as unconstrained. Flat, the
top's 414 ps bound on the pins landed on the leaf pins behind them. The
top now synchronizes ``rst_n`` once and drives each partition's pin from a
register of its own on ``clk`` (specification, section 2.3), so the pin is
a clocked input with a budget, and every unit leaves reset at the same
edge. A reviewer who had no part in the change worked eight cases through
it (design review, section 4), and three of them corrected the
specification.

The faults that the runs on the way found are given in the following
table.

.. table:: Faults and fixes of run P6

   ==============================================  ============================================  ==========
   Fault (check)                                   Fix                                           Commit
   ==============================================  ============================================  ==========
   Five ``rst_n`` pins unconstrained (top,         Root synchronizer and a register per unit     0a701de
   constrained), -228 ps on ``rst_n`` (flat)
   Partition budgets of the RTL freeze             Revised once from run P5's flat figures,      bc2232f
                                                   with 15 ps of margin
   Front-end utilization 60.5%                     Height from the 64% target, 228.96 um         8447461
   Scan replacement stopped on the root's          Reset registers kept off the chains, also     8447461,
   stages (a cleared flop has no scan twin)        under their escaped netlist names             d10f4f7
   Flat timing -0.6 ps on ``result_data[115]``     Last repair keeps 15 ps, since flat timing    8a8ef18
   (top port, flat reference about 8 ps earlier)   counts the top's ports from all registers
   ``result_valid`` unknown at the third edge      Specification's unknown-start edges (fifth    e7272e6
   from an unknown start (four-state bench)        for the core outputs), used by the bench
   Front end below the north strip (floorplan      The front end sits on the spine; the check    0bab9c7
   check)                                          asks the engines alone to reach the strip
   Views taken as stale (views check)              The check reads each stamp by the view's      dc77bcc
                                                   own name
   ==============================================  ============================================  ==========

3 Results
=========

The results of the whole runs are given in the following table.

.. table:: Sign-off of run P6

   ============  =========  ========  =======  =======  ======  ==========  =========  ==========
   Level         Verdict    Setup SS  Hold FF  Power    IR      Die (um2)   Util.      Mutants
                                                        drop                           (all,
                                                                                       control)
   ============  =========  ========  =======  =======  ======  ==========  =========  ==========
   psa_engine    PASS       +18.5 ps  +10.2    107.3    0.43%   52,698      62.8%      27, 17
                                      ps       mW
   psa_frontend  PASS       +27.1 ps  +10.6    49.1     0.30%   25,222      64.3%      29, 20
                                      ps       mW
   psa_locator   OPEN       +5.1 ps   +9.7     491.3    0.93%   288,111     83.3%      23, 16
                                      ps       mW
   ============  =========  ========  =======  =======  ======  ==========  =========  ==========

Both partitions pass the release bars too (``--release``, SIGNOFF PASS).
The top passes 29 checks and leaves the mutant bar open, which
``signoff/pending`` lists after three attempts (verification document,
section 3.8), so the top is not signed off and had no release run. Its
``constrained`` check passes with the partitions' ``rst_n`` pins timed,
and its ``levels`` check read both partitions' finished reports. Power and
IR drop rest on the fakeram views and are estimates. Every planted fault
failed its named bench run (engine five, front end one, top one). The
own checks all passed: floorplan, views, scan shift through the 27
chains, four-state reset and four-state bench, request latency (10
cycles), SLVT share (engine 10.6%, front end 7.0%, top 26.0%), layout
results, flat timing, summed IR drop (1.33% at the worst, against 2.5%)
and port skew (within 23.0 ps of the mean, against 35.7 ps). The whole
``make signoff`` took 82 minutes, and the release runs 11 minutes (front
end) and 24 minutes (engine).

The worst flat slack is 0.0 ps of setup at SS, on a path of the top alone
from the result queue to ``result_data[95]``, and +9.7 ps of hold at FF.
Every port group of the partitions meets flat with at least +19.5 ps. The
budgets and flat figures before and after the revision are in the port
budgets document, section 6.

4 Report lines
==============

.. code-block:: text

   SIGNOFF PASS psa_engine: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   SIGNOFF PASS psa_frontend: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   PASS  crossings    9 of 9 items passed, 82 s
   PASS  constrained  19 of 19 items passed, 837 s
   OPEN  mutants      1 of 2 items passed, 2009 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others
           proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 2692 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 42 s
   SIGNOFF OPEN psa_locator (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, record
   FLAT TIMING PASS (report: build/flat/report.txt)
     func SS setup 0.0 ps, FF hold 9.7 ps, shift SS 318.2 ps
   IR SUM PASS; PORT SKEW PASS SS, TT, FF; views: PASS;
     bench-fourstate: 0 of 12 runs failed
   (release, same clone)
   SIGNOFF PASS psa_frontend: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels
   SIGNOFF PASS psa_engine: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels

5 Not checked, and open
=======================

* The top's mutant bar, 23 of 30 against 26 (16 of 20 in control logic,
  above the 14 asked), in ``signoff/pending``.
* The paths of the reset's assertion through the synchronizers' clear
  pins are not timed, as the design review accepts in row C5.
* Flat timing closes with 0.0 ps on one port path of the top, where flat
  counts the top's port delays from all registers.
* No release run at the top, since it is not signed off.
