.. ===========================================================================
.. integration.rst : datasheet of the locator for chip integration
.. ===========================================================================

=======================================
PSA interaction locator: integration
=======================================

1 Block
=======

The locator is a hard block in ASAP7, 1,073.52 by 268.38 um, on one supply
domain (``VDD``, ``VSS``). Its core runs on ``clk`` at 1.4 GHz (714 ps) and
its register port on ``reg_clk`` at 100 MHz, asynchronous to the core. It
takes crystal events from the link receiver on its south edge, asks the
basis memory on its north edge for basis signals and returns one 128-bit
result for each hit segment on its east edge, where the register port lies
as well. Formats, registers and the behaviour of every port are given in
the Interface specification. This datasheet gives what is needed to place,
connect and time the block.

The block has three levels. The top ``psa_locator`` holds the spine, the
north strip and the east column. The engine ``psa_engine`` is placed four
times (``u_engine0`` to ``u_engine3``) and the front end ``psa_frontend``
once (``u_frontend``). Each partition is hardened once and placed as a
macro. The block contains 80 SRAM macros of the kit's ``fakeram`` family.
These are abstracts with a typical-corner Liberty only, and the project's
own simulation model stands in for ``fakeram7_64x256``, for which the kit
ships an empty stub. Every figure that rests on them is marked as an
estimate.

2 Outline and placement
=======================

2.1 Top
-------

The die and the core are the same rectangle, 1,073.520 by 268.380 um, with
its origin at the lower left corner. The outline is a 4:1 strip. The
regions of the top are given in the following table.

.. table:: Regions of the top

   ============  ====================================  ==========================================
   Region        Extent (um)                           Contents
   ============  ====================================  ==========================================
   Spine         y 0 to 20.250, whole width            dispatch, results, requests, configuration,
                                                       one pipeline stage under each engine
   North strip   y 263.250 to 268.380, whole width     buffers of the fill and request ports
   East column   x 1,019.088 to 1,073.520              result merge, register port and its
                                                       synchronizers
   Channels      9.936 wide, 11.664 east of the        the basis request climbs the wider one
                 front end
   ============  ====================================  ==========================================

2.2 Partitions
--------------

Every partition is placed in orientation R0 with its lower edge on the
spine. The placements in the layouts of runs P6 and P7 are given in the
following table. Origins are lower left corners in the top's coordinates.

.. table:: Partition placements

   ==============  ================  ===================  ====================
   Instance        Level             Origin (um)          Outline (um)
   ==============  ================  ===================  ====================
   ``u_engine0``   ``psa_engine``    (0.000, 20.250)      216.864 x 243.000
   ``u_engine1``   ``psa_engine``    (226.800, 20.250)    216.864 x 243.000
   ``u_frontend``  ``psa_frontend``  (453.600, 20.250)    110.160 x 228.960
   ``u_engine2``   ``psa_engine``    (575.424, 20.250)    216.864 x 243.000
   ``u_engine3``   ``psa_engine``    (802.224, 20.250)    216.864 x 243.000
   ==============  ================  ===================  ====================

Partition origins and sizes are multiples of 0.432 um, so that their pins
stay on the top's M5 tracks. The engines reach the north strip, so that
each engine's fill pins lie directly under its own fill ports.

The front end's width, 110.160 um, is set by its two macro pairs, and its
height follows from its 64% utilization target, rounded up to two rows.
It has no port on its north edge, so it sits on the spine like the engines
and the top's rows fill the 14.040 um above it, under the north strip. The
engine's width follows from its synthesized cell area at 62%. The die size
follows from the engines' height and the 4:1 aspect.

3 Pins
======

Every signal pin is a shape 24 nm wide on the die edge, 84 nm deep (96 nm
for ``clk``). South and north pins are on M5 and east pins on M4. The west
edge has no pin. The positions below are the spans of the pin centres
along their edge in the layouts of runs P6 and P7. The exact shapes are in the LEF
view (section 9).

