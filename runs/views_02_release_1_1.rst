Views run 02: the hand-off views of release 1.1 tried again
===========================================================

``make views`` on the layouts of run records tile_18 and top_13 wrote the same hand-off set as run record views_01,
and ``scripts/try_views.tcl`` read the top's ``bfp_top.lef`` and one ``bfp_top_CORNER.lib`` at a time into an empty
design, with the chip's clocks propagated at the pins.

Pins: all 2,865 signal ports of the routed top match the abstract by name, edge and layer: west M4 959 and M6 723
(row streams, feedthrough input, resets), east M4 609 and M6 495 (line output, feedthrough output), north M7 2 (the
clocks), south M5 44 and M7 33 (scan). The die is 552.204 x 450.900 um.

=========  =======================  ==========================  ============  ===========
Corner     core_clk mean arrival    fabric_clk mean arrival     Setup WNS     Hold WNS
=========  =======================  ==========================  ============  ===========
slow       604.1 ps                 415.0 ps                    +157.6 ps     +68.4 ps
typical    441.0 ps                 303.9 ps                    +270.7 ps     +40.0 ps
fast       348.2 ps                 240.4 ps                    +326.4 ps     +20.9 ps
=========  =======================  ==========================  ============  ===========

The ports' hold slack at the fast corner fell from +32.2 ps (release 1.0) to +20.9 ps, since the port registers carry
fewer hold buffers; every port still meets its budget at all three corners.
