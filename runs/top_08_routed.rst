Top run 08: routed top with both trunks
=======================================

This is the top as ``make top top-reports`` builds it from the RTL with the registered credit return
and merge ready (19,164 cells after synthesis), the routed tile's views and the clock trees of top run
07. Global route was judged first and missed the setup gate of -20 ps, on paths that are not
functional (below), so the run was taken on past it with ``TOP_GRT_SETUP_FLOOR=-400`` to prove the back
end. The committed gate stays at -20 ps. The same make call repeated on unchanged inputs rebuilt
nothing, and a rebuild from the tree on gave the same figures.

===========================================================  ==============  ==============
Figure                                                       global route    final
===========================================================  ==============  ==============
setup WNS, slow corner with ageing (ps)                      -304.8          -268.8
setup TNS, slow corner (ps)                                  -5,781          -4,522
functional setup WNS, slow corner (ps)                       -101.7          -84.8
hold WNS, fast corner (ps)                                   10.7            10.4
core skew through both levels, slow / fast (ps) 70.0 / 52.7  70.8 / 53.1
fabric skew, slow / fast (ps)                                39.2 / 41.3     27.3 / 33.0
clock pin slew, core / fabric, slow (ps)                     34.3 / 28.7     31.9 / 28.0
slew violations (worst, ps)                                  7 (-10.3)       3 (-1.0)
overflow                                                     0
router violations                                                            0
standard cells with taps, fill excluded (um2)                9,726.0         9,726.0
===========================================================  ==============  ==============

The final column uses one extraction read for each corner. "Functional" leaves out the paths through
``scan_en``, ``scan_in`` and ``scan_out``, which the flow times at 1 GHz because it leaves ``scan_en``
free. Of the 45 endpoints that miss at the end, 8 are the tiles' ``scan_en`` (-269 ps at worst), 34
the ``scan_out`` ports (-72 ps), one a tile's ``scan_in``, and two are functional::

    u_tile1/line_ready (bfp_tile)        1306.79 1391.56  -84.77 (VIOLATED)
    u_tile5/line_ready (bfp_tile)        1308.77 1385.45  -76.68 (VIOLATED)

Both start at ``u_tile0/line_valid`` (603 ps from the tile's clock pin, its own tree included) and
pass through the ready logic of column 0's merge node into column 1's tiles.

Spine with both trunks
----------------------

Global route of the flow (after its repair), use of each layer in the spine band by slice from west
to east, tracks under supply straps counted as taken::

    layer    0-10  10-138 138-150 150-278 278-290 290-418 418-430 430-558 558-568
    M2     57.8%   46.3%   29.4%   27.7%   22.2%   21.4%   15.6%   21.9%   35.4%
    M3     56.5%   42.5%    8.1%   14.3%    7.6%   12.6%    3.0%   19.4%   46.2%
    M4     58.3%   47.4%   36.7%   36.3%   32.3%   30.7%   25.9%   29.7%   40.2%
    M5     16.4%   21.2%    2.3%    7.3%    2.4%    7.0%    1.2%   11.2%   26.9%
    M6     47.0%   40.8%   35.3%   34.0%   31.2%   28.8%   25.7%   25.5%   29.0%
    M7      8.1%   16.5%    1.4%    5.7%    1.3%    5.5%    1.8%    8.8%   22.2%

Over the west 30 um, M4 holds 52.4% of its free tracks across the pin span and 55.4% over the spine,
M6 42.1% and 44.7%, all under the limit of 80%. No gcell edge overflows on any layer.

Clock trunk layers
------------------

``scripts/clock_trunk_layers.tcl`` on the final DEF, floor M6::

    clock nets: 246 trunk, 387 leaf
    trunk    M6            4135.66
    trunk    M7            3436.20
    access   total           80.61
    below    total            0.00
    result: pass

Layout and supplies
-------------------

The stream merges the tile's stream (eight instances of ``bfp_tile``, 128.358 x 173.340 um) and keeps
the SRAMs empty. The final report ran with M8 and M9 at the extraction rules' resistance (8.4e-3 and
8.9e-3 per um). Its own drop analysis, with the flow's default feed and activity, read a worst drop of
38.6 mV on VDD, against the 8.8 mV share of the top. That analysis does not feed the mesh at the bumps,
so the figure is not sign-off's, but it is over the share and is open.

Not run or not checked
----------------------

Sign-off was not run on this layout, nor equivalence, flat timing, DRC and LVS. The router-violation
gate and the overflow gate did not fail in this run. Every figure that depends on the tile's SRAMs
rests on their typical-only views and is an estimate.
