# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P7](runs/images/p7_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Every level is routed to GDS with no router marker. Run P7, one
`make signoff` from a clean checkout of commit `04b7a79`, gave
**SIGNOFF PASS** at the engine and at the front end, as in run P6, and
SIGNOFF OPEN at the top: 29 checks pass and one, the mutant bar, stays open
in `signoff/pending`. The top, and with it the design as a whole, is therefore **not
signed off**. The figures below come from run P7 (record in
`runs/p7_budgets.rst`) unless a row names another source. Each open item
stands in `signoff/pending` with its figure.

Run P7 makes the top keep its side of every partition budget. The top's
layout constrains each partition pin from the budget in the partition's
own constraints, holds the spine registers under the pins they serve and
brings the partitions' clocks level with its own (port budgets document,
section 7). `make budget-conformance` checks every pin of every instance
flat against its budget. The partitions were not changed; their layouts
are those of run P6 bit for bit.

RTL freeze: the RTL was frozen at commit `395f193`. One change followed,
for a sign-off report: commit `0a701de` (the top's `constrained` check and
the flat timing report) synchronizes `rst_n` once at the top and drives
each partition's `rst_n` pin from a register of its own, so every unit
leaves reset at the same edge (specification, section 2.3). The
partitions' port budgets were revised once from the first flat timing
(port budgets, sections 2, 3 and 6). Run P7 changed no RTL.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +18.5 ps, front end +27.1 ps, top +17.2 ps | sign-off, run P7 |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.2 ps, front end +10.6 ps, top +7.3 ps | sign-off, run P7 |
| Shift mode at 200 MHz | slack >= 0 | met at every level | sign-off, run P7 |
| Router markers, DRC and LVS | none | 0 markers, DRC and LVS pass at every level | sign-off, run P7 |
| Static IR drop (estimate: SRAM power from the fakeram views) | 1.0% in a partition, 1.5% in the top | engine 0.45%, front end 0.30%, top 0.94% | sign-off, run P7 |
| Static IR drop of the levels together | 2.5% per rail | 1.35% at the worst (the top with an engine, VSS) | `make ir-sum`, run P7 |
| Port registers across the levels | within 5% of the period of the mean | all within at SS, TT and FF, the worst 22.6 ps late (front end at SS) | `make port-skew`, run P7 |
| Partition budgets, held by the top | every pin within its budget, flat hold > 0 | 57 of 58 groups; `u_engine1` fill channel 350.1 ps against 350 ps | `make budget-conformance`, run P7 |
| Flat timing, SS and FF, both modes | slack >= 0 (aim +10 ps) | worst setup +5.1 ps at SS (a top port path), worst hold +6.7 ps at FF | `make flat-timing`, run P7 |
| Engine utilization | 62% | 62.8% (52,698 um2 die, goal at most 53,570) | sign-off, run P7 |
| Front-end utilization | 64% | 64.3% (25,222 um2 die, goal at most 25,310) | sign-off, run P7 |
| Die aspect of the top | 4:1 | 4.000 (1073.5 x 268.4 um, 288,111 um2, goal at most 288,200) | sign-off, run P7 |
| SLVT share at each level | <= 32% | engine 10.6%, front end 7.0%, top 29.9% of routed cells | `make slvt-share`, run P7 |
| Fine-request latency | <= 10 cycles | 10 at the worst of 175 collision patterns | `make latency`, run P7 |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | bench `+test=workload` |
| Fill data toggle per bank and macro | 100% | 100.00% of 7,880 bits | `make fill-toggle`, run P7 |
| Mutants caught, all modules | 26 of 30 | engine 28, front end 29, top 23 | sign-off, run P7 |
| Mutants caught, control logic | 14 of 20 | engine 17, front end 20, top 17 | sign-off, run P7 |
| Scan shift through every chain | every chain | 27 chains at three levels shift | `make scan-shift`, run P7 |
| Four-state reset | no unknown output | outputs defined at the specification's edges from an unknown start, and the whole bench passes in four states | `make fourstate bench-fourstate`, run P7 |
| Equivalence of routed netlists | equal | all three levels equal to their RTL | sign-off, run P7 |
| Hand-off views | every view of every level | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC; pins agree | `make views`, run P7 |
| CI (`.ci/run`) | 30 minutes | 19 steps passed in 1,802 s, at commit 9130dc8, while run P7 used the machine | CI dry run |

