.. ===========================================================================
.. specification.rst : specification of the PSA interaction locator
.. ===========================================================================

=======================================
PSA interaction locator: specification
=======================================

1 Design
========

The locator finds the interaction position of a gamma ray in a segmented
germanium crystal by pulse-shape analysis. A crystal has 36 segments and a
core. The front end takes crystal events from the link receiver, prepares six
aligned and normalized traces for every hit segment, and hands each one to
the top as a search. The top dispatches searches to four identical engines.
Each engine compares the traces with basis signals, first on the segment's
coarse 6 mm grid and then on a 5x5x5 block of the 2 mm grid around the
coarse minimum, and returns the best point as a 128-bit result.

All datapaths run on the core clock ``clk`` at 1.4 GHz (714 ps). The register
port runs on ``reg_clk`` at 100 MHz, asynchronous to the core. Every format,
register and port is given in the Interface specification. This document
gives the behaviour, the arithmetic and the physical plan.

The array needs 2.0 million searches per second from each locator, which is
one search every 700 core cycles.

2 Levels, clocks, resets and modes
==================================

2.1 Levels
----------

The design has three levels. Each partition is hardened once and placed as a
macro.

.. table:: Levels

   ==========  ================  ===============================  ===================================================
   Level       Module            Instances                        Macros
   ==========  ================  ===============================  ===================================================
   Top         ``psa_locator``   1                                none of its own
   Front end   ``psa_frontend``  ``u_frontend``                   8 ``fakeram_256x128`` (event queue)
   Engine      ``psa_engine``    ``u_engine0`` to ``u_engine3``   16 ``fakeram_256x128``, 2 ``fakeram7_64x256``
   ==========  ================  ===============================  ===================================================

The sizing parameter is ``LANES`` in ``psa_pkg``, the residual lanes of an
engine. The supported values are 16, 24 and 32. Twelve lanes are not used,
because a search then takes 2,800 cycles on each of the four engines, which
equals the demand with no margin for overhead.

2.2 Clocks and modes
--------------------

The following table gives the clocks in each mode.

.. table:: Clocks

   ===========  ==============================  ===========  ===========
   Clock        Use                             ``func``     ``shift``
   ===========  ==============================  ===========  ===========
   ``clk``      core clock, every level         0.714 ns     5.0 ns
   ``reg_clk``  register port, top only;        10.0 ns      5.0 ns
                100 MHz nominal, from 40 MHz
                to 100 MHz
   ===========  ==============================  ===========  ===========

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both resets are held inactive. ``test_mode`` bypasses the reset
synchronizers and forces every clock gate open. ``test_mode`` may change
only while ``rst_n`` is low, and a reset of at least the minimum length
(section 2.3) must follow its fall, because the bypass cells feed the
synchronizers' clear pins and can glitch while their select changes. Scan chains never mix
``clk`` and ``reg_clk`` registers, and the synchronizer stages are not on any
chain.

Each engine chain passes a plain register (``psa_scan_stage``) beside the
top's scan pins on its way in and another on its way out. The farthest
engine lies about 430 um from those pins, and the wire would otherwise
follow the 285 ps that the ``func`` mode allows at the scan ports in the
same cycle. An engine chain is therefore two bits longer at the top's pins
than at the engine's. The stages have no reset and are on no chain.

2.3 Resets
----------

``rst_n`` resets the core domain of every level and ``reg_rst_n`` the
register-clock domain of the top. Both are active low, asserted
asynchronously and released synchronously. Every register other than the
synchronizer stages is reset synchronously, so the clock must run while a
reset is asserted.

Each unit has its own synchronizer (``psa_reset_sync``), made of three
stages with an asynchronous clear followed by two plain stages. The plain
stages make the internal reset assert on a clock edge as well, so that a
port handshake never falls between clock edges in a neighbour's setup
window. The first plain stage gives the port-side reset, which clears the
port handshake registers, and the second gives the internal reset. At a
unit's own reset input:

* Assertion: the port-side reset is asserted at the first rising edge of
  the domain's clock after the reset input falls, and the internal reset
  at the second.
* Release: the port-side reset is removed at the fourth rising edge after
  the reset input rises, and the internal reset at the fifth. The port
  registers are cleared by either reset, so they leave reset with the
  internal reset.

