.. ===========================================================================
.. verification.rst : reference model, test data and test plan
.. ===========================================================================

======================================
PSA interaction locator: verification
======================================

1 Approach
==========

A bit-exact reference model of the front end and the engine search takes an
event and returns the results that the locator must produce. The
self-checking testbench drives the top level with models of the link
receiver and the basis memory, and compares every result with the model's.
Results leave in completion order, so the testbench matches them by tag and
segment.

The basis memory and the test events come from a small analytic pulse model
of the project's own, defined below. The testbench's basis-memory model and
the reference model compute the same basis samples from these formulas, so
no basis table is stored.

2 Test pulse model
==================

2.1 Grid points
---------------

Coordinates are on the 2 mm grid. The test crystal is the cube 0 to 39 in x,
y and z, for every crystal type ``t`` (0 to 2).

The coarse grid of segment ``s`` (ring ``s / 6``) for type ``t`` has
``N = 27 + ((5t + s) mod 24)`` points. Point ``k`` (0 to N-1) has the
coordinates

* ``x = 3 * (1 + k mod 4) + 12 * (s mod 3)``
* ``y = 3 * (1 + (k / 4) mod 4) + 12 * ((s / 3) mod 3)``
* ``z = 3 * (1 + k / 12) + 12 * ((s / 6) mod 3)``

and is valid unless ``(7k + s + t) mod 17`` equals 5. The grids reach 36 in
x and y and 39 in z, so that every coordinate bit of the fill takes both
values (section 3.9).

The fine block around the centre ``(X, Y, Z)`` has 125 points. Point ``i``
(0 to 124) lies at ``(X + i / 25 - 2, Y + (i / 5) mod 5 - 2, Z + i mod 5 - 2)``
and is valid when all three coordinates lie within 0 to 39. Its coordinates
are sent modulo 64. A block around a coarse point at z = 39 has invalid
points at z = 40 and 41.

2.2 Basis samples
-----------------

The basis of a point ``(x, y, z)`` for type ``t`` and segment ``s`` has six
traces ``i`` (0 the segment, 1 to 4 the neighbours ``n0`` to ``n3``, 5 the
core) of 32 samples ``j``. With ``u = j - 8`` and the rise time
``T = 2 + ((x + y + z + 2t) >> 2)``:

* The segment and the core (``i`` of 0 and 5) have amplitude ``A = 256``
  and settle: 0 for ``u < 0``, ``floor(A * u / T)`` for ``0 <= u < T``, and
  ``A`` for ``u >= T``.
* A neighbour is the sum of a transient and a ripple. The transient has
  amplitude ``A = ((x(i+1) + y(i+3) + z(2i+1) + s + 5t) mod 61) - 30`` and
  returns to zero: with ``v = u`` for ``0 <= u < T``, ``v = 2T - u`` for
  ``T <= u < 2T`` and ``v = 0`` otherwise, it is
  ``sign(A) * floor(|A| * v / T)``. The ripple is
  ``((5x + 7y + 11z + 13s + 3t + 9i + 21 * max(u, 0)) mod 16) - 8``, with
  ``mod`` the non-negative remainder.
* An absent neighbour (``n2`` in ring 0, ``n3`` in ring 5) has zero samples.

The ripple has no physical meaning. Before the pulse starts the segment,
the core and every transient are 0, and after it they hold few values, so
without the ripple many bits of the fill data would never be 1. The ripple
takes values from -8 to 7 at every sample and varies from point to point,
and small negative values set every high bit, so every bit of a neighbour
sample takes both values. It is constant before the pulse, because an event
aligned at ``t0 = 0`` holds its first sample there, and such an event then
still matches its basis exactly.

Samples are 10-bit two's complement. A fill carries them in the order of
section 6.3 of the specification.

3 Test plan
===========

3.1 Testbench
-------------

The testbench ``psa_tb`` holds ``psa_locator`` once, as ``dut``, with its
default parameters, and drives every port through four models: the link
receiver, the basis memory, the register master and the result checker. The
bench never reaches inside the design. A run reads its case from
``tests/cases`` with ``$readmemh`` and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. Any error fails the run, a missing or unreadable case file
among them, and the run stops after twenty errors or at its watchdog (400 us
of simulated time). Every run passes in Verilator, which sign-off uses, from
random register values.

The same runs are also made in the four-state simulator, with every register
starting unknown. A separate test, ``psa_fourstate_tb`` in
``tests/fourstate``, holds both resets low from the start with idle inputs.
It checks the outputs in reset from the edges that the specification,
section 2.3, gives for an unknown start, releases both resets at their
minimum lengths, and then checks that no output of the top and no handshake
between the partitions and the spine is unknown for 5,096 core cycles. Its
resets are low from time 0 without a falling edge, so the asynchronous
stages are cleared only by the first clock edge, as the specification's
counts assume. The four-state targets are given in the following table. A
target whose name ends in ``-bad`` runs a damaged copy and passes only when
the check fails in the way given.

.. table:: Four-state targets

   =========================  ===============================================  =========================
   Target                     Check                                            Result
   =========================  ===============================================  =========================
   ``fourstate``              ``psa_fourstate_tb``: ``event_ready``,           passed
                              ``basis_req_valid`` and ``result_valid`` low
                              from the fifth ``clk`` edge, ``reg_ack`` low
                              from the third ``reg_clk`` edge and
                              ``reg_rdata`` 0 from the fourth, up to each
                              release, and 35 watched signals never unknown
   ``fourstate-bad``          the same, with the request arbiter's pending     failed as expected
                              flags not reset, must fail on
                              ``basis_req_valid``
   ``fourstate-early-bad``    the same bench expecting each output one edge    failed as expected
                              early (``clk`` edge 4, ``reg_clk`` edges 2
                              and 3) must fail on all three counts
   ``bench-fourstate``        the twelve runs of section 3.4                   all twelve passed
   ``bench-fourstate-bad``    the ``basic`` run with the arbiter's pending     failed as expected
                              flags not reset must fail on the quiet-time
                              check
   =========================  ===============================================  =========================

In ``fourstate`` the core outputs were sampled low at 133 edges, ``reg_ack``
low at 11 and ``reg_rdata`` 0 at 10, and none of the watched signals was
unknown in the 5,096 cycles after the release. In the early copy each of the
three counts failed at its first sample, so the outputs become defined
exactly at the edges that the specification gives. The four-state runs of
the bench failed before at their first reset, where ``result_valid`` was
still unknown at the third edge after ``rst_n`` fell. They pass with the
unknown-start counts of section 3.3.

``clk`` takes its period from ``+period_ns`` (0.714 ns when absent) and
``reg_clk`` runs at 10 ns with an offset of 3.1 ns. Reset inputs change a
quarter period after an edge of their own clock. The bench takes the
following plusargs.

