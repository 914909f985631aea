Tile run 07: buffer at the line_ready port
==========================================

Sign-off's electrical check on the first routed tile (run 06 settings) failed on one port:

::

    FAIL  electrical   12 of 13 items passed, 246 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: line_ready
    PASS  slack        36 of 36 items passed, 246 s

Placement buffers every port, but setup repair during placement had taken the buffer of ``line_ready``
out, since the port starts the tile's worst setup paths (600 ps of the cycle are spent outside the
tile). From then on the port drove an ``OR2x6`` directly.

The clock tree step now looks at every input port that is not a clock. Where the port does not drive a
single buffer, a copy of the design's own input port buffer is inserted after the port and marked
dont-touch, so that later repairs keep it. Only ``line_ready`` needed one. The strong buffer also took
load off the port's path.

============================ ============ ============
Detailed route               Before       After
============================ ============ ============
ports without a buffer       1            0
setup WNS, slow (ps)         16.2         25.2
hold WNS, fast (ps)          9.2          3.0
============================ ============ ============

Hold at the fast corner fell to 3.0 ps on the paths from ``line_ready`` to the read enables of the line
buffers, the same paths as in run 05. A hold margin of 15 ps in the repair did not help (2.4 ps hold and
14.2 ps setup after routing), so the margin stayed at 10 ps.
