.. ===========================================================================
.. verification.rst : reference model, test data and test plan
.. ===========================================================================

======================================
PSA interaction locator: verification
======================================

1 Approach
==========

A bit-exact reference model of the front end and the engine search takes an
event and returns the results that the locator must produce. The
self-checking testbench drives the top level with models of the link
receiver and the basis memory, and compares every result with the model's.
Results leave in completion order, so the testbench matches them by tag and
segment.

The basis memory and the test events come from a small analytic pulse model
of the project's own, defined below. The testbench's basis-memory model and
the reference model compute the same basis samples from these formulas, so
no basis table is stored.

2 Test pulse model
==================

2.1 Grid points
---------------

Coordinates are on the 2 mm grid. The test crystal is the cube 0 to 39 in x,
y and z, for every crystal type ``t`` (0 to 2).

The coarse grid of segment ``s`` (ring ``s / 6``) for type ``t`` has
``N = 27 + ((5t + s) mod 24)`` points. Point ``k`` (0 to N-1) has the
coordinates

* ``x = 3 * (1 + k mod 4) + 12 * (s mod 2)``
* ``y = 3 * (1 + (k / 4) mod 4) + 12 * ((s / 2) mod 2)``
* ``z = 3 * (1 + k / 16) + 4 * (s / 6)``

and is valid unless ``(7k + s + t) mod 17`` equals 5.

The fine block around the centre ``(X, Y, Z)`` has 125 points. Point ``i``
(0 to 124) lies at ``(X + i / 25 - 2, Y + (i / 5) mod 5 - 2, Z + i mod 5 - 2)``
and is valid when all three coordinates lie within 0 to 39. Its coordinates
are sent modulo 64.

2.2 Basis samples
-----------------

The basis of a point ``(x, y, z)`` for type ``t`` and segment ``s`` has six
traces ``i`` (0 the segment, 1 to 4 the neighbours ``n0`` to ``n3``, 5 the
core) of 32 samples ``j``. With ``u = j - 8`` and the rise time
``T = 2 + ((x + y + z + 2t) >> 2)``:

* The segment and the core (``i`` of 0 and 5) have amplitude ``A = 256``
  and settle: 0 for ``u < 0``, ``floor(A * u / T)`` for ``0 <= u < T``, and
  ``A`` for ``u >= T``.
* A neighbour has amplitude
  ``A = ((x(i+1) + y(i+3) + z(2i+1) + s + 5t) mod 61) - 30`` and returns to
  zero: with ``v = u`` for ``0 <= u < T``, ``v = 2T - u`` for
  ``T <= u < 2T`` and ``v = 0`` otherwise, the sample is
  ``sign(A) * floor(|A| * v / T)``.
* An absent neighbour (``n2`` in ring 0, ``n3`` in ring 5) has zero samples.

Samples are 10-bit two's complement. A fill carries them in the order of
section 6.3 of the specification.

3 Test plan
===========

The test plan is kept with the testbench. Every case that a design-review
finding asks for is listed in the review table with the test that covers
it.
