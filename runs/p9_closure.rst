.. ===========================================================================
.. p9_closure.rst : the top's closure after the power work, release 1.2
.. ===========================================================================

=====================================================================
Run P9: the top closed at the cause of its regression, release 1.2
=====================================================================

1 What was run
==============

Run P8 (commit e566cd4) met every power target, and both partitions
passed sign-off and the release bars, but the top missed ``slack`` by
8.0 ps at SS on three event inputs of the front end, flat timing by
8.1 ps on the same paths, and budget conformance on four groups. This
record accounts for the regression term by term (section 2), gives each
cause and its fix (section 3), the trial layouts that decided the fixes
(section 4), and the release run (section 5).

- The account of section 2 comes from ``make path-terms`` on fresh clones
  of release 1.1 (commit 1c01da7, whose build repeated run P7 to the last
  digit, run P8 record, section 1) and of run P8 (commit e566cd4), with
  the scripts of this record copied beside them. For each path it times
  the top as sign-off does, one openroad session a corner on sign-off's
  own database and parasitics, and as the top's last layout stage does,
  the layout tool on the final database with the layout's extraction and that
  commit's own layout constraints. The table is written by
  ``checks/path_terms.py``. Run P7's top had no parasitics of SS and FF
  left, so ``signoff run --only parasitics,slack`` was run on its clone
  first (setup +17.2 ps, hold +7.3 ps, as in run P7). Budget conformance
  was run on both clones too; run P8's had not run it, because make skips
  it after flat timing fails.
- The trial layouts of section 4 each rebuilt the top from placement on a
  copy of run P8's build, with the partitions as run P8 left them, and
  were judged by ``signoff run --only parasitics,slack``, ``make
  flat-timing`` and the budget conformance script.
- Run P9 is one ``make signoff SIGNOFF_RECORD=--record THREADS=6`` on a
  fresh clone of commit 062af29 with an empty ``build/``, followed by
  ``signoff run --release`` of both partitions on the same clone.

2 The regression term by term
=============================

The following tables come from ``checks/path_terms.py`` on the logs of the
two clones (generated, with its generator committed). Each row is the
worst path to the pin named: the three event inputs that failed in run
P8, and for each budget group of the issue the pin that the budget
conformance check found latest in that run. Clocks are arrivals from the
edge; at SS the capture is given less one period. *Port* is the input
delay, *Cells* the data path's cell delays (port buffer, hold cells,
drivers), *View* the partition timing view's setup or hold value at the
pin, *CRPR* the reconvergence credit, and *Slack* sign-off's. *Layout* is
the worst slack that the top's last layout stage found at the same pin;
where the layout held a budget there, that is the budget's check, not
the view's.