.. table:: South edge (M5, y = 0)

   ===================  ==========================================  =====  ====================
   Interface            Ports                                       Pins   x span (um)
   ===================  ==========================================  =====  ====================
   Event stream         ``event_data``, ``event_valid``,            131    470.412 to 523.308
                        ``event_last``, ``event_ready``
   Core clock           ``clk``                                     1      508.908
   Core reset           ``rst_n``                                   1      506.700
   Test                 ``scan_en``, ``test_mode``                  2      506.604, 530.796
   Scan                 ``scan_in[20:0]``, ``scan_out[20:0]``       42     478.956 to 538.860
   ===================  ==========================================  =====  ====================

.. table:: North edge (M5, y = 268.380)

   ===================  ==========================================  =====  ====================
   Interface            Ports                                       Pins   x span (um)
   ===================  ==========================================  =====  ====================
   Fill channel 0       ``fill0_data``, ``fill0_valid``,            514    15.660 to 165.516
                        ``fill0_last``
   Fill channel 1       ``fill1_*``                                 514    242.508 to 392.364
   Fill channel 2       ``fill2_*``                                 514    591.084 to 741.036
   Fill channel 3       ``fill3_*``                                 514    817.836 to 967.788
   Basis requests       ``basis_req_valid``, ``basis_req_ready``,   34     543.852 to 571.596
                        ``basis_req_data``
   ===================  ==========================================  =====  ====================

.. table:: East edge (M4, x = 1,073.520)

   ===================  ==========================================  =====  ====================
   Interface            Ports                                       Pins   y span (um)
   ===================  ==========================================  =====  ====================
   Results              ``result_data``, ``result_valid``,          130    2.028 to 22.572
                        ``result_ready``
   Register clock       ``reg_clk``                                 1      12.300
   Register reset       ``reg_rst_n``                               1      11.340
   Register port        ``reg_req``, ``reg_write``, ``reg_addr``,   83     9.036 to 18.732
                        ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   ===================  ==========================================  =====  ====================

The block has 2,482 signal pins. The floorplan step places them within
regions that the top's floorplan script sets, so a new layout can move a pin
within its region but not to another edge. Fill channel N stays above
``u_engineN``, the basis request above the channel east of the front end,
the event stream under the front end, and clock, reset, test and scan
within 30 um of the front end's centre line.

4 Neighbours
============

4.1 Link receiver (south)
-------------------------

The link receiver drives the event stream. It must meet the following.

* It offers an event as 154 beats of 128 bits, with ``event_last`` on beat
  153 and on no other beat (Interface specification, section 4).
* It holds ``event_valid`` and the beat until the block takes it, in a
  cycle in which ``event_ready`` is high.
* It does not rely on ``event_ready`` between events. Outside reset,
  ``event_ready`` is high while an event is in progress or when the queue
  has room for a whole event (154 words), so the receiver must hold the
  next event while the queue is full. Within an event, and while the rest
  of a malformed event is discarded, ``event_ready`` stays high.
* It treats a dropped event as lost. An event whose ``event_last`` comes on
  a beat other than 153, or is missing on beat 153, is discarded up to the
  next ``event_last`` and counted in ``FE_DROPPED``.

4.2 Basis memory (north)
------------------------

The basis memory controller takes requests on ``basis_req_*`` and answers
each on the fill channel of the engine that the request names (bits 31:30).
The block guarantees that an engine has at most one request outstanding for
each bank and that no engine sends a request for 4,096 cycles after it
leaves reset. The controller must guarantee the following.

* The last beat of every fill arrives within 4,000 ``clk`` cycles of the
  cycle in which the controller accepted its request. This bound, against
  the 4,096 quiet cycles, is what keeps a fill in flight across a core
  reset from reaching a new request.
* It serves the requests of one engine in the order in which it accepted
  them and never interleaves two fills on one channel. A fill may have idle
  cycles, but the channel has no ready signal and a beat is never stalled.
* A coarse fill is four beats for each of its 1 to 128 points, and a fine
  fill exactly 500 beats. ``fillN_last`` marks the last beat. A fill of the
  wrong length ends the search with ``FILL_ERROR``.
* Every beat carries the request's tag in bits 123:120, copied from the
  request: bank (bit 123, from request bit 29), phase (bit 122, from bit
  18) and sequence number (bits 121:120, from bits 28:27). Bits 127:124 are
  0. Beat 0 of a point carries x, y and z in bits 253:248, 381:376 and
  509:504, beat 1 the valid flag in bit 248, and every other spare bit is
  0 (Interface specification, section 6).

