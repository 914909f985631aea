Top run 04: congestion at the dispatcher and the height of the spine
=====================================================================

After top run 03 the global route still overflowed by 81 tracks, on 0.57 um gcells around the
dispatcher's lane multiplexers at the west end of the spine, x 60 to 80 um, where 1,269 gates and 872
buffers stood in 25 x 25 um. A lower placement density spread them at a cost in timing (0.35 gave
125 tracks and -315 ps at global route). A tighter routability target of global placement swells the
cells where routes crowd, and served better:

======  ==========  =======  ===========  ==========  ========  =========
Run     netlist     density  routability  spine (um)  overflow  WNS at GR
======  ==========  =======  ===========  ==========  ========  =========
04a     first       0.42     1.0          86.7        81        -357 ps
04b     first       0.42     0.9          86.7        21        -325 ps
04c     first       0.45     0.85         86.7        2         -294 ps
04d     first       0.45     0.8          86.7        0         -404 ps
04e     second      0.45     0.8          86.7        15        -214 ps
04f     second      0.45     0.7          86.7        0         -262 ps
04g     second (C)  0.45     0.7          86.7        1         -1226 ps
04h     second      0.45     0.7          96.1        0         -251 ps
04i     second (C)  0.45     0.7          96.1        0         -1395 ps
======  ==========  =======  ===========  ==========  ========  =========

The first netlist is the top's RTL of the first floorplan with a tile abstract of 119.7 x 161.5 um,
the second the RTL as committed with an abstract of 122.1 x 164.7 um. Runs marked (C) use the
committed constraints, the others the false paths of top run 01.

At a spine of 86.7 um, which the wire count gives at 50% of the M4 and M6 tracks, the overflow came
and went with small changes elsewhere (04d against 04e, 04f against 04g), so the share was lowered to
45%, a spine of 96.1 um. Both constraint sets then routed without overflow, with the tightest place
at 90% and 83% of the capacity. The die grows from 543.7 x 436.1 um to 543.7 x 445.5 um, and its
aspect falls from 1.247 to 1.220.

Timing at global route moved by up to 190 ps between these runs, on paths that no setting here
touches (top run 06), so the settings were chosen on overflow alone.