.. table:: Setup at SS, runs P7 and P8 (ps)

   =======  ===  ===================  =====  ======  ===========================  =====  =======  =====  =====  ====  ======  ======
   Path     Run  Start                Port   Launch  Cells                        Wires  Capture  View   Unc.   CRPR  Slack   Layout
   =======  ===  ===================  =====  ======  ===========================  =====  =======  =====  =====  ====  ======  ======
   event98  P7   ``event_data[98]``   285.0  595.2   39.4 HB1xp67                 3.6    330.1    52.9   21.0   0.0   +47.0   +48.7
   event98  P8   ``event_data[98]``   285.0  595.1   25.1 HB1xp67 + 54.9 HB1xp67  2.9    305.5    43.4   21.0   0.0   -8.0    +6.2
   event71  P7   ``event_data[71]``   285.0  595.2   55.7 HB1xp67                 3.5    330.1    4.8    21.0   0.0   +78.9   +31.4
   event71  P8   ``event_data[71]``   285.0  595.1   57.0 HB1xp67                 3.3    305.5    63.1   21.0   0.0   -5.0    +29.4
   event56  P7   ``event_data[56]``   285.0  595.2   23.5 BUFx2 + 55.0 HB1xp67    3.9    330.1    -8.9   21.0   0.0   +69.4   +8.4
   event56  P8   ``event_data[56]``   285.0  595.1   62.1 HB1xp67                 3.5    305.5    51.4   21.0   0.0   +1.3    +23.5
   event    P7   ``event_data[96]``   285.0  595.2   23.8 BUFx2 + 55.3 HB1xp67    3.8    330.1    -2.8   21.0   0.0   +62.9   +7.7
   event    P8   ``event_data[96]``   285.0  595.1   26.4 HB1xp67 + 56.2 HB1xp67  2.7    305.5    6.8    21.0   0.0   +26.2   +4.1
   search   P7   spine3 register      --     596.3   73.8 + 57.5 + 27.6 + 36.8   13.6   282.0    79.7   21.0   34.3  +123.8  +57.6
   search   P8   spine3 register      --     591.3   83.9 + 50.8 + 26.3 + 51.0   12.2   256.3    54.7   21.0   21.5  +100.4  +39.5
   fill     P7   ``fill1_data[289]``  285.0  595.2   25.9 HB1xp67 + 29.4 HB1xp67  1.9    276.8    -55.4  21.0   0.0   +87.7   +7.6
   fill     P8   ``fill1_data[34]``   285.0  595.1   24.0 BUFx2 + 31.6 HB1xp67    3.0    254.5    -39.9  21.0   0.0   +48.7   +2.6
   cfg      P7   spine2 register      --     598.0   94.9 + 28.0 + 50.9          17.1   284.8    55.4   21.0   19.1  +152.6  +69.2
   cfg      P8   spine2 register      --     591.9   104.0 + 54.9 + 63.2         10.6   267.2    123.4  21.0   29.2  +41.5   +30.3
   =======  ===  ===================  =====  ======  ===========================  =====  =======  =====  =====  ====  ======  ======

.. table:: Hold at FF, runs P7 and P8 (ps)

   =======  ===  ===================  ====  ======  ===========================  =====  =======  =====  ====  =====  ======  ======
   Path     Run  Start                Port  Launch  Cells                        Wires  Capture  View   Unc.  CRPR   Slack   Layout
   =======  ===  ===================  ====  ======  ===========================  =====  =======  =====  ====  =====  ======  ======
   event98  P7   ``event_data[98]``   0.0   318.4   17.3 HB1xp67                 2.2    233.9    62.0   8.0   0.0    +33.9   +34.7
   event98  P8   ``event_data[98]``   0.0   317.5   11.0 HB1xp67 + 20.8 HB1xp67  1.7    215.7    83.8   8.0   0.0    +43.5   +38.1
   event71  P7   ``event_data[71]``   0.0   318.4   21.1 HB1xp67                 2.2    233.9    84.0   8.0   0.0    +15.7   +16.8
   event71  P8   ``event_data[71]``   0.0   317.5   21.5 HB1xp67                 2.1    215.7    75.8   8.0   0.0    +41.6   +36.1
   event56  P7   ``event_data[56]``   0.0   318.4   10.9 BUFx2 + 20.9 HB1xp67    2.2    233.9    83.3   8.0   0.0    +27.2   +28.3
   event56  P8   ``event_data[56]``   0.0   317.5   23.0 HB1xp67                 2.4    215.7    79.1   8.0   0.0    +40.1   +34.7
   event    P7   ``event_data[96]``   0.0   318.4   11.0 BUFx2 + 21.1 HB1xp67    2.1    233.9    79.5   8.0   0.0    +31.2   +32.3
   event    P8   ``event_data[96]``   0.0   317.5   11.4 HB1xp67 + 21.3 HB1xp67  1.5    215.7    83.9   8.0   0.0    +44.1   +38.7
   search   P7   spine3 register      --    320.7   33.8 + 20.4 + 16.0 + 16.0   11.8   203.5    60.9   8.0   -20.6  +167.0  +166.0
   search   P8   spine3 register      --    315.7   38.2 + 18.0 + 14.7 + 19.5   10.6   183.7    75.2   8.0   -12.6  +162.5  +164.2
   fill     P7   ``fill1_data[289]``  0.0   318.4   11.3 HB1xp67 + 12.9 HB1xp67  0.8    191.9    114.1  8.0   0.0    +29.3   +21.5
   fill     P8   ``fill1_data[34]``   0.0   317.5   11.1 BUFx2 + 13.4 HB1xp67    1.1    180.3    117.1  8.0   0.0    +37.7   +29.0
   cfg      P7   spine2 register      --    322.6   38.9 + 9.5 + 18.4           15.1   203.1    103.9  8.0   -11.0  +100.5  +100.4
   cfg      P8   spine2 register      --    315.8   41.5 + 21.3 + 24.3          9.1    189.0    108.4  8.0   -17.3  +123.9  +122.1
   =======  ===  ===================  ====  ======  ===========================  =====  =======  =====  ====  =====  ======  ======

