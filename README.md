# paroster-psa: PSA interaction locator

The locator finds where a gamma ray interacted in a segmented germanium
crystal of a tracking array, by pulse-shape analysis. A front-end partition
takes crystal events, aligns and normalizes the traces of every hit segment
and its neighbours, and four engine partitions fit each hit segment against
basis signals, first on a coarse 6 mm grid and then on a 5x5x5 block of the
2 mm grid. The design runs at 1.4 GHz in ASAP7, in three levels: the top
`psa_locator`, the front end `psa_frontend` (`u_frontend`) and the engine
`psa_engine` (`u_engine0` to `u_engine3`), with 80 SRAM macros.

![Routed top level with the partitions as abstracts, run P11](runs/images/p11_psa_locator_routed.png)

The specification, the interface document (ports, formats and registers),
the design review table, the port budgets and the verification document
(reference model, test data and test plan) are in `doc/`. Runs and their
records are in `runs/`.

## Status

Run P11, one `make signoff` from a clean checkout of commit `248a850`,
gave **SIGNOFF PASS** at the engine and at the front end, and both passed
the release bars (`--release`). The top gave **SIGNOFF OPEN**: 29
checks pass, `slack` among them (+7.6 ps setup, +7.2 ps hold), and
only the listed mutant bar is open. The top, and with it the design as a
whole, is therefore **not signed off**. The figures below come from run
P11 (record in `runs/p11_clock_scan.rst`) unless a row names another
source; run P10 is release 1.3. Each open item stands in `signoff/pending`
with its figure. Run P12 rebuilt every level from a clean checkout of
commit `b40be13` on a replaced machine: every GDS and every figure equals
run P11's, and the top's scan shift, run to its end, passes (record in
`runs/p12_rebuild_scan.rst`).