.. table:: Plusargs

   ==================  ==========================================================
   Plusarg             Use
   ==================  ==========================================================
   ``+test=NAME``      the run, from the table in section 3.4
   ``+case=NAME``      the case files, when they differ from the run's name
   ``+cases=DIR``      the folder of the case files, ``tests/cases`` by default
   ``+events=N``       events sent in ``core_reset`` (10) and ``fill_errors`` (all)
   ``+seed=N``         seed of the random idle, ready and stall patterns
   ``+watchdog_us=T``  watchdog in microseconds of simulated time
   ``+period_ns=T``    ``clk`` period
   ==================  ==========================================================

3.2 Models
----------

The link receiver sends the beats of the case's events in file order, with
random idle cycles between beats. It holds ``event_valid`` and the beat until
``event_ready`` takes it. At a core reset it drops the event in flight and
sends every event again from the first, starting in the first cycle after
``rst_n`` rises. For the level sweeps of section 3.4 it can also send a case
event again under a new tag, with its hit mask cleared so that it makes no
search, and hold a beat back by a given number of idle cycles.

The basis memory accepts requests on ``basis_req_*`` and serves each engine's
requests in acceptance order on that engine's ``fillN_*``. The first beat of
a fill is taken 32 cycles after the edge that accepted its request, or as
soon as the previous fill on that channel has ended. Fills are never
interleaved and never stalled. They have random idle cycles, except that
none is inserted once the last beat would come later than 3,900 cycles after
acceptance, so every fill ends within 4,000 cycles. The samples come from
the test pulse model of section 2, in the packing of the specification,
section 7.2. An invalid fine point outside the crystal takes its samples from
its coordinates as sent, modulo 64. The memory is outside the core reset and
goes on with every fill across it. It takes no request before the first reset
has acted, and a request taken in the random stimulus before that reset is
discarded. The following modes serve the error tests.

.. table:: Basis-memory modes

   =====================  ===============================================================
   Mode                   Behaviour
   =====================  ===============================================================
   ready drops            ``basis_req_ready`` low in a given share of cycles
   short fill             a coarse fill one beat short, or a fine fill of 496 beats
   long fill              a fine fill of 504 beats
   fill for no request    40 beats with the tag of the fill just ended on that channel
   reset trigger          flags beat 100 of a fine fill, or a coarse request queued
                          behind a fine fill on the same channel
   request stall          ``basis_req_ready`` low for 2,000 cycles, then high for 32
   =====================  ===============================================================

The register master follows the specification, section 8.3. It holds
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it samples
``reg_ack`` high, drops ``reg_req`` at that edge and starts the next access
only at an edge where it samples ``reg_ack`` low. ``reg_req`` is gated with
``reg_rst_n``, so it is low while the register reset is asserted, and an
access that the register reset meets is abandoned. An access fails after 200
``reg_clk`` cycles without an acknowledge.

The result checker drives ``result_ready`` at random and matches each result
by tag and segment against the case's results. Bits 22:21 (engine) are
ignored and every other bit is compared. A result that matches no expected
entry, or one already received, fails at once, and an expected result still
missing when the run ends fails it. Only the results of events that were
sent are expected, and an event sent again under a new tag is expected with
the case's results under that tag. A search whose fill the basis memory
faulted is expected with status ``FILL_ERROR``, zero coordinates and an
all-ones score, and its other fields as the case gives them.

3.3 Checks in every run
-----------------------

Besides the results, every run checks the reset timing of the
specification, section 2.3, and the port rules below. The bench samples the
ports at each rising edge, where it sees the value that the previous edge
produced, and counts the edges of each clock from the change of each reset
input. The edges of the core reset that the bench checks are given in the
following table.

.. table:: Core reset edges

   ==========================  =========================================  ==============================================
   Rule                        Rising edges of ``clk``                    Check
   ==========================  =========================================  ==============================================
   Ports low                   third after ``rst_n`` falls to ninth       ``event_ready``, ``basis_req_valid`` and
                               after it rises                             ``result_valid`` low
   Offers held                 up to the third after the fall             a result or request offered as ``rst_n`` falls
                                                                          keeps its valid and data
   ``event_ready`` first high  tenth after the rise                       high
   First beat                  eleventh after the rise                    a beat held on ``event_*`` from the first
                                                                          cycle after reset is taken
   Quiet time                  tenth to 4,104th after the rise            ``basis_req_valid`` low and no request taken
   ==========================  =========================================  ==============================================

The register reset is checked at the edges given in the following table.

.. table:: Register reset edges

   ===============  ============================================  =======
   Port             Rising edges of ``reg_clk``                   Value
   ===============  ============================================  =======
   ``reg_ack``      second after ``reg_rst_n`` falls to fifth     low
                    after it rises
   ``reg_rdata``    fourth after the fall to fifth after the      0
                    rise
   ===============  ============================================  =======

The first core reset and the first register reset of a run start from an
unknown state, which is random in Verilator and unknown in the four-state
simulator. For these two the bench takes the edges that the specification
gives for an unknown start, so the core ports are judged from the fifth
edge after ``rst_n`` falls and ``reg_ack`` from the third after
``reg_rst_n`` falls. Every later reset starts from a defined state and is
judged from the table's edges. The specification's reset table gives no
edge for ``reg_rdata``, so its count from an unknown start, which holds for
any start, serves every register reset. The bench's reset inputs fall a
quarter period after an edge, where the asynchronous stages clear at once.
The outputs are then defined one edge before each unknown-start count, and
the four-state ``basic`` run still passed with every count lowered by one.

The specification lets every figure of its table be one edge later in
silicon, because a unit register can take the root's assertion in its setup
window and a ``rst_n`` edge in the setup window of the root's first stage
can be taken one edge late. Neither happens in RTL simulation without
delays, so the bench checks the exact zero-delay edges. A run with timing,
at gate level, would need that edge of allowance.

In a reset with ``test_mode`` high the synchronizers are bypassed, and the
bench takes the reset to act at the first edge after each change of
``rst_n``. The ports must then be low from the first edge after the fall
until ``rst_n`` rises, and the first-beat and quiet-time checks are left
out. A run fails when ``test_mode`` changes while ``rst_n`` is high, or when
``rst_n`` rises fewer than 128 edges after ``test_mode`` fell.

After every functional core reset the basis memory sends a beat on each
fill channel at the eighth and ninth edges after the rise, from a fill still
in flight or as a lone beat for no request. The beat sampled at the ninth
edge falls in the reset, and every beat from the first cycle after it that
no request stands for must be dropped and counted. ``ENG_DROPPED`` is
therefore compared exactly with the stale, lone and stray beats that the
memory sent since the release. A register write whose ``reg_req`` rises
after the internal reset has asserted, and is still high at the release,
must be acknowledged only after the ninth edge and read back with its value
(``TOP_SCRATCH`` in ``core_reset``, and a broadcast weight in the reset that
ends test mode). The ``core_reset`` run fails unless at least one functional
core reset lasts exactly 128 cycles. Every reset of the bench lasts the
minimum of 128 ``clk`` or 8 ``reg_clk`` cycles, except the first reset of
the runs without random stimulus, which holds both inputs low for 256
``clk`` cycles, and the reset that ends test mode.