The block writes a beat only if its tag matches the outstanding request of
the bank that it names, and drops any other beat without effect, counting
it in ``ENG_DROPPED``. The block holds each request on ``basis_req_*``
until ``basis_req_ready`` takes it.

4.3 Result sink and register master (east)
------------------------------------------

Results leave on ``result_*`` as valid/ready transfers. The results of one
engine leave in the order in which it completed them, while results of
different engines may pass each other, so the sink must identify a search
by its tag and segment.

The register master works on ``reg_clk``. It raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until it
samples ``reg_ack`` high. It drops ``reg_req`` at that edge and raises it
again only after it has sampled ``reg_ack`` low. ``reg_rdata`` is valid
while ``reg_ack`` is high after a read. The master must hold ``reg_req``
low while ``reg_rst_n`` is asserted (specification, section 8.3).

5 Power
=======

5.1 Supply pins and grid
------------------------

The chip's grid must connect to ``VDD`` and ``VSS`` on the top's M9 straps,
which are the grid's pin layer. The straps run north to south over the
whole height, 1.6 um wide on a 10.8 um pitch, 99 for ``VDD`` and 100 for
``VSS``. The LEF view also shows the M8 straps and the ends of the M6
straps and M1 and M2 rails at the outline as supply pins, and blocks
every layer from M1 to M9 over the whole outline. The grid of each level is
given in the following table.

.. table:: Power grid by level

   ============  ======================================================  ==================
   Level         Layers                                                  Supply pins
   ============  ======================================================  ==================
   Top           M1 and M2 rails on the rows, M5 straps at 2.7 um, M6    M9 straps
                 at 5.4 um, M7 at 10.8 um (0.544 um wide, across the
                 partitions), M8 and M9 mesh at 10.8 um (1.6 um wide)
   Partitions    M1 and M2 rails, M5 straps at 2.7 um, M6 at 5.4 um      M6 straps
                 (0.288 um wide), SRAM supply bars on M4 joined from M5
   ============  ======================================================  ==================

The top's M7 straps land on the partitions' M6 supply pins. The block's
signals route on M2 to M6 inside a partition and on M2 to M7 at the top,
so M8 and M9 carry power only.

5.2 Static IR drop
------------------

The specification limits the static drop to 2.5% of the supply on each
rail, shared as 1.0% inside each partition and 1.5% in the top. The limits
cover the block's own grid, from its supply pins down, so the chip's grid
above the M9 straps needs a share of its own. The figures of run P8 are
given in the following table. All are estimates, because the SRAM power
that they rest on comes from the fakeram views, raised where lower to the
specification's floor.

.. table:: Static IR drop, run P8 (estimates)

   =====================  =====  ===========  ===========  =====================
   Level                  Share  VDD          VSS          Source
   =====================  =====  ===========  ===========  =====================
   ``psa_locator``        1.5%   0.70%        0.74%        sign-off
   ``psa_engine``         1.0%   0.32%        0.34%        sign-off
   ``psa_frontend``       1.0%   0.24%        0.29%        sign-off
   Top with front end     2.5%   0.93%        1.03%        ``make ir-sum``
   Top with an engine     2.5%   1.01%        1.08%        ``make ir-sum``
   =====================  =====  ===========  ===========  =====================

The summed figure adds each partition's drop to the top's. The worst,
1.08% on ``VSS``, lies under the 2.5% limit.

5.3 Power
---------

The following table gives each level's power at the typical corner on the
test workload, and its leakage at the typical corner and at SS, 100 C
(run P8). The top's figure counts the four engines and the front end at
their own runs' power, and its leakage is that of its own cells.

.. table:: Power and leakage, run P8 (estimates)

   ================  ==========  ============  ============
   Level             Power       Leakage, TT   Leakage, SS
   ================  ==========  ============  ============
   ``psa_engine``    72.1 mW     2.38 mW       2.71 mW
   ``psa_frontend``  26.0 mW     1.06 mW       1.20 mW
   ``psa_locator``   327.7 mW    0.08 mW       0.43 mW
   ================  ==========  ============  ============

