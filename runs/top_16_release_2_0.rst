Run record top_16: the top of release 2.0, laid out again from the folded sources
=================================================================================

Release 2.0 folds release 1.3's start-phase registers into the RTL and sets the revision to 0x0200. The top is
synthesized and laid out again on the 1.2 floorplan and recipe (outline, pins, tile places, channels, grid, clock
trunks and spare plan unchanged); the tile is release 1.2's routed tile (DEF MD5 cba94303).

Expected before the first run
-----------------------------

Stated before the top was laid out, from the release records:

* The fold adds two flip-flops (``SDFHx1``, scan-swapped like every top flip-flop), their load enable and the
  selection into bit 322: about 0.9 um2 of cells with their hold buffers, on the 1.2 top's 8,445.3 um2 at sign-off.
  A fresh placement of the 1.2 top has ranged from 8,445 to 8,468 um2, so the expected sign-off cell area is
  8,446 to 8,470 um2, under the goal of 8,500 um2.
* Hold buffers: the 1.2 top had 3,433. The two registers add at most a few hold buffers (their scan inputs and
  their data from ``phase_seen``); a fresh placement moves the count by tens. Expected: 3,400 to 3,500, under the
  goal of 4,000.
* Placed cells: the 1.2 top's plus about 6, under the goal of 55,000; spare cells 1,275 in 75 islands, all free.
* Registers: 7,708 (1.3 counted the two used spare flip-flops; 2.0 has two more top flip-flops and 150 free spare
  flip-flops), 38 ``core_clk`` chains.

Runs
----

Each run is a whole top layout at 8 threads on the main build, from the folded netlist (synthesis: 20,626 cells,
7,708 registers). The figures are the flow's final report (slow corner for setup, fast for hold) unless marked.

1. **1.2 recipe unchanged.** Setup +13.4 ps, hold -0.2 ps at FF, 67,997 cells, and 20 slew misses of up to
   -248.8 ps, all on the inputs of spare island 051. Its two runs of cells stood 130 um apart on one row, on either
   side of ``u_tile7``: the first pass puts an island on a lattice point where placed cells are in reach, and a
   point over a tile is as near to the free rows west and east of it, so the second run (both flip-flops, the
   ``OAI22`` and the ties) went to the far side. Its tie-low net was 130 um long. Island 057 was split the same way
   (37.9 um). Release 1.2's top had 48 lattice islands and none split; this placement keeps 51.
2. **Every later run of an island placed next to its first** (in the first pass). The two islands came out whole,
   but the first pass moved, and with it the whole global placement. The setup repair after the tree, which is to
   size cells and add no buffers, reached +16.2 ps by sizing and then kept a buffering row that inserted 11,973
   buffers (WNS -56.1 ps at that row); global routing then overflowed one M6 edge of the spine by one track, with
   77,041 cells and 9,861.2 um2 in the flow's count against 68,675 and 8,967.4 um2 for release 1.2. Rejected.
3. **Six trials of the repair's settings on that placement** (the tree step alone, 4 threads but the first): a list
   of moves without buffering (8 threads, the whole layout: 11,990 buffers, the same row), a single round of
   setup repair (no buffers, but hold repair cut to 351 buffers and -51.9 ps left), the few-cells mode (setup left
   at -269.4 ps), the finish steps and a least-gain bound left out (11,973 buffers again), buffers barred from
   setup repair (setup left at -84.0 ps, then the hold repair stopped for want of buffers), and no price on area
   (11,765 buffers). None holds the recipe's intent, so the placement of release 1.2's recipe was kept and the
   islands mended after it. The router's settings are unchanged (*Tools*, section Place and route).
4. **Split islands joined at the second pass** (``flow/spare_cells.tcl``): the first pass and global placement
   are those of run 1; before legalization, every cell of an island that stands more than 10 um from the island's
   first cell is moved, as one run, to the free sites nearest that cell. Islands 051 and 057 were joined (5 cells
   each); 80 islands in all. The setup repair after the tree sized cells alone, as in release 1.2 (+30.5 ps, no
   buffer inserted), and hold repair added 1,993 buffers at that step. Final: setup +51.8 ps, hold +3.1 ps at FF,
   no slew or capacitance miss, 68,305 cells, 8,823.0 um2 in the flow's count, global route without overflow.
5. **Sign-off's timing, clocks and goals on run 4** (``--only timing,placement,goals``): setup +51.0 ps at SS,
   hold +1.6 ps at FF (``s_row0_tdata[498]`` to its entry register), cell area 8,300.9 um2, but port skew over
   in ``func`` at three corners: ``u_reset_ctrl.fabric_logic_rst_n`` 65.6 ps ahead of the mean of ``fabric_clk``'s
   port registers at SS (limit 55.6 ps) and ``u_output.m_line_tvalid`` 56.3 ps ahead of ``core_clk``'s (limit
   50 ps). Sign-off counts both among the port registers, but neither stands on a port tap of the tree, and the
   tree step aligns only the reset synchronizers' first stages.
