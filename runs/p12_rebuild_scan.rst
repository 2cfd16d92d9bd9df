.. ===========================================================================
.. p12_rebuild_scan.rst : rebuild on a new machine, the top's scan shift
.. ===========================================================================

=====================================================================
Run P12: rebuild on a new machine and the top's scan shift
=====================================================================

1 What was run
==============

The workstation was replaced after release 1.4 (run P11), with the same
tool versions. Run P12 rebuilt every result from a clean checkout there
and ran the top's scan shift in the four-state simulator again, with no
time limit short of its need. The RTL, bench, case data, constraints and
flow are unchanged.

- ``make -j 2 signoff THREADS=6`` on a clean clone of commit b40be13
  (release 1.4's documents; its built files are those of commit 248a850),
  11:24 to 13:23 UTC, exit status 0, without ``--record``. The clone had no
  lock beside it, so sign-off's lock check reads not applicable; the lock
  was compared in the working copy (``signoff lock``: LOCK PASS).
- ``make scan-shift-top SCAN_TIMEOUT=2400`` on that build, alone on the
  machine (section 3).
- With the new ``tools/scan.mk``: ``make scan-shift`` (every level in the
  four-state simulator, limit 2,400 s) and ``make scan-shift-quick`` (the
  top in the Verilator stand-in, as CI runs it) side by side on the same
  build, and ``make scan-shift-quick`` on the damaged engine of
  ``make scan-shift-bad``.
- ``make -j 2 layout THREADS=6`` on the same clone at commit 1ee8d14, after
  the last repair's hold option moved from the flow into the stage hook
  (section 4).
- ``.ci/run`` on a clean clone of commit 1ee8d14 with an empty HOME on the
  quiet machine (section 5). A first start of it was stopped after a
  minute, and its processes, which went on writing into the clone by
  absolute path, were killed before the measured start in a new folder.

2 Rebuild
=========

Every level's GDS has the md5 of run P11, and every figure that the
whole run gives equals run P11's, as the following table shows.

.. table:: Run P12 against run P11

   ==================================  =============================  =============================
   Figure                              Run P11                        Run P12
   ==================================  =============================  =============================
   Engine sign-off                     PASS (29)                      PASS (29)
   Front-end sign-off                  PASS (29)                      PASS (29)
   Engine setup / hold                 +15.0 / +10.2 ps               +15.0 / +10.2 ps
   Front-end setup / hold              +11.0 / +10.3 ps               +11.0 / +10.3 ps
   Top sign-off                        OPEN (29 passed, mutants)      OPEN (29 passed, mutants)
   Top setup / hold                    +7.6 / +7.2 ps                 +7.6 / +7.2 ps
   Power, engine / front end / top     71.8 / 26.2 / 327.5 mW         71.8 / 26.2 / 327.5 mW
   Mutants, top                        24 of 30, 17 of 20             24 of 30, 17 of 20
   Top's own layout figures            -14.7 / +8.3 ps                -14.7 / +8.3 ps
   Flat timing, SS setup / FF hold     +10.6 / +7.6 ps                +10.6 / +7.6 ps
   Port skew, top worst SS / TT / FF   +16.4 / +12.6 / -18.3 ps       +16.4 / +12.6 / -18.3 ps
   Summed IR drop                      0.98%                          0.98%
   GDS md5, top                        06c060e04f04250787214f2cd8...  06c060e04f04250787214f2cd8...
   ==================================  =============================  =============================

The partitions' GDS files kept release 1.3's md5 (ffb61f06... for the
engine, 4ad9185d... for the front end). Budget conformance, spare check,
GDS comparison, latency (10 cycles), fill toggle, four-state reset and
bench (0 of 12 runs failed) and the hand-off views passed as in run P11.
``runs/p12_signoff_excerpt.txt`` holds the summary lines. The layout
picture of run P11 (``runs/images/p11_psa_locator_routed.png``) stands for
this run, since the GDS is the same.

3 The top's scan shift
======================

In the whole run the top's four-state shift stopped at its 300 s limit
after 10,000 of its 13,896 cycles, the row ``scan-shift:psa_locator`` held
it open, and the stand-in passed (206 s). Run P11's record had found the
cause, a thirtyfold slow-down once any register has a constant clock, but
had not run the shift to its end. Given 2,400 s alone on the machine, the
run ended and passed every chain:

::

   psa_locator   20     reg_clk      33  inverted  PASS
   scan shift psa_locator: PASS (21 chains, 13896 cycles)
   psa_locator: simulated in 1092 s
   scan-shift psa_locator: PASS

The row was therefore not a fault of the simulator but of the check's
time limit. The limit is now 2,400 s (``SCAN_TIMEOUT``), and the row
leaves ``signoff/pending``. With it, ``make scan-shift`` passed every
level on run P12's build, the top in 960 s beside the quick run:

::

   scan-shift psa_engine: PASS
   scan-shift psa_frontend: PASS
   scan shift psa_locator: PASS (21 chains, 13896 cycles)
   psa_locator: simulated in 960 s
   scan-shift psa_locator: PASS
   scan-shift: PASS

The four-state run of the top would end about 18 minutes after CI's
layout, past CI's 30 minutes, so CI shifts the top in the stand-in only
(``make scan-shift-quick``, 214 s here, the partitions in the four-state
simulator). ``make signoff`` keeps the four-state run of every level. The
quick run was seen to fail on the damaged engine of ``scan-shift-bad``
(chain 0 cut, one scan enable of chain 1 tied low, chains 2 and 3
crossed), in the engine's own run and in all four engines at the top:

::

   scan-shift psa_engine: FAIL
   scan shift psa_locator: FAIL (16 of 21 chains, 13896 cycles)
   scan-shift psa_locator in the stand-in: FAIL
   scan-shift-quick: FAIL

4 The last repair's hold option
===============================

The top's last repair pads hold only at ends that miss its margin (run
record P9, section 3.5). The flow held that option of the layout tool's
own; it now sets ``eco_hold_missed_only`` and takes the option from the
stage hook, so that the flow holds only OpenROAD's commands. The final
stage ran again at every level and wrote the same repaired databases:
the stages after it were not redone, and every level's ``final.gds`` and
``final.v`` kept their md5.

5 CI
====

``.ci/run`` took 810 s (13 min 30 s) and passed all 20 steps. The new
machine runs about twice as fast as the old one, which is the main cause
against run P11's 1,769 s; the following table gives the longer steps.

.. table:: CI steps, seconds

   =====================  ===============  ===============
   Step                   a866b38 (P11)    1ee8d14 (P12)
   =====================  ===============  ===============
   Layout                 851              344
   Early sign-off         233              133
   Scan shift             832, in the      252, in the
                          background       background
   Bench (background)     355              140
   Mutants (background)   1,197            777
   Whole run              1,769            810
   =====================  ===============  ===============

The scan shift now shifts the top in the stand-in only (``make
scan-shift-quick``); before, it ran the listed four-state run of the top
until its limit and the stand-in after it.

6 What stays open
=================

* The top's mutant bar, 24 of 30 (26 needed), and its setup slack of
  +7.6 ps below release 1.2's +11.8 ps, as in run P11.
* The top's own layout figures (-14.7 / +8.3 ps) with the layout's 8 ps
  port margin; sign-off passes.
* CI's scan shift of the top is two-state: the stand-in does not see an
  unknown bit that a chain leaves behind. Only ``make signoff`` runs the
  four-state shift of the top.
