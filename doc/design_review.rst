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
or run that covers it. Run P6, the whole sign-off from a clean checkout of
commit 0d33c10, ran every run of the top's bench, every sign-off check and
own check, and every planted fault named in these tables: the runs and
checks passed, and each fault failed its named bench run. The top's unit
bench runs in CI and passed on the same RTL. The syntheses at 16, 24 and
32 lanes (R7) and the review simulations of section 4 are earlier runs
and were not repeated.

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
       short of tracks, and 153, 103 and 59 edges over the adjusted capacity
       on M2, M4 and M6, the tightest spot in the spine at 96% (run P6). The
       detailed route closes with no marker.
   * - R3
     - The fill ports had no top cell within 246 um, and a detour cost about
       150 ps of the 285 ps budget.
     - serious
     - A 5 um top strip along the north edge holds the port buffers.
     - Top floorplan ``flow/`` and flat timing of the worst fill-port path,
       which meets with +36.7 ps at SS and +23.0 ps of hold at FF (port
       budgets, section 6, run P6).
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
     - Sign-off ``power`` and ``ir`` at each level (run P6). The Liberty
       figures of every SRAM lay above the specification's until run P7.
       With the clock gates of section 5 the 256x128 macros lie below it
       and are raised (finding G8).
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

The first runs to GDS led to two changes of the architecture, and the
power work to a change of the top's layout constraints. Each was worked
through its failing case as the findings above, and each row gives the
run that found it.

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
       functional scan budget was 400 ps, and 305 ps after the revision.
     - The top's unit test of the chain mapping, the scan shift check
       (``make scan-shift``) through the stages, and the top's sign-off
       timing (run P6).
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
       routed netlist with ``test_mode`` left free (run P6).
   * - L3
     - After the power work the top missed setup by 8.0 ps at SS on three
       event inputs of the front end (run P8). Its last hold repair had
       padded them with 41 ps of delay at SS, and its layout could not see
       the cost: an output delay holding the front end's budget on each
       pin took the place of the timing view's setup check there, the
       budgets counted from a reference register with up to 72 ps of
       reconvergence credit, and the port delays counted from a register
       chosen before the wires were known.
     - serious
     - The top's layout holds each budget from the partition's own mean
       register arrival with no credit, takes the tighter of the budget
       and the view's check, counts the port delays again after each
       extraction as sign-off and flat timing do, and keeps an 8 ps setup
       margin on ports and views; its last hold repair pads only ends that
       miss (run record P9, section 3).
     - The top's sign-off ``slack``, ``make flat-timing`` and ``make
       budget-conformance`` (run P9), and the path terms report of each
       run (``make path-terms``).

4 Review of the reset distribution
==================================

The core reset distribution of commit 0a701de, one root synchronizer at the
centre of the spine and a plain register per unit, was reviewed against the
specification, section 2.3, by a reviewer who had no part in the change.
Cases were worked through the RTL, the constraints and the partitions'
timing views. Where a row says so, a case was also simulated on the RTL in
a review simulation that is not kept in the repository.