The following port rules hold at every edge once the logic has left reset.
The models suspend their own handshake checks from the fall of a reset input
until its window in the tables above has ended.

* Once the first reset has acted, every output of the core domain changes
  only at a ``clk`` edge, and ``reg_ack`` and ``reg_rdata`` only at a
  ``reg_clk`` edge, also when a reset input falls between edges.
* ``basis_req_valid`` and ``result_valid`` stay high, with their data, until
  taken, and ``event_ready`` stays high from the first beat of an event to
  its last.
* No result is offered after a core reset before a basis request has been
  taken.
* An engine sends no request for a bank while its previous fill for that
  bank is open, its sequence numbers rise by one for each request of a bank,
  a fine request follows a coarse request of the same type and segment, and
  a coarse request carries a zero centre.
* ``reg_rdata`` is stable while ``reg_ack`` is high after a read, and
  ``reg_ack`` never rises without a request.

The following are not visible at the top's ports and are not checked by
the bench: ``search_valid`` and ``search_credit`` between the top and each
engine, the ``trace_valid`` and ``trace_ready`` handshake of the front end,
the request arbiter's grants (only the order of the requests at
``basis_req_*`` is seen), the port-side reset edges (the second after the
fall and the eighth after the rise), and the release edge of the top's own
core logic. The top's logic has nothing to offer in the cycles around its
release, so an early release of it does not show. ``psa_fourstate_tb``
watches the boundary handshakes for unknown values only.

After the traffic has drained, the runs with searches read ``FE_EVENTS``,
``FE_DROPPED``, ``FE_SEARCHES``, ``FE_LEVEL``, ``TOP_RESULTS``,
``TOP_REQUESTS`` (against the requests that the basis memory accepted),
``TOP_CREDITS``, and each engine's ``ENG_DONE`` (against its results),
``ENG_STATUS``, ``ENG_FILL_ERRORS`` and ``ENG_DROPPED`` (against the stray,
stale and lone beats that the basis memory sent).

3.3.1 Event-queue room
~~~~~~~~~~~~~~~~~~~~~~

The bench checks ``event_ready`` at every edge against the rule of the
Interface specification, section 9. The link model gives every completion
to its edge. The releases are not visible at the top's ports, so the bench
keeps the number of events released between two bounds and judges every
edge at which both bounds give the same answer. The lower bound counts the
releases that are proven. A result proves that its search and all before it
have left, a ``TOP_CREDITS`` read of c credits proves all but the last of
the first 40 minus c, and an ``FE_LEVEL`` read between events gives the
events held. The upper bound counts the releases that could have come. At
most 40 searches start before a credit returns, every credit needs a basis
request taken since the reset, events are released in arrival order and at
most one a cycle, and no event is released in the cycle of its own
completion. An event without a hit segment is therefore never released
before the cycle after the release of the event ahead of it.

At an edge that the bounds leave open, ``event_ready`` itself shows whether
at most 12 or at least 13 events are held, and the bounds take that in. The
count then stays exact through a full queue, and an edge at which the bounds
cross fails the run. Each run prints the edges judged high, those judged low
and those left to the port. The RTL gave the counts in the following table.

.. table:: Edges of event_ready on the RTL

   ======================  ===========  ==========  ========
   Run                     Judged high  Judged low  Open
   ======================  ===========  ==========  ========
   ``workload``            21,498       0           12
   ``fill_errors``         22,408       0           12
   ``malformed``           198,493      1,300       10,398
   the other nine          all          0           0
   ======================  ===========  ==========  ========

The open edges of ``workload`` and ``fill_errors`` are the completions of
the thirteenth event after the reset, before the quiet time lets a result
prove any release. Those of ``malformed`` lie in a full queue whose releases
could come in any cycle, while the results are held and in the release
trials once the requests are let through.

At the top the cycle of a release follows the dispatch, so no port fixes it.
The release trials at the end of the ``malformed`` run (section 3.4) find it
in one trial and arm it in the model for the trials that repeat it. The
model then knows that release to its cycle and judges every edge around it,
the completion of the thirteenth event in the release's own cycle among
them. This rests on the design repeating its timing from a core reset with
the same inputs, which holds in simulation. The run fails unless completions
one cycle before the armed release, in its cycle and one cycle after it
were each judged, and unless a full queue was judged with an event without a
hit held right behind a searching event.

The check was seen to fail on copies of the RTL with the mutants of the
front end's release applied by hand, as the following table gives. The
other eleven runs passed on both copies.

.. table:: Release mutants applied by hand

   ==============================  ================================  =====================
   Place                           Change                            ``malformed`` run
   ==============================  ================================  =====================
   ``psa_frontend_input``,         ``event_released`` stuck at 0 in  fails
   ``room``                        ``complete && !event_released``
   ``psa_frontend_control``,       ``!output_released`` inverted     passes
   ``release_pending_q``
   ==============================  ================================  =====================

The first copy failed in the trial whose thirteenth event completes in the
cycle of the armed release, with the following lines.

.. code-block:: text

   ERROR 130593099: event_ready low with no event in progress and at most 12 events held
   release trials: 219 edges judged full with a blank event behind a searching one
   release trials: armed release 41, completion one cycle before it 1, in its cycle 0, one after it 1
   ERROR 138460844: release trials: a case around the release was never judged
   BENCH FAIL

The top's mutant run with the default draw, made with this check on the RTL,
caught the room mutant (control draw, number 109) in the ``malformed`` run.
It gave 23 of 30 over all modules and 17 of 20 in control logic, against 23
and 16 before. The other survivors of the top were unchanged. The front
end's mutant run gave 29 of 30 and 20 of 20 as before, with the second
mutant below as its only survivor.

The second mutant cannot be caught at the top's ports. It cuts short the
flag that holds an event without a hit until the searching event ahead of it
has been released. The flag is set when the last beat of that event's last
search enters the front end's lanes. The dispatcher never stops a search
once its header is taken, so that beat leaves within 11 cycles, and the next
event is prepared only after it. The preparation of an event without a hit
took at least 77 cycles in every run, as a probe of the front end showed, so
the flag has always cleared before it is read, with or without the mutant.
Only a ``trace_ready`` that falls inside a search, which the top never
drives, would show it. The two room mutants of section 3.8 still fail with
this check: ``room_kept`` stuck at 1 fails ``malformed`` when the full queue
never holds the link off, and ``room_added`` inverted fails ``basic`` at its
first completion (``event_ready low with no event in progress and at most
1 events held``).

3.4 Runs
--------