In the whole design ``rst_n`` is synchronized once, by three stages with an
asynchronous clear at the centre of the spine. The core logic of the top,
each engine and the front end are units, and each takes its reset input
from its own plain register on ``clk``: the engines' registers stand in
their spine stages beside the engines' south pins, and those of the front
end and the top's core logic at the centre. Every unit is therefore the
same number of stages from ``rst_n``. The root's release is a clocked
signal, so every unit leaves reset at the same edge, and the top never
sends a search, returns a credit, grants a request or offers a result to
a unit that is still in reset, and no unit offers the top a transfer while
the top is in reset. The root's assertion is not clocked, so a unit
register that samples it in its setup window can take it one edge after
the others. A unit can thus enter reset one edge after its neighbours,
and a transfer between them in that cycle is dropped on both sides with
the rest of their state. Counted from the top's ``rst_n`` port:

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

At release, a ``rst_n`` edge in the setup window of the root's first
stage can be taken one edge later. At assertion, a unit whose register
samples the root in its setup window takes the reset one edge later.
Every figure above may thus be one edge later.
``reg_rst_n`` has its own synchronizer at the register port, with the
timing of a unit's own reset input counted in ``reg_clk`` edges.

No port accepts or offers a transfer while the logic behind it is in reset:
``event_ready``, ``trace_valid``, ``trace_ready``, ``search_valid``,
``search_credit``, ``basis_req_valid``, ``result_valid``, ``result_ready``
and ``reg_ack`` are low from the edge at which the internal reset asserts
until it is released. A transfer that completes in the one or two cycles
before that edge is accepted by the port and then cleared with the logic
behind it.

Each port takes its first transfer after reset as follows, counted from the
edge at which the internal reset is removed (the ninth after ``rst_n``
rises):

* ``event_ready`` rises at the next edge, so the first beat that is held
  on ``event_*`` from the first cycle after reset is taken at the second
  edge.
* ``result_ready`` is sampled from the first cycle after reset. No result
  is offered before the first event has been searched.
* ``fill_*`` is sampled in every cycle after reset. No request is then
  outstanding, so every beat before the first request is dropped and
  counted in ``ENG_DROPPED`` (section 7.2).
* ``basis_req_valid`` stays low for ``FILL_QUIET_CYCLES`` after reset
  (section 6.6).
* An access on the register port whose ``reg_req`` is high when the core
  leaves reset is performed then, as a new access (section 8.3).

From an unknown start, the outputs are defined and at their reset values
as follows, and stay so until the reset is removed:

* With ``rst_n`` low and ``clk`` running, every core-domain output of the
  top (``event_ready``, ``basis_req_valid``, ``result_valid``) is defined
  and low from the fifth rising edge of ``clk``. The port registers are
  cleared by the port-side reset at the fourth edge, and ``result_valid``
  follows the result queue's pointers, which the internal reset clears at
  the fifth.
* With ``reg_rst_n`` low and ``reg_clk`` running, ``reg_ack`` is defined
  and low from the third rising edge of ``reg_clk``, and ``reg_rdata`` is
  defined and 0 from the fourth.

These counts include one edge for a reset input that is low from the start
and reaches the first stage only at the first clock edge.

Minimum lengths. ``rst_n`` must stay low for at least 128 ``clk`` cycles
(91.4 ns) with ``clk`` running. This covers the three edges that the reset
takes to reach every unit, the deepest pipeline that the reset clears
(under 20 cycles), and the return of a register-port acknowledge that the
reset interrupts (section 8.3: up to three ``reg_clk`` cycles, 30 ns at
100 MHz and 75 ns at 40 MHz, until the master has released ``reg_req`` and
the core has seen it).
``reg_rst_n`` must stay low for at least 8 ``reg_clk`` cycles (80 ns at
100 MHz) with ``reg_clk`` running, which covers its own synchronizer and the core's
release of an acknowledge that was pending when the register domain was
reset (section 8.3).

What each reset clears:

* ``rst_n`` alone: every core-domain register of every level (event queue
  pointers, preparation, dispatcher state and credits, engine slots, trace
  queue pointers, outstanding requests and sequence numbers, request
  registers, result queues, configuration registers and counters). SRAM
  contents are not cleared and are never read before they are written
  again. The register-domain logic keeps running. An access in progress
  waits and is performed after the core leaves reset (section 8.3).
* ``reg_rst_n`` alone: the register-domain synchronizers, ``reg_ack`` and
  ``reg_rdata``. The core keeps running, and searches are not disturbed.
* Both together: the union of the above.

After a core reset every engine holds its basis requests for
``FILL_QUIET_CYCLES`` (4,096) cycles, counted from the release of its
internal reset (section 6.6).

3 Event input and queue (front end)
====================================

