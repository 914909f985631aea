Top run 09: the routed top after the RTL and constraint fixes
=============================================================

Run top_08 had routed the top with setup at -268.8 ps at the slow corner. Forty-two of its 45 failing endpoints were
scan paths: the flow leaves ``scan_en`` free, so that shift paths get hold repair, and timed ``scan_en`` and the tile
chains' scan ports at the functional clock, against 578 ps of setup that the tile's view asks on ``scan_en``. Sign-off
holds ``scan_en`` at 0 in the functional mode and shifts at 10 ns, so it never times those paths at 1 GHz. The one
functional miss ran from ``u_tile0/line_valid`` through the column-0 merge node into chain node 1's arbitration and back to
``u_tile1/line_ready`` (-84.8 ps):

::

    Startpoint: u_tile0 (line_valid)  Endpoint: u_tile1 (line_ready)  -84.8 slack (VIOLATED)

Three changes followed. Column 0 got a chain node of its own, so the stream of column 1 comes from a register. The tile
chains' scan inputs pass through an AND with ``scan_en`` at the top, as their outputs already did, so both are constant in
the functional mode. The top's constraints give the flow, and only the flow, setup exceptions on ``scan_en`` and on the
tile chains' scan ports; their hold stays timed.

======================================== ============ ============
Figure                                   top_08       top_09
======================================== ============ ============
setup WNS at SS with ageing (ps)         -268.8       +24.9
setup TNS (ps)                           -4,522       0
hold WNS at FF (ps)                      +10.4        +9.7
core skew through both levels, SS (ps)   70.8         65.9
fabric skew, SS (ps)                     27.3         11.1
global-route overflow                    0            0
router violations                        0            0
slew misses                              3            3 (worst -2.3 ps)
======================================== ============ ============

The trunk report passes: 5,448 um of trunk on M6 and 3,755 um on M7, nothing below M6. The rebuild from synthesis to
GDS took about five minutes on eight threads. The three slew misses are left for the sign-off run to judge.

.. image:: pictures/bfp_top.png