The sign-off runs are listed below, with the review findings that each one
covers. Together they take about 10 s in Verilator.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 32 35 15

   * - Run
     - Drives
     - Checks
     - Finding
   * - ``+test=workload``
     - The 24 events of ``workload`` back to back, with 2% link idles, 95%
       result ready and 2% fill idles.
     - Every result, the counters, and ``FIGURE search_cycles`` (section
       3.5).
     - R7, S3
   * - ``+test=basic``
     - ``basic`` with 20% link idles, 70% result ready, 30% request-ready
       drops and 10% fill idles.
     - Every result and the counters.
     -
   * - ``+test=twohit``
     - ``twohit``, two hit segments that are not neighbours.
     - Every result, and so the core normalization by the core energy.
     - S1
   * - ``+test=lowenergy``
     - ``lowenergy``, a weak segment beside a strong neighbour and a segment
       just above threshold.
     - Every result, and so the saturation of samples and residuals.
     - R5
   * - ``+test=edges``
     - ``edges``, rings 0 and 5, a core that never reaches its level and one
       that starts at sample 0, with 50% request-ready drops.
     - Every result, ``NO_T0`` among them.
     -
   * - ``+test=weights``
     - The case's register writes (weights, threshold 100, fraction 96), then
       its events.
     - Every result.
     -
   * - ``+test=malformed``
     - A good event, a short event (100 beats), a long event (160 beats, last
       on beat 159) and a second good event. The bad ones carry new tags.
       Then the two level sweeps described below, 100 copies sent with
       ``result_ready`` low until the queue holds the link off, the
       settled room after a core reset with the requests held off, and the
       release trials.
     - The two good results and no other, ``FE_DROPPED`` = 2,
       ``FE_EVENTS`` = 2. Then ``FE_LEVEL`` after every trial of the sweeps,
       ``FE_LEVEL`` = 2,002 in the full queue, ``event_ready`` against the
       exact room, ``event_ready`` around a release armed to its cycle, and
       every result and counter after each part.
     -
   * - ``+test=registers``
     - Reads and writes of every register, writes to read-only and unmapped
       addresses, an engine and a broadcast weight write, reads that change
       partition at every access.
     - ``TOP_ID``, every reset value, read-back of ``TOP_SCRATCH``, the
       front-end settings and weights, 0 from unmapped addresses and from a
       broadcast read.
     -
   * - ``+test=core_reset +case=workload``
     - Random stimulus, both resets at minimum length together, then 10
       events. ``rst_n`` at minimum length at beat 100 of a fine fill, again
       while a coarse request waits behind a fine fill, and again at a random
       cycle of the searches, with 40% fill idles. Fills go on across each
       reset, and a register read and the first event beat start in the
       first cycle after it. Then three request stalls. Then the events once
       more without a reset, ``rst_n`` at minimum length with ``test_mode``
       raised inside it while a result waits, register reads in test mode,
       and a functional reset that takes ``test_mode`` down.
     - Every result after the last reset, the quiet time, the stale and lone
       beats against ``ENG_DROPPED``, the ports in reset, and fine requests
       ahead of coarse ones in the 32 cycles after each stall, with both
       kinds waiting after at least one of them. In test mode the ports in
       reset from the first edge, every core register at its reset value,
       and no result until the functional reset.
     - R1, R4, S2, S5
   * - ``+test=fill_errors +case=workload``
     - Every event of ``workload``, the third coarse fill one beat short,
       the second fine fill short, the fifth fine fill long, and a fill for
       no request on engine 1, with 25% request-ready drops.
       ``result_ready`` stays low until 8,000 cycles after the last event,
       so the result queues, trace queues and credits fill up.
     - Exactly one ``FILL_ERROR`` result for each faulted fill, every other
       result, ``ENG_FILL_ERRORS`` = 3, ``ENG_DROPPED`` = 40 on engine 1.
     - R4
   * - ``+test=reg_reset +case=basic``
     - Random stimulus, ``reg_rst_n`` and then ``rst_n`` alone at minimum
       length. ``reg_rst_n`` in traffic while ``TOP_SCRATCH`` is read
       continuously, falling one ``reg_clk`` cycle into a read. Then
       ``rst_n``, ``reg_rst_n`` and both at minimum length in each
       ``reg_clk`` cycle of a write.
     - Every search intact across the register reset, a read in the first
       cycle after it, and after each reset in a write ``TOP_SCRATCH`` holds
       only an outcome that the reset allows.
     - S4, S5
   * - ``+test=read_crossing``
     - Random stimulus, ``rst_n`` and then ``reg_rst_n`` alone at minimum
       length. Then a read of ``TOP_ID`` or ``FE_T0_FRACTION`` with
       ``rst_n`` asserted at minimum length in each core cycle from four
       ``reg_clk`` cycles before the acknowledge to two cycles after it.
     - Every read completes, with ``TOP_ID`` or with the written or the reset
       value of ``FE_T0_FRACTION``.
     - R6

In ``reg_reset`` a core reset clears ``TOP_SCRATCH``, so after ``rst_n`` the
read must give the written value or 0, and after ``reg_rst_n`` alone the
written value or, for an abandoned write, the value before it.

The ``malformed`` run ends with two sweeps of the event queue's level. The
cycle in which the front end releases an event's words cannot be seen at the
ports, so each sweep moves the completion of a later event across it one
cycle at a time. A trial starts with the queue empty and sends copies of
the two case events in turn, back to back, each under a tag of its own.
Searching events keep their hit masks, and blank events have them cleared.
Only the last beat of the trial is held back, by the gap under test. The
sweeps are given in the following table.

.. table:: Level sweeps

   =====  ===========================  =======  ==========================================
   Sweep  Events of a trial            Gaps     Release met by the last completion
   =====  ===========================  =======  ==========================================
   1      one searching, one blank     0 to 79  the searching event's, once its search has
                                                left on ``trace_*``
   2      two searching, two blank     0 to 31  the first blank event's own
   =====  ===========================  =======  ==========================================

Once the last beat is in, the queue holds whole events only. ``FE_LEVEL`` is
therefore read until it gives 0, and every read must be a multiple of 154
and no higher than the one before. A trial fails when the level has not
reached 0 within 40 reads, and the sweeps stop at the first failed trial. In
the RTL the last completion falls on the release at a gap of 48 cycles in
the first sweep and of 4 cycles in the second, as a probe of the front end
showed. Both windows must be checked again whenever the preparation latency
of the front end changes.

The run then fills the event queue. With ``result_ready`` held low it sends
100 copies of the case events back to back, each a search under a new tag.
The engines fill their result queues, the dispatcher runs out of credits,
the front end stops sending searches, and the queue fills until
``event_ready`` holds the link at the start of an event. Fewer than 154
words are then free and the queue holds whole events only, so ``FE_LEVEL``
must read 2,002, which is 13 events. The read counts only when
``event_ready`` has been low for 3,000 cycles before it and stays low
throughout it, and the run fails when the link sends every copy without
being held off. In the RTL the link was held off after 74 copies, with
``TOP_CREDITS`` at 0. The results are then released and checked with the
counters. Every engine then has all ten trace-queue entries in use at once,
which no other run reaches.

