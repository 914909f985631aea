Tile run 13: power grid for fixed via stacks
============================================

The tile's supply pins are its M6 straps, and the top reaches them only through the via stacks under
its M7 straps, so current enters the tile at those points and runs along M6 between them. The stack
positions are now part of the tile's floorplan: ``TILE_STACKS_VDD`` and ``TILE_STACKS_VSS`` in
``flow/bfp_tile/config.mk`` give 13 pairs as x from the tile's left edge, the same for R0 and MX tiles.
The top's grid draws an M7 strap pair over every tile at each of them and stops with an error when any
stack is missing on any of the tile's M6 supply pins. ``signoff/bfp_tile_sources.py`` writes
``signoff/bfp_tile.sources.toml`` from those positions and the straps of the routed DEF, and the tile's
sign-off configuration includes it, so the IR-drop check feeds each net at its 832 stack points alone.

Before
------

The IR-drop check failed on the routed tile of run 11, fed over all 32 M6 pin shapes of each net:

::

    drop/VDD  1.8856 % (at most 0.6), 11.9 mV at g_line_ram[2].line_ram.ram (94.738, 20.4)
    drop/VSS  1.1976 % (at most 0.6), 7.54 mV at g_line_ram[3].line_ram.ram (123.088, 20.4)

The tile draws 63.9 mW at the slow corner, and 58.3 mW of it is the macros. The kit's macro views
charge 1.345 pJ for each edge on every macro clock pin, which adds 2.69 mW for each of the 16 clock pins
at 1 GHz to the specification's 1.2 mW for a bank and 1.0 mW for a line buffer. A line buffer draws
about 10 mA on each rail across 8.4 um. Its M4 supply pins met the grid only where a core M5 strap of
5.4 um pitch crossed them, one or two straps for each macro, with two cuts at each M4 pin and at each
M6 strap. Those cuts, and the M6 run to the stacks, made the drop. Fed at the stacks alone, the old grid
read 2.8% with stacks every 5.4 um and 4.7% at the top's present pitch of 21.6 um, in an own estimate
with the same solver on the placed database.

Fix
---

The line buffers get a macro grid of their own, with 0.216 um M5 straps in pairs every 1.08 um across
their M4 pins, and the banks 0.12 um straps every 2.16 um. The core's M6 straps are every 2.7 um instead
of 5.4 um, so every macro has twice the M5-M6 crossings and the current runs half as far along M6. The
stacks stand every 10.8 um, and closer over the line buffers (85.4 and 94.3 um over the back-to-back
pair, 56.7 um and 121.5 um over the outer two).

The first sign-off run of that grid (the core M5 straps still every 5.4 um) moved the worst point from
the macros to the clock buffers beside them:

::

    drop/VDD  0.5054 % (at most 0.6), 3.18 mV at clkbuf_7_6_0_core_clk (101.628, 32.67)
    drop/VSS  0.71762 % (at most 0.6), 4.52 mV at clkbuf_7_6_0_core_clk (101.628, 32.4)

The buffers of the macro clock pins are BUFx16f and BUFx24 cells on the 18 nm M1 and M2 rails, and two
causes raised their drop. The core's M5 straps stopped at the edge of each macro grid's 2 um halo, which
is where the rows end, so the first rail above each bank row had no via up over the whole bank
(PDN-0257 on four banks). The macro grids now keep the core's straps only 1 um above and below a macro,
and the warning is gone. The core M5 straps are also every 2.7 um instead of 5.4 um, which keeps every
cell within 1.4 um of a via stack on its rail.

After
-----

The same sign-off command on the rebuilt tile, with its own power figure of 63.96 mW:

::

    drop/VDD  0.3573 % (at most 0.6), 2.25 mV at macro_clock_buffer_14 (115.938, 32.13)
    drop/VSS  0.36302 % (at most 0.6), 2.29 mV at macro_clock_buffer_8 (65.448, 32.4)

``scripts/ir_spec_power.tcl`` gives the drop with the specification's macro powers. It takes every
other instance's power from the sign-off power report, sets each bank to exactly 1.2 mW and each line
buffer to exactly 1.0 mW (19.3 mW in all), and feeds the same points. It read 0.487% (3.06 mV) on VDD and
0.420% (2.64 mV) on VSS, so both rails pass either way. The worst points at that power are the same clock
buffers, which shows that the rails near the macros, not the macros' clock-pin energy, now set the drop.
The script failed on the first grid of this run (0.730% on VSS), and it refuses a power report that is
missing instances of the layout.

=========================================== ============== ================ ================
Figure                                      Run 11         First grid       Final grid
=========================================== ============== ================ ================
feed                                        32 M6 pins     832 stack points 832 stack points
sign-off drop VDD (%, mV)                   1.886, 11.9    0.505, 3.18      0.357, 2.25
sign-off drop VSS (%, mV)                   1.198, 7.54    0.718, 4.52      0.363, 2.29
spec-power drop VDD / VSS (%)               not run        0.556 / 0.730    0.487 / 0.420
M5 / M6 resources at global route (tracks)  617,065 /      584,251 /        547,750 /
                                            450,140        361,784          361,784
overflow at global route                    0              0                0
setup WNS at global route (ps)              24.4           28.5             26.3
router violations                           0              0                0
setup WNS, final, slow corner (ps)          38.5           36.6             31.7
hold WNS, final, fast corner (ps)           10.2           10.0             9.6
clock latency, slow corner (ps)             282 to 313     315 to 352       293 to 326
utilization                                 50.55%         50.68%           50.70%
=========================================== ============== ================ ================

The timing figures are the flow's stage reports of the final database. Sign-off ran ``--only
power,ir,grid,routing``: grid, routing and power passed, and ir passed both drops. The ir check still
fails on its pending row, which has nothing left to cover and must go. Not run here: sign-off timing,
DRC and LVS on this grid, the tile's views, and the top's floorplan with the new tile abstract. The top's
stack check was run on the top's floorplan with the abstract of run 11, where it found all 6,656 points,
and with the stacks moved off the M6 pins, where it stopped with 512 points missing.