Every SRAM is clocked only in the cycles that read or write it. The SRAM
figures come from the fakeram views and are estimates: each view charges
its clock-pin energy on every edge that reaches the macro, and gives one
typical corner only, so an SRAM's leakage is the same at TT and SS. Where
gating takes an SRAM below the specification's floor of 2.5 mW for
``fakeram_256x128`` and 2.0 mW for ``fakeram7_64x256``, the floor is taken,
for power and IR drop alike. What gating saves in silicon depends on the
real macro's clock power while idle.

6 Clocks and port budgets
=========================

6.1 Clocks
----------

The clocks of each mode are given in the following table. Shift mode
(``scan_en`` and ``test_mode`` at 1) runs both clocks at 200 MHz.

.. table:: Clocks

   ===========  ========  ============  ============  ===============  ==============
   Clock        Pin       ``func``      ``shift``     Uncertainty      Domain
   ===========  ========  ============  ============  ===============  ==============
   ``clk``      south     714 ps        5.0 ns        21 ps setup,     every level
                                                      8 ps hold
   ``reg_clk``  east      10.0 ns       5.0 ns        as ``clk``       east column
   ===========  ========  ============  ============  ===============  ==============

Every level is timed with 5% on-chip variation (derates 0.95 and 1.05).
The top builds a balanced trunk from ``clk`` along the spine to each
partition's clock pin, at the middle of the partition's south edge. Buffers
ahead of each partition's clock pin (two for the front end, one for each
engine) then bring the partition's registers within about 10 ps of the
top's own, since the front end's own tree is 42 ps shorter than an
engine's. The top's trunk nets are held to M4 to M7 through detailed
routing and every ECO, and once routed the top's tree is evened out on its
extracted parasitics, since the routing moved whole branches by up to
16 ps against the placement estimate on which the tree was built (run
record P11, section 3). ``reg_clk`` stays in the east column. The two clocks are
asynchronous. Every path between them is bounded (4,714 ps from
``reg_clk`` to ``clk`` and 714 ps from ``clk`` to ``reg_clk`` in
functional mode), and the register port's request and acknowledge cross
through two-stage synchronizers. The top's timing views give the insertion
delay of both clocks at each corner.

Inside the partitions every SRAM and every register group that is idle in
most cycles is clocked through a clock gate (specification, section 11).
``test_mode`` opens every gate, so each SRAM and register sees every shift
edge. The gates change no port's behaviour in any cycle.

6.2 Port budgets
----------------

Every port's budget is the part of the cycle that lies outside the block,
counted from the mean clock arrival at the block's port registers. An
input budget is the latest time after that edge at which the neighbour may
change the pin, and an output budget the time that the neighbour needs
after the pin, its setup included. The minimum is 0 for every port. Both
figures assume that the neighbour's registers see the clock edge at the
same time as the block's port registers, so the chip's clock tree must
balance the two. The budgets at the top's ports are given in the following
table.

.. table:: Port budgets at the top

   ===========================================  =======  ===========  ==========  ==========
   Ports                                        Edge     Clock        ``func``    ``shift``
   ===========================================  =======  ===========  ==========  ==========
   ``event_*``                                  south    ``clk``      285 ps      2.0 ns
   ``basis_req_*``, ``fill*``                   north    ``clk``      285 ps      2.0 ns
   ``result_*``                                 east     ``clk``      357 ps      2.0 ns
   ``scan_en``, ``test_mode``,                  south    ``clk``      285 ps      2.0 ns
   ``scan_in[19:0]``, ``scan_out[19:0]``
   ``scan_in[20]``, ``scan_out[20]``            south    ``reg_clk``  285 ps      2.0 ns
   ``reg_*``                                    east     ``reg_clk``  4.0 ns      2.0 ns
   ===========================================  =======  ===========  ==========  ==========

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and every
output to drive 4 fF. The resets are not clocked ports (section 7). The
top's Liberty views give the block's own part of each port path as setup,
hold and clock-to-output arcs from the ``clk`` or ``reg_clk`` pin, so a
chip-level timer that reads them needs no budget.