.. list-table:: Findings on the reset distribution
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``rst_n`` falls just before a clock edge. The root's cleared stages
       drop ``root_release_n`` between edges, and the six unit registers,
       up to about 440 um apart, sample it at that edge. Each can take the
       new value or the old one, or go metastable with its output on the
       clear pins of its unit's synchronizer. Units can then enter reset
       one edge apart, although section 2.3 says that every unit enters
       reset at the same edge. A search, credit, result or request in that
       cycle is offered by or to a side already in reset, and both sides
       discard it with the rest of their state. At the top's ports the
       reset takes effect at most one edge late.
     - minor
     - Correct section 2.3. At assertion the unit registers sample an
       asynchronous fall, so units can enter reset one edge apart, and the
       allowance of one edge at assertion comes from these registers, not
       from the root's first stage. If equal edges are wanted at assertion
       too, a plain stage after the root's cleared stages makes the root
       output change only at clock edges, at the cost of one more edge in
       each direction.
     - Specification, section 2.3, corrected: a unit may enter reset one
       edge after the others, and every figure may be one edge late. Not
       simulated, because an RTL simulation samples every register at the
       same instant and cannot show the spread.
   * - C2
     - ``test_mode`` falls while ``rst_n`` is high. The six kept AO22 cells
       that drive a unit's reset input (``u_core_rst_bypass``,
       ``u_engine_rst_bypass`` and ``u_frontend_rst_bypass``) have a static
       hazard when both data inputs are 1 and the select and its inverse
       cross, and the glitch reaches the clear pins of the unit's
       synchronizer. In a review simulation with the unit bench's stand-in
       partitions and a delay of 15 ps on the inverted select, every unit's
       reset input pulsed low and every unit went through its reset again,
       with three edges of internal reset. In silicon the pulse differs from
       cell to cell, so a unit could reset alone or a synchronizer could be
       left metastable. Before the change the only bypass cells were those
       inside each synchronizer, which feed synchronous resets. The
       zero-delay RTL does not show the glitch.
     - minor
     - State in section 2.2 that ``test_mode`` changes only while ``rst_n``
       is low, and that ``rst_n`` stays low for its minimum length after
       ``test_mode`` falls. The bench's test-mode reset lowers
       ``test_mode`` 16 cycles after ``rst_n`` rises and should lower it
       while ``rst_n`` is still low.
     - Specification, section 2.2, states the rule. The bench's test-mode
       reset now raises and lowers ``test_mode`` only while ``rst_n`` is
       low, with a minimum-length reset after its fall, and a guard fails
       any run that breaks the rule (bench run ``core_reset``, run P6).
   * - C3
     - Power-up with ``rst_n`` low from the start. Section 2.3 gives the
       fourth edge for every core-domain output and says that the count
       includes one edge for a reset that reaches the first stage only at
       the first clock edge. With that edge the root clears at edge 1, the
       unit registers take 0 at edge 2, and the port-side and internal
       resets follow at edges 3 and 4. A four-state review simulation of
       the whole design in this case gave ``event_ready`` and
       ``basis_req_valid`` defined from the fourth edge and
       ``result_valid`` only from the fifth, because the read pointer that
       selects its flag is cleared by the internal reset alone. With
       ``rst_n`` applied before the first edge the counts were the third,
       third and fourth.
     - minor
     - In section 2.3 give the fifth edge with the stated allowance, or
       state that ``rst_n`` clears the root before the first edge and keep
       the fourth.
     - Specification, section 2.3, gives the fifth edge for the core
       outputs and the fourth for ``reg_rdata``. ``make fourstate`` checks
       exactly these edges with both resets low from the start and no edge
       at time 0, and ``make bench-fourstate`` runs the whole bench from an
       unknown start (run P6).
   * - C4
     - Timing of the new paths. ``root_release_n`` runs from the root near
       the centre (x about 509 um) to the register of engine 0, whose
       ``rst_n`` pin lies at x = 71 um, so about 440 um in one cycle. The
       register then drives the partition pin within the 300 ps budget.
       The engines' timing views ask the pin to hold for 75 to 182 ps
       after the clock (removal at the synchronizer behind the engine's
       clock tree), which a register beside the pin does not give without
       hold buffers. No layout or flat timing of the top with the change
       has been run, and no placement rule keeps each register beside its
       pin.
     - minor
     - Lay out the top with the change and run flat timing with the
       partition views at every corner, with hold repair on the five
       partition reset nets. The latest synthesis of the top keeps the six
       registers apart, which this relies on.
     - Run P6: the top's layout and sign-off timing meet with the new
       paths, and flat timing gives the engines' ``rst_n`` pins +118.0 ps
       of setup at SS and +86.1 ps of hold at FF, and the front end's
       +225.8 ps and +146.4 ps (port budgets, section 6).
   * - C5
     - Assertion through clear-to-output arcs. At the first edge after
       ``rst_n`` falls, ``core_rst_q`` clears the core synchronizer, whose
       ``release_n`` falls and must reach the plain stages of the four
       spine stages, up to about 440 um away, before the second edge. In
       each partition the pin clears the synchronizer, whose output must
       reach its first plain stage. These paths now start at a clock but
       run through clear-to-output arcs, which the timing analysis leaves
       untimed by default, and no script of the flow enables them. A spine
       stage that misses the edge enters reset one edge after the core,
       with the outcome of C1.
     - note
     - Time these paths in the top's flat timing with preset and clear
       arcs enabled, or accept them on the reasoning of C1.
     - Accepted on the reasoning of C1, which section 2.3 now allows. The
       paths are not timed.
   * - C6
     - Scan test. In test mode each unit's reset input is ``rst_n`` through
       one kept AO22, and the unit's own bypass adds another, so ATPG
       controls every reset straight from the pin, as before the change.
       The three root stages and the six unit registers are on no chain,
       and the bypass cells block their outputs in test mode, so no scan
       pattern observes them. A stuck-at-1 fault on an engine's register
       would leave that engine without a functional reset.
     - note
     - None needed in the RTL. The production test should include one
       functional reset followed by reads of reset values in every
       partition.
     - The integration notes, section 7.1, ask for the functional reset in
       production test. The scan shift check (``make scan-shift``) covers
       the chains only.
   * - C7
     - Edge counts and release, a case found correct. With the real
       partitions in a review simulation, the port-side and internal
       resets asserted at the second and third edges after ``rst_n`` fell,
       were removed at the eighth and ninth after it rose, and
       ``event_ready`` rose at the tenth, as section 2.3 gives. Every unit,
       the spine stages' local copies included, changed at the same edges,
       so no transfer crosses a partition boundary while one side is in
       reset. A rise of ``rst_n`` in the recovery window of the root's
       first stage delays every unit by the same edge, where the separate
       synchronizers of the earlier design could release one edge apart.
       The first transfer across a partition boundary after release, a
       register access held through the reset, reached engine 3 at the
       fourteenth edge. ``FILL_QUIET_CYCLES`` counts from each engine's release at the
       ninth edge, and ``basis_req_valid`` is low from the third edge after
       ``rst_n`` falls, so the 4,096 cycles still cover every fill in
       flight. The minimum of 128 cycles still covers the three edges of
       assertion.
     - note
     - None needed.
     - Top unit bench ``tests/unit/top/top_unit_tb.sv``, group
       ``reset order``, with stand-in partitions and ``trace_ready`` in
       place of ``event_ready``. With the real partitions, every run of the
       top's bench checks the ports low from the third edge to the ninth
       and ``event_ready`` first high at the tenth (run P6).
   * - C8
     - ``rst_n`` pulse shorter than a cycle, a case found correct. The
       root's stages clear at once and refill over three edges, so every
       unit register holds 0 for three edges and every unit gets the same
       reset, with the internal reset from the third edge after the fall to
       the ninth after the rise. Below the 128-cycle minimum the
       register-port rule of section 8.3 does not hold. A runt below the
       clear pin's minimum pulse width can leave the root's last stage
       metastable, and the six unit registers may then resolve differently,
       so one unit could reset alone. Before the change the separate
       synchronizer of every unit had the same exposure.
     - note
     - None needed, because ``rst_n`` must meet its minimum length.
     - Top unit bench, group ``reset order``, with a pulse of 100 ps.