The setup of ``event_data[98]`` lost 55.0 ps between the runs: 40.6 ps
in the top's cells (one HB1xp67 port buffer in run P7; a hold cell and
an HB1xp67 port buffer in run P8), 24.6 ps in the front end's clock pin,
which the top's tree fed that much earlier, and 9.5 ps less setup value
in the view less 0.7 ps of wire gained. The port delay, the reference
register's late arrival (595.2 and 595.1 ps) and the uncertainty did not
move, and no reconvergence credit applies. Hold at FF on the same path
grew from +33.9 to +43.5 ps: the top padded an input that sign-off found
with room. The other two event paths show the same pattern; their view
values differ from run P7's by up to 58 ps, because the front end was
laid out anew with its clock gates.

The budget groups are judged against the budget, which the following
table gives as the budget conformance check measures it (flat timing,
the latest arrival at the pin from the partition's mean register
arrival), beside the slack that the top's layout found at the same pin
against its budget constraint.

.. table:: Budget groups at their worst pin (ps)

   ======================  ======  ======================  ===========  ==========  ======================  ===========  ==========
   Group                   Budget  Run P7 pin              At pin       Layout      Run P8 pin              At pin       Layout
   ======================  ======  ======================  ===========  ==========  ======================  ===========  ==========
   u_engine3 ``search_*``  210     ``search_data[6]``      202.3        +57.6       ``search_data[22]``     217.1        +39.5
   u_engine1 ``fill_*``    350     ``fill_data[289]``      350.1        +7.6        ``fill_data[34]``       353.1        +2.6
   u_engine2 ``cfg_*``     210     ``cfg_wdata[25]``       184.7        +69.2       ``cfg_addr[4]``         210.5        +30.3
   u_frontend ``event_*``  375     ``event_data[96]``      351.7        +7.7        ``event_data[96]``      365.3        +4.1
   ======================  ======  ======================  ===========  ==========  ======================  ===========  ==========

On run P8's own clone the conformance check gives 53 of 58 groups in
functional mode: besides the three engine groups above, the fill inputs
of ``u_engine0`` (351.3 ps) and ``u_engine3`` (350.6 ps) lie over 350 ps.
The figures of run P8's record (search 223.1, fill 359.6, cfg 218.6,
event 375.7 ps, 54 of 58) came from the working tree's build, which
differed from the clone; the clone's are the run's own. The layout
read the search and configuration pins 46.6 and 30.8 ps better than the
check, the credit that the reference register gave the spine paths.

The reference register of sign-off's port delays lies on the mean clock
arrival of the top's registers at each corner in both runs (the register
nearest the mean, in a session of its own):

.. table:: Sign-off's reference register and the partitions' mean register arrival (ps, early / late)

   ======  ================================  ================================  ===============  ===============
   Corner  Reference, run P7                 Reference, run P8                 FE mean, P7      FE mean, P8
   ======  ================================  ================================  ===============  ===============
   SS      518.5 / 595.2 (mean 556.9)        520.1 / 595.1 (mean 557.6)        526.2 / 605.9    517.3 / 596.5
   TT      391.6 / 447.4 (mean 419.5)        391.3 / 445.9 (mean 418.6)        398.9 / 457.8    393.0 / 451.5
   FF      318.4 / 363.5 (mean 341.0)        317.5 / 361.0 (mean 339.2)        326.7 / 373.6    322.1 / 369.2
   ======  ================================  ================================  ===============  ===============