In run P7 the worst setup slack at SS (0.63 V, 100 C) was +17.2 ps at the
top, +18.5 ps in the engine and +27.1 ps in the front end, and the worst
hold slack at FF +7.3, +10.2 and +10.6 ps. Flat timing of the top with
every partition's netlist and parasitics met too, with +5.1 ps of setup at
SS on a port path of the top and +6.7 ps of hold at FF. Every level met
both in both modes at SS, TT and FF. Inside the block, the top holds its
side of each partition's port budgets (Port budgets, section 7); every
partition pin lies within its budget in flat timing but the fill channel
of ``u_engine1``, 0.1 ps over. Paths into and out of the SRAMs are timed
on their typical-only Liberty, with twice the on-chip derate, so the
slacks of the partitions are estimates where they include such a path.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released synchronously. Every register other than the synchronizer stages
is reset synchronously, so each reset's clock must run while it is
asserted. ``rst_n`` is synchronized once, by three stages with an
asynchronous clear at the centre of the spine. The top's core logic, each
engine and the front end then take their reset from their own plain
register on ``clk`` into their own synchronizer, of three stages with an
asynchronous clear and two plain stages. Every unit is the same number of
stages from ``rst_n`` and leaves reset at the same edge. At assertion a unit
whose register samples the root in its setup window can enter reset one
edge after the others, and a transfer between two units in that cycle is
dropped on both sides. The edges at the top's ports are given in the following table, counted in
rising edges of ``clk``.

.. table:: Core reset at the top's ports

   =====================================  ===============================
   Event                                  Rising edge of ``clk``
   =====================================  ===============================
   Port-side reset asserted               second after ``rst_n`` falls
   Internal reset asserted, ports low     third after ``rst_n`` falls
   Port-side reset removed                eighth after ``rst_n`` rises
   Internal reset removed                 ninth after ``rst_n`` rises
   ``event_ready`` first high             tenth after ``rst_n`` rises
   =====================================  ===============================

Every figure may be one edge later, at release when ``rst_n`` rises in the
setup window of the root's first stage, and at assertion as above. From an
unknown start with ``rst_n`` low and ``clk`` running, ``event_ready``,
``basis_req_valid`` and ``result_valid`` are defined and low from the fifth
rising edge of ``clk``. After the release, the first event
beat is taken at the second edge after the internal reset is removed,
``fill*`` beats that arrive before the first request are dropped, and
``basis_req_valid`` stays low for 4,096 cycles.

The root's three stages and the six unit registers are on no scan chain,
and test mode bypasses them, so no scan pattern tests them. A production
test should include one functional reset followed by reads of each
partition's reset values through the register port.

7.2 Register reset and lengths
------------------------------

``reg_rst_n`` has its own synchronizer at the register port, of the same
kind. It asserts the port-side reset at the first rising edge of
``reg_clk`` after it falls and the internal reset at the second, and
removes them at the fourth and fifth after it rises. With ``reg_rst_n`` low
and ``reg_clk`` running, ``reg_ack`` is low from the third rising edge of
``reg_clk``, and ``reg_rdata`` is 0 from the fourth, also from an unknown
start. The minimum lengths are given in the
following table.

.. table:: Minimum reset lengths

   ==============  ==================================  ===========================
   Reset           Minimum low time                    Clock that must run
   ==============  ==================================  ===========================
   ``rst_n``       128 ``clk`` cycles (91.4 ns)        ``clk``
   ``reg_rst_n``   8 ``reg_clk`` cycles (80 ns)        ``reg_clk``
   ==============  ==================================  ===========================

The two resets are independent, and the specification sets no order for
their release. ``rst_n`` alone leaves the register domain running, and an
access whose ``reg_req`` is still high when the core leaves reset is then
performed as a new one. ``reg_rst_n`` alone leaves the core and its
searches undisturbed. SRAM contents are not cleared by either.

In ``test_mode`` every reset synchronizer is bypassed and ``rst_n`` and
``reg_rst_n`` act directly. ``test_mode`` may change only while ``rst_n`` is
low, and a reset of at least the minimum length must follow its fall,
because the bypass cells feed the synchronizers' clear pins and can glitch
while their select changes. Shift mode holds both resets high.

8 Scan
======

The block has 21 scan chains, one for each bit of ``scan_in`` and
``scan_out``. Shift mode holds ``scan_en`` and ``test_mode`` at 1 and both
resets high, and runs both clocks at 5 ns. A chain never mixes ``clk`` and
``reg_clk`` registers, and the synchronizer stages are on no chain. The
chains at the top's pins are given in the following table, with the
lengths that the layout stitched.