An event arrives as 154 beats of 128 bits on ``event_*``, with ``event_last``
on the last beat. Beat 0 is the header, beats 1 to 5 carry the 37 energies
and beats 6 to 153 carry 37 traces of 32 samples. The Interface
specification gives the bit positions. Trace samples are 14-bit two's
complement values, sign-extended in 16-bit containers, with the baseline
already removed. Energies are 16-bit unsigned values in the same unit as the
trace amplitude, so a segment that collects energy E shows a trace that
settles at E.

The event queue holds 2,048 words of 128 bits in eight ``fakeram_256x128``
macros. Word address ``a`` is held in macro ``a mod 8`` at row ``a / 8``.
Events are written at consecutive word addresses, modulo 2,048.

``event_ready`` is high outside reset when an event is in progress or when
at least 154 words are free, so a new event starts only when it fits whole.
Within an event, and while the rest of a malformed event is discarded,
``event_ready`` stays high. An event is malformed when ``event_last`` comes
on a beat other than beat 153, or when beat 153 has no ``event_last``. A
malformed event is dropped: its words are released at
once, beats up to and including the next ``event_last`` are discarded, and
the register ``FE_DROPPED`` counts it once. A complete event increments
``FE_EVENTS``.

A write to the queue takes priority over a read of the same macro in the
same cycle. The read waits one cycle, so the order of the two is free to the
user and affects only timing.

4 Hit-segment preparation (front end)
=====================================

Events are prepared in arrival order, one at a time.

4.1 Hit segments and neighbours
-------------------------------

Segment ``s`` (0 to 35) is hit when bit ``s`` of the header's hit mask is set
and its energy is greater than ``FE_THRESHOLD``. Segments are numbered ring
by sector, ``s = 6 * ring + sector``. The four neighbours, in the order in
which their traces are sent, are:

1. ``n0 = 6 * ring + (sector + 5) mod 6``, the previous sector,
2. ``n1 = 6 * ring + (sector + 1) mod 6``, the next sector,
3. ``n2 = 6 * (ring - 1) + sector``, absent when ``ring`` is 0,
4. ``n3 = 6 * (ring + 1) + sector``, absent when ``ring`` is 5.

An absent neighbour is sent as 32 zero samples. Hit segments are sent in
increasing segment number. An event with no hit segment sends nothing.

4.2 Start time
--------------

The core trace ``c[0..31]`` gives the start time ``t0`` in sixteenths of a
sample. With ``Ec`` the core energy and ``F`` the register
``FE_T0_FRACTION``, the level is ``L = (Ec * F) >> 8``.

* If ``c[0] >= L``, then ``t0 = 0``.
* Otherwise, let ``k`` be the first index from 1 to 31 with ``c[k] >= L``.
  Then ``t0 = 16 * (k - 1) + floor(16 * (L - c[k-1]) / (c[k] - c[k-1]))``,
  which lies between ``16 * (k - 1)`` and ``16 * k``.
* If no sample reaches ``L``, then ``t0 = 128`` and the search flag
  ``NO_T0`` is set.

Comparisons are signed. The quotient comes from a small iterative divider.

4.3 Alignment
-------------

Each of the six traces is shifted so that ``t0`` falls on reference sample 8.
With ``d = t0 - 128`` (signed), output sample ``j`` (0 to 31) of a trace
``s[0..31]`` is found at ``x = 16 * j + d``:

* ``x <= 0``: ``s[0]``,
* ``x >= 496``: ``s[31]``,
* otherwise, with ``i = x >> 4`` and ``f = x & 15``:
  ``s[i] + (((s[i+1] - s[i]) * f) >>> 4)``, where ``>>>`` is an arithmetic
  shift (rounding towards minus infinity).

The aligned sample lies between ``s[i]`` and ``s[i+1]`` and needs 14 bits.

4.4 Normalization
-----------------

The reciprocal of an energy ``E`` is ``R(E) = floor(2^24 / E)`` for ``E >= 2``
and ``2^24 - 1`` for ``E`` of 0 or 1. It comes from a 24-step iterative
divider. The hit segment's trace and its four neighbours' traces are scaled
by ``R`` of the hit segment's energy. The core trace is scaled by ``R`` of the
core energy, because the core collects the charge of every interaction in
the event and would otherwise exceed its basis whenever more than one
segment is hit.

The normalized sample is ``n = sat12((a * R) >>> 16)``, where ``a`` is the
aligned sample and ``sat12`` saturates to the 12-bit two's-complement range
-2,048 to 2,047. Unit charge is 256, so a trace that settles at ``E`` settles
at 255, or at 256 when ``E`` is a power of two of at least 2, after scaling by
``R(E)``. The range is -8.0 to +7.996. A
neighbour that collects much more energy than the hit segment saturates.
Every saturated sample adds the same amount at every grid point, so it
leaves the minimum to the other samples.

