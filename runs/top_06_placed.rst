Top run 06: floorplan, placement and global route as committed
==============================================================

The committed flow (``make top-synth top-place top-groute``) was run from the committed RTL with two
tile views: a placement-stage abstract of the tile at window depth 8 (122.094 x 164.700 um), and the
routed tile's views at window depth 10 (130.680 x 176.310 um). The top's own logic is 17,214 and
17,372 cells after synthesis, with 6,499 registers. The figures rest on those views and on the
typical-only SRAM views inside the tile, so they are estimates.

Floorplan
---------

Every size follows from the tile's LEF and the port counts, so the second tile needed no change.

============================  ===============================  ===============================
Tile                          122.094 x 164.700 um             130.680 x 176.310 um
============================  ===============================  ===============================
Die                           543.726 x 445.500 um, 1.220 : 1  578.232 x 468.720 um, 1.234 : 1
Channels between tiles        11.826 um                        11.880 um
Spine                         96.120 um                        96.120 um
Margins east and west         9.936 um                         9.936 um
Margins north and south       9.990 um                         9.990 um
============================  ===============================  ===============================

The spine is sized for 1,576 crossing wires at 45% of the M4 and M6 tracks. The 1,682 west pins
stand on 102.5 um, at 45% of the M4 and M6 tracks there and 10% of those of the whole edge, and the
1,104 east pins on the same span.

Global route
------------

No gcell edge overflows with either tile. The use of M4 and M6 over the west 30 um, where the tracks
under supply straps count as taken:

=====  ==================  ==================
Layer  first tile          second tile
       pin span / spine    pin span / spine
=====  ==================  ==================
M4     49.8% / 52.7%       48.7% / 51.3%
M6     43.9% / 46.7%       43.5% / 45.8%
=====  ==================  ==================

Use of each layer in the spine band with the first tile, by slice from west to east (x in um):

::

    layer    0-10  10-132 132-144 144-266 266-278 278-400 400-412 412-534 534-544
    M2     37.0%   42.9%   32.8%   31.0%   21.5%   21.3%   15.5%   19.8%   35.2%
    M3     36.8%   37.4%    8.7%   16.9%    5.5%   12.7%    3.0%   17.5%   41.4%
    M4     53.6%   49.3%   41.1%   39.1%   31.8%   31.2%   25.8%   28.7%   43.5%
    M5     14.7%   20.3%    2.2%    9.6%    1.5%    7.2%    1.4%   10.5%   24.9%
    M6     46.3%   43.6%   39.0%   35.2%   28.9%   28.1%   24.5%   25.5%   33.2%
    M7     10.0%   15.8%    0.5%    7.3%    0.6%    5.3%    0.3%    8.8%   20.7%

The clock trunks are not built yet, so the M6 and M7 figures leave them out.

Timing
------

Setup at SS with OCV, uncertainty and the ageing derate, on ideal clocks; hold at FF on ideal clocks.

=======================================  =========  ===========  =========  ===========  ========
Run                                      placed     placed TNS   global     global       hold
                                         WNS (ps)   (ps)         WNS (ps)   TNS (ps)     (ps)
=======================================  =========  ===========  =========  ===========  ========
first tile, committed constraints        -1161.0    -3,507,423   -1146.8    -3,508,077   3.2
first tile, scan_en false paths          -344.8     -68,490      -304.1     -38,791      3.2
depth 8 routed views, scan_en false      -282.2     -12,994      -261.9     -13,484      3.2
second tile, committed constraints       -1234.0    -3,990,716   -1233.3    -4,087,379   3.4
second tile, scan_en false paths         -270.5     -14,103      -268.9     -23,923      3.3
=======================================  =========  ===========  =========  ===========  ========

The rows with the committed constraints are what the repository builds, and their worst paths all
start at ``scan_en`` (top run 01). The others use a copy of the constraints with the false paths of
top run 01; the third row takes the routed views of the tile at window depth 8 with the first tile's
floorplan. Their worst paths on the global routes:

* ``g_stage[3].u_stage.credit_back`` to ``u_dispatch.available_above[6]`` and ``tile_rank[*]``,
  -262 to -269 ps: 76 ps of clock to output, 380 ps of wire from the fourth column to the dispatcher
  at the west end, then 740 ps of counter and ranking logic in the same cycle.
* ``u_tile2/line_valid`` to ``u_tile0/line_ready`` and ``u_tile4/line_ready``, -261 ps: the merge
  forms the ready of column 0 without a register from the state of the chain at column 2, 260 um
  away, and the tile's view leaves it about 660 ps of the cycle.
* ``u_dispatch.event_probes[*]`` to ``u_status.probe_count[31]``, -222 ps (abstract run): the 32-bit
  count adds its increment in one cycle, behind a wire from the dispatcher.
* ``u_feedthrough_west.out_data_n[*]`` to ``u_feedthrough_east.out_data_n[*]``, -85 ps with the first
  tile and -177 ps with the second: 500 to 535 um in one fabric cycle. The buffering that placement
  leaves takes about 2 ps/um, where the wire allows less.
* ``u_tile*/scan_out`` to the tile chains' ``scan_out`` ports, -137 to -166 ps, and the top's own
  ``scan_out[36]``, -2 ps: the functional mode holds the scan ports to 500 ps.

Not run or not checked
----------------------

The clock trees, timing repair after placement, detailed routing, the power grid's drop and the
checks of sign-off were not run. The tap rule was checked on the placed database by a script in the
build folder (worst distance 13.1 um), not by sign-off, and the router's power grid check found every
shape of VDD and VSS connected, the tiles' M6 pins through 1,582 and 1,668 cuts from M7. Overflow is near its edge: one placement
variant with the same settings routed with 2 tracks over, at the mouth of the first channel.