.. table:: Scan chains at the top's pins

   ===============  ===========  ================  ==============================
   Bits             Clock        Flops             Path
   ===============  ===========  ================  ==============================
   4N to 4N+3       ``clk``      2,253 or 2,254    engine N's chains 0 to 3, each
                                                   with one top stage on the way
                                                   in and one on the way out
   16, 17           ``clk``      3,426 each        the front end's chains 0 and 1
   18, 19           ``clk``      2,388 each        the top's core logic
   20               ``reg_clk``  33                the register column
   ===============  ===========  ================  ==============================

An engine chain is two flops longer at the top's pins than the engine's
own chain (2,251 for chain 0, 2,252 for the others). A chain may invert,
since the scan flops have an inverting output and repair adds inverters.
The polarity is a property of each layout, and the scan shift check
reports it with the length. In run P6 chain 0 of every engine (top
bits 0, 4, 8 and 12) and chain 20 inverted, and the others did not. Only
shifting through every chain was simulated (``make scan-shift``). No test
patterns were generated.

The spare flops are on no chain, and their clock pins are tied low. The
project's four-state simulator slows about thirtyfold on the whole block
once any register has a constant clock (run record P11, section 2), and
the top's shift took 1,092 s there (run record P12). A test-pattern flow
that simulates the assembled block may meet the same cost.

9 Views
=======

9.1 Files
---------

``make views`` writes the views of every level into
``build/views/LEVEL/``, from the level's routed layout, with one line for
each file in ``MANIFEST.txt``. The files are given in the following table.

.. table:: Views of each level

   ===========================  ==========================================================
   File                         View and how it is made
   ===========================  ==========================================================
   ``LEVEL.gds``                layout, the top's with the partitions' layouts merged in
   ``LEVEL.lef``                abstract with pins and obstructions. The partitions' come
                                from their layout, the top's is written the same way
   ``LEVEL_slow.lib``,          timing views at SS, TT and FF, one corner per session,
   ``LEVEL_typical.lib``,       written from the functional SDC without the driving cell
   ``LEVEL_fast.lib``
   ``LEVEL.v``                  gate-level netlist of the routed design
   ``LEVEL.pg.v``               the same netlist with the supply pins of every cell
   ``LEVEL_slow.spef``,         extracted parasitics with the kit's rules. The rules hold
   ``LEVEL_typical.spef``,      one RC model, so the three files carry the same values
   ``LEVEL_fast.spef``
   ``LEVEL.func.sdc``,          the level's constraints by mode
   ``LEVEL.shift.sdc``
   ===========================  ==========================================================

The Liberty's ``area`` is the area of the placed cells, not of the
outline, which the LEF gives. The top was built from the partitions' own
LEF and Liberty views, as integration will use them. Its router placed and
connected the partitions as LEF abstracts, and its timing read their
Liberty at every stage.

9.2 How each view was checked
-----------------------------

``make views`` itself checks that every file is present and not empty,
that each SPEF ends with its last net, that the LEF and power-aware
netlist carry ``VDD`` and ``VSS``, and that the LEF, each Liberty and the
power-aware netlist name exactly the signal ports of the netlist's top
module. It
also checks that the functional SDC is the one that the layout was built
with, and that each partition's LEF and Liberty are the ones that the top
was built with. ``make views-bad`` runs the same check on a damaged copy of
the front end's views and passes only if the check fails. The views are
made after the layout rules have brought every level up to date, unless
``VIEWS_KEEP_LAYOUT=1`` takes the layout results as they are. The other
checks that read each view are given in the following table.

.. table:: Checks that read the views

   =====================  =================================================================
   View                   Read by
   =====================  =================================================================
   GDS                    each level's sign-off (DRC and LVS). The partitions' GDS are
                          merged into the top's, which the top's sign-off checks.
   Partition LEF          the top's floorplan, placement and router, the top's GDS merge
                          and the top's sign-off
   Partition Liberty      the top's placement (SS), clock tree, routing and repair (SS and
                          FF), and the top's sign-off at SS, TT and FF
   Netlist                equivalence with the RTL (``make equiv-final``, the partitions
                          as black boxes at the top), and the scan shift simulation
   Netlist and SPEF       the flat timing and the port skew check, which read the
                          netlists and parasitics that each level's sign-off wrote from
                          the same routed layout, not these copies
   SDC                    synthesis, layout and sign-off of each level, and the flat
                          timing
   Top LEF and Liberty    no check beyond ``make views``
   Power-aware netlist    no check beyond ``make views``
   SPEF files             the top's timing views are written on them. No other check
                          reads these files.
   =====================  =================================================================

