.. ===========================================================================
.. p8_power.rst : power recovery by clock gating and threshold voltage
.. ===========================================================================

===============================================================
Run P8: power recovery by clock gating and threshold voltage
===============================================================

1 What was run
==============

Run P8 is one ``make signoff SIGNOFF_RECORD=--record THREADS=6`` on a
fresh clone of commit e566cd4 with an empty ``build/``, followed by
``signoff run --release`` of both partitions on the same clone. The
breakdown of section 2 comes from a rebuild of release 1.1 (commit
1c01da7) on a fresh clone, whose partitions signed off with the figures
of run P7 to the last digit (engine 108.499 mW, front end 49.155 mW), and
from ``signoff run --only power`` of its top (496.5 mW). Power is sign-off's,
at the typical corner on the workload run (``+test=workload``, 21,791
cycles of ``clk``), and every SRAM figure rests on the SRAM views' typical
corner, so it is an estimate. The tables by kind and unit are written by
``checks/power_breakdown.py`` from each run's ``power/instances.tsv``; the
SRAM accesses and gate duties by ``make gating-activity``.

2 Breakdown of release 1.1
==========================

The following table gives each level's power in run P7 by sign-off's own
split.

.. table:: Power of release 1.1 by kind (mW, typical corner)

   ================  ======  ========  =========  =======  =====  ==========  =============  ======
   Level             Total   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
   ================  ======  ========  =========  =======  =====  ==========  =============  ======
   ``psa_engine``    108.50  92.41     13.70      2.39     11.91  17.47       6.38           72.72
   ``psa_frontend``  49.15   43.79     4.30       1.06     5.21   11.88       0.87           31.21
   ``psa_locator``   496.50  10.15     3.08       0.11     4.40   8.36        0.59           483.15
   ================  ======  ========  =========  =======  =====  ==========  =============  ======

The top's macro figure is its four engines and front end, each at its own
run's power. The top's own cells draw 13.35 mW.

The SRAMs draw two thirds of each partition: 72.72 of the engine's
108.50 mW (67%) and 31.21 of the front end's 49.15 mW (64%). Each macro's
view charges 1.345 pJ on each clock edge whatever the macro does, so every
macro drew 3.8 mW of clock-pin power and 0.13 mW of leakage, and the 80
macros drew 322 mW of the block's 496.5 mW. The premise of the work
holds. The following table gives each SRAM group's accesses over the
workload.

.. table:: SRAM accesses in the workload run (21,791 cycles)

   ===================================  ======  ============  ============  ==========
   SRAMs                                Count   Reads each    Writes each   Accessed
   ===================================  ======  ============  ============  ==========
   basis banks, engine 0                16      1,982-2,016   1,982-2,016   18.2-18.5%
   basis banks, engines 1 to 3          48      1,628-2,008   1,628-2,008   14.9-18.4%
   trace queue, engines 0 to 2          6       11,934-12,030 72            55.1-55.5%
   trace queue, engine 3                2       10,800        66            49.9%
   event queue (front end)              8       165-177       462           2.9%
   ===================================  ======  ============  ============  ==========

By unit, the engine's basis banks drew 64.51 mW, its trace queue 9.86 mW
(8.21 of it in the macros), its datapath registers 12.76 mW, and its clock
tree 11.91 mW. The front end's event queue drew 33.77 mW (31.21 in the
macros), its lanes 5.88 mW and its clock tree 5.21 mW. Cells other than
registers carry no unit's name in the final netlists, so the clock tree and
the combinational cells are counted for the level as a whole.

A register group's clock power is taken as its registers' internal power
and their share of the clock tree, counted by register. The following
table gives every group at or above 1% of its level in run P7, with the
duty of the enable that would gate it.

.. table:: Register groups at 1% of their level or more in run P7

   ===============================================  =========  ========  =====================  ============  ========
   Group                                            Registers  Clock %   Enable                 Enable on     Gated
   ===============================================  =========  ========  =====================  ============  ========
   engine ``u_datapath.basis_q``                    960        2.75      basis load             18.3%         yes
   engine ``u_registers.weight_q``                  768        2.16      reset or cfg write     1.2%          yes
   engine ``u_fill.data_q``                         512        1.53      ``fill_valid``         36.7%         yes
   engine ``u_trace_queue.header_q``                510        1.42      header allocation      0.1%          yes
   engine ``u_trace_queue.row_buffer_q``            384        1.06      search beat            1.3%          yes
   engine lanes and adder tree (7 groups)           4,157      1.09-2.72 datapath valid         55.0%         no
   engine ``u_datapath.trace_current_q``            384        1.22      trace load             55.0%         no
   front end lanes (3 groups over 1%)               1,968      1.08-5.61 lanes busy             15.5%         yes
   front end ``u_queue.capture_q``                  1,024      5.21      read of the macro      0.8% each     yes
   front end ``u_output.data_q``                    512        2.57      push or pop            6.9%          yes
   front end ``u_window.samples_q``                 448        2.18      write or clear         5.5%          yes
   front end ``u_queue.grouped_data_q``             256        1.30      captured word          6.3%          yes
   ===============================================  =========  ========  =====================  ============  ========

