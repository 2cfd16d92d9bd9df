.. ===========================================================================
.. p3_scan_heads.rst : failed attempt at scan chain heads
.. ===========================================================================

==================================================
Run P3: chains headed by their nearest flop
==================================================

1 Cause and change
==================

Run P2 left the top with two misses, both from ``scan_in`` into
``u_engine0`` in functional mode, where the specification's limits time the
scan inputs like data ports at 285 ps. The engine's slow view asked for
130 to 156 ps from its ``scan_in`` pins to the first flop of each chain,
because the stitching began each chain at the end of its stripe. Commit
968e6d4 moved the flop nearest each scan input to the head of its chain.

2 Result
========

The CI script ran on a clean clone of commit 968e6d4. The engine's view
improved, but the top gained less than a first local run had shown, and
the front end's first chain broke.

.. table:: Before and after

   ===========================================  ===========  ===========
   Figure                                       Run P2       Run P3
   ===========================================  ===========  ===========
   Engine view, ``scan_in[3]`` setup             155.8 ps     137.2 ps
   Engine, worst placed slack                    +13.8 ps     +17.6 ps
   Front end, worst placed slack                 +15.0 ps     +28.0 ps
   Top, worst placed slack (``scan_in[3]``)      -56.3 ps     -48.5 ps
   Top, TNS                                      -88.8 ps     -88.6 ps
   Floorplan and scan check                      pass         fail
   ===========================================  ===========  ===========

The check reported these lines on the front end:

.. code-block:: text

   FAIL: chain scan_in[0] does not reach scan_out[0]
   FAIL: 609 flops are on no chain
   check_floorplan psa_frontend: 2 of 6688 checks failed

3 Decision
==========

The change was reverted (commit 4923bba), and the stitching is back to the
order of run P2. The cause of the broken chain was not found in this run.
The top's two scan-input misses stay open: the wire from the test pins to
``u_engine0`` takes about 305 ps over some 420 um, so the engine's
``scan_in`` budget of 500 ps of input delay does not hold at its farthest
position. The budget set of the RTL freeze has to give the engine's scan
inputs the arrival that this wire allows.

4 Later finding
===============

The same head order came back in run P4, and the same front-end chain
stopped the check after 2,797 flops. There the stop was traced in the
routed database: repair had put a ``CKINVDCx20`` as a data inverter behind
the flop's ``QN``, and both the floorplan check and the scan trace followed
only cells named ``BUF``, ``INV`` and ``HB``. The chain itself was whole.
Both checks now follow ``CKINV`` cells too (commit 7b72c88), and the
scan shift simulation shifts every chain of every level with the nearest
flop at each head. The revert above therefore rested on a fault of the
check, not of the stitching.