4.5 Search output
-----------------

Each search leaves on ``trace_*`` as 25 beats: a header beat and 24 beats of
eight normalized samples, sign-extended to 16 bits. The 192 samples are
ordered trace by trace (hit segment, ``n0``, ``n1``, ``n2``, ``n3``, core),
32 samples each, sample ``k`` of a beat in bits ``16k+15:16k``. The header
carries the event's tag, crystal and crystal type, the segment, the hit
segment's energy and the flags. ``trace_valid`` may fall between beats.
``FE_SEARCHES`` counts the searches sent. An event's queue words are
released when the last beat of its last search has been accepted. An event
without a hit segment is released when its preparation has found no hit, but
not before the event ahead of it, so events are released in arrival order.
The Interface specification, section 9, gives the cycles.

5 Dispatch (top)
================

The dispatcher sits in the spine under the front end. It holds one credit
counter per engine, reset to 10, the number of trace-queue entries. When a
header beat is offered on ``trace_*``, the dispatcher picks the engine with
the most credits, the lowest number on a tie, decrements its counter and
forwards the 25 beats to that engine. ``trace_ready`` is high during a
search, and at a header beat only when some engine has a credit. An engine's
``search_credit`` pulse increments its counter. A header beat and a credit
for the same engine in one cycle both take effect.

One search bus runs west (engines 0 and 1) and one east (engines 2 and 3),
through one spine register stage per engine position. Each engine has its
own ``search_valid``. Credits return through the same number of stages.

6 Search (engine)
=================

6.1 Trace queue
---------------

The trace queue is two ``fakeram7_64x256`` macros read side by side, so one
address holds a row of 32 samples of 16 bits. It has ten entries of six rows
(addresses ``6e`` to ``6e+5`` for entry ``e``). An incoming search takes the
lowest free entry. Its header is kept in registers, and its 24 sample beats
are collected four at a time into a row buffer. Each full row is written in
the next cycle. A row write takes priority over a read: the lanes then
receive an empty cycle, which the accumulator ignores. This costs six cycles
for every search that arrives during a compute phase. Searches wait in
arrival order.

6.2 Slots and phases
--------------------

An engine works on two searches at once, in slots A and B. Slot A always uses
basis bank 0, slot B bank 1. When a slot is free and a search waits, the
slot takes it (slot A first when both are free) and sends a coarse request
for its bank. When the coarse fill has ended, the slot is ready for its
coarse phase. When the coarse phase ends, the slot sends a fine request, and
when that fill has ended it is ready for its fine phase. When the fine phase
ends, the engine sends the result, and once ``result_ready`` has taken it,
the slot and the trace-queue entry are free and ``search_credit`` pulses for
one cycle.

The datapath runs one whole phase of one slot at a time. When both slots are
ready it alternates between them. A bank is written only by its fill and
read only by its slot's compute, never both in one phase, because the macros
have one port.

6.3 Basis banks and points
--------------------------

A bank is eight ``fakeram_256x128`` macros. A bank row is one address across
the eight macros, 96 basis samples: each 128-bit word holds 12 samples of 10
bits (sample ``q`` in bits ``10q+9:10q``) and a spare byte in bits
``127:120``. A grid point is two rows, 192 samples in the same order as the
search, so point sample ``n`` is row ``2p + n / 96``, macro
``(n mod 96) / 12``, position ``n mod 12``. The spare bytes of a point carry
its 2 mm grid coordinates and a valid flag (section 7.2). A coarse fill holds
1 to 128 points, a fine fill exactly 125.

Basis samples are 10-bit two's complement with unit charge at 256, the same
scale as the normalized traces.

6.4 Scoring
-----------

Every cycle the lanes take ``LANES`` trace samples and the matching
``LANES`` basis samples and weights. For sample ``n`` of a point:

* residual ``r = sat12(t[n] - b[n])``, saturated to -2,048 to 2,047,
* square ``r * r``, 24 bits,
* weighted square ``w[n] * r * r``, 28 bits, with ``w[n]`` the 4-bit weight.

A pipelined adder tree sums the lanes into one partial sum a cycle. The
accumulator's input is registered. The 36-bit accumulator loads the first
partial sum of a point and adds the others, so the score of a point is
``S = sum over n of w[n] * r[n]^2``, which is at most 192 * 15 * 2^22 and
fits in 36 bits. A point takes ``192 / LANES`` cycles.