The specification, section 2.2, says that ``test_mode`` bypasses the reset
synchronizers and forces every clock gate open, and that it may change only
while ``rst_n`` is low, with a reset of at least the minimum length after
its fall. The bench takes the bypass to mean that the internal reset follows
``rst_n`` directly, so the logic is cleared at the first edge after
``rst_n`` falls and released at the first edge after it rises. At the end
of the ``core_reset`` run the events go round once more without a reset,
and ``result_ready`` is held low. ``rst_n`` falls a quarter period after an
edge and ``test_mode`` rises an eighth of a period later, so the bypass acts
from the next edge and no edge in traffic sees the clock gates forced open.
``event_ready`` and ``result_valid`` must be high as ``rst_n`` falls, or the
timing check would be empty. ``rst_n`` rises 128 cycles later with
``test_mode`` still high, and every core-domain register is then read in
test mode: ``TOP_SCRATCH``, ``TOP_RESULTS``, ``TOP_REQUESTS`` and
``TOP_CREDITS``, the front-end settings and counters, and each engine's
``ENG_DONE``, ``ENG_FILL_ERRORS`` and ``ENG_STATUS``. No result may be
offered until the functional reset that follows. For it ``rst_n`` falls
again, ``test_mode`` falls 16 edges later, and ``rst_n`` rises 128 cycles
after that, with the synchronizers in use again. A broadcast weight write
raised inside this reset must then be performed, and every result and
counter is checked as before.

The ``malformed`` run then settles the queue's room. After a core reset
with every basis request held off, the front end can start 40 searches and
no more, so its releases stop there. The link sends events up to one search
past the credits and waits until ``TOP_CREDITS`` reads 0 and ``FE_LEVEL``
shows the events left, which makes both bounds of the room exact. It then
sends copies until the queue holds it off for 1,000 cycles, and
``event_ready`` is judged at every edge against the exact count, with the
queue full at the end (``FE_LEVEL`` = 2,002). The requests are then let
through, and every result and counter is checked.

The ``malformed`` run ends with four release trials, each from a core reset
with the requests held off and with no random idle, stall or ready drop. The
link sends searching events up to one search past the 40 credits, so that
the last of them is held at the head of the queue. A blank event follows,
then searching events up to 12 held, the thirteenth and two more. The first
trial lets the thirteenth complete at once, lets the requests through at a
fixed edge after the reset, and takes the release of the head event from the
edge at which ``event_ready`` rises. The other three repeat the stream and
hold the thirteenth event's last beat until it completes one cycle before
that release, in its cycle and one cycle after it, with the release armed in
the room model (section 3.3.1). On the RTL the requests were let through at
edge 8,388 after the reset and the release showed at edge 10,090, so
``event_ready`` stayed high through the completion in the release's cycle.
The last trial then drains, and every result and counter is checked.

3.5 Throughput figure
---------------------

The ``workload`` run prints ``FIGURE search_cycles N``, the core cycles per
completed search for the whole block. The window runs from the acceptance of
the ninth result to that of the eighth from last, and N is the cycles in it
divided by the results in it, rounded. The window leaves out the 4,096 quiet
cycles, the first fills and the drain. With the 47 results of ``workload``
it holds 31 intervals. The RTL gave 254 to 255 cycles, against the goal of
700.

3.6 Fine-request latency test
-----------------------------

``psa_latency_tb`` in ``tests/latency`` is a directed test outside the
sign-off runs. It probes each engine's ``last_coarse_sum`` (specification,
section 9). In each trial it sends one search to each engine, all on the
same coarse grid, and a fifth search whose coarse request it holds at the
port with ``basis_req_ready`` low. It then times the four coarse fills so
that the engines end their coarse phases at the offsets under test, and
raises ``basis_req_ready`` in the cycle of the first ``last_coarse_sum``. A
first trial measures each engine's delay from its last fill beat. The test
covers the 175 patterns of offsets 0 to 3 in which some engine is at offset
0, and checks that every engine's fine request is on ``basis_req_valid``
within 10 cycles of its ``last_coarse_sum`` and that each pattern was
reached. The fine fills and the fifth coarse fill are cut short, so that
every search ends at once with ``FILL_ERROR``. It prints ``LATENCY PASS`` or
``LATENCY FAIL``, and is run from the project's root as follows.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module psa_latency_tb \
     --Mdir build/bench/latency models/*.sv \
     $(python3 -c "import json; print(*json.load(open('designs/psa_locator.json'))['files'])") \
     tb/psa_tb_pkg.sv tests/latency/psa_latency_tb.sv
   build/bench/latency/Vpsa_latency_tb

On the RTL it passed with a worst latency of 10 cycles.

3.7 Limits
----------

The random start state of the reset runs comes from 300 cycles of random
inputs before the first reset, on random register values in Verilator and
on unknown ones in the four-state simulator, and from the random register
starts of the gate-level runs. The reset edges are checked at zero delay
only (section 3.3). A write that a core reset performs twice is
not visible at the ports, so ``reg_reset`` checks only the value left
behind. ``scan_en`` and ``scan_in`` are held at 0, and
scan is covered by its own shift simulation, not by this testbench.
``test_mode`` is high only around the one reset of section 3.4, and no
event is sent while it is high, because the specification does not say
whether the design works with the clock gates forced open. The register
reads after the test-mode release take the register port and the
configuration bus to work in test mode, which the specification does not
state either. The front-end
settings are at their reset values before that reset, since a write in
traffic would change the results, so their reads after it show only that the
reset did not disturb them. The weights are not read after it, and neither
is ``ENG_DROPPED``, because fills accepted before the reset go on across it.
The gate-level runs of sign-off were not run with this testbench yet.

3.8 Surviving mutants per level
-------------------------------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level, and needs 26 and 14 of them caught. A mutant that the
check proves equivalent, or sets aside by its own rule, is replaced by
another. Each partition runs the twelve runs of section 3.4 through the top,
with the partition in its place. The following table gives the mutants
caught with the default draw: before and after the queue-room rule of
section 3.3, the full queue and the test-mode reset were added, and with
the bench of the root reset (section 3.1), whose reset edges, first
transfers, cycle-bounded queue room and test-mode reads were added to
answer the top's survivors. The column of the root reset comes from
mutant runs of commit e7272e6 on the RTL with the root reset. The last
column comes from the sign-off runs of run P7, with the basis content of
section 3.9 and the cycle-exact room check of section 3.3.1.

