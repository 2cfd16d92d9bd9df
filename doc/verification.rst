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

* ``x = 3 * (1 + k mod 4) + 12 * (s mod 2)``
* ``y = 3 * (1 + (k / 4) mod 4) + 12 * ((s / 2) mod 2)``
* ``z = 3 * (1 + k / 16) + 4 * (s / 6)``

and is valid unless ``(7k + s + t) mod 17`` equals 5.

The fine block around the centre ``(X, Y, Z)`` has 125 points. Point ``i``
(0 to 124) lies at ``(X + i / 25 - 2, Y + (i / 5) mod 5 - 2, Z + i mod 5 - 2)``
and is valid when all three coordinates lie within 0 to 39. Its coordinates
are sent modulo 64.

2.2 Basis samples
-----------------

The basis of a point ``(x, y, z)`` for type ``t`` and segment ``s`` has six
traces ``i`` (0 the segment, 1 to 4 the neighbours ``n0`` to ``n3``, 5 the
core) of 32 samples ``j``. With ``u = j - 8`` and the rise time
``T = 2 + ((x + y + z + 2t) >> 2)``:

* The segment and the core (``i`` of 0 and 5) have amplitude ``A = 256``
  and settle: 0 for ``u < 0``, ``floor(A * u / T)`` for ``0 <= u < T``, and
  ``A`` for ``u >= T``.
* A neighbour has amplitude
  ``A = ((x(i+1) + y(i+3) + z(2i+1) + s + 5t) mod 61) - 30`` and returns to
  zero: with ``v = u`` for ``0 <= u < T``, ``v = 2T - u`` for
  ``T <= u < 2T`` and ``v = 0`` otherwise, the sample is
  ``sign(A) * floor(|A| * v / T)``.
* An absent neighbour (``n2`` in ring 0, ``n3`` in ring 5) has zero samples.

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
of simulated time). Every run passes in Verilator, which sign-off uses. In
the four-state simulator, with every register starting unknown, every run
fails its first reset check, because ``result_valid`` is unknown in the first
cycles of the core reset. The port-reset stages after the synchronizer start
unknown and are cleared only by clock edges, so at power-up a handshake
output can hold its unknown value for those cycles. With the registers
started at 0 the runs pass. This is listed as an open weakness of the
power-up reset, not of a reset in mid-traffic, where every register is known.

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

Besides the results, every run checks the port rules below. Checks of a
handshake are suspended from the fall of a reset input until six edges after
it rises.

* ``event_ready``, ``basis_req_valid`` and ``result_valid`` are low when
  sampled at the edges from the third after ``rst_n`` falls to the fifth
  after it rises, and ``reg_ack`` likewise for ``reg_rst_n`` and
  ``reg_clk``.
* Once the first reset has acted, every output of the core domain changes
  only at a ``clk`` edge, and ``reg_ack`` and ``reg_rdata`` only at a
  ``reg_clk`` edge, also when a reset input falls between edges.
* ``basis_req_valid`` and ``result_valid`` stay high, with their data, until
  taken, and ``event_ready`` stays high from the first beat of an event to
  its last.
* No request is taken within 4,101 cycles of the release of ``rst_n``
  (5 cycles of synchronizer and the 4,096 quiet cycles).
* An engine sends no request for a bank while its previous fill for that
  bank is open, its sequence numbers rise by one for each request of a bank,
  a fine request follows a coarse request of the same type and segment, and
  a coarse request carries a zero centre.
* ``reg_rdata`` is stable while ``reg_ack`` is high after a read, and
  ``reg_ack`` never rises without a request.

After the traffic has drained, the runs with searches read ``FE_EVENTS``,
``FE_DROPPED``, ``FE_SEARCHES``, ``FE_LEVEL``, ``TOP_RESULTS``,
``TOP_REQUESTS`` (against the requests that the basis memory accepted),
``TOP_CREDITS``, and each engine's ``ENG_DONE`` (against its results),
``ENG_STATUS``, ``ENG_FILL_ERRORS`` and ``ENG_DROPPED`` (against the stray
and stale beats that the basis memory sent).

3.4 Runs
--------

