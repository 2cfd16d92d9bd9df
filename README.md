# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P9](runs/images/p9_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Every level is routed to GDS with no router marker. Run P9, one
`make signoff` from a clean checkout of commit `062af29`, gave
**SIGNOFF PASS** at the engine and at the front end, both passed the
release bars (`--release`), and the top gave **SIGNOFF OPEN**: 29 checks
pass, `slack` among them (+11.8 ps setup, +8.3 ps hold), and only the
listed mutant bar is open. The top, and with it the design as a whole, is
therefore **not signed off**. Of the project's own checks, port skew
across the levels fails by 3.2 ps (see below). The figures below come
from run P9 (record in `runs/p9_closure.rst`) unless a row names another
source; run P7 is release 1.1. Each open item stands in `signoff/pending`
with its figure.

Run P9 closes the top's regression of run P8 at its cause: the top's
layout now holds each partition budget as the budget conformance check
measures it, keeps the partitions' timing views' own checks, counts its
port delays as sign-off and flat timing do, and its last hold repair pads
only what misses (run record P9, sections 2 and 3).

Run P8 lowers the power of every level. Every SRAM is clocked only in the
cycles that read or write it, idle register groups are clocked through
gates of their own, and a stage after the last repair of each level moves
cells with slack to higher threshold voltages (specification, sections 11
and 12; design review, section 5). The SRAM power of the fakeram views is
raised to the specification's floor of 2.5 mW where gating takes it below.

RTL freeze: the RTL was frozen at commit `395f193`. Two changes followed:
commit `0a701de` synchronizes `rst_n` once at the top (specification,
section 2.3), and commit `3f9b824` adds the SRAM and register clock gates,
with the power breakdown of run P7 as the reason (design review,
section 5). The partitions' port budgets were revised once from the first
flat timing (port budgets, sections 2, 3 and 6).

| Target (specification or power work) | Limit | Run P7 | Run P9 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +18.5, front end +27.1, top +17.2 ps | engine +13.5, front end +14.4, top +11.8 ps | sign-off |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.2, front end +10.6, top +7.3 ps | engine +10.0, front end +9.7, top +8.3 ps | sign-off |
| Power at the typical corner, workload (estimate) | engine <= 92, front end <= 37, top <= 422 mW | 108.5, 49.2, 496.5 mW | 72.1, 26.0, 327.6 mW | sign-off |
| Leakage at TT (estimate) | lower than run P7 | engine 2.39, front end 1.06, top's own 0.11 mW | 2.38, 1.06, 0.05 mW (recovery stage at the top) | sign-off |
| Leakage at SS, 100 C (estimate) | lower than run P7 | engine 2.74, front end 1.21, top's own 0.53 mW | 2.71, 1.20, 0.32 mW | recovery stage report |
| SLVT share | <= 32% at each level, <= 20% at the top | 10.6%, 7.0%, 29.9% | 4.9%, 3.5%, 12.4% | `make slvt-share` |
| Shift mode at 200 MHz | slack >= 0 | met at every level | met at every level | sign-off |
| Router markers, DRC and LVS | none | 0, pass | 0, pass at every level | sign-off |
| Static IR drop (estimate, SRAMs at the specification's floor) | 1.0% in a partition, 1.5% in the top | 0.45%, 0.30%, 0.94% | 0.34%, 0.29%, 0.74% | sign-off |
| Static IR drop of the levels together | 2.5% per rail | 1.35% | 1.08% (the top with an engine, VSS) | `make ir-sum` |
| Port registers across the levels | within 5% of the period of the mean | worst 22.6 ps | **30 top registers up to 38.9 ps from the mean (window 35.7 ps)** | `make port-skew` |
| Partition budgets, held by the top | every pin within its budget | 57 of 58 groups | 58 of 58 groups | `make budget-conformance` |
| Flat timing, SS and FF, both modes | slack >= 0 | +5.1 ps setup, +6.7 ps hold | +12.4 ps setup, +8.4 ps hold | `make flat-timing` |
| Engine utilization | 62% | 62.8% | 63.1% (52,803 um2, goal at most 53,570) | sign-off |
| Front-end utilization | 64% | 64.3% | 64.7% (25,163 um2, goal at most 25,310) | sign-off |
| Die aspect of the top | 4:1 | 4.000 | 4.000 (1073.5 x 268.4 um) | sign-off |
| Fine-request latency | <= 10 cycles | 10 | 10 at the worst of 175 collision patterns | `make latency` |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | 255 | bench `+test=workload` |
| Fill data toggle per bank and macro | 100% | 100.00% of 7,880 bits | 100.00% of 7,880 bits | `make fill-toggle` |
| Mutants caught, all modules | 26 of 30 | engine 28, front end 29, top 23 | engine 28, front end 29, top 24 | sign-off |
| Mutants caught, control logic | 14 of 20 | 17, 20, 17 | 17, 20, 17 | sign-off |
| Scan shift through every chain | every chain | 27 chains shift | every chain at three levels shifts | `make scan-shift` |
| Four-state reset | no unknown output | pass | pass, and 0 of 12 bench runs failed in four states | `make fourstate bench-fourstate` |
| Equivalence of routed netlists | equal | equal | all three levels equal to their RTL | sign-off |
| Hand-off views | every view of every level | pass | pass | `make views` |
| CI (`.ci/run`) | 30 minutes | 1,802 s (commit 9130dc8) | **19 steps passed in 2,471 s** (commit c4b5047, an empty HOME, beside run P9's last checks; not repeated on a quiet machine) | CI dry run |

Synthesized cells: engine 43,037, front end 27,106, top 13,822. `LANES`
is 32. Synthesis of the engine gave 26,140 cells at 16 lanes, 32,057 at 24
and 36,286 at 32 (first synthesis, commit c20b640), so 32 is the value
nearest the plan's 55,000. Twelve lanes are not used, because they would
leave no margin on the array's demand.

What is closed:

* Whole sign-off of the engine and of the front end, with the release bars
  (run P9).
* The top's setup and hold slack in sign-off (+11.8 / +8.3 ps), flat
  timing (+12.4 / +8.4 ps, above run P7's +5.1 / +6.7) and budget
  conformance (58 of 58 groups), at the cause of run P8's regression
  (run record P9).
* Every power target of the power work: engine 72.1, front end 26.0, top
  327.6 mW, the top at 12.4% SLVT, leakage lower than run P7 at every level.

What is open:

* Port skew across the levels: 30 registers of `u_spine0` lie 3.2 ps
  outside the window at SS (and at TT and FF). Not attempted yet.
* The top's own layout figures (-11.2 / -0.9 ps), read with its 8 ps
  margin and stricter references; sign-off and flat timing pass.
* Mutants at the top: 24 of 30 over all modules, against 26 (17 of 20 in
  control logic) (verification document, section 3.8).
* The CI dry run took 2,471 s beside a loaded machine, over 30 minutes.
* Figures that rest on the fakeram views are estimates, and the reset's
  assertion paths through the synchronizers' clear pins are not timed
  (design review, row C5).

## Release 1.2

Release 1.2 is the commit whose README and run record describe run P9,
which built commit `062af29`; the later commits change only the documents,
`signoff/pending` and `tools/README.rst`. The partitions signed off and
passed the release bars. The top is **SIGNOFF OPEN** (the listed mutant
bar), and port skew and the CI time stay open, so the design is not
signed off as a whole. Its hand-off views come from run P9's layouts.
`make views` writes them into `build/views/`, and the integration notes
(`doc/integration.rst`) give outline, pins, neighbours, power, clocks,
budgets, resets and scan.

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