.. table:: Mutants caught

   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Level       All before  All after   Control     Control     All and     All and
                                       before      after       control,    control,
                                                               root reset  run P7
   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Front end   27          29          17          19          29, 20      29, 20
   Engine      25          27          17          17          27, 17      28, 17
   Top         23          23          16          16          23, 16      23, 17    
   ==========  ==========  ==========  ==========  ==========  ==========  ==========

With the clock gates, run P8 caught 28 and 17 in the engine, 29 and 20 in
the front end, and 24 and 17 at the top, whose draw differs from run P7's
because the RTL changed. At the top three attempts left the figure at 23 of 30. The check was given
eight times its time (``patience``), and its proof still decided none of
the survivors. The checks of the first transfer at each port after reset,
and the cycle-bounded model of the event queue's room, caught none of
them either, because each survivor changes no port in any sequence that
the bench can drive. The top's bar stays open (``signoff/pending``).

The additions caught the mutants in the following table. The last two
rows were caught by the fill data and the room check of run P7. The check counts a
run that hangs as a catch. The engine's free-entry mutant makes the
``malformed`` run hang, because a search finds no free entry, its credit
never returns, and the run waits for the missing result until the check's
time limit.

.. table:: Mutants caught by the additions

   ==========  ============================================  ========================================
   Level       Change                                        Caught by
   ==========  ============================================  ========================================
   Front end   ``room_kept`` in ``psa_frontend_input``       full queue, which is never held off
               stuck at 1
   Front end   ``room_added`` inverted                       queue-room rule, in every run with events
   Front end   shifted ``end_q`` in ``psa_frontend_output``  full queue, ``FE_SEARCHES`` too high
               stuck at 1
   Front end   test-mode reset select stuck at 1 in          test-mode reset, counters not cleared
               ``u_reset_sync.u_bypass``
   Engine      test-mode reset select stuck at 1 in          test-mode reset, ``ENG_DONE`` not
               ``u_reset_sync.u_bypass``                     cleared
   Engine      entry compare of the free flags in            full queue, which hangs
               ``psa_engine_trace_queue`` stuck at 0
   Engine      fill data into bank 0, macro 5, bit 205       the ``basic`` run, whose basis now
               stuck at 0                                    sets the bit (section 3.9)
   Top         release ignored in the room decode of         the room check, in the release
               ``psa_frontend_input`` (control)              trials of ``malformed`` (section 3.3.1)
   ==========  ============================================  ========================================

Every survivor is listed below with the reason why no sequence at the top
ports shows it. The front end's survivors are the following.

.. table:: Surviving mutants, front end

   ================================================  ==============================  =====================================================
   Place                                             Change                          Reason
   ================================================  ==============================  =====================================================
   ``psa_frontend_control``, ``release_pending_q``   ``!output_released`` inverted   The flag then lasts one cycle instead of up to 11.
                                                                                     The dispatcher never stops a search once its header
                                                                                     is taken, and the next event's preparation, which
                                                                                     reads the flag, takes at least 77 cycles for an
                                                                                     event without a hit, so the flag has always cleared
                                                                                     first. Only ``trace_ready`` falling inside a search,
                                                                                     which the top never does, would show it. The release
                                                                                     trials of section 3.3.1 reach the case of an event
                                                                                     without a hit right behind a searching event.
   ``psa_frontend_divider`` (control)                reset never asserted            A division lasts at most 31 cycles and starts only
                                                                                     outside reset, so it has ended well inside the
                                                                                     128-cycle minimum reset.
   ================================================  ==============================  =====================================================

The engine's survivors are the following.

.. table:: Surviving mutants, engine

   ================================================  ==============================  =====================================================
   Place                                             Change                          Reason
   ================================================  ==============================  =====================================================
   ``psa_engine_trace_queue``, ``entry_found``       a free flag stuck at 1 (one     The dispatcher sends a search only against a credit,
                                                     in each draw)                   so a free entry always exists, also in the full
                                                                                     queue, where all ten entries are in use.
   ``psa_clock_gate`` of slot 1's minimum            clock inverted                  The minimum registers load at the falling edge, half
                                                                                     a cycle early, from inputs that hold for the whole
                                                                                     cycle, and they are read only at the end of a phase.
                                                                                     Only timing analysis sees the change.
   ``psa_engine_reader``, ``chunk_q`` (control)      reset lost                      Every phase start loads ``chunk_q`` with 0 before
                                                                                     its first issue.
   ``psa_engine_datapath``, ``read_trace_load_q``    ``issue_valid`` ignored         With 32 lanes every chunk reads a trace row, and the
   (control)                                                                         macro output keeps its last read, so a load without
                                                                                     an issue loads the same row again.
   ================================================  ==============================  =====================================================

The top's survivors are the following.

.. table:: Surviving mutants, top

   ==============================================  ==============================  =====================================================
   Place                                           Change                          Reason
   ==============================================  ==============================  =====================================================
   ``psa_engine_control``, ``fine_request``        state bit 3 stuck at 0 in the   Only the unused state code 13 then decodes as
                                                   ``SLOT_COARSE_END`` compare     ``SLOT_COARSE_END``, and no transition reaches it.
   ``psa_request_arbiter``, ``coarse``             phase compare stuck at 1, so    A fine request is granted ahead of every coarse one,
                                                   every waiting request counts    so the coarse set is used only when no fine request
                                                   as coarse                       waits, and then it holds every waiting request anyway.
   ``psa_engine_trace_queue``, ``wait_head_q``     bit 2 stuck at 0 in the wrap    The pointer wraps at 9 and never holds 13, the only
                                                   compare                         value that the change affects.
   ``psa_spine_centre``, ``frontend_selected_q``   held value inverted             The flag toggles between reads, but the return is
                                                                                   sampled a fixed, even number of cycles after the
                                                                                   read strobe, where the flag has its loaded value.
   ``psa_reset_sync`` in ``u_core_reset``          second release stage stuck      The top's core logic and its spine stages leave reset
                                                   at 1                            one edge before the partitions. Their outputs are idle
                                                                                   then, because a search needs a whole event, requests
                                                                                   wait for the engines' quiet time, and the
                                                                                   specification bounds no acknowledge by the core's
                                                                                   release.
   ``psa_sync`` in ``u_request_sync``              ``stage2`` not reset            ``stage1`` is cleared and ``stage2`` follows it one
                                                                                   cycle later, well inside the 128-cycle reset.
   ``psa_engine_trace_queue``, macro write data    container bit 12 stuck at 1     The datapath reads only the 12 low bits of each
                                                                                   16-bit container.
   ``psa_engine_trace_queue``, ``entry_found``     a free flag stuck at 1 (two     As at the engine level.
   (control)                                       mutants)
   ``psa_engine_reader``, ``chunk_q`` (control)    reset lost                      Every phase start loads ``chunk_q`` with 0 before
                                                                                   its first issue.
   ==============================================  ==============================  =====================================================