5 Review of the clock gates
===========================

The SRAM and register clock gates of commit 3f9b824 change the RTL after
freeze. The power breakdown of run P7 (run record P8, section 1) is the
reason: the SRAMs drew two thirds of each partition's power, clocked in
every cycle whether read or not. The change was reviewed against the
specification by a reviewer who had no part in it. Cases were worked
through the RTL and the layout's timing, and every run of the top's bench
was simulated on the gated RTL and compared at the ports, cycle by cycle,
with the RTL before the change, in a review simulation that is not kept
in the repository. The ports were identical in all twelve runs.

.. list-table:: Findings on the clock gates
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An SRAM gate whose enable arrives a cycle after the access: the
       macro misses the edge of a read or a write, and a lost fill write
       leaves stale basis data in the bank.
     - serious
     - The gate is enabled by the macro's own chip enable, which the
       gate's latch takes while the clock is low, so the edge of the
       access itself passes.
     - Unit test ``tests/unit/sram_gating`` (28 checks; its copy with the
       enable through a register fails 18). Planted fault
       ``g1_sram_gate_shut`` fails the ``basic`` run in the engine's
       sign-off.
   * - G2
     - The first access after a reset. The SRAMs have no reset, and a
       gate whose latch held an unknown enable through reset could block
       the first read of data written before it. The weight table is
       written in reset, so its gate must be open then.
     - serious
     - The latch follows the enable in every low phase, so the first
       enabled cycle opens the gate. The weight table's gate is enabled
       by reset as well.
     - Unit test, first access in the cycle after a 128-cycle reset.
       Bench runs ``core_reset`` and ``reg_reset`` on RTL and netlists
       (run P8) and the four-state bench. The review found no gate enable
       unknown after cycle 19 of ``basic``.
   * - G3
     - An access in the cycle of a bank swap: the last fill beat of one
       bank while compute reads start on it, and the other bank's fill
       starting in the next cycle.
     - serious
     - Each bank macro's enable is the OR of its half's fill write and the
       bank's compute read. Compute reads start at least two cycles after
       the fill ends.
     - Unit test, bank swap with reads 0, 1 and 2 cycles after the last
       beat. Bench run ``workload``.
   * - G4
     - Scan shift with the gates closed: an SRAM or a gated register that
       misses shift edges breaks its chain.
     - serious
     - ``test_mode`` drives the test pin of every gate, so every gate is
       open in test mode.
     - Scan-shift check through every chain (run P8). Unit test, edge
       count at every macro in test mode (its copy with the test pin tied
       low fails).
   * - G5
     - A register gate held open or shut.
     - moderate
     - Every gated group keeps its own load condition or holds data that
       is read only after a load in a gated cycle, so a gate held open
       changes only power. A gate held shut loses loads.
     - Planted faults ``g2_basis_gate_shut`` (fails ``workload``) and
       ``g3_lanes_gate_late``, a lanes gate enabled a cycle late (fails
       ``basic``). Unit test copy with the SRAM gates held open passes.
   * - G6
     - The gating check of a gate whose enable comes from a port. The
       fill beat gate takes ``fill_valid`` at its 350 ps budget, and the
       gate's clock pin lies about 200 ps ahead of the registers in the
       tree.
     - moderate
     - None needed. The review's extraction of a layout of the gated RTL
       gave the check +47.7 ps at SS, and the SRAM gates +57 ps or more.
     - Sign-off timing of both partitions at SS and FF, which times every
       gate's enable (run P8).
   * - G7
     - Eight blocks on eight gated clocks each drove one element of the
       event queue's capture array, which the top's unit-test lint stops
       on.
     - moderate
     - One capture register in each macro's generate block.
     - Top unit test, lint step.
   * - G8
     - With the gates, the SRAM views give a bank macro 0.88 mW and an
       event-queue macro 0.24 mW, below the specification's 2.5 mW floor,
       so power and IR drop would rest on less than the specification
       takes.
     - moderate
     - Each partition's sign-off adds the difference for the
       least-clocked 256x128 macro to every instance through
       ``power.macro_mw``. The trace-queue macros draw 2.3 mW or more.
     - Sign-off ``power`` and ``ir`` of both partitions (run P8).
   * - G9
     - In a capture test with ``test_mode`` high, a stuck enable of a gate
       cannot be seen, because the test pin holds the gate open.
     - note
     - None needed. The block has no capture-mode test, and the gates
       that were there before have the same property.
     - Not covered.