10 Spare cells
==============

10.1 Placement and types
------------------------

Every level carries groups of eleven spare cells (specification, section
10.1): a scan flop without reset (``SDFHx1``), a flop with asynchronous
set and reset (``DFFASRHQNx1``), ``NAND2xp5``, ``NOR2xp33``, ``INVx1``,
``AO21x1``, ``OA21x2``, ``XOR2xp5``, ``BUFx2`` and the tie cells
``TIELOx1`` and ``TIEHIx1``, all LVT. A group's cells sit side by side in
one row and are named ``spare_gNNN_TYPE`` (``spare_g012_nand2``), so a
group and its cells are found by name in the netlist, the DEF and the
GDS. The group's tie nets are ``spare_gNNN_low`` and ``spare_gNNN_high``.
The spares are fixed and dont_touch in the routed database. The following
table gives the groups of each level in release 1.3 (run P10,
``make spare-check``). The run record P10 shows where they stand.

.. table:: Spare groups by level

   ==================  ======  =====  ======================  ==============================
   Level               Groups  Cells  Share of synthesized    Nearest spare of each type,
                                      cells                   worst register of the named
                                                              logic
   ==================  ======  =====  ======================  ==============================
   ``psa_engine``      51      561    1.30% of 43,037         23.4 um
   ``psa_frontend``    38      418    1.54% of 27,106         22.6 um
   ``psa_locator``     25      275    1.99% of 13,822         37.7 um
   ==================  ======  =====  ======================  ==============================

``make spare-check`` prints each level's spares by type and the distance
from every register of the named logic to the nearest spare of each type,
from the routed DEF, and fails where a register lies beyond 40 um.

10.2 Metal-only change
----------------------

A change that uses spares is made on the routed database of the level
that holds the logic. Each used input is taken off the group's tie net
and joined to its new driver, each used output is joined to its loads,
and the old connections that the change replaces are cut. The router
then routes the changed nets incrementally, with the wires of every
changed net removed first, and the filler and the GDS are made again.
Cells are neither added, moved nor resized, so every layer below V1
stays as this release made it. A change in a partition also changes the
top's GDS, in which the partition is merged, but not its layout.

A change is checked as follows:

* ``make gds-xor BASE=release.gds NEW=changed.gds`` compares the two
  GDS files of the level layer by layer and fails if any layer differs
  that a metal-only change may not alter (V1 and up may differ, M1 and
  below may not).
* Equivalence of the changed netlist with the changed RTL, and the
  level's sign-off, as for any release.
* A spare flop that joins a scan chain changes that chain's length and
  inversion count. The scan shift check and the test patterns follow
  the new chain (specification, section 10.1).

The GDS of each level in release 1.4, its checksum and the shape count of
every layer are given in the run record of release 1.4
(``runs/p11_gds_base/``), which is the base for a later metal-only
change.

11 Open items
=============

The items that are open after run P12, which repeated release 1.4's
layout (run P11), are given in the following table.

.. table:: Open items

   ==============================================  ==============================================
   Item                                            State
   ==============================================  ==============================================
   The top's setup slack                           +7.6 ps in sign-off, below release 1.2's
                                                   +11.8 ps after three attempts at the tree
                                                   (run record P11, section 3)
   The top's own layout figures                    -14.7 / +8.3 ps with the layout's margins;
                                                   sign-off +7.6 / +7.2 ps
   Mutants at the top                              24 of 30 caught over all modules, 26 needed;
                                                   17 of 20 in control logic, 14 needed
   SRAM timing and power                           from the fakeram views, estimates
   Reset assertion through clear pins              paths not timed (design review, row C5)
   ==============================================  ==============================================

The design as a whole is not signed off. The engine and the front end
passed their sign-off and their release bars in run P11, with their
spares, and their layouts and GDS are release 1.3's. The top's sign-off
passed slack (+7.6 / +7.2 ps) and its other checks apart from its
listed mutant bar. Its hand-off views come from run P11's routed database.