6. **Delay cells ahead of those registers before the repair** (``flow/bfp_top/cts_finish.tcl``, every register of
   the reset controller and every register that drives an output through buffers and inverters alone, more than
   25 ps ahead of the port registers' mean in the tree step's estimate): only ``fabric_logic_rst_n`` was that far
   ahead (48 ps), and its one delay cell changed the tree that the setup repair saw. The repair kept its buffering
   row again (8,850 buffers), and global routing overflowed two edges. Trials of the repair on this tree (without
   size-down moves: 6,590 buffers; a single round: 9,585; each try in a trial taken back when it added buffers:
   every try added some) found no setting that holds on every placement.
7. **The same delay cells after the repair**, to within 10 ps of the mean (``PORT_REGISTER_AIM``): the repair is
   run 4's (+30.5 ps, no buffer), and five registers get one delay cell each (``fabric_logic_rst_n``,
   ``m_line_tvalid``, the fabric synchronizer's two stages and one feedthrough output register). Global routing
   then left two M2 edges one track over, at the mouth of the channel between ``u_tile0`` and ``u_tile1`` in the
   spine (140 um, 236 um), where a reserve of 0.20 leaves 20 tracks.
8. **M2's reserve in global routing 0.16** (``flow/bfp_top/global_route.tcl``; the placement and tree are run 7's):
   no overflow. Final: setup +72.6 ps, hold +4.0 ps at FF, no slew or capacitance miss, 68,282 cells, 8,830.7 um2
   in the flow's count; ``fabric_clk``'s top registers within 46.0 ps at SS. Sign-off's timing, clocks and goals
   (``--only clocks,slack,electrical,placement,goals``) passed their timing groups: setup +69.0 ps, hold +3.8 ps.
   Flat timing then read ``core_clk``'s skew through both levels at 100.3 ps with the aging factor on the clock
   cells, over the requirement's 100 ps (97.2 ps without it): ``u_output.status_done`` stood 26.6 ps ahead of every
   other top register at SS.
9. **Registers far ahead of their clock** (``EARLY_REGISTER_GAP``, 15 ps ahead of the clock's first percentile
   after the repair and the recovery): ``status_done`` and five row and dispatch registers get one delay cell
   each. The flow's ``core_clk`` top registers are within 56.6 ps at SS (86.5 ps in run 8); setup +51.0 ps, hold
   +2.0 ps at FF; no overflow. The whole sign-off of this layout with ``--record`` (run signoff_top_12, DEF MD5
   26bb8044) gave SIGNOFF PASS, 30 checks: setup +48.9 ps, hold +1.6 ps, cell area 8,323.0 um2, 549.20 mW. Its
   own checks passed but for the islands: the tree builder had put ``clkbuf_6_1_0_core_clk_registers3_out`` in the
   south margin, 48.55 um from island 066, over the limit of 40 um.
10. **A cell of the tree out of reach slides toward its nearest island** (to within ``SPARE_REACH``, 35 um, after
    the repair; legalization follows): that buffer moved 13.5 um, the worst cell is 34.99 um from an island, and
    the flow's final figures are those of run 9. This is the layout of release 2.0 (DEF MD5 c1f27a5b), signed off
    in the release run (run record release_06), whose record check compared it with run signoff_top_12.

Against the expectation
-----------------------

=============================== ============================ ============================
Figure                          Expected before the runs     Release 2.0 (run signoff_top_12)
=============================== ============================ ============================
Cell area (``cell_area_um2``)   8,446 to 8,470 um2           8,323.0 um2
Hold buffers                    3,400 to 3,500               2,097
Placed cells                    1.2's plus about 6           see the release record
Spare cells                     1,275 in 75 islands          1,360 in 80 islands
Registers, chains               7,708, 38                    7,708, 38
=============================== ============================ ============================

Both the cell area and the hold buffers came in well under the expectation. The fresh placement keeps 51 lattice
islands where 1.2 kept 48, so 80 islands and 85 more spare cells (10.4 um2), but its repair after the tree needed
1,990 hold buffers against 3,377 in release 1.2, and the tree and the repairs that follow differ with it (the
hold buffers by class are in run record analysis_2_0). Why this placement needs so many fewer was not traced. The
1.2 recipe's spread of 8,445 to 8,468 um2 was measured over placements of the 1.2 netlist, and the expectation
assumed the same repair behaviour.

The own island check now also bounds the width plus height of each island's box (15 um): on run 1's layout it
fails with ``island 051 is 134.35 um across, over 15 um`` and ``island 057 is 37.85 um across``, and it passes on
release 1.2's top (widest 5.51 um) and on the tile (7.99 um).