The engines' mean register arrival at SS was 508.5 to 516.5 / 585.8 to
596.3 ps in run P7 and 509.8 to 522.5 / 587.5 to 602.4 ps in run P8; at FF
314.3 to 323.6 / 359.5 to 371.1 and 319.7 to 327.4 / 366.1 to 374.8 ps.
Inside the partitions the mean clock arrival grew with the clock gates:
at SS from 231.7 / 269.8 to 255.3 / 295.9 ps in the engine and from
196.1 / 228.0 to 211.8 / 247.3 ps in the front end. The top's tree took
that up by feeding the partitions' clock pins 22 to 27 ps earlier, and
left the front end's registers 9 ps earlier against the top's mean than
in run P7: 24.6 ps earlier at the clock pin, less 15.7 ps more inside.

What moved, then: the partitions' views at their ports moved with their
new trees, and the top's tree followed them as intended; the reference
register did not move in sign-off. The regression is the top's own: its
last hold repair padded the event inputs by 41 ps at SS, and its layout
could not see what that cost, for three reasons of section 3. The
P8 record's figure of a reference register 25 ps ahead of the mean came
from the layout's own choice, compared by its early arrival against the
mean; sign-off's register lies on the mean.

3 Causes and fixes
==================

3.1 The budget in place of the view's check
-------------------------------------------

The top's layout sets its side of each input budget as an output delay on
the partition's pin. In the layout tool's timer, as its own warning says,
an output delay on a pin takes the place of the timing view's own setup check there
for the paths that it ends (the check still stands in sign-off, which
reads no budget). Run P8's layout therefore judged the event inputs by the
budget (+6.2 ps on ``event_data[98]``) while sign-off judged them by the
view (-8.0 ps), and its hold repair spent their setup freely. The budget's
delay now comes off each input before the view's required time is read at
the slow corner, and the delay set back is the tighter of the two
(``constraints/psa_locator.budgets.sdc``). Timed with the new
constraints, run P8's own layout reads ``event_data[98]`` at -22.5 ps
(8 ps of it the margin of section 3.4) against sign-off's -8.0 ps, and
``search_data[22]`` of ``u_engine3`` at -21.0 ps against the conformance
check's 7.1 ps over.

3.2 The budget's reconvergence credit
-------------------------------------

The budget's delay counted from the register that the port delays count
from. A spine register and that register share the upper tree, and for a
port-launched path the whole clock path, so the layout took up to 72 ps of
credit that the conformance check, which measures arrival at the pin,
does not give. An input's budget now counts from the clock's own edge, at
the partition's own late mean register arrival at SS: its clock pin's
arrival in the top plus the mean inside that its layout wrote beside its
views. A delay from the edge could not serve the outputs: at FF the
capturing register's clock arrives some 200 ps earlier, and the first
trial failed by 150 ps there. Outputs keep a reference register, moved
later by what the partition's early mean lies after it. Every budget
group passed in every trial that reached the check.

3.3 The reference register of the port delays
---------------------------------------------

The layout reads its constraints before the parasitics are known, and
with both corners in one session, so it took one register for both
corners, chosen on timing without wires: run P8's final stage counted the
ports from ``u_spine3.request_data_q[13]``, 5.0 ps before the mean at SS
and at FF in sign-off's parasitics, where sign-off takes a register on the
mean in each corner's session. After each extraction or estimate the
layout now sets the port delays of the core clock again, from the top's
register nearest the mean at SS (``constraints/psa_locator.layout.sdc``).
Flat timing takes the register nearest the mean of every register,
partitions' included, which lay 1 to 9 ps from the top's own in the
trials; the late delays move by that distance where flat timing is
stricter, and the early ones by the distance at FF. Trial T2 passed
sign-off and failed flat timing by 10.6 ps on the result outputs, the
path that these shifts now hold.

3.4 The layout's extraction against sign-off's
----------------------------------------------

On run P8's routed top, sign-off's extraction read the mean register
3.0% later than the layout's at SS and 4.1% at FF, and the front end's
clock pin 3.8% and 4.7% later, while data nets read lighter. A 3.5%
derate on the layout's clock paths (trials T1 to T3) did not hold: on
trial T3's routed top the same comparison gave the mean 0.4% earlier in
sign-off, and single registers 6 to 13 ps either way, and the derate
deepened the tree by 29 ps. The derate was dropped. The ports and the
views' checks keep an 8 ps setup margin in the layout instead. With it the
layout's worst path read 14 to 23 ps worse than sign-off's in trials T4,
T5, T8 and T9; without it (trial T6) the layout read +1.1 ps where
sign-off found -0.8 ps.

