.. ===========================================================================
.. p4_first_routing.rst : first pass from placement to GDS
.. ===========================================================================

======================================================
Run P4: clock trees, routing and GDS at every level
======================================================

1 What was run
==============

The new stages after placement (clock tree, global route, detailed route,
last-violation repair, GDS merge and partition views) were run on all three
levels several times during the day, each time from the stage whose inputs
had changed. The figures below are those of the last pass, made with the
layout scripts of commit 77a6fca and the constraints and RTL of 15a090a.
Timing is the router's own, on estimated wires up to detailed routing and
on extracted wires after it, at the slow corner for setup and the fast
corner for hold, with 5% OCV and the sign-off uncertainties (21 ps setup,
8 ps hold).

.. table:: Worst slack by stage, last pass (setup / hold, ps)

   ============  ==========  =============  ==============  ==============  ==============
   Level         Placement   Clock tree     Global route    Detailed route  Final
   ============  ==========  =============  ==============  ==============  ==============
   psa_engine    +21.5 / --  +19.2 / +10.0  +18.3 / +10.5   -2.4 / +10.9    +20.6 / +11.6
   psa_frontend  +28.8 / --  +17.3 / +10.1  +14.7 / +10.3   +13.9 / +10.3   +13.9 / +10.3
   psa_locator   +20.3 / --  -16.7 / +10.0  -64.2 / +10.0   -27.8 / +2.7    +5.1 / +10.3
   ============  ==========  =============  ==============  ==============  ==============

Every level ended with no violation of the router's checker. The global
route figure is after repair on the routes. The final stage repairs only a
level that misses on extracted wires, so it changed the engine (-2.4 ps)
and the top (-27.8 ps) and left the front end alone.

.. table:: Size, clock tree and routing, last pass

   ============  ========  ============  =============  ===============  ==========
   Level         Synth     Area (um2),   Clock latency  Global route     Router
                 cells     utilization   (skew)         over capacity    markers
   ============  ========  ============  =============  ===============  ==========
   psa_engine    42,046    33,151, 63%   274 to 286 ps  40 edges, 0      0
                                         (12.5 ps)      short of tracks
   psa_frontend  26,984    16,198, 61%   251 to 257 ps  2 edges, 0       0
                                         (5.9 ps)       short of tracks
   psa_locator   13,798    --, 84% with  244 to 547 ps  242 edges, 0     0
                           partitions    (see below)    short of tracks
   ============  ========  ============  =============  ===============  ==========

At the top the tree reaches the partitions' clock pins at about 244 ps and
its own registers at about 547 ps, because each partition's view states an
insertion delay of about 280 ps inside it. The register clock's tree is
0.4 ps wide.

2 Spine capacity at global route (review R2)
============================================

The global route of the top reads the following demand and overflow. The
overflow counts gcell edges over the capacity that the layer adjustments
leave (50% held back on M2, 20% on M4 and 15% on M6). No edge was short of
real tracks, and the detailed route closed with no marker.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              926130        192160           20.75%             2 /  0 / 107
   M4             1292462        311870           24.13%             1 /  0 / 106
   M6              893368        232368           26.01%             1 /  0 / 69
   [INFO GRT-9011] Tightest area (469.7, 0.0) (472.0, 2.3) um: 98% of what
   detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies in the spine under the front end, where the event
stream enters, not between ``u_engine2`` and ``u_engine3`` as the review
feared. The merged result bus keeps that cut well inside its tracks.

3 Faults found and fixed
========================

The first passes failed in these ways, each fixed before the next:

* **Scan inputs at the top.** The heads of the engine chains met their
  functional-mode setup only with hold buffers that the same path could
  not afford: with a minimum input delay of 0 and the head's clock 34 to
  74 ps away from the mean, hold asked for about 50 ps and setup left none.
  Each engine chain now passes a plain stage beside the top's scan pins on
  its way in and out (``psa_scan_stage``), and the engine's functional scan
  budget is 400 ps.
* **SRAM clocks.** Hung on the nearest register's leaf net, the SRAMs put
  their pin load on it and arrived 160 ps after the registers (468 against
  300 ps). They now get a buffer of their own at leaf depth, fed from the
  net above a leaf of the ungated tree. One SRAM had first joined a leaf
  behind a bank's clock gate, which sign-off's equivalence check found.
* **Router markers at the top.** The first top route left 16,350 markers,
  most of them shorts and end-of-line rules on M5 and M6 at the partitions'
  pin edges. The abstracts' obstructions reached 23 nm past the outline,
  over the ends of the pins where the top's wires meet them. They are now
  clipped to the outline, and the top routes with no marker.
* **Clock pins.** Each partition's ``clk`` pin stood between M5 tracks,
  which left one wrong-way marker at every level. The pins now sit on a
  track.
* **Fillers.** Filling stopped at the first SLVT gap (DPL-0050). Fillers of
  each threshold voltage are now used.
* **Netlist names.** The scan-enable and SRAM clock buffers had the names
  of their nets, which the sign-off netlist reader refused. They now have
  names of their own.

The first whole sign-off runs then found the faults that the record of run
P5 gives, and the fixes in commits 395f193 to 15a090a followed.

4 Layout pictures
=================

.. image:: images/p4_psa_locator_routed.png
   :width: 100%

.. image:: images/p4_psa_engine_routed.png
   :width: 45%

.. image:: images/p4_psa_frontend_routed.png
   :width: 30%

The top is drawn with the partitions as their abstracts.

5 Not run
=========

The figures above are the router's. Sign-off's own extraction, corners and
checks are in the record of run P5.
