# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Placed top level, run P2](runs/images/p2_psa_locator_placed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

The RTL, reference model and testbench are complete at full size, and every
level is synthesized and placed on its designed floorplan. No level has
been through clock-tree synthesis, routing or a whole sign-off run, so the
design is **not signed off**. The figures below come from run P2, the CI
script on a clean clone of commit `fc33ef3`, unless a row names another
source. The commits after it change the register-reset run of the bench,
the documents and the run records; run P3 (`968e6d4`) tried another scan
stitching order, which broke a front-end chain and was reverted, so the
layout scripts are those of run P2. A second CI run at `968e6d4` passed
every step but the floorplan check that run P3 broke, and a third at
`a5839f7`, after the revert, passed all eleven steps with the figures of run
P2.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | slack >= 0 | placed, ideal clocks: engine +13.8 ps, front end +15.0 ps, top -56.3 ps (two scan inputs in functional mode, every other top path met) | run P2 |
| Hold at FF, 8 ps | slack >= 0 | not run (no clock tree yet) | |
| Register clock 100 MHz | slack >= 0 | placed: met at the top | run P2 |
| Port budgets: events, basis 285 ps, results 357 ps, registers 4 ns | in the SDC | held by early sign-off at every level | run P2 |
| Engine utilization | 62% | 62% (cells, taps and macros over the core) | run P2 |
| Front-end utilization | 64% | 60%, set by the width of two macro pairs | run P2 |
| Plain channels | <= 12 um | 9.94 um, request channel 11.66 um | run P1 |
| Die aspect | 3.96 to 4.04 | 4.000 (1073.5 x 268.4 um) | run P1 |
| SLVT share at each level | <= 32% | engine 6.5%, front end 7.9%, top 12.0% of placed cells | run P2 |
| Static IR drop | 2.5% per rail | not run | |
| Fine-request latency | <= 10 cycles | 10 at the worst of 175 collision patterns | latency test at `fc33ef3` |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | bench `+test=workload`, run P2 |
| Synthesized cells (sign-off allows 1.5 x `cells`) | engine 110,010, front end 90,000, top 60,000 | engine 42,191, front end 27,512, top 13,832 | run P2 |
| Mutants caught, all modules | 26 of 30 | 23 of 30 | run P2 |
| Mutants caught, control logic | 14 of 20 | 15 of 20 | run P2 |
| Coverage of lines and branches | 90% | 99.67% and 98.21% (not yet a sign-off item before the RTL freeze) | bench at `cca3bd3` |

`LANES` is 32. Synthesis of the engine gave 26,140 cells at 16 lanes,
32,057 at 24 and 36,286 at 32 (first synthesis, commit c20b640), so 32 is
the value nearest the plan's 55,000. The engine stays well under that
estimate even at 32 lanes; it is neither padded nor cut. Twelve lanes are
not used, because they would leave no margin on the array's demand.

What is closed:

* Bench sign-off (`lock`, `design`, `bench`) at all three levels.
* Equivalence of each level's synthesized netlist with its RTL.
* Early sign-off (constraints, exceptions and taps) on each placed level.
* The floorplan and scan check on each placed level, which also fails as
  it must on a damaged copy.

What is open:

* Mutants: the bench catches 23 of the 30 drawn over all modules, against
  the 26 that sign-off asks (listed in `signoff/pending`).
* Placement timing at the top: two scan inputs miss by 56.3 and 32.5 ps in
  functional mode, because the engine's scan-input budget does not hold at
  its farthest position (runs P2 and P3). This is outside the trial's aim
  of -36 ps.
* Clock trees, routing, GDS, whole sign-off runs, flat timing, power and IR
  drop, the scan shift simulation, coverage and the RTL freeze.

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv` and `make test-mutants` run the other steps that CI runs
(`.ci/run`), and `make signoff` runs the whole sign-off of every level once
the layout reaches GDS. `make cases` regenerates the test cases from the
reference model.

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step, and the sign-off command `signoff`, which judges every level from
`signoff/`. Build results go to `build/`.