3.5 Hold repair padding ends that met hold
------------------------------------------

Stepping through the last stage on trial T4's routed top, the port buffer
of ``event_data[89]`` was a BUFx2 with +40.4 ps of setup and +26.7 ps of
hold at FF after setup repair, and an HB1xp67 with +2.5 and +43.5 ps after
hold repair, whose margin was 5 ps. The layout tool's hold repair keeps
slack in hand at ends that meet its margin unless told otherwise. The
top's last repair now pads only the ends that miss its margin
(``flow/final_psa_locator.tcl``, with the option in ``tools/``):
on the same database it resized 81 cells and inserted 110 hold buffers
instead of 824 and 731, and left that port buffer alone. Its margin is
8 ps at the top, so that the worst hold stays over run P7's 6.7 ps; the
partitions' repair is unchanged.

3.6 Threshold-voltage recovery on the ports' paths
--------------------------------------------------

With the ports and partition pins judged more strictly, the last repair
moved more of the top to SLVT, and recovery, which left every cell on a
port or partition-pin path at its threshold, ended at 20.2 to 20.9% SLVT
in trials T5 and T8 and in a copy of T8 with a 5 ps margin. Recovery now gives the top's port-path cells a
30 ps setup margin of their own instead of keeping them, and the top's
own margin is 15 ps (``flow/recover.tcl``, ``flow/settings_route.tcl``):
on trial T8's database the share fell from 20.24% to 12.35% with the worst
slack unchanged, and sign-off's and flat timing's slack rose (trial T9).

3.7 The partitions' side
------------------------

The partitions' interface moved through their own trees (the clock gates
put 16 to 26 ps more latency inside at SS) and through the front end's
new layout, not through their threshold-voltage recovery, which kept every
cell on a port path. Their layouts stay as run P8 left them, to the last
digit in every rebuild of this work, and the top takes the difference on
its own side: its tree feeds their clock pins earlier, and its layout now
judges their views as sign-off does.

4 Trial layouts
===============

Each trial rebuilt the top from placement on a copy of run P8's build.
*Layout* is the worst setup and hold slack of the recovery stage's own
timing (with the ports' and views' margin where it was set), the others
are sign-off's ``slack`` figures, flat timing's worst in functional mode,
budget conformance and the top's SLVT share.