At a point's last partial sum the score is compared with the running
minimum one cycle later. A point whose valid flag is clear is never a
candidate. The first valid point of a phase loads the minimum, and a later
point replaces it only with a strictly smaller score, so the earliest point
wins a tie. The winner's coordinates are written straight into a minimum
register that already holds the fields of the fine request.

The weights are a table of 192 entries of 4 bits, written through the
register port (``ENG_WEIGHT0`` to ``ENG_WEIGHT0 + 23``), all 1 after reset.
A weight change takes effect at once, so weights should be written only
while the engines are idle.

6.5 Results and errors
----------------------

When the fine phase ends, the result carries the fine minimum's coordinates,
its score, the header's tag, crystal, type, segment, energy and flags, and
status ``OK``. The engine number field is 0 when the engine sends it and is
filled in by the top. Two cases end a search early, with the coordinates 0
and the score ``2^36 - 1``:

* ``FILL_ERROR``: a fill ended with the wrong number of beats (coarse: not a
  multiple of 4, or more than 512; fine: not 500). ``ENG_FILL_ERRORS``
  counts it.
* ``NO_POINT``: a phase had no valid point.

Either way no fine request follows, and the engine still returns the
result, frees the slot and returns the credit.

6.6 Requests
------------

A request is 32 bits: engine, bank, a 2-bit sequence number, crystal type,
segment, phase and the fine centre. The engine keeps one sequence counter per
bank, reset to 0, and increments it with every request for that bank. An
engine has at most one outstanding request per bank, from the cycle the
request is sent to the accepted last beat of its fill, so it sends requests
on ``basis_req_*`` with no back-pressure. It sends at most one request a
cycle, a fine request ahead of a coarse one.

After its internal reset is released, an engine sends no request for 4,096
cycles. The basis memory delivers the last beat of every fill within 4,000
cycles of accepting its request (section 7), so every fill that was in
flight across a core reset has ended before a new request can reuse its bank,
phase and sequence number.

7 Basis requests and fills
==========================

7.1 Request path (top)
----------------------

The top holds one request register for each bank of each engine, eight in
all. Each engine's request passes one spine stage and is written into its
register with the engine number filled in. The arbiter serves fine requests
ahead of coarse ones, round robin within each class, into the output
register that drives ``basis_req_valid`` and ``basis_req_data``. The round
robin takes the eight request registers in the order engine 0 bank 0,
engine 0 bank 1, engine 1 bank 0, and so on up to engine 3 bank 1. Each
class starts from the register after the one it served last, and from
engine 0 bank 0 after reset. The output
register holds its request until ``basis_req_ready`` is high.

7.2 Fills
---------

The basis memory answers each request on the engine's own ``fillN_*``
(valid, 512-bit data, last). It serves an engine's requests in the order it
accepted them and does not interleave two fills on one channel. A fill may
have idle cycles but is never stalled. Four beats make a point. Beat ``b``
(0 to 3) of point ``p`` is written at address ``2p + b / 2`` into macros
``4 * (b mod 2)`` to ``4 * (b mod 2) + 3`` of the bank, word ``w`` of the
beat (bits ``128w+127:128w``) into macro ``4 * (b mod 2) + w``.

Every beat carries the request's tag in bits 123:120: bank (bit 123), phase
(bit 122, 1 for fine) and sequence number (bits 121:120). Bits 127:124 are
0. Beat 0 of a point carries the coordinates x, y and z in bits 253:248,
381:376 and 509:504, and beat 1 the valid flag in bit 248. All other spare
bits are 0.

The engine writes a beat only when its tag matches the outstanding request of
the bank that it names, and drops every other beat without effect
(``ENG_DROPPED`` counts them). A fill still in flight across a core reset,
or sent for no request, therefore writes nothing. The accepted beat with
``fill_last`` ends the fill.

The basis memory must deliver the last beat of a fill within 4,000 cycles of
accepting its request.

8 Results, register port and configuration
==========================================

8.1 Results
-----------

Each engine's result enters a two-entry queue at its spine stage. The stages
form a chain from engine 0 to engine 3 and on to the east column. At each
stage the through traffic and the local queue take turns when both wait.
The merged stream leaves on ``result_*``. The results of one engine leave
in the order in which it completed them, while results of different engines
can pass each other at the merge stages, so the tag and segment identify the
search.

8.2 Configuration bus
---------------------

The register port reaches the partitions over a pipelined configuration bus
in the core domain. A partition sees ``cfg_valid`` for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. A write takes effect at the end
of that cycle. For a read, ``cfg_rdata`` holds the register's value from the
next cycle until the next read. Unmapped addresses read 0, and writes to
them or to read-only registers are ignored. A write to the broadcast
partition goes to every engine at once, and a read of it returns 0.

