.. ===========================================================================
.. design_review.rst : design review findings and their coverage
.. ===========================================================================

=============================================
PSA interaction locator: design review table
=============================================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. Every finding below was fixed in the
plan. The table gives the failing case, its severity, the fix, and the test
or run that covers it.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counting every register from the last coarse partial sum to the
       request port gave 12 cycles, and 16 when a fine request waited behind
       its own engine's coarse request while the other engines held two
       requests each. The limit is 10.
     - serious
     - Compare writes straight into a minimum register holding the request
       fields, one spine stage, one request register per bank per engine,
       fine requests ahead of coarse ones. Recount in the specification,
       section 9.
     - Directed test ``tests/latency/psa_latency_tb.sv``, 175 collision
       patterns of the four engines with a coarse request waiting. The worst
       latency is 10 cycles.
   * - R2
     - Between ``u_engine2`` and ``u_engine3`` about 640 wires met about 630
       tracks in a 14 um spine.
     - serious
     - Results merged along the spine, one search bus each side, spine
       20 um, worst cut about 410 wires.
     - Global route of the top with the partition abstracts: no gcell edge
       short of tracks, and 107, 106 and 69 edges over the adjusted capacity
       on M2, M4 and M6, the tightest spot under the front end at 98% (run
       P4). The detailed route closes with no marker.
   * - R3
     - The fill ports had no top cell within 246 um, and a detour cost about
       150 ps of the 285 ps budget.
     - serious
     - A 5 um top strip along the north edge holds the port buffers.
     - Top floorplan ``flow/`` and flat timing of the worst fill-port path,
       which meets with +32.2 ps at SS (port budgets, section 6, run P5).
   * - R4
     - A fill still in flight across a core reset was taken as the next
       fill, and every later fill landed one request late.
     - serious
     - Every beat carries bank, phase and sequence number; beats that match
       no outstanding request are dropped; a wrong beat count ends the
       search with an error status.
     - Testbench runs ``+test=core_reset`` (reset at beat 100 of a fine
       fill) and ``+test=fill_errors`` (short, long and unrequested fills).
       Both pass. Fault ``r4_fill_tag_check`` fails the bench run
       ``core_reset``, and ``fill_errors`` as well.
   * - R5
     - With 150 in the segment and 1,180 in a neighbour the core reached 8.9
       and wrapped in a 12-bit residual.
     - serious
     - Normalized samples and residuals saturate, as the specification,
       sections 4.4 and 6.4, states.
     - Testbench run ``+test=lowenergy`` against the reference model.
       Passes. Fault ``r5_residual_wrap`` fails the bench run
       ``lowenergy``.
   * - R6
     - A core reset cleared the read data while the acknowledge was
       crossing.
     - serious
     - The core's read-data register has no reset, ``reg_rdata`` is loaded
       in the register domain, an interrupted access is performed after the
       reset.
     - Testbench run ``+test=read_crossing``, ``rst_n`` in each core cycle
       of a read's acknowledge crossing. Passes. Fault
       ``r6_read_data_reset`` fails the bench run ``read_crossing``.
   * - R7
     - At 12 lanes a search takes 2,800 cycles on each engine, exactly the
       demand.
     - serious
     - Lanes chosen among 16, 24 and 32; 12 is not used.
     - Synthesis at 32, 24 and 16 lanes (36,286, 32,057 and 26,140 cells),
       and ``+test=workload``, which gives 255 cycles a search.
   * - R8
     - Two columns of four event-queue macros were 336 um tall against a
       246 um outline.
     - serious
     - Four macros along the north edge and four along the south edge.
     - Front-end floorplan script with its macro placement.
   * - R9
     - Locking the SRAM power figure in ``power.macro_mw`` would count it
       twice, and the top's grid carries the whole block's current.
     - moderate
     - SRAM power from the Liberty, raised to the specification's figure
       where lower; IR drop split 1.0% per partition and 1.5% in the top.
     - Sign-off ``power`` and ``ir`` at each level (run P5). The Liberty
       figures of every SRAM lie above the specification's, so none is
       raised.
   * - R10
     - With ``cells`` at twice the estimate, sign-off would accept 165,000
       cells in an engine, which this machine cannot sign off.
     - moderate
     - ``cells`` set so that 1.5 times it equals twice the estimate.
     - Sign-off's size check on each level's first synthesis.
   * - R11
     - Registers cleared asynchronously cannot join a scan chain.
     - moderate
     - Only reset synchronizer stages clear asynchronously and stay off the
       chains.
     - Scan stitching script, the floorplan check and the scan shift
       simulation through every chain of every level (``make scan-shift``).