Synthesized cells: engine 42,341, front end 27,638, top 13,822, all levels together 210,247. `LANES`
is 32. Synthesis of the engine gave 26,140 cells at 16 lanes, 32,057 at 24
and 36,286 at 32 (first synthesis, commit c20b640), so 32 is the value
nearest the plan's 55,000. The engine stays well under that estimate even
at 32 lanes; it is neither padded nor cut. Twelve lanes are not used,
because they would leave no margin on the array's demand.

What is closed:

* Whole sign-off of the engine and of the front end (SIGNOFF PASS in run
  P7, as in run P6, where both passed the release bars too).
* At the top: every check but the mutant bar, in run P7.
* The top holds its side of the partition budgets: 57 of the 58 port
  groups, taken at the pin for every instance, lie within their budgets
  (26 lay above them in run P6), and flat hold is positive at FF.
* Flat timing closes at SS and FF in both modes.
* The bench reaches every fill bit at both values in every bank and macro,
  and checks `event_ready` against a cycle-exact model of the queue room
  (interface document, section 9). This caught the engine's fill-bit
  survivor and one control-logic survivor at the top.

What is open:

* Mutants at the top: 23 of 30 over all modules, against 26 (17 of 20 in
  control logic). Four attempts left the figure at 23; the survivors
  change no port in any sequence that the bench can drive (verification
  document, section 3.8). The top is therefore **not signed off**.
* Budget conformance: the fill channel of `u_engine1` lies 0.1 ps above its
  350 ps budget at the pin. The top's 285 ps port budget leaves 65 ps for
  the port buffer and the hold delay that the engine's fill registers need
  at FF (`signoff/pending`, row `budget-conformance`).
* Flat setup ends at +5.1 ps, short of the +10 ps aimed at, on the result
  queue's read to the `result_data` ports, a path of the top alone that
  the top's own sign-off meets with +17.2 ps (`runs/p7_budgets.rst`).
* Figures that rest on the fakeram views (SRAM timing, power and IR drop)
  are estimates, and the reset's assertion paths through the
  synchronizers' clear pins are not timed (design review, row C5).

## Release 1.1

Release 1.1 is tagged `v1.1` on the commit whose README and run record
describe run P7; run P7 built commit `04b7a79`, and the later commits
change only the documents, `signoff/pending` and CI's thread count. The
partitions are those of release 1.0 (`v1.0`, commit `0d33c10`), bit for
bit, and both signed off again in run P7. The top is **not signed off**
(SIGNOFF OPEN on the mutant bar), so no release run was made at it, and
one budget group misses by 0.1 ps. Its hand-off views come from run P7's
routed database. `make views` writes every level's views into
`build/views/`, and the integration notes (`doc/integration.rst`) give
outline, pins, neighbours, power, clocks, budgets, resets and scan.

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv`, `make equiv-final`, `make test-mutants` and the own checks
(`make scan-shift fourstate bench-fourstate latency slvt-share
layout-results views fill-toggle`) run the other steps that CI runs (`.ci/run`).
`make layout` takes every level from RTL to GDS, and `make signoff` then
runs the whole sign-off of the two partitions side by side and of the top
after them, and the project's own checks, among them the flat timing, the
summed IR drop, the port skew across the levels, the budget conformance
of every partition pin, the fill toggle and the hand-off views
(`make views`, into `build/views/`). `make cases` regenerates the test
cases from the reference model.

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step, and the sign-off command `signoff`, which judges every level from
`signoff/`. Build results go to `build/`.