8.3 Register port
-----------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. It drops
``reg_req`` on the ``reg_clk`` edge at which it samples ``reg_ack`` high, and
raises it again only after it has sampled ``reg_ack`` low. ``reg_rdata`` is
valid while ``reg_ack`` is high after a read.

``reg_req`` crosses into the core domain through a two-stage synchronizer.
The core starts an access at a rising edge of the synchronized request,
taking address and data as qualified data, performs it over the
configuration bus, loads its read-data register and raises its
acknowledge. The acknowledge crosses back through a two-stage synchronizer.
At the first ``reg_clk`` edge at which the synchronized acknowledge is
seen high and was low one edge before, ``reg_rdata`` loads the core's read
data and ``reg_ack`` rises, both at that edge. The core drops its acknowledge when the
synchronized request is low, and ``reg_ack`` follows two or three
``reg_clk`` edges later. With both domains out of reset, ``clk`` at 1.4 GHz
and ``reg_clk`` at 100 MHz, ``reg_ack`` rises at the fourth ``reg_clk`` edge
after the edge at which ``reg_req`` rises; with a slower ``reg_clk`` it can
rise at the third. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are
low and ``reg_rst_n`` is high.

The core's read-data register has no reset, so a core reset during the
acknowledge cannot return cleared data. While the core is in reset no access
is performed. The rising-edge detector is cleared by the core reset, so an
access whose request is still held when the core leaves reset is performed
then, as a new access. The minimum ``rst_n`` length makes sure that a
request whose acknowledge had already started to cross has been released
before the core leaves reset, so no access is performed twice with changing
address or data.

A register reset during an access clears ``reg_ack``, and the access may or
may not have been performed. The master must hold ``reg_req`` low while
``reg_rst_n`` is asserted. The minimum ``reg_rst_n`` length lets the core see the request fall and drop its acknowledge before
the register domain leaves reset.

9 Throughput and latency
========================

At 32 lanes a point takes 6 cycles, and a search of about 50 coarse and 125
fine points computes in about 1,050 cycles, plus six empty cycles for a
search that arrives during a phase. A coarse fill is 200 beats and a fine
fill 500. While one slot computes, the other slot's fill proceeds, so the
datapath waits only when a fine fill and its round trip do not fit in the
other slot's coarse phase. The plan estimates about 1,280 cycles a search
for an engine, which is 320 cycles a search for the block, against the
demand of 700. At 16 lanes the block needs about 520 cycles a search.

From an engine's last coarse partial sum to the fine request at the top's
``basis_req_*`` there are at most 10 cycles, with ``basis_req_ready`` high.
The probe point is the engine's signal ``last_coarse_sum``, which is 1 in the
cycle in which the last partial sum of a coarse phase is at the input of the
accumulator's input register. If that is cycle ``c``, the request is on
``basis_req_valid`` no later than cycle ``c + 10``:

.. table:: Fine-request latency

   =====  =========================================================
   Cycle  Register
   =====  =========================================================
   1      accumulator input register
   2      accumulator
   3      minimum register, holding the fine request fields
   4      engine output register (``basis_req_valid`` of the engine)
   5      spine stage
   6      top request register
   7-9    worst wait behind the other three engines' fine requests
   10     output register (``basis_req_valid`` of the top)
   =====  =========================================================

An engine never has two fine requests waiting, because its phases run one
at a time, and its coarse request waits in its own register, so it never
delays a fine one.

10 Floorplan
============

The die is a strip of about 1,075 by 269 um at 4:1. From west to east it
holds ``u_engine0``, ``u_engine1``, ``u_frontend``, ``u_engine2``,
``u_engine3`` and a top column on the east edge. The front end sits in the
middle, so that dispatch travels at most two engines to either side. Every
engine abuts the north edge in orientation R0, so that its fill pins lie
under its own fill ports and one constraint set serves all four places.

A top spine 20 um high runs along the south edge under every partition and
carries dispatch, results, requests and configuration, with a pipeline stage
under each engine. The top routes no horizontal wire over a partition (M7 is
vertical), so every east-west wire runs in the spine. A top strip 5 um high
along the north edge holds the buffers of the fill and request ports. The
request registers and arbiter sit in the spine under the front end, and the
request climbs the 12 um channel between ``u_frontend`` and ``u_engine2``. The
east column holds the result merge, the register port and its
synchronizers. Plain channels between partitions are at most 12 um.