| Target (specification or release work) | Limit | Run P10 | Run P11 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps | setup slack >= 0 | engine +15.0, front end +11.0, top +3.3 ps | engine +15.0, front end +11.0, top +7.6 ps | sign-off |
| Hold at FF, 8 ps | hold slack >= 0 | engine +10.2, front end +10.3, top +7.1 ps | engine +10.2, front end +10.3, top +7.2 ps | sign-off |
| Top setup and hold against release 1.2 | +11.8 / +8.3 ps | +3.3 / +7.1 ps | +7.6 / +7.2 ps (setup below, listed) | sign-off |
| Power at the typical corner, workload (estimate) | engine <= 92, front end <= 37, top <= 422 mW | 71.8, 26.2, 327.5 mW | 71.8, 26.2, 327.5 mW | sign-off |
| SLVT share | <= 32% at each level, <= 20% at the top | 4.5%, 2.3%, 13.7% | 4.5%, 2.3%, 13.5% | `make slvt-share` |
| Spare cells | 1% to 2% of synthesized cells, every named register within 40 um of each type | 1.30%, 1.54%, 1.99%; worst 23.4, 22.6, 37.7 um | 1.30%, 1.54%, 1.99%; worst 23.4, 22.6, 37.7 um (unchanged) | `make spare-check` |
| Metal-only layers kept | no layer below V1 differs | every level passes | every level passes with one M3 wire changed, each partition equals its copy in the top | `make gds-xor-release` |
| Router markers, DRC and LVS | none | 0; pass at every level | 0; pass at every level | sign-off |
| Static IR drop (estimate, SRAMs at the specification's floor) | 1.0% in a partition, 1.5% in the top | 0.27%, 0.21%, 0.74% | 0.27%, 0.21%, 0.74% | sign-off |
| Static IR drop of the levels together | 2.5% per rail | 0.98% | 0.98% (the top with an engine, VSS) | `make ir-sum` |
| Port registers across the levels | within 5% of the period of the mean | pass at SS, TT and FF | pass at SS, TT and FF (top worst +16.4, +12.6, -18.3 ps) | `make port-skew` |
| Partition budgets, held by the top | every pin within its budget | 58 of 58 groups | 58 of 58 groups (func), 48 of 48 (shift) | `make budget-conformance` |
| Flat timing, SS and FF, both modes | no worse than run P9 (+12.4 / +8.4 ps) | +3.1 ps setup, +8.1 ps hold | +10.6 ps setup, +7.6 ps hold (pass, setup below run P9) | `make flat-timing` |
| Top clock registers, routed spread at SS | within a few ps of the tree's estimate | 30.2 ps (estimate 8.9 ps) | 19.5 ps (estimate 8.9 ps); trunk nets 0.3% off M4-M7 | run record P11, section 3 |
| Engine utilization | 62% | 63.2% | 63.2% (52,803 um2) | sign-off |
| Front-end utilization | 64% | 64.9% | 64.9% (25,163 um2) | sign-off |
| Die aspect of the top | 4:1 | 4.000 | 4.000 (1073.5 x 268.4 um) | sign-off |
| Core cycles per search (`FIGURE search_cycles`) | <= 700 | 255 | 255 | bench `+test=workload` |
| Mutants caught, all modules | 26 of 30 | engine 28, front end 29, top 24 | engine 28, front end 29, top 24 | sign-off |
| Mutants caught, control logic | 14 of 20 | 17, 20, 17 | 17, 20, 17 | sign-off |
| Scan shift of every level | every chain shifts | partitions pass; the top's simulation does not end | engine 3 s and front end 2 s, pass; the top stopped at the 300 s limit in the four-state simulator, its Verilator stand-in passed in 434 s; run P12: every level passes, the top in 1,092 s with the limit at 2,400 s | `make scan-shift` |
| Own checks of release 1.3 (latency 10, fill toggle, four-state, views) | pass | pass | latency 10, fill toggle 100%, four-state (0 of 12 bench runs failed), views pass | `make signoff` |
| CI (`.ci/run`) | 30 minutes | 2,330 s (commit a6697a6, quiet machine) | **1,769 s** (commit a866b38, quiet machine); run P12: **810 s**, 20 of 20 passed (commit 1ee8d14, the new machine, which runs about twice as fast) | run records P11, section 5, and P12, section 5 |

Synthesized cells: engine 43,037, front end 27,106, top 13,822. `LANES`
is 32, the value nearest the plan's 55,000 engine cells among those that
leave margin on the array's demand (first synthesis, commit c20b640).

What is closed:

* Whole sign-off of the engine and of the front end, with the release
  bars, with their spares in (run P11, unchanged from run P10).
* The top's scan shift: a register with a constant clock, as every spare
  flop has, slows the project's four-state simulator about thirtyfold on
  the whole block (run record P11, section 2), and the shift passes every
  chain once given the time, 1,092 s (run P12). CI shifts the top in a
  Verilator stand-in with cell models from the kit's Liberty
  (`make scan-shift-quick`), which fails on a damaged engine, and
  `make signoff` runs the four-state shift of every level.
* The top's clock tree is routed as it was balanced: its trunk nets keep
  M4-M7 through every routing stage and ECO, and the routed tree is
  evened out on its extracted parasitics. The top's registers now lie
  within 19.5 ps once routed (run P10: 30.2 ps), and the mean register
  arrival, from which the port delays count, moved by 0.2 ps.
* The CI time: 1,769 s on a quiet machine, all 20 steps passed; 810 s on
  the new machine (run P12).
* Each level's GDS base for a later metal-only change:
  `runs/p11_gds_base/` (the partitions' GDS is byte for byte release
  1.3's; the top's is new).

What is open:

* The top's setup slack (+7.6 ps) and flat timing (+10.6 ps)
  are up from release 1.3's +3.3 and +3.1 ps but below release 1.2's
  +11.8 and +12.4 ps, after three attempts at the tree (run record P11,
  section 3.2). What limits them: the 5% derates on the top's 590 ps of
  clock insertion, which its registers need to meet the partitions'
  registers, and a scan input path through hold delay cells.
* The top's own layout figures (-14.7 / +8.3 ps) with the layout's 8 ps
  margin; sign-off passes.
* Mutants at the top: 24 of 30 over all modules (17 of 20 in control logic), against 26 (verification
  document, section 3.8).
* CI shifts the top two-state only, so an unknown bit that a chain leaves
  behind is seen only by `make signoff`.
* Figures that rest on the fakeram views are estimates, and the reset's
  assertion paths through the synchronizers' clear pins are not timed
  (design review, row C5).

## Release 1.4

Release 1.4 is the commit whose README and run record describe run P11,
which built commit `248a850`; the later commits change only the documents,
run records and `signoff/pending`. It fixes the top's clock routing at its cause, finds the
cause of the top's scan shift time-out and adds its stand-in, and
shortens the CI; it changes no function, and the RTL, bench and case data
are unchanged. The partitions signed off and passed the release bars.
The top is **SIGNOFF OPEN** on its listed mutant bar, and its setup slack
stays below release 1.2's, so the design is not signed off as a whole.
The GDS of each level in `runs/p11_gds_base/` is the base on which a later
metal-only change is compared (`make gds-xor`). `make views` writes the
hand-off views of every level into `build/views/`. The integration notes
(`doc/integration.rst`) give the clock trunks (section 6.1), the scan
shift in simulation (section 8) and how a metal-only change is made and
checked (section 10).

## After release 1.4

The commits after release 1.4 change no built file. The Interface
specification and the specification now state the register fields'
meaning and unlisted bits, the outcome of three more meeting requests, the
arbiter's order, `event_ready` while a malformed event is discarded, the
`reg_clk` range (40 MHz to 100 MHz), the register access time and the
normalized level of a settled trace. The scan shift check gives each
simulation 2,400 s, so the top's four-state shift ends and passes, and CI
shifts the top in the Verilator stand-in (run P12). The top's last repair
takes its hold option from the stage hook in `tools/` instead of the flow,
and every level's layout came out the same (run P12, section 4).

## Use

The test command is `make test` (model tests, unit tests and the bench
sign-off of every level). `make synth`, `make layout`, `make early`,
`make equiv`, `make equiv-final`, `make test-mutants` and the own checks
(`make scan-shift fourstate bench-fourstate latency slvt-share
layout-results views fill-toggle spare-check`; `make scan-shift-quick` for the
scan shift with the top in Verilator, as CI runs it) run the other steps that CI runs (`.ci/run`), and `make gds-xor-release spare-maps gds-base` the release's GDS comparison, spare pictures and GDS record.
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