The engine's lanes, adder tree and trace staging registers are loaded in
55% of the workload's cycles, so they stay on the free clock. No register
group of the top reaches 1% of the top's 496.5 mW.

3 Changes
=========

3.1 SRAM clock gates
--------------------

Every SRAM wrapper now clocks its macro through ``psa_clock_gate``,
enabled by the macro's own chip enable and opened by ``test_mode``
(specification, section 11). The enable and the access are the same
signal, so no cycle of lead is needed, and nothing changes at any port.
The gates are 80 in all: 16 for the basis banks and 2 for the trace queue
of each engine, and 8 for the event queue.

In the clock tree stage each gate leaves the clock net for the tree build,
as the SRAM's clock pin did before, and is then fed from the net above the
leaf buffer nearest the SRAM's clock pin and placed beside that pin. The
wrapper's ``ICGx1`` gave the SRAM pin a slew of 290 ps and a delay of
216 ps, so the flow sizes each SRAM gate to ``ICGx5_ASAP7_75t_L`` (54 ps of
slew). A gate still clocks its SRAM later than the leaf's registers,
because it is slower than the buffer it stands in for, so the flow moves
its feed up the tree one buffer at a time while the SRAM is late, and puts
up to three buffers ahead of a gate that ends up more than 10 ps early.
In a first layout with the gates on the leaf nets (x1), the engine's slack
before repair at global routing was -92.6 ps at setup and -27.5 ps at hold,
against -13.5 and +2.7 ps in run P7; with the sizing and the climb it was
-9.3 and +4.2 ps.

The specification's floor of 2.5 mW for each ``fakeram_256x128``
(section 12) now lies above the gated figure of every such macro. Each
partition's sign-off configuration adds the difference for its
least-clocked 256x128 macro to every instance through ``power.macro_mw``:
1.65 mW in the engine (the least-clocked bank macro drew 0.88 mW) and
2.27 mW in the front end (0.24 mW). The trace-queue macros drew 2.3 mW or
more, above their 2.0 mW floor. Power and IR drop below include these
additions.

3.2 Register clock gates
------------------------

The register groups marked in the table of section 2 are clocked through
gates of their own (specification, section 11, table of clock gates).
Groups that have a load condition keep it inside the gated block, and the
others hold data that is read only after a load in a gated cycle, so a
gate held open changes only power. The front end's lanes are gated as a
whole by their ``busy`` signal, because a lane holds nothing of use when
no beat is in the window or in flight. The clock gating review is the
design review table, section 5.

3.3 Threshold-voltage recovery
------------------------------

A new stage after the last repair of each level (``flow/recover.tcl``)
moves cells whose paths keep their margin from SLVT to LVT and then from
LVT to RVT, by master swap alone, and writes the database, DEF, netlist and
GDS again with no new routing. It times setup at SS and hold at FF on the
routed parasitics, swaps in slack-ordered batches, and takes back any cell
whose paths then fall under the margin. The margins are 10 ps of setup in
the partitions and 20 ps at the top, and 10 ps of hold everywhere. Sign-off
reads the partitions 3 to 5 ps better than the layout's own extraction, and
hold inside a partition reads 4 to 6 ps worse in flat timing than alone,
so 10 ps keeps every path positive at sign-off and in flat timing. The
top keeps 20 ps because flat timing counts its port delays from the mean
of every register, 5 to 8 ps before its own reference. Cells on paths to
or from ports, and at the top to or from partition pins, keep their
masters: flat timing reads those paths up to 57 ps worse than the level
alone, and a trial that swapped them broke the port budgets by up to
23 ps. Registers keep theirs, since their clock-pin load moves the
register from which the port budgets count.

3.4 Hold delays on the fill inputs
----------------------------------

The top's last-violation stage now takes out, on each fill input of an
engine, the hold cells that repair put there before routing, nearest the
pin first, while the pin keeps 10 ps of hold slack at FF
(``flow/final_psa_locator.tcl``). On run P7's layout 309 of the 2,056
fill inputs had such a cell, among them ``fill_data[289]`` of
``u_engine1``, whose 28.9 ps hold cell left 21.5 ps of hold slack with
11.4 ps of delay at FF.