.. table:: Trial layouts of the top (ps)

   =====  ==========================================================  ================  ===============  ================  ========  =====
   Trial  Change                                                      Layout            Sign-off         Flat              Budgets   SLVT
   =====  ==========================================================  ================  ===============  ================  ========  =====
   T1     budgets from the partition's mean with the views' check,    stopped after the tree: -150.4 at FF on the front end's outputs
          outputs from the clock's edge; 3.5% clock derate; port
          reference at SS
   T2     outputs from the port reference register                    -6.0 / +2.5       +5.1 / +9.4      -10.6 / +8.7      58 of 58  17.0%
   T3     separate input and output references (top or flat mean);    -21.3 / +8.9      -10.3 / +9.2     -26.5 / +5.8      58 of 58  17.7%
          derate applied inside the partitions too
   T4     no derate; one reference at SS, shifts to the flat mean;    -15.7 / +0.1      -1.4 / +8.6      -3.7 / +9.4       58 of 58  17.3%
          8 ps margin
   T5     T4, hold repair only where hold misses                      -10.9 / +2.6      +11.6 / +5.2     +12.2 / +5.2      58 of 58  20.8%
   T6     T5 without the margin, top hold margin 8 ps                 +1.1 / -1.5       -0.8 / +8.4      -1.0 / +4.8       58 of 58  18.7%
   T7     5 ps margin, recovery margin 15 ps, inputs also held from   -117.3 / +0.4     not run (global route's repair was taken back, as it cost hold)
          the port register
   T8     T5 with the top hold margin 8 ps and recovery margin 15     -11.2 / -0.9      +11.7 / +8.3      +12.3 / +5.5      58 of 58  20.2%
   T9     T8 with the port-path cells in recovery at 30 ps            -11.2 / -0.9      +11.8 / +8.3      +12.4 / +8.4      58 of 58  12.4%
   =====  ==========================================================  ================  ===============  ================  ========  =====

Trial T9 is the configuration of commit 062af29; run P9's top layout is
the same file for file (its ``final.def`` has the same checksum). A copy of trial T8 with
a 5 ps margin ended at 20.9% SLVT after recovery and was not judged
further. The layouts repeat exactly at a fixed thread count: the
partitions of every trial and of run P9 are run P8's, file for file.

5 Run P9
========

Run P9 built commit 062af29 from an empty ``build/``. Its partitions are
run P8's to the last digit, and its top is trial T9's, file for file.

- ``psa_engine``: **SIGNOFF PASS** (29 checks), and ``--release`` PASS
  (30). 72.1 mW, setup +13.5 ps, hold +10.0 ps.
- ``psa_frontend``: **SIGNOFF PASS** (29), and ``--release`` PASS (30).
  26.0 mW, +14.4 / +9.7 ps.
- ``psa_locator``: **SIGNOFF OPEN**, 29 checks passed, ``mutants`` open
  as listed (24 of 30, 17 of 20, unchanged RTL and bench). ``slack``
  passes 42 of 42 items: setup +11.8 ps at SS, hold +8.3 ps at FF.
  327.6 mW.

The own checks of ``make signoff`` gave the following.

.. table:: Own checks in run P9

   ==============================  ==================================================  ==================
   Check                           Run P9                                              Run P7 / bar
   ==============================  ==================================================  ==================
   Flat timing                     PASS: +12.4 ps setup at SS, +8.4 ps hold at FF,     +5.1 / +6.7
                                   both modes
   Budget conformance              PASS, 58 of 58 groups; search 172.3 of 210, fill    57 of 58
                                   311.9 of 350, cfg 175.9 of 210, event 342.4 of 375
   Port skew across the levels     **FAIL** at SS, TT and FF: 30 of the top's          pass in P7 and P8
                                   registers (``u_spine0.u_local.entry_q``) lie up to
                                   38.9 ps after the mean at SS, against a window of
                                   35.7 ps; every partition lies within it
   Layout results                  engine and front end pass; the top's own figures    pass
                                   -11.2 / -0.9 ps, listed (section 6)
   SLVT share                      4.86%, 3.51%, 12.35%                                32%, top 20%
   IR sum, views, scan shift,      PASS                                                pass
   four-state reset and bench,
   fill toggle (100.00%),
   latency (10 cycles)
   ==============================  ==================================================  ==================

The top's own leakage is 47.5 uW at TT and 320.9 uW at SS (recovery
stage), against 80 / 425 uW in run P8 and 110 / 529 uW in run P7; the
partitions' are run P8's. A CI dry run of commit c4b5047 with an empty
HOME passed 19 steps, 0 failed, in 2,471 s, while run P9's top sign-off
and own checks used the machine; it was not repeated on a quiet machine.

The path terms of run P9 in section 2's form are in
``runs/p9_path_terms.txt`` (written by ``checks/path_terms.py``). They
were taken on trial T9's database and sign-off parasitics, which are run
P9's files. The event input of run P8's miss now has a BUFx2 port buffer
(26.8 ps): +56.3 ps of setup and +23.8 ps of hold. The layout reads the
partition pins 7 to 15 ps worse than sign-off, 8 ps of it the margin.

.. image:: images/p9_psa_locator_routed.png

6 What stays open
=================

- Port skew across the levels fails by 3.2 ps: 30 registers of
  ``u_spine0``'s local queue lie 38.9 ps after the mean clock arrival of
  all 12,594 port registers at SS (window 35.7 ps). Run P9 changes no
  clock cell; the registers' place on the tree came with the new layout
  constraints at the clock tree stage (the tree is not run P8's). No
  attempt was made in this work; it stays in ``signoff/pending``.
- The top's own layout figures (-11.2 / -0.9 ps), which the layout reads
  with its 8 ps margin and stricter references, stand open under
  ``layout-results:psa_locator``; sign-off and flat timing pass.
- Mutants at the top, 24 of 30 (unchanged).
- CI within 30 minutes is shown only beside a loaded machine (2,471 s).
- SRAM figures are estimates; the reset's clear pins are untimed (C5).
