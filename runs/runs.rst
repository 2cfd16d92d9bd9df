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

   ====  ==========  ============  ===========  =========  ==========  ====  ========  =====  ============  ===================
   Run   Commit      Level         Stage        WNS (ps)   TNS (ns)    Hold  Overflow  DRC    Util (%)      Cell area (um2)
   ====  ==========  ============  ===========  =========  ==========  ====  ========  =====  ============  ===================
   P1    7b1a107     psa_engine    placement    -19.5      -48.4       --    --        --     62.1          6,209
   P1    7b1a107     psa_frontend  placement    -86.4      -24.4       --    --        --     59.4          4,677
   P1    7b1a107     psa_locator   placement    -238.3     -5.0        --    --        --     81.5          --
   P2    fc33ef3     psa_engine    placement    +13.8      0           --    --        --     62            32,745 with macros
   P2    fc33ef3     psa_frontend  placement    +15.0      0           --    --        --     60            16,102 with macros
   P2    fc33ef3     psa_locator   placement    -56.3      -0.089      --    --        --     84            --
   P3    968e6d4     psa_engine    placement    +17.6      0           --    --        --     62            32,739 with macros
   P3    968e6d4     psa_frontend  placement    +28.0      0           --    --        --     60            --
   P3    968e6d4     psa_locator   placement    -48.5      -0.089      --    --        --     84            --
   ====  ==========  ============  ===========  =========  ==========  ====  ========  =====  ============  ===================

WNS is for the ``clk`` path group. The records of runs P1, P2 and P3 give
the other groups and the worst paths. Run P3 was reverted, because its
scan stitching broke a front-end chain.
