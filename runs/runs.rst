.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

=====================
Layout runs
=====================

1 Table
=======

Each row is one run of the flow at full size. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 21 ps setup uncertainty, with ideal
clocks up to the clock tree. Overflow and DRC columns are empty until a run
reaches global and detailed routing.

.. table:: Runs

   ====  ==========  ============  ===========  =========  ==========  =====  ========  =====  ============  ===================
   Run   Commit      Level         Stage        WNS (ps)   TNS (ns)    Hold   Overflow  DRC    Util (%)      Cell area (um2)
   ====  ==========  ============  ===========  =========  ==========  =====  ========  =====  ============  ===================
   P1    7b1a107     psa_engine    placement    -19.5      -48.4       --     --        --     62.1          6,209
   P1    7b1a107     psa_frontend  placement    -86.4      -24.4       --     --        --     59.4          4,677
   P1    7b1a107     psa_locator   placement    -238.3     -5.0        --     --        --     81.5          --
   P2    fc33ef3     psa_engine    placement    +13.8      0           --     --        --     62            32,745 with macros
   P2    fc33ef3     psa_frontend  placement    +15.0      0           --     --        --     60            16,102 with macros
   P2    fc33ef3     psa_locator   placement    -56.3      -0.089      --     --        --     84            --
   P3    968e6d4     psa_engine    placement    +17.6      0           --     --        --     62            32,739 with macros
   P3    968e6d4     psa_frontend  placement    +28.0      0           --     --        --     60            --
   P3    968e6d4     psa_locator   placement    -48.5      -0.089      --     --        --     84            --
   P4    77a6fca     psa_engine    routed       +20.6      0           +11.6  0         0      63            33,151 with macros
   P4    77a6fca     psa_frontend  routed       +13.9      0           +10.3  0         0      61            16,198 with macros
   P4    77a6fca     psa_locator   routed       +5.1       0           +10.3  0         0      84            --
   P5    d093fcc     psa_engine    sign-off     +9.4       0           +10.0  0         0      62.9          7,370
   P5    d093fcc     psa_frontend  sign-off     +18.3      0           +10.2  0         0      60.5          4,820
   P5    d093fcc     psa_locator   sign-off     +3.1       0           +9.3   0         0      83.9          3,526
   P6    0d33c10     psa_engine    sign-off     +18.5      0           +10.2  0         0      62.8          7,281
   P6    0d33c10     psa_frontend  sign-off     +27.1      0           +10.6  0         0      64.3          4,843
   P6    0d33c10     psa_locator   sign-off     +5.1       0           +9.7   0         0      83.3          3,547
   P7    04b7a79     psa_engine    sign-off     +18.5      0           +10.2  0         0      62.8          7,281
   P7    04b7a79     psa_frontend  sign-off     +27.1      0           +10.6  0         0      64.3          4,843
   P7    04b7a79     psa_locator   sign-off     +17.2      0           +7.3   0         0      83.3          3,465
   P8    e566cd4     psa_engine    sign-off     +13.5      0           +10.0  0         0      63.1          7,516
   P8    e566cd4     psa_frontend  sign-off     +14.4      0           +9.7   0         0      64.7          4,918
   P8    e566cd4     psa_locator   sign-off     -8.0       -0.013      +9.0   0         0      83.4          3,435
   P9    062af29     psa_engine    sign-off     +13.5      0           +10.0  0         0      63.1          7,516
   P9    062af29     psa_frontend  sign-off     +14.4      0           +9.7   0         0      64.7          4,918
   P9    062af29     psa_locator   sign-off     +11.8      0           +8.3   0         0      83.4          3,462
   P10   4531f9c     psa_engine    sign-off     +15.0      0           +10.2  0         0      63.2          7,536
   P10   4531f9c     psa_frontend  sign-off     +11.0      0           +10.3  0         0      64.9          4,962
   P10   4531f9c     psa_locator   sign-off     +3.3       0           +7.1   0         --     --            --
   P11   248a850     psa_engine    sign-off     +15.0      0           +10.2  0         0      63.2          7,536
   P11   248a850     psa_frontend  sign-off     +11.0      0           +10.3  0         0      64.9          4,962
   P11   248a850     psa_locator   sign-off     +7.6       0           +7.2   0         --     --            --
   P12   b40be13     psa_engine    sign-off     +15.0      0           +10.2  0         0      63.2          7,536
   P12   b40be13     psa_frontend  sign-off     +11.0      0           +10.3  0         0      64.9          4,962
   P12   b40be13     psa_locator   sign-off     +7.6       0           +7.2   0         --     --            --
   ====  ==========  ============  ===========  =========  ==========  =====  ========  =====  ============  ===================

WNS is for the ``clk`` path group up to run P3. From run P4 on, slack is
the worst over every group, setup at SS and hold at FF. Run P4 gives the
router's own figures, run P5 sign-off's, on its own extraction. Overflow
counts gcell edges short of real tracks at global route; the edges over
the adjusted capacity are in the run records. Cell area from run P5 on is
sign-off's, without macros, fillers and taps. The records of runs P1 to P5
give the other groups and the worst paths. Run P6 is the whole sign-off
of every level from a clean checkout, after the root reset, the revised
budgets and the front end's new outline (``runs/p6_closure.rst``). Run P7
made the top hold its side of every partition budget, with the partitions'
layouts unchanged (``runs/p7_budgets.rst``). Run P8 added the SRAM and
register clock gates and threshold-voltage recovery at every level, and
left the top 8.0 ps short at SS on three port paths (``runs/p8_power.rst``).
Run P9 closed the top's slack, flat timing and budgets at the cause of
that regression, with the partitions unchanged (``runs/p9_closure.rst``).
Run P10 added spare cells at every level (``runs/p10_spares.rst``).
Run P11 routed the top's clock tree as it was balanced and found the cause
of the top's scan shift time-out, with the partitions unchanged
(``runs/p11_clock_scan.rst``).
Run P12 rebuilt every level on a new machine, equal to run P11 byte for
byte, and ran the top's scan shift to its end
(``runs/p12_rebuild_scan.rst``).
Run P3 was reverted, because
the floorplan check reported a broken front-end chain, which run P4 traced
to a fault of the check itself.