4 Results
=========

Run P8 gave **SIGNOFF PASS** at the engine (29 checks) and the front end
(29), and both partitions passed the release bars in their own runs
(``--release``, 30 checks each). The top gave **SIGNOFF FAIL**: 28 checks
pass, ``slack`` fails by 8.0 ps on three port paths into the front end
(section 5), and the mutant bar stays open at 24 of 30. The following
table gives each level's power by kind after the change.

.. table:: Power after the change by kind (mW, typical corner, run P8)

   ================  ======  ========  =========  =======  =====  ==========  =============  ======
   Level             Total   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
   ================  ======  ========  =========  =======  =====  ==========  =============  ======
   ``psa_engine``    72.11   32.50     10.83      2.38     7.01   13.05       6.57           45.48
   ``psa_frontend``  26.04   5.02      1.80       1.06     1.84   3.35        0.76           20.09
   ``psa_locator``   327.74  10.17     3.03       0.08     4.24   8.52        0.52           314.47
   ================  ======  ========  =========  =======  =====  ==========  =============  ======

Sign-off's internal figure leaves out the SRAM floor that ``power.macro_mw``
adds (26.4 mW in each engine, 18.2 mW in the front end), which the total and
the macro column include. Without it the engine would draw 45.7 mW and the
front end 7.9 mW. The engine's basis banks now draw 40.7 mW (64.5 mW before)
and its trace queue 5.0 mW (9.9), all but 0.1 mW of both at or near the
floor. The front end's event queue draws 20.5 mW (33.8) and its lanes
1.1 mW (5.9). The targets of the work are given in the following table.

.. table:: Targets against run P7

   =================================  ==============  ===========  ===========  ======
   Target                             Limit           Run P7       Run P8       Met
   =================================  ==============  ===========  ===========  ======
   Engine ``power_mw``                at most 92      108.50       72.11        yes
   Front end ``power_mw``             at most 37      49.15        26.04        yes
   Top ``power_mw``                   at most 422     496.50       327.74       yes
   SLVT share at the top              at most 20%     29.9%        16.4%        yes
   Engine leakage, TT / SS            lower           2.39 / 2.74  2.38 / 2.71  yes
   Front end leakage, TT / SS         lower           1.06 / 1.21  1.06 / 1.20  yes
   Top's own leakage, TT / SS         lower           0.11 / 0.53  0.08 / 0.43  yes
   =================================  ==============  ===========  ===========  ======

Leakage is in mW. At TT it is sign-off's figure, and at SS (100 C) that of
the recovery stage's report, standard cells and SRAMs together (the SRAMs
have a typical view only, so their leakage is the same figure at both
corners). Run P7's SS figures come from the same stage's report on run P7's
layouts before any swap. Most of a partition's leakage is the SRAMs'
(2.32 mW in an engine, 1.03 mW in the front end), so the drop is small
there, while the standard cells' own leakage fell by 25 to 34%.

The recovery stage gave the following shares and standard-cell leakage on
run P8's layouts, before and after its swaps.

.. table:: Threshold-voltage recovery in run P8

   ================  =============  =============  ============  ==========  ==========  ========
   Level             SLVT before    SLVT after     Swaps         Std-cell    Std-cell    Setup
                                                   SL-L / L-R    SS before   SS after    after
   ================  =============  =============  ============  ==========  ==========  ========
   ``psa_engine``    17.09%         4.86%          6,431/7,498   542 uW      335 uW      10.0 ps
   ``psa_frontend``  8.44%          3.51%          1,536/3,190   196 uW      138 uW      7.2 ps
   ``psa_locator``   29.90%         16.44%         3,114/2,691   629 uW      425 uW      0.9 ps
   ================  =============  =============  ============  ==========  ==========  ========

The front end and the top enter the stage below their setup margins, so
their worst paths keep their cells and their worst slack is unchanged.

The other checks of release 1.1 gave the following in run P8.