Partition outlines follow the utilization targets, 62% for the engine and
64% for the front end. The plan's estimates are about 220 by 243 um for the
engine and 112 by 243 um for the front end, to be replaced by the figures
of the first synthesis. In an engine, bank 0 runs along the north edge and
bank 1 along the south edge, as mirrored pairs whose pin edges face a shared
channel, with the lanes, adder tree and accumulator in the band between and
the two trace-queue macros at the west end of the band. In the front end,
four event-queue macros run along the north edge and four along the south
edge as mirrored pairs.

Partitions route on M1 to M6, with supply pins as M6 straps. The top routes
on M1 to M7, joins the partitions with M7 straps and has its own mesh on M8
and M9. The M5 straps stand 2.7 um apart, since at 5.4 um the engine's drop
reached 1.13% beside a clock buffer of its lanes.

10.1 Spare cells
----------------

Every level carries groups of spare cells, so that a functional fix found
after the masks are made can be made in the metal layers alone. A group
contains one cell of each type in the following table, side by side in one
row. The group's two tie cells drive every input, so every spare output is
steady, and SETN alone is tied high, so that the reset flop is held in
reset. Outputs are left open, and power comes from the rails like any
other cell.

.. table:: Spare group

   ============  ===========================  ===============================================
   Type          Cell                         Use in a change
   ============  ===========================  ===============================================
   flop          ``SDFHx1_ASAP7_75t_L``       register without reset, or a new chain member
   flop_reset    ``DFFASRHQNx1_ASAP7_75t_L``  register with asynchronous set and reset
   nand2         ``NAND2xp5_ASAP7_75t_L``     gating, qualifying
   nor2          ``NOR2xp33_ASAP7_75t_L``     gating, qualifying
   inv           ``INVx1_ASAP7_75t_L``        polarity
   ao21          ``AO21x1_ASAP7_75t_L``       added term in a sum of products
   oa21          ``OA21x2_ASAP7_75t_L``       added term in a product of sums
   xor2          ``XOR2xp5_ASAP7_75t_L``      compare, toggle
   buf           ``BUFx2_ASAP7_75t_L``        drive for a longer new net
   tie_low       ``TIELOx1_ASAP7_75t_L``      ties the group, a new constant 0
   tie_high      ``TIEHIx1_ASAP7_75t_L``      ties SETN, a new constant 1
   ============  ===========================  ===============================================

The spares are LVT. A metal-only change cannot swap a threshold voltage,
and a late fix usually lands on a control path that the release has
already closed, so the spares take the faster of the two flavors that
the logic mainly uses. Their leakage is a few microwatts a level.

The logic that a late change is likeliest to touch is the control of each
level, named in the following table by its RTL instances. At the top, spine
control means the valid, ready, full, pointer, credit and select registers
of every spine stage, not its data words.

.. table:: Logic covered by spares

   ==================  ==========================================================================
   Level               Instances
   ==================  ==========================================================================
   ``psa_engine``      ``u_control``, ``u_fill`` (request path and fills), ``u_reader``, ``u_registers``
   ``psa_frontend``    ``u_control``, ``u_input`` (input checks), ``u_registers``
   ``psa_locator``     ``u_dispatch``, ``u_requests``, spine control, ``u_register_port``
   ==================  ==========================================================================

Every register of that logic must lie within 40 um (Manhattan, cell centre
to cell centre) of a spare of each type in the routed layout. A new net of
40 um on M2 and M3 (0.17 fF and 32 ohm per um) driven by the group's
``BUFx2`` costs about 18 ps of load delay and 4 ps of wire delay at SS,
which is the clock's setup margin of 21 ps. A change that needs a longer
net routes it through the group's buffer.

Groups stand on a regular grid over the standard-cell area of each level,
and further groups are added over the named logic wherever a register of
it lies more than 20 um from every group after the first placement by
wire length. The margin to 40 um leaves room for the registers to move
in the placement that follows. At the top the figure is 38 um, because
its registers are mostly held by the pins they serve and its 2% allows
only about one group every 60 um of spine. The following table gives the grid. The spares of a
level count between 1% and 2% of its synthesized cells.

.. table:: Spare grid

   ==================  ===============  ===============  =========================================
   Level               First point um   Pitch um         Grid
   ==================  ===============  ===============  =========================================
   ``psa_engine``      18, 18           36 by 36         whole core, SRAM channels included
   ``psa_frontend``    11, 12           22 by 24         whole core, SRAM channels included
   ``psa_locator``     30, 10           60 by 60         middle of the spine and the east column
   ==================  ===============  ===============  =========================================

