Novelda-BFP integration notes
=============================

The block is delivered as ``bfp_top`` with its eight tiles merged, or as the top and one tile abstract. ``make views``
writes the hand-off views into ``build/handoff``: each level's GDS, the tile's LEF and its Liberty at the slow, typical
and fast corners, each level's routed netlist and SPEF, and the constraints with the long-life run-time files that they
read. Timing figures that pass through the SRAM macros rest on their typical-only views and are estimates.

Outline and pins
----------------

The die is a rectangle of 569.5 x 462.8 um. The row streams, the feedthrough input and both resets enter on the west edge,
over the spine's band and the west margin, on M4 and M6. The line output and the feedthrough output leave on the east
edge. ``core_clk`` and ``fabric_clk`` enter on the north edge at the middle channel. The scan ports are on the south edge.
Signals use M1 to M7. M8 and M9 carry power only.

Power
-----

The block is fed at a bump array on its M9 mesh. The bumps of each rail stand 43.2 um apart in both directions, and the
other rail's bumps are offset by half a pitch, so that every fourth M9 strap of a rail carries a bump every 43.2 um. Each
bump is a pad of 16 um over its strap. The sign-off IR run of the top is fed at exactly these points, and each tile counts
with its own sign-off run's power. The tile is fed only where the top's M7 via stacks meet its M6 straps, at the
tile-relative positions listed in the tile's configuration, so that the drop along the tile's straps is counted in the
tile's own run. The 2% static-drop limit per rail is shared as 0.6% in the tile and 1.4% at the top, at the slow corner.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (0.9 GHz) are asynchronous to each other and share no logic. Each raw reset is
active low and may be asserted and released asynchronously. It must stay low for at least four cycles of its own clock.
A reset of one domain leaves the other running. After a core reset the row streams accept nothing until every tile has
cleared its filter, about 272 core cycles after the reset ends.

Port timing
-----------

Inputs are budgeted 400 ps on the row streams and 500 ps on the feedthrough, outputs 500 ps on both clocks, against the
mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The same budgets hold in
the shift mode.

Test
----

``scan_en`` is 1 in the shift mode, with both clocks at 10 ns from the tester. There are 38 chains: 0 to 31 are the
tiles' (tile ``t`` chain ``c`` at ``4t + c``), 32 to 35 are the top's on ``core_clk`` and 36 and 37 the top's on
``fabric_clk``. The tile chains' scan inputs and outputs pass through an AND with ``scan_en``, so they read 0 in the
functional mode. ASAP7's scan flip-flop has only an inverted output, so each chain inverts at every flip-flop.