The sign-off runs are listed below, with the review findings that each one
covers. Together they take about 6 s in Verilator.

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
       Then the two level sweeps described below.
     - The two good results and no other, ``FE_DROPPED`` = 2,
       ``FE_EVENTS`` = 2. Then ``FE_LEVEL`` after every trial of the sweeps,
       and every result and counter at the end.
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
       first cycle after it. Then three request stalls.
     - Every result after the last reset, the quiet time, the stale beats
       against ``ENG_DROPPED``, the ports in reset, and fine requests ahead
       of coarse ones in the 32 cycles after each stall, with both kinds
       waiting after at least one of them.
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
inputs before the first reset in Verilator, and from the random register
starts of the gate-level runs. A write that a core reset performs twice is
not visible at the ports, so ``reg_reset`` checks only the value left
behind. ``ENG_DONE`` is taken to count every search that returned a result,
``FILL_ERROR`` ones included. The scan ports are held at 0, and scan is
covered by its own shift simulation, not by this testbench. The gate-level
runs of sign-off were not run with this testbench yet.

3.8 Mutants out of reach
------------------------

Sign-off's mutant check was run on the current RTL with its default draw.
The bench caught 22 of the 30 mutants drawn over all modules and 16 of the
20 drawn in control logic. Every survivor is listed below with the reason
why no sequence at the top ports shows it, or with what a test would need.

.. table:: Surviving mutants

   ==============================================  ==============================  =====================================================
   Place                                           Change                          Reason
   ==============================================  ==============================  =====================================================
   ``psa_engine_control``, ``fine_request``        state bit 3 stuck at 0 in the   Only the unused state code 13 then decodes as
                                                   ``SLOT_COARSE_END`` compare     ``SLOT_COARSE_END``, and no transition reaches it.
   ``psa_frontend_control``, ``core_energy_q``     bit 2 inverted in the arm that  Only the returns of energy beats 1 to 4 take that arm.
                                                   keeps the value while the       They come before beat 5, which loads the register
                                                   event's energies return         again before its first use.
   ``psa_engine_trace_queue``, ``wait_head_q``     bit 2 stuck at 0 in the wrap    The pointer wraps at 9 and never holds 13, the only
                                                   compare                         value that the change affects.
   ``psa_request_arbiter``, ``coarse``             phase compare stuck at 1        ``coarse`` is used only when no fine request is
                                                                                   pending, and then it equals ``pending_q``.
   ``psa_reset_sync`` in ``u_spine3``              ``port_reset`` never asserted   The stage's handshake registers clear one edge
                                                                                   later, in the same edge as every neighbour's
                                                                                   internal reset, so no transfer can complete.
   ``psa_spine_centre``, ``frontend_selected_q``   held value inverted             The flag toggles between reads, but the return is
                                                                                   sampled a fixed, even number of cycles after the
                                                                                   read strobe, where the flag has its loaded value.
   ``psa_sync`` in ``u_request_sync``              ``stage2`` not reset            ``stage1`` is cleared and ``stage2`` follows it one
                                                                                   cycle later, well inside the 128-cycle reset.
   ``psa_engine_trace_queue``, macro write data    container bit 12 stuck at 1     The datapath reads only the 12 low bits of each
                                                                                   16-bit container.
   ``psa_engine_trace_queue``, ``entry_found``     a free flag stuck at 1          The dispatcher sends a search only against a credit,
                                                                                   so a free entry always exists (two mutants).
   ``psa_engine_reader``, ``chunk_q``              reset lost                      Every phase start loads ``chunk_q`` with 0 before
                                                                                   its first issue.
   ``psa_frontend_input``, ``room``                release ignored in the room     ``event_ready`` can fall for one cycle when an
                                                   decode                          event completes in the cycle of a release. The
                                                                                   port rules allow it, so only a cycle-exact model
                                                                                   could tell.
   ==============================================  ==============================  =====================================================

The first eight make the all-modules bar of 26 out of reach for this draw,
whatever the tests do, unless the check's own proof settles them. The
used-entry count that ignored a release in the cycle of a completion was
the one survivor in reach of a test. The level sweeps of the ``malformed``
run (section 3.4) now catch it, because ``FE_LEVEL`` then stays at 154 after
the trial with a gap of 48 cycles.

