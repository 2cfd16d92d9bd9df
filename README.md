# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P6](runs/images/p6_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Every level is routed to GDS with no router marker. Run P6, one
`make signoff` from a clean checkout of commit `0d33c10`, gave **SIGNOFF
PASS** at the engine and at the front end, and both pass the release bars
(`--release`). The top gave SIGNOFF OPEN: 29 checks pass and one, the mutant bar, stays open in `signoff/pending` after three attempts. The top, and with it the design as a whole, is therefore **not signed off**, and no release run was made at the top. The figures below come from run P6 (record in
`runs/p6_closure.rst`) unless a row names another source. Each open item
stands in `signoff/pending` with its figure.

RTL freeze: the RTL was frozen at commit `395f193`. One change followed,
for a sign-off report: commit `0a701de` (the top's `constrained` check and
the flat timing report) synchronizes `rst_n` once at the top and drives
each partition's `rst_n` pin from a register of its own, so every unit
leaves reset at the same edge (specification, section 2.3). The
partitions' port budgets were revised once from the first flat timing
(port budgets, sections 2, 3 and 6).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +18.5 ps, front end +27.1 ps, top +5.1 ps | sign-off, run P6 |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.2 ps, front end +10.6 ps, top +9.7 ps | sign-off, run P6 |
| Shift mode at 200 MHz | slack >= 0 | met at every level | sign-off, run P6 |
| Router markers, DRC and LVS | none | 0 markers, DRC and LVS pass at every level | sign-off, run P6 |
| Static IR drop (estimate: SRAM power from the fakeram views) | 1.0% in a partition, 1.5% in the top | engine 0.43%, front end 0.30%, top 0.93% | sign-off, run P6 |
| Static IR drop of the levels together | 2.5% per rail | 1.33% at the worst (the top with an engine, VSS) | `make ir-sum`, run P6 |
| Port registers across the levels | within 5% of the period of the mean | all within at SS, TT and FF, the worst 23.0 ps early (front end at SS) | `make port-skew`, run P6 |
| Engine utilization | 62% | 62.8% (52,698 um2 die, goal at most 53,570) | sign-off, run P6 |
| Front-end utilization | 64% | 64.3% (25,222 um2 die, goal at most 25,310) | sign-off, run P6 |
| Die aspect of the top | 4:1 | 4.000 (1073.5 x 268.4 um, 288,111 um2, goal at most 288,200) | sign-off, run P6 |
| Partition outlines | | engine 216.9 x 243.0 um, front end 110.2 x 229.0 um (die equal to core) | run P6 |
| SLVT share at each level | <= 32% | engine 10.6%, front end 7.0%, top 26.0% of routed cells | `make slvt-share`, run P6 |
| Fine-request latency | <= 10 cycles | 10 at the worst of 175 collision patterns | `make latency`, run P6 |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | bench `+test=workload` |
| Coverage, lines and branches | 90% | engine 99.6% and 98.2%, front end 99.6% and 97.9%, top 99.7% and 98.6% | sign-off, run P6 |
| Mutants caught, all modules | 26 of 30 | engine 27, front end 29, top 23 | sign-off, run P6 |
| Mutants caught, control logic | 14 of 20 | engine 17, front end 20, top 16 | sign-off, run P6 |
| Scan shift through every chain | every chain | 27 chains at three levels shift, the partitions' chains through the top | `make scan-shift`, run P6 |
| Four-state reset | no unknown output | outputs defined at the specification's edges from an unknown start, and the whole bench passes in four states | `make fourstate bench-fourstate`, run P6 |
| Equivalence of routed netlists | equal | all three levels equal to their RTL | `make equiv-final` |
| Flat timing, SS and FF, both modes | slack >= 0 | worst setup 0.0 ps at SS (a top port path), worst hold +9.7 ps at FF | `make flat-timing`, run P6 |
| Hand-off views | every view of every level | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC; pins agree | `make views`, run P6 |

Synthesized cells: engine 42,341, front end 27,638, top 13,822, all levels together 210,247. `LANES`
is 32. Synthesis of the engine gave 26,140 cells at 16 lanes, 32,057 at 24
and 36,286 at 32 (first synthesis, commit c20b640), so 32 is the value
nearest the plan's 55,000. The engine stays well under that estimate even
at 32 lanes; it is neither padded nor cut. Twelve lanes are not used,
because they would leave no margin on the array's demand.

What is closed:

* Whole sign-off of the engine and of the front end (SIGNOFF PASS in run
  P6, and with `--release`).
* At the top: every check but the mutant bar: timing in both modes at three corners, `constrained` (the partitions' `rst_n` pins are clocked inputs now), clocks, crossings, electrical, IR drop (0.93%), power (491 mW, an estimate), DRC, LVS, routing, equivalence, coverage, `levels`, the die-area goal and the planted fault.
* The partitions' `rst_n` pins are clocked inputs timed at every level,
  and flat timing closes at SS and FF in both modes with the revised
  budgets.
* The front end's outline reaches 64%, and every level meets its die-area
  goal.
* Routing and GDS at every level, the hand-off views, equivalence of each
  routed netlist with its RTL, the scan shift simulation, the four-state
  checks, the request latency and the SLVT share.

What is open:

* Mutants at the top: the bench catches 23 of the 30 drawn
  over all modules, against the 26 that sign-off asks (16 of 20
  in control logic, above the 14 asked). Three attempts left the figure
  unchanged: eight times the check's time, which proved no survivor, the
  checks of the first transfer at every port after reset, and a
  cycle-bounded model of the event queue's room. The survivors change no
  port in any sequence that the bench can drive (verification document,
  section 3.8). The top is therefore **not signed off**.
* Figures that rest on the fakeram views (SRAM timing, power and IR drop)
  are estimates.
* The reset's assertion paths through the synchronizers' clear pins are
  not timed (design review, row C5), and flat timing closes with 0.0 ps on
  one port path of the top (`result_data[95]`).

## Release 1.0

Release 1.0 is commit `0d33c10`, tagged `v1.0`. From a clean checkout of
that commit, run P6 ran `make signoff` and then `signoff run
signoff/NAME.toml --release` at the two levels that signed off:

* `psa_engine`: SIGNOFF PASS with the release bars (30 checks).
* `psa_frontend`: SIGNOFF PASS with the release bars (30 checks).
* `psa_locator`: **not signed off** (SIGNOFF OPEN on the mutant bar, 23 of
  30 against 26), so no release run was made at the top. Its hand-off
  views come from run P6's routed database, the best that there is.

`make views` writes every level's GDS, LEF, Liberty at SS, TT and FF,
netlist with and without supply pins, SPEF and SDC by mode into
`build/views/`, and checks that they agree. The integration notes
(`doc/integration.rst`) give outline, pins, neighbours, power, clocks,
budgets, resets and scan. The table of targets above gives run P6's
results. Open at release: the one row of `signoff/pending`,
`psa_locator:mutants` (23 of 30 over all modules, 16 of 20 in control
logic, for the cause given above).

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv`, `make equiv-final`, `make test-mutants` and the own checks
(`make scan-shift fourstate bench-fourstate latency slvt-share
layout-results views`) run the other steps that CI runs (`.ci/run`).
`make layout` takes every level from RTL to GDS, and `make signoff` then
runs the whole sign-off of the two partitions side by side and of the top
after them, and the project's own checks, among them the flat timing, the
summed IR drop, the port skew across the levels and the hand-off views
(`make views`, into `build/views/`). `make cases` regenerates the test
cases from the reference model.

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step, and the sign-off command `signoff`, which judges every level from
`signoff/`. Build results go to `build/`.
