# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P10](runs/images/p10_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Every level carries spare cells for metal-only changes (specification,
section 10.1): 51 groups of eleven cells in the engine, 38 in the front
end and 25 at the top, fixed before the timing-driven placement and kept
through every later stage. Run P10, one `make signoff` from a clean
checkout of commit `4531f9c`, gave **SIGNOFF PASS** at the engine and at
the front end, and both passed the release bars (`--release`). The top
gave **SIGNOFF OPEN**: 29 checks pass, `slack` among them (+3.3 ps setup,
+7.1 ps hold), and only the listed mutant bar is open. The top, and with it
the design as a whole, is therefore **not signed off**. The figures below
come from run P10 (record in `runs/p10_spares.rst`) unless a row names
another source; run P9 is release 1.2. Each open item stands in
`signoff/pending` with its figure.

| Target (specification or release work) | Limit | Run P9 | Run P10 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +13.5, front end +14.4, top +11.8 ps | engine +15.0, front end +11.0, top +3.3 ps | sign-off |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.0, front end +9.7, top +8.3 ps | engine +10.2, front end +10.3, top +7.1 ps | sign-off |
| Power at the typical corner, workload (estimate) | engine <= 92, front end <= 37, top <= 422 mW | 72.1, 26.0, 327.6 mW | 71.8, 26.2, 327.5 mW (spares in) | sign-off |
| SLVT share | <= 32% at each level, <= 20% at the top | 4.9%, 3.5%, 12.4% | 4.5%, 2.3%, 13.7% | `make slvt-share` |
| Spare cells | 1% to 2% of synthesized cells, every named register within 40 um of each type | none | 1.30%, 1.54%, 1.99%; worst 23.4, 22.6, 37.7 um | `make spare-check` |
| Metal-only layers kept | no layer below V1 differs | no check | every level passes with one M3 wire changed, each partition equals its copy in the top, a moved cell fails | `make gds-xor-release` |
| Router markers, DRC and LVS | none | 0, pass at every level | 0 at every level; pass at every level | sign-off |
| Static IR drop (estimate, SRAMs at the specification's floor) | 1.0% in a partition, 1.5% in the top | 0.34%, 0.29%, 0.74% | 0.27%, 0.21%, 0.74% | sign-off |
| Static IR drop of the levels together | 2.5% per rail | 1.08% | 0.98% (the top with an engine, VSS) | `make ir-sum` |
| Port registers across the levels | within 5% of the period of the mean | 30 top registers up to 38.9 ps (window 35.7 ps) | pass at SS, TT and FF (top worst +17.3, -11.4, -16.4 ps) | `make port-skew` |
| Partition budgets, held by the top | every pin within its budget | 58 of 58 groups | 58 of 58 groups | `make budget-conformance` |
| Flat timing, SS and FF, both modes | no worse than run P9 | +12.4 ps setup, +8.4 ps hold | **+3.1 ps setup, +8.1 ps hold** (pass, below run P9) | `make flat-timing` |
| Engine utilization | 62% | 63.1% | 63.2% (52,803 um2) | sign-off |
| Front-end utilization | 64% | 64.7% | 64.9% (25,163 um2) | sign-off |
| Die aspect of the top | 4:1 | 4.000 | 4.000 (1073.5 x 268.4 um) | sign-off |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | 255 | bench `+test=workload` |
| Mutants caught, all modules | 26 of 30 | engine 28, front end 29, top 24 | engine 28, front end 29, top 24 | sign-off |
| Mutants caught, control logic | 14 of 20 | 17, 20, 17 | 17, 20, 17 | sign-off |
| Own checks of release 1.2 (latency 10, fill toggle, scan shift, four-state, views) | pass | pass | latency 10, fill toggle 100%, four-state (0 of 12 bench runs failed), views pass; scan shift passes in both partitions, **the top's simulation does not end within 300 s** (listed) | `make signoff` |
| CI (`.ci/run`) | 30 minutes | 2,514 s (landing of commit bfdd43f, quiet machine) | shortened, not yet measured (see below) | CI |

Synthesized cells: engine 43,037, front end 27,106, top 13,822. `LANES`
is 32, the value nearest the plan's 55,000 engine cells among those that
leave margin on the array's demand (first synthesis, commit c20b640).

What is closed:

* Whole sign-off of the engine and of the front end, with the release
  bars, with their spares in (run P10).
* Spare cells at every level as the specification plans them, the spare
  check (`make spare-check`, bad input `make spare-check-bad`) and the GDS
  comparison by layer (`make gds-xor`, bad input `make gds-xor-bad`), and
  each level's GDS base in `runs/p10_gds_base/`.
* The top's setup and hold slack in sign-off (+3.3 / +7.1 ps), every
  power target with the spares' leakage in, budget conformance (58 of
  58), and port skew across the levels, which run P10's layout brings
  inside the window at every corner with the flow's tree rule unchanged
  (top worst +17.3 ps at SS).

What is open:

* The top's setup slack fell from +11.8 to +3.3 ps, and flat timing from
  +12.4 to +3.1 ps, on one path from `u_spine3` to the request arbiter,
  whose launch clock is 59 ps later than its capture clock. The cause is
  the imbalance of the top's tree that also set run P9's port skew
  (run record P10, section 3). Three attempts at the tree on run P9's
  layout brought the skew inside its window but cost more slack, so none
  is in the flow. Both figures pass, but stay below release 1.2's.
* The top's own layout figures (-11.9 / +5.0 ps) with the layout's 8 ps
  margin; sign-off passes.
* Mutants at the top: 24 of 30 over all modules, against 26 (17 of 20 in
  control logic) (verification document, section 3.8).
* The shortened CI has not been measured on a quiet machine.
* The top's scan shift simulation does not end within its 300 s limit
  (run P9: 10 s); the chains trace, both partitions shift, and the
  cause is not found (run record P10, section 7).
* Figures that rest on the fakeram views are estimates, and the reset's
  assertion paths through the synchronizers' clear pins are not timed
  (design review, row C5).

## Release 1.3

Release 1.3 is the commit whose README and run record describe run P10,
which built commit `4531f9c`; the later commits change only the documents,
comments, `signoff/pending`, `tools/README.rst` and the scan shift check's
reading of `signoff/pending`. It adds spare groups to
every level and changes no function. The partitions signed off and passed
the release bars. The top is **SIGNOFF OPEN** on its listed mutant bar,
and the CI time and the top's scan shift stay open, so the design is not signed off
as a whole. `make views` writes the hand-off views of every level, spares
included, into `build/views/`. The integration notes
(`doc/integration.rst`, section 10) give where the spares are, their
types, and how a metal-only change is made and checked.

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv`, `make equiv-final`, `make test-mutants` and the own checks
(`make scan-shift fourstate bench-fourstate latency slvt-share
layout-results views fill-toggle spare-check`) run the other steps that CI runs (`.ci/run`), and `make gds-xor-release spare-maps gds-base` the release's GDS comparison, spare pictures and GDS record.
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