.. table:: Other checks in run P8

   ===============================  ==========================================  ==============
   Check                            Run P8                                      Run P7
   ===============================  ==========================================  ==============
   Engine setup / hold (sign-off)   +13.5 / +10.0 ps                            +18.5 / +10.2
   Front end setup / hold           +14.4 / +9.7 ps                             +27.1 / +10.6
   Top setup / hold                 -8.0 / +9.0 ps                              +17.2 / +7.3
   Flat timing, SS setup / FF hold  -8.1 / +8.5 ps                              +5.1 / +6.7
   Budget conformance               not run (flat timing failed); 54 of 58      57 of 58
                                    in the working tree on this layout
   IR drop, engine / FE / top       0.34% / 0.29% / 0.74%                       0.45 / 0.30 /
                                                                                0.94%
   Summed IR drop, worst rail       1.08% (VSS, top and an engine)              1.35%
   Mutants, engine                  28 of 30, 17 of 20                          28, 17
   Mutants, front end               29 of 30, 20 of 20                          29, 20
   Mutants, top                     24 of 30, 17 of 20                          23, 17
   Request latency                  10 cycles                                   10
   ``search_cycles``                255                                         255
   Scan shift                       every chain at three levels                 same
   Four-state reset and bench       pass, 0 of 12 runs failed                   pass
   Equivalence of routed netlists   pass at every level                         pass
   SLVT share (limit 32%)           4.86% / 3.51% / 16.44%                      10.6 / 7.0 /
                                                                                29.9%
   Hand-off views                   pass                                        pass
   Fill data toggle                 100.00% of 7,880 bits                       100.00%
   Port skew across the levels      pass at SS, TT and FF                       pass
   Layout results                   pass at every level                         pass
   ===============================  ==========================================  ==============

The planted gate faults failed their named runs in the partitions'
sign-off (verification document, section 3.11). The summed IR check lists
each SRAM's own figure from the views against the specification's, and 72
of the 80 lie below it before the configurations add the difference.

The layouts of run P8 are shown in the following pictures: the top with
the partitions as abstracts, the engine and the front end.

.. image:: images/p8_psa_locator_routed.png

.. image:: images/p8_psa_engine_routed.png

.. image:: images/p8_psa_frontend_routed.png

5 What failed
=============

The top's sign-off fails ``slack`` by 8.0 ps at SS on three paths from
``event_data`` to the front end (``[98]``, ``[71]`` and ``[56]``), and flat
timing fails on the same paths by 8.1 ps. The path of ``event_data[98]``
in sign-off's report:

::

   285.0  880.1 ^ input external delay
     1.7  881.9 ^ event_data[98] (in)
    25.1  907.0 ^ hold24703/Y (HB1xp67_ASAP7_75t_R)
    54.9  961.9 ^ input10351/Y (HB1xp67_ASAP7_75t_R)
     1.2  963.2 ^ u_frontend/event_data[98] (psa_frontend)
                -8.0   slack (VIOLATED)

After detailed routing the top missed hold at FF by 8.8 ps on the front
end's event inputs, and the hold repair of the last stage put a hold cell
on each and changed its port buffer from ``BUFx3_ASAP7_75t_SL`` to a
delay cell, 80 ps at SS in all. The top's port delays count from one
reference register, whose early arrival at FF lies 25 ps ahead of the mean
of every register, so the top's hold checks on these inputs are 25 to 30 ps
harder than flat timing finds them (flat hold on the event group is
37.9 ps with the padding). The top's own layout judges these inputs
against the front end's budget, where they showed +4.5 ps, while sign-off
judges them against the front end's timing view. The same padding puts
the fill channel of ``u_engine1`` 9.6 ps over its budget, and clock
reconvergence credit of up to 72 ps against the reference register lets
the layout leave ``search_*`` of ``u_engine3`` and ``cfg_*`` of
``u_engine2`` 13.1 and 8.6 ps over theirs. Budget conformance did not run
in run P8, because it depends on flat timing; the figures come from the
same check on an identical layout in the working tree (the same flat
report, figure for figure).

The fill-input hold trim of section 3.4 found no cell to take out in this
layout: each fill input's padding was the port buffer and at most one
hold cell, with too little hold slack left. Three attempts on the routed
top followed, each on the last two stages and judged by sign-off's
``slack`` check:

.. table:: Attempts on the top's slack

   ==============================================================  ===================================
   Attempt                                                         Result
   ==============================================================  ===================================
   hold repair without down-sizing (``-skip_size_down``)           no change (1,367 cells resized)
   faster threshold on padded inputs with layout slack under       -5.0 ps on ``event_data[71]``,
   20 and 25 ps, keeping the hold margin                           whose layout slack was 29.4 ps
   faster threshold on every padded input within the FF hold       -0.3 ps on ``result_ready``,
   margin (2,975 cells)                                            top at 24.0% SLVT
   ==============================================================  ===================================

None was kept: the last closes the event paths but breaks the 20% SLVT
target and leaves another port path short. The top's slack, flat timing
and budget conformance stay open in ``signoff/pending``. The cause lies in
how the top's port delays and its partition pins are timed at FF, not in
the power work, and a fix needs the top's hold at its partition inputs to
be judged as flat timing judges it.