2 Second review
===============

A second reading of the plan and the requirements found the cases below
before the RTL was written. Each was settled in the specification and the
reference model.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core trace scaled by the hit segment's energy settles at 2.0 in
       a two-hit event, against a core basis of 1.0, so a wrong grid point
       scores better than the true one in the normal case.
     - serious
     - The core trace is scaled by the reciprocal of the core energy
       (specification, section 4.4).
     - Testbench run ``+test=twohit`` and the reference model's own test
       of it. Both pass. Fault ``s1_core_reciprocal`` fails the bench run
       ``twohit``.
   * - S2
     - A short core reset cleared the sequence numbers while a coarse fill
       waited in the basis memory, so the old fill matched the first new
       request for the same bank.
     - serious
     - After a core reset an engine sends no request for 4,096 cycles, and
       the basis memory ends every fill within 4,000 cycles of its request
       (specification, sections 6.6 and 7.2).
     - Testbench run ``+test=core_reset``, with a core reset while a coarse
       request waits behind a fine fill. Passes. Fault ``s2_quiet_period``
       fails the bench run ``core_reset``.
   * - S3
     - At 32 lanes the compute reads the single-port trace queue every
       cycle, so a search arriving during a phase has no write cycle.
     - serious
     - One row buffer, whose write takes priority over the read, and an
       empty cycle down the lanes (specification, section 6.1).
     - Testbench run ``+test=workload``, in which searches arrive during
       compute phases, and the engine's unit test of the row-write stall.
       Fault ``s3_row_write_cycle`` fails the bench run ``workload``.
   * - S4
     - A core reset counted only from the synchronizer and pipeline let the
       core restart an acknowledged write after the master had changed
       address and data.
     - serious
     - Minimum ``rst_n`` of 128 cycles, covering the acknowledge's return;
       the master drops ``reg_req`` on the edge where it sees ``reg_ack``
       (specification, sections 2.3 and 8.3).
     - Testbench run ``+test=reg_reset``, with each reset at minimum length
       in each ``reg_clk`` cycle of a write. Passes.
   * - S5
     - Port handshakes gated by an asynchronously cleared synchronizer fell
       between clock edges, in the setup window of the basis-memory
       controller and the link receiver.
     - serious
     - Two plain stages after the reset synchronizer, so the internal reset
       asserts on a clock edge (specification, section 2.3).
     - Testbench check, in every run of ``tb/psa_tb.sv``, that core and
       register outputs move only at their own clock edges, also when a
       reset falls between edges. Fault ``s5_cleared_stage``, which takes
       the synchronizer's output from the cleared stage, fails every bench
       run. It is caught by the reset-window check (``event_ready`` not low
       in core reset), because the reset is then removed two edges early.
       The clock-edge check does not fire on it, because every port
       register is reset synchronously.

3 Changes from the layout runs
==============================

The first runs to GDS led to two changes of the architecture. Each was
worked through its failing case as the findings above, and each row gives
the run that found it.

.. list-table:: Changes after the first layout runs
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In functional mode the scan inputs are timed at 285 ps. The wire to
       engine 0 takes about 300 ps more, and the chain head's hold repair
       for a minimum delay of 0 took the rest of the cycle, so the top
       missed by 56 ps (runs P2 and P4).
     - moderate
     - Each engine chain passes a plain register (``psa_scan_stage``)
       beside the top's scan pins on its way in and out, so the wire has a
       cycle of its own (specification, section 2.2). The engine's
       functional scan budget is 400 ps.
     - The top's unit test of the chain mapping, the scan shift check
       (``make scan-shift``) through the stages, and the top's sign-off
       timing.
   * - L2
     - Synthesis built each synchronizer's test bypass as an OA222 with the
       consensus term of ``rst_n`` and the plain stage, which stays
       sensitive to ``rst_n`` with ``test_mode`` at 0. The raw reset then
       reached 1,214 flops and clock-gate enables in functional mode
       (sign-off crossing check, first engine run).
     - serious
     - The bypass is one kept AO22 cell of the kit behind the wrapper
       ``psa_test_mux``, which the case value of ``test_mode`` cuts.
     - Sign-off crossing check at each level, and the equivalence of each
       routed netlist with ``test_mode`` left free.
