Tile run 06: slew aim of the clock tree
=======================================

With the tree built for 30 ps at the register clock pins, global route showed the clock slew at its
limit inside a gated branch:

::

    clkbuf_2_3__f__04590_/A                50.00   50.49   -0.49 (VIOLATED)

The tree is built on placement estimates, and the trunk, once routed on M5 and M6 with its via stacks,
comes out slower than estimated. The aim was lowered to 25 ps (``CLOCK_SLEW_AIM``), which also drives the
sizing of the macro clock buffers. The tree became faster and the routed figures all improved.

=============================== =========== ===========
Detailed route                  Aim 30 ps   Aim 25 ps
=============================== =========== ===========
clock slew violations at GRT    1           0
slew slack after routing (ps)   4.6         7.9
clock latency, slow (ps)        265 to 300  240 to 271
skew, slow (ps)                 35.3        31.5
setup WNS, slow (ps)            2.3         16.2
hold WNS, fast (ps)             8.2         9.2
cells and taps (um2)            3,433       3,439
=============================== =========== ===========
