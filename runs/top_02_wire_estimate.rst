Top run 02: wire estimate and scan port sides
=============================================

With the false paths of top run 01 in place, the placed top still ended at -616 ps with 73,000
cells. A feedthrough bit between its two stages, 500 um apart, carried ten buffers of about 45 ps
each, and the dispatcher's outputs to the eastern tiles six. The estimate of signal wires used the
platform's resistance averaged over all layers, 32 ohm/um. The top's nets are long and are routed on
M4 to M7, whose mean is 16 ohm/um, so placement and repair over-buffered them. The top now takes
that mean for its estimate (``flow/bfp_top/wire_rc.tcl``, computed from the platform's own values).

The same run moved the tile scan ports. They had stood under each tile column on the south edge, so a
north tile's chain crossed the south tile, where no buffer can stand (``scan_out[3]`` at -616 ps).
They now stand in the channels, two columns to a channel, and the top's own chains and ``scan_en`` in
the middle channel.

===========================  ==============  ==============
Placement                    all-layer RC    M4 to M7 RC
===========================  ==============  ==============
WNS at SS (ps)               -615.7          -208.2
TNS at SS (ps)               -128,945        -13,628
placed cells                 72,912          65,259
===========================  ==============  ==============

Global routing confirmed the estimate. At the next placement (top run 03b) the worst slack on the
global routes was -171.0 ps against -171.1 ps placed, on the same paths.