The first seven make the all-modules bar of 26 out of reach at the top for
this draw, whatever the tests do, unless the check's own proof settles them.
Both partitions now meet both bars.

3.9 Fill data coverage
----------------------

A fill beat reaches a bank as four 128-bit words. Beat ``b`` of point ``p``
is written at row ``2p + b / 2``, word ``w`` into macro ``4 * (b mod 2) + w``
(specification, section 7.2). Each macro bit therefore holds one sample bit
of row ``2p`` and one of row ``2p + 1``, and the two rows pair the traces as
segment and ``n2``, ``n0`` and ``n3``, ``n1`` and the core. A stuck bit on
the fill channel, on a bank's write data or on its read path changes the
score of every point whose sample holds the other value there, and so the
result. The fields of the spare byte are read back from row ``2p`` only. The
bits of a macro word are given in the following table.

.. table:: Bits of a bank macro word

   ==========  ===========  ==========================  ======================================================
   Bits        Macros       Values in accepted beats    Path to a result
   ==========  ===========  ==========================  ======================================================
   119:0       all          both                        the score of the point
   122:120     0 and 4      both (phase, sequence)      the tag check on the fill channel only; written into
                                                        the macro and never read back
   123         0 and 4      the bank's own number       the tag check on the fill channel only
   125:120     1, 2 and 3   both in row ``2p``          the coordinates of the result and the fine centre
   120         5            both in row ``2p``          the valid flag, so ``NO_POINT`` or another winner
   others      all          0                           none
   ==========  ===========  ==========================  ======================================================

The specification calls no fill bit ignored, but it fixes bits 127:124 of
the first word and every spare bit outside its table at 0, which also holds
bits 125:120 of macros 1 to 3 and bit 120 of macro 5 at 0 in row
``2p + 1``. Those bits cannot take both values in a legal fill, and the
engine reads none of them. The tag is checked before the bank, so a stuck
tag bit in the macros' write data shows in no result.

Each run prints at its end, for every engine, bank and macro, the bits seen
at 0 and at 1 in the beats that the engines accepted, that is the beats of
a fill for the current request sent while ``rst_n`` is high::

   FILL_TOGGLE engine 0 bank 0 macro 5 zero ffff...ffff one 00ff...ffff

``make fill-toggle`` merges these lines over the logs of every run that the
design file lists, in ``build/psa_locator/signoff/bench`` unless
``FILL_TOGGLE_RUNS`` names another folder. The share counts the bits that
may take both values: 123 in macros 0 and 4, 126 in macros 1 to 3, 121 in
macro 5 and 120 in macros 6 and 7, so 985 a bank and 7,880 in all. The
check fails below 100% for any engine, bank and macro, naming them and the
bits never seen at a value, and it fails on a missing log, on an unparsed or
missing line, and on a fixed bit seen at the other value. ``make signoff``
runs it among the project's own checks. ``make fill-toggle-bad`` runs it on
copies of the logs with engine 0's bank 0 macro 5 never at 1 and the
``registers`` log removed, and passes only if the check fails on both.

The check failed on the bench logs of the pulse model before the ripple and
the wider grids (commit 1d3004c), made with this bench in its own build
folder. The share was the same in every engine and bank, as follows.

.. table:: Fill data toggle, all twelve runs

   ======  ==========  ==========
   Macro   Old model   New model
   ======  ==========  ==========
   0       26.8%       100%
   1       99.2%       100%
   2       67.5%       100%
   3       59.5%       100%
   4       100%        100%
   5       33.9%       100%
   6       91.7%       100%
   7       100%        100%
   All     72.28%      100%
   ======  ==========  ==========

Some lines of the failing output of the old model::

   fill data toggle over 12 runs: 5696 of 7880 bits, 72.28%
   FAIL engine 0 bank 0 macro 1: 99.2%, bits never 1: 125
   FAIL engine 0 bank 0 macro 5: 33.9%, bits never 1: 40, 41, 42, 43, 44, 45, 46, 47 and 72 more
   FAIL engine 0 bank 0 macro 6: 91.7%, bits never 1: 0, 1, 2, 3, 4, 5, 6, 7 and 2 more
   fill-toggle: FAIL

A bit that toggles in the banks must also reach a compared result at both
values. The model's test ``test_fill_bits_reach_results`` takes the winning
point of every search of the cases with status ``OK`` and counts, for each
macro bit and value, the searches whose result a bit stuck at the other
value would change, because the winner's score or coordinates change. Every
sample bit of every macro reaches a result at both values in at least 23 of
the 83 such searches, bit 77 of macro 5 (fill bit 205 of beats 1 and 3) at 1
in 43, and coordinate bit 5, which only points at 32 and more set, in 6 to
10. With the old model 270 of the 1,920 sample bit values and bit 5 of every
coordinate reached no result. The ``twohit`` events were made for this:
they match their basis exactly (t0 fraction 0, no noise, equal energies of
a power of two and equal rise times), so their results lie at coordinates
of 32 and more. A valid flag stuck at 1 changes 6 results of the cases
(``basic``, ``twohit``, ``weights`` and three of ``workload``), where an
invalid coarse point would win, the last ``twohit`` event being placed on
one.

Which search is served by which engine and bank depends on the timing of
the run, so that every bit value reaches a result in every bank is not
proven. The toggle check shows that every bank receives every bit value,
and the model's test that every bit value reaches a result in some search.
and the model shows that each sample bit value reaches a result in at least
23 searches. In ``fill_errors`` and after the resets of ``core_reset`` some
accepted beats belong to fills that end in ``FILL_ERROR`` or whose results
are not compared, and they count in the toggle figure as well. With the
new model the twelve runs took 11.7 s in the simulator, against 7.6 s
before, of which about 1 s is the ripple in the basis-memory model.

A mutant run of the engine with the default draw (bench, design and
mutants only) caught the survivor of section 3.8 on fill bit 205 of bank 0,
macro 5, in the ``basic`` run. The engine then caught 28 of 30 mutants over
all modules and 17 of 20 in control logic. The top was not run.

3.10 Port budget conformance
----------------------------

Flat timing (``make flat-timing``) times the top with every partition's
netlist and parasitics. ``make budget-conformance`` reads its sessions and
judges every pin of every partition instance against the budget of the
partition's sign-off configuration, in both modes. The figure is the one
that the Port budgets document defines: for an input the latest arrival at
the pin at SS, and for an output the time still needed after the pin,
each from the mean clock arrival at that instance's registers. Flat timing
has no arrival at a hierarchical pin, so the figure at the first cell
inside, or at the cell that drives an output, is taken back to the pin by
the partition's own wire, as the partition's session alone times it. A pin
without a timed path (a tied or unread bit) is left out. The check fails
when a group's worst pin lies above its budget, when a group's worst flat
hold slack at FF is not positive, and when a session, a budget or a wire
figure is missing. Each miss names the mode, the instance, the group, the
pin and the figure. The report also gives the budget-equivalent figure of
the Port budgets document, section 6 (column Needed), beside the figure at
the pin.