No group lies within 3 um of an SRAM, within 6 um of a partition or within
4 um of the core's edge. The SRAM pin channels hold much of the banks'
logic and keep 6 um of rows for groups. The top's channels between
partitions and its north strip carry routing and port buffers and take no
group. The groups are placed after the first placement, which only orders
the scan chains, and before the timing-driven placement of the design's
cells. They are fixed and dont_touch from then on, so no later stage
(repair, clock tree, hold repair, threshold-voltage recovery, filler or
ECO) sizes, moves, buffers or removes a spare. They are in every level's
netlist, GDS and hand-off views.

The spare flops are on no scan chain, with SE and SI tied low. A change
that uses a spare flop may leave it off the chains, and its state is then
not observable in test. Otherwise the change stitches it into the nearest
chain in the same metal change, from the QN of the chain flop before it
to its SI and from its QN to the SI of the next flop, with SE from the
local scan-enable net. That chain then holds one more flop and one more
inversion, since the scan flop has only QN, so the chain lengths that the
scan shift check expects and the test patterns change with it.

A metal-only change may alter V1 and every layer above it (M2 to M9 and
the vias between them) with their pin and label shapes. Every layer of the
cells' own shapes must stay as the release made it: wells, fins, active,
gate and gate cut, the source-drain and gate local interconnect, V0, M1,
the threshold-voltage and boundary layers, and the placement of every
SRAM macro. The router draws no signal wire on M1, so a spare is reached
through V1 onto its M1 pins. Some of the kit's cells (flops, latches and
clock gates among them) draw V1 and M2 shapes of their own, and a change
to those cannot be told from a wiring change by layer, but a moved or
resized cell still shows on the layers below. A GDS comparison of the
changed level against the release, layer by layer, shows it (integration
notes, section 10).

11 Clocking
===========

``clk`` enters at the south edge under the front end. The top builds a
balanced trunk along the spine to each partition's clock pin, at the middle
of the partition's south edge, and balances it against the insertion delay
that each partition's timing view states. Each partition builds its own
tree. ``reg_clk`` enters at the east edge and stays in the east column.
Clock gates sit behind the wrapper ``psa_clock_gate``, and test mode opens
every one of them. The following table gives the gates and their enables.

.. table:: Clock gates

   ===========================================  =====  ==============================================
   Gate                                         Count  Enabled in a cycle with
   ===========================================  =====  ==============================================
   slot minimum (engine)                        2      reset, or the slot active in a search
   bank fill counter (engine)                   2      reset, or a fill outstanding for the bank
   SRAM (every macro, both partitions)          80     the macro's own chip enable
   weight table (engine)                        1      reset, or a configuration write
   trace-queue headers (engine)                 1      a search header taking an entry
   trace-queue row buffer (engine)              1      a search beat after the header
   fill beat register (engine)                  1      ``fill_valid``
   basis staging registers (engine)             1      a basis load from the bank
   preparation lanes (front end)                1      a beat in the window or in the lanes
   event-queue capture registers (front end)    8      a read of the macro in the cycle before
   event-queue return stage (front end)         1      a captured word
   search-beat queue entries (front end)        1      a push or a pop
   window sample buffer (front end)             1      a write or a clear of the buffer
   ===========================================  =====  ==============================================

The SRAM gates and the register gates after the first four rows were added
after RTL freeze, for power (design review, section 5). Each register gate
clocks a group whose content is read only after a load in a gated cycle,
so a gate held open changes only power.

Each SRAM is clocked only in the cycles in which it is read or written. Its
gate sits inside the SRAM wrapper and is enabled by the macro's own chip
enable, so an access and its clock edge come from the same signal and no
cycle of lead is needed. The gate stands beside the SRAM's clock pin and is
fed from the tree above the leaf buffer nearest that pin. Because a gate
delays the clock by more than a buffer, the flow moves its feed up the tree
one buffer at a time while the SRAM is clocked later than the registers of
that leaf, and puts up to three buffers ahead of a gate that ends up more
than 10 ps early. The SRAM's clock then lies within about 45 ps of the
registers beside it (clock tree stage log of each partition).

12 Power
========

The static IR-drop limit of 2.5% per rail is shared as 1.0% inside each
partition and 1.5% in the top. SRAM power is taken from the Liberty's
clock-pin energy over the workload's activity, and raised where lower to
2.5 mW for each ``fakeram_256x128`` and 2.0 mW for each
``fakeram7_64x256``. The SRAM Liberty has a typical view only, so every
figure that rests on it is an estimate. The SRAM views charge their
clock-pin energy on every edge that reaches the macro, whether it is read,
written or idle, so the gates of section 11 remove the idle cycles from the
figure. What gating saves in silicon depends on the real macro's clock power
while idle.
