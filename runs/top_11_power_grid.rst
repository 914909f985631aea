Top run 11: a power grid for the spine and a denser mesh
========================================================

The top's first whole sign-off run (signoff_top_01) read 4.74% on VDD and 4.62% on VSS against 1.4%, with the worst
point at the row input registers by the west pins (29.9 mV at ``u_row0.entry_data[68]``, 28.76, 276.75 um) and each tile
at about 21 mV.

Reading the drop
----------------

Binned by 10 um, the top's own cells draw 0.2 to 0.3 mW per 100 um2 over the west 80 um of the spine (2 to 3 W/mm2, as
dense as a tile), and the drop falls smoothly from 30 mV there to 7 mV at x = 130 um: a broad ramp, not a hot spot.
Own estimates with the sign-off solver (OpenROAD's static analysis, the layer resistances that sign-off takes, the
instance powers of the sign-off power check, each tile at its run's 64.03 mW, fed at the same bump pads) on the top's
clock-tree database, with the grid rebuilt for each trial, separated the causes. The first line reproduces sign-off.

=============================================================== =========== ============ ==========
Grid (VDD)                                                      tiles (mV)  spine (mV)   worst
=============================================================== =========== ============ ==========
as routed: M5 10.8, M6 21.6, M7 21.6, M8 and M9 1.6 um at 21.6   21.86       29.86        4.74%
M8 and M9 without resistance                                    (2.5)       27.5
M7 and its vias without resistance                              (7.1)       25.2
tiles at the specification's macro powers (19.4 mW)             (3.7)       29.8
M5 and M6 every 2.7 um                                          21.82       7.66         3.46%
and tile pins only under the via stacks                         5.22        7.52         1.19%
and M8, M9 2.0 um, a pair every 10.8 um                         1.89        3.81         0.60%
as committed: M6 every 5.4 um, M8 and M9 1.8 um                 1.95        4.57         0.73%
=============================================================== =========== ============ ==========

(Figures in brackets come from the router's own solver, which spreads a block's current differently; they were used
only for the spine.) So the spine's drop sat in its own rails: M1 and M2 rails of 18 nm between M5 straps 10.8 um
apart, fed from M6 straps 21.6 um apart, where a tile with the same density has both every 2.7 um. The tiles' 21 mV
came from the pins (run tile_15): one long pin for each M6 strap draws the block's current at the tile's middle.

Changes
-------

``flow/bfp_top/pdn.tcl``: the top grid's M5 straps every 2.7 um (0.12 um) and M6 every 5.4 um (0.288 um); M8 and M9
straps 1.8 um wide (the deck's widest is 2 um), a pair every 10.8 um instead of 1.6 um every 21.6 um. The bump array of
the integration notes is unchanged (43.2 um, pads of 16 um): ``signoff/bfp_top_sources.py`` now puts the bumps on every
fourth strap of a rail and stops when the strap pitch does not divide the bump pitch. ``make sources-check`` compares
the committed feed points of both levels with those generated from the routed DEFs; it failed on the old top file.

With M6 also every 2.7 um, the first global route overflowed by 6 (horizontal, in the spine at x = 221 to 251 um,
y = 220 to 231 um, where M6 had lost a quarter of its tracks); at 5.4 um there is no overflow, for 0.8 mV more drop.

Result
------

Global route: no overflow, M6 at 28.8% of its tracks over the die and at most 49.6% in the spine's west slice. The
router finished with no violation. Final report: setup +45.5 ps at SS, hold +9.4 ps at FF, core_clk skew through both
levels 77.9 ps at SS, fabric_clk 45.3 ps; standard-cell area 10,518 um2; no clock trunk below M6. The whole sign-off
run on this top is signoff_top_02.