``make budget-conformance-bad`` runs the check on the same flat sessions
with the engine's search and configuration budget cut from 210 to 110 ps in
a copy of its configuration, and passes only if the check then fails and
names that group at an engine instance. On the layout of run P7 it failed
as expected:

::

   budget-conformance: func: u_engine2 search_* (in) at search_data[0]: 204.5 ps at the pin against a budget of 110 ps
   budget-conformance: func: u_engine3 cfg_* (in) at cfg_write: 154.6 ps at the pin against a budget of 110 ps
   budget-conformance: func: u_engine3 search_* (in) at search_data[6]: 202.3 ps at the pin against a budget of 110 ps
   budget-conformance: FAIL
   budget-conformance-bad: the check failed as expected


3.11 Clock gates
----------------

The SRAM and register clock gates (specification, section 11) change no
port in any sequence, so the twelve runs of section 3.4 are their main
test: every run passes on the gated RTL and on the routed netlists. Three
planted faults in the partitions' sign-off configurations show that the
bench sees a broken gate. Each is a patch in ``tests/faults/``, and
sign-off's ``faults`` check plants it in a copy of the project and needs
the named run to fail.

.. table:: Planted gate faults

   ========================  ===========================================  =============
   Fault                     Change                                       Fails
   ========================  ===========================================  =============
   ``g1_sram_gate_shut``     every 256x128 SRAM gate held shut            ``basic``
   ``g2_basis_gate_shut``    the engine's basis staging gate held shut    ``workload``
   ``g3_lanes_gate_late``    the front end's lanes gate enabled from the  ``basic``
                             first pipeline stage, a cycle late
   ========================  ===========================================  =============

The unit test ``tests/unit/sram_gating`` compares both SRAM wrappers, two
basis banks, the trace queue and the event queue with ungated reference
arrays over random and directed traffic: enables in the cycle of the
access only, the first access after a 128-cycle reset, bank swaps, and
shift-like traffic in test mode, where every macro must see every clock
edge. Its bad run builds five broken copies of the gate, and passes only
when the copies with the enable through a register, the enable held low,
the test pin held low, or both, fail, and the copy with the enable held
high passes, because a gate held open changes only power.

The gates add no mutant survivor in the partitions' draws except one: the
clock inverted at the input of the slot-1 minimum's gate, which clocks
that group at the falling edge. Its inputs settle long before that edge
in a simulation without delays, so no run of the bench can see it, and
static timing would find the half cycle. The unit test
``tests/unit/clock_gates`` checks that every output of a gated group
changes only at a rising edge of ``clk``, and its bad run inverts the
gate's clock input and must fail.


3.12 Spare cells and metal-only changes
---------------------------------------

``make spare-check`` reads each level's routed DEF and the spare plan in
the flow settings. It counts the spares by type against the level's
synthesized cells, checks that each spare is fixed and of the planned
cell, and measures the Manhattan distance from every register of the named
logic (specification, section 10.1) to the nearest spare of each type. It
fails where a group lacks a type, where the share leaves 1 to 2%, or where
a register lies beyond 40 um of a spare of any type. A missing file or an
unplaced component stops it with an error. ``make spare-check-bad`` moves
every exclusive OR spare of the engine to the origin and passes only if
the check then fails on that type. On the engine of a trial layout it
failed as expected:

::

   FAIL: 1676 registers lie beyond 40.0 um of a xor2, worst u_fill.data_q[507]$_DFF_P_ at 398.8 um
   spare-check psa_engine: FAIL
   spare-check-bad: the check failed as expected

``make gds-xor BASE=... NEW=...`` compares two GDS files of one level layer
by layer. Cells are paired by content, so that a partition merged into the
top still meets its own cells, and each layer is compared by XOR where
the pair differs. The check fails when a layer below V1 differs, lists
every layer that differs, and stops with an error on an unreadable file,
an ambiguous top cell or differing database units. ``make
gds-xor-release`` compares every level with a copy that has one M3 wire
made longer, which must pass with M3 alone differing, and each partition
with its copy inside the top, which must not differ at all.
``make gds-xor-bad`` compares the engine with a copy in which one inverter
is moved by 2.16 um, and passes only if the check then fails on the base
layers. On the engine of a trial layout it failed as expected:

::

   FAIL base layers differ: 1/0 well drawing, 1/251 well pin, 2/0 fin drawing, 3/251 P_SUB pin, 7/0 Gate drawing, ... 19/0 M1 drawing, 19/251 M1 pin, 88/0 SDT drawing, 100/0 BOUNDARY drawing
   gds-xor-bad: the check failed as expected on the moved cell

The comparison has known limits. Shapes of a kit cell's own V1 and M2
(flops, latches and clock gates draw them) are judged as wiring. The
SRAM macros have no shapes in the GDS, so only their placement is
compared. A change that another shape of the same layer covers entirely
does not show, and text orientation and properties are not compared.

3.13 Scan shift stand-in
------------------------

``make scan-shift`` shifts every chain of every level in the project's
four-state simulator (integration notes, section 8). Its run of the top
slows about thirtyfold once any register of the design has a constant
clock, as the spare flops have (run record P11, section 2). It did not end
within the earlier 300 s limit, and passed in 1,092 s once the limit was
2,400 s (run record P12). ``make signoff`` runs it so.

The stand-in shifts a level with the same bench, traced chains and
netlists in Verilator, with cell models that Yosys writes from the kit's
slow Liberty and the project's clock gate under the name of each gate in
the netlists. CI shifts the top in the stand-in only
(``make scan-shift-quick``), because the four-state run would end after
CI's 30 minutes. ``make scan-shift`` runs it as well for a level that
``signoff/pending`` lists with a reason that starts with ``tool:``; the
level then counts as open only if the stand-in passes. Verilator starts the registers
at random values where the four-state simulator starts them unknown, so
the stand-in does not see an unknown bit that a chain leaves behind; the
chains are flushed with zeros and ones before the random block, which the
bench compares bit by bit.

``make scan-shift-standin-bad`` runs the stand-in on the damaged engine of
``scan-shift-bad`` (chain 0 cut, one scan enable of chain 1 tied low,
chains 2 and 3 crossed) and passes only if the stand-in fails, with chain 1
failing in the simulation itself. On run P10's engine it failed as
expected:

::

   psa_engine    1      clk        2252  true      FAIL (5213 wrong, 0 unknown, first at cycle 2252)
   scan shift psa_engine: FAIL (4 of 4 chains, 12800 cycles)
   scan-shift psa_engine stand-in: FAIL
   scan-shift-standin-bad: PASS, the stand-in failed on the broken chains
