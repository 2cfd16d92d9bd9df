# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P5](runs/images/p5_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Every level is routed to GDS with no router marker and has had a whole
sign-off run. The engine and the front end are **signed off** (SIGNOFF
PASS). The top passes every other check and leaves two open, the mutant
bar and five unconstrained endpoints, so the design as a whole is **not
signed off**. The figures below come from run P5, the whole sign-off runs
on the layouts of commit `d093fcc` (the partitions with the bench of
`43c2372`, the top with the bench before it, which catches the same
mutants at the top), unless a row names another source. Each open item stands in `signoff/pending` with
its figure.

RTL freeze: the RTL is frozen at commit `395f193` (the kept test-mode
select in the reset synchronizer). From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and
the partitions' port budgets (`doc/budgets.rst`) are fixed with it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +9.4 ps, front end +18.3 ps, top +3.1 ps | sign-off, run P5 |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.0 ps, front end +10.2 ps, top +9.3 ps | sign-off, run P5 |
| Shift mode at 200 MHz | slack >= 0 | met at every level | sign-off, run P5 |
| Router markers, DRC and LVS | none | 0 markers, DRC and LVS pass at every level | sign-off, run P5 |
| Static IR drop | 1.0% in a partition, 1.5% in the top | engine 0.34%, front end 0.38%, top 1.10% | sign-off, run P5 |
| Static IR drop of the levels together | 2.5% per rail | 1.48% at the worst (top with the front end, VSS) | `make ir-sum`, run P5 |
| Port registers across the levels | within 5% of the period of the mean | all within at SS, TT and FF, the worst 29.7 ps early (front end at SS) | `make port-skew`, run P5 |
| Engine utilization | 62% | 62.9% (cells, taps and macros over the core) | sign-off, run P5 |
| Front-end utilization | 64% | 60.5%, set by the width of its two macro pairs | sign-off, run P5 |
| Die aspect of the top | 4:1 | 4.000 (1073.5 x 268.4 um) | run P5 |
| Partition outlines | | engine 217.3 x 243.0 um, front end 110.2 x 243.0 um (die equal to core) | run P5 |
| SLVT share at each level | <= 32% | engine 11.1%, front end 7.3%, top 28.2% of routed cells | `make slvt-share`, run P5 |
| Fine-request latency | <= 10 cycles | 10 at the worst of 175 collision patterns | `make latency` |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | bench `+test=workload` |
| Coverage, lines and branches | 90% | engine 99.6% and 98.2%, front end 99.6% and 97.9%, top 99.7% and 98.6% | sign-off, run P5 |
| Mutants caught, all modules | 26 of 30 | engine 27, front end 29, top 23 | sign-off, run P5 |
| Mutants caught, control logic | 14 of 20 | engine 17, front end 19, top 16 | sign-off, run P5 |
| Scan shift through every chain | every chain | 27 chains at three levels shift, with the partitions' chains through the top | `make scan-shift` |
| Four-state reset | no unknown output | none after both resets at their minimum length | `make fourstate` |
| Equivalence of routed netlists | equal | all three levels equal to their RTL | `make equiv-final` |
| Flat timing, SS and FF | slack >= 0 | every path meets but rst_n into each engine's bypass cell, -228 ps, where the top's bound on the partition pins lands on the leaf pins behind them | `make flat-timing`, run P5 |

`LANES` is 32. Synthesis of the engine gave 26,140 cells at 16 lanes,
32,057 at 24 and 36,286 at 32 (first synthesis, commit c20b640), so 32 is
the value nearest the plan's 55,000. The engine stays well under that
estimate even at 32 lanes; it is neither padded nor cut. Twelve lanes are
not used, because they would leave no margin on the array's demand.

What is closed:

* Whole sign-off of the engine and of the front end (SIGNOFF PASS, run
  P5).
* At the top, every check but the two open ones: timing in
  both modes at three corners, clocks, electrical, IR drop (1.10%), power
  (491 mW), DRC, LVS, routing, crossings, equivalence and coverage. Its
  `levels` check failed in the whole run, while the engine's second run
  was still going, and passes on its own since (`--only levels`).
* The IR drops of the levels add up to 1.40% on VDD and 1.48% on VSS at
  the worst, the top with the front end, against 2.5%, and every SRAM's
  power lies above the specification's figure (`make ir-sum`).
* Routing and GDS at every level, with no router marker and positive slack
  on extracted wires.
* Equivalence of each level's routed netlist with its RTL, the scan shift
  simulation, the four-state reset simulation, the request latency and the
  SLVT share.

What is open:

* Mutants at the top: the bench catches 23 of the 30 drawn over all
  modules, against the 26 that sign-off asks (16 of 20 in control logic,
  above the 14 asked). The survivors change no port in any sequence that
  the bench can find (verification document, section 3.8).
* Five unconstrained endpoints at the top, the partitions' `rst_n` pins:
  their views time `rst_n` against `clk`, while the top's `rst_n` is an
  asynchronous port bounded by `set_max_delay`. The same pins make the flat
  timing fail, where the top's 414 ps bound lands on the leaf pins behind
  them.
* The partitions' port budgets still await their one revision after this
  first flat timing (port budgets, section 6).
* Front-end utilization is 60.5% against the 64% target, set by the width
  of its two macro pairs.

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv`, `make equiv-final`, `make test-mutants` and the own checks
(`make scan-shift fourstate latency slvt-share layout-results`) run the
other steps that CI runs (`.ci/run`). `make layout` takes every level from
RTL to GDS, and `make signoff` then runs the whole sign-off of every level
and the project's own checks, among them the flat timing, the summed IR
drop and the port skew across the levels. `make cases` regenerates the test
cases from the reference model.

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step, and the sign-off command `signoff`, which judges every level from
`signoff/`. Build results go to `build/`.
