Run record top_15: every top cell in reach of a spare island
===========================================================

The top of run base_12 left 20 cells farther than 40 um from a spare island, the worst the ``fabric_clk`` entry
buffer on the north edge at 168.1 um. Its islands are placed after global placement, where the placed cells are;
the clock trunks' entry and root repeaters (placed by the tree step from each clock pin down the middle channel),
the port buffers and the repair's buffers come later, in the die's margins and channels, where global placement had
put no cell. Each attempt below is a whole top layout at 8 threads on the main build; the figures are the flow's
(slow corner for setup, fast for hold) and ``make check-spares``.

Attempts
--------

1. **A late pass after global routing** (the islands kept, more added on sites that no cell takes, nothing moved,
   the islands' nets routed incrementally). Every cell came within 37.6 um, but the late islands stand where no
   register is, and their flip-flops had to join the nearest register's leaf net: the island by the clock entry
   (276, 422 um) hung its flip-flops on a leaf in the spine, 150 um or more away, ``core_clk``'s pin slew rose to
   139.2 ps and 23 pins broke the slew limit. Rejected: a spare flip-flop has to join the tree while the tree is
   built.
2. **The places of later cells as targets of the first pass**: every signal pin's place, and points every 5 um down
   each clock's root run. 18 cells stayed beyond 40 um, the worst a repair buffer in the south-west margin at
   98.1 um, and most of the others in the south middle channel: the repair buffers stand along the routes of the
   nets through the margins and channels, not at the pins.

   Attempt 1 had shown why the search for free sites put islands far from their points: where a row segment stops
   short of the point (the rows are cut by the tiles and macros), the offset was counted from the segment's end, so
   a site 130 um away could cost as little as one beside the point. Attempts 1 and 2 counted from the point at both
   levels. That made the tile's islands 34 rather than 40, changed its timing views, and through the top's
   synthesis, which times with them, the top's netlist; that netlist placed ``u_status.probe_step[1]`` 300 um from
   its loads, the repair after the tree started at -407.6 ps and added 7,282 buffers (attempt 2; 7,026 stayed in
   attempt 1's routed top), and the cell area came to 8,671.8 um2 in attempt 1 against the goal of 8,500, while
   attempt 2's global route ended three edges over. The tile therefore keeps the count from the segment's end
   (``FIXED_RUNS_FROM_ROW_END``), and with it its signed-off layout (DEF MD5 cba94303); the top counts from the
   point.
3. **Every free site as a target** (points every 2 um on the free rows). With a reach of 40 um, 96 to 101 islands
   (2.49% of the cell area, at the top of the band), 107 to 112 with a reach of 38 or 39 um: the margins and
   channels are long strips 8.6 to 12 um wide. Their area would take the top's cell area over its goal of 8,500 um2.
   Judged on the placement script alone, not laid out.
4. **A second pass before legalization** (``flow/bfp_top/detail_place_start.tcl``, the flow's hook ahead of detailed
   placement): after the repair that follows global placement, the islands are kept and islands added for every
   cell out of reach, the port buffers and repair buffers among them, and for the points of the clocks' root runs.
   Its flip-flops hang on the clock pin like the first pass's, so the tree takes them in. Islands of the top stand
   in two rows (``SPARE_ROWS = 2``), since a run of 7.7 um does not fit between the taps of the margins, 7.4 um
   apart. Adopted.

With the second pass, three pins still broke the 80 ps slew limit once extracted (the worst ``_23678_``, an OR4x1
driving an INVx11 that the setup repair had sized up, at 94.6 ps), and 22 did on the global routes: the setup and
hold repairs of global routing come after its repair of slew. ``flow/bfp_top/global_route_finish.tcl`` repairs slew
and capacitance once more after them, 10% under the limits (``GRT_SLEW_MARGIN``): it found 10 pins, resized 15
cells and added 14 buffers, and the routed top then met the limit with 4.3 ps to spare.

Result (commit 9cb9b6d)
-----------------------

=============================================  ======================  ======================
Figure                                         base_12                 top_15
=============================================  ======================  ======================
Islands (first pass + second), spare cells     90, 1,530               75 (55 + 20), 1,275
Spare area, share of the cell area             187.6 um2, 2.22%        156.4 um2, 1.85%
Worst distance of a cell to an island          168.1 um, 20 beyond 40  33.3 um, none beyond
Own cells, hold buffers                        51,504, 3,653           50,733, 3,426
Cell area (spares in)                          8,453.5 um2             8,468.4 um2
Global-route overflow                          1 M2 edge               1 M2 edge (351.1, 214.3 um)
Setup at SS, hold at FF (flow, final)          +17.8 ps, +4.3 ps       +20.7 ps, +3.1 ps
Slew slack (flow, final)                       (not recorded)          +4.3 ps, no pin over
Router violations                              0                       0
=============================================  ======================  ======================

The nearest cell to the limit is ``_33601_`` (AO32x1) in the spine at 33.3 um. The tile's layout is unchanged.

Reset synchronizer (commit 8de405e)
-----------------------------------

``make release`` from a clean clone of 9cb9b6d (routed DEFs byte-identical to the main build's) gave the tile
SIGNOFF PASS and failed the top in two checks. ``clocks``: port_skew of ``fabric_clk``, with
``u_reset_ctrl.fabric_sync.stage1`` clocked 63.7 ps ahead of the port registers' mean at SS and 58.0 ps at TT,
against 55.6 ps; sign-off counts the register behind a reset pin among the port registers, and the tree builder
gave it a short branch of its own (it was the earliest ``fabric_clk`` sink in every layout of release 1.2, within the
limit before). ``record``: the top's rows in ``runs/signoff.csv`` were still those of base_12 (power 34.37 mW, with
the tiles left out), against 549.37 mW measured.

``cts_finish.tcl`` now measures each reset synchronizer's first stage against the mean of its clock's port-tap
registers once the taps are aligned, and puts delay cells ahead of its clock pin when it is more than 25 ps early
(``RESET_STAGE_AIM``): ``fabric_clk``'s stage went from 385.1 to 416.7 ps against a mean of 433.8 ps at the flow's
slow corner; ``core_clk``'s stage is late (672.6 against 623.9 ps) and is left alone.

=============================================  ======================
Figure                                         top_16 (8de405e)
=============================================  ======================
Islands, worst distance of a cell              75, 33.3 um
Own cells, hold buffers                        50,771, 3,433
Cell area (spares in)                          8,445.3 um2
Global-route overflow                          none
Setup at SS, hold at FF (flow, final)          +27.9 ps, +3.6 ps
Slew slack (flow, final)                       +2.4 ps
Router violations                              0
=============================================  ======================
