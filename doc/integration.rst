Novelda-BFP integration notes
=============================

The block is delivered as ``bfp_top`` with its eight tiles merged, or as the top and one tile abstract. Chip
integration places four of them, one for each HBM stack. ``make views`` writes the hand-off views of both levels into
``build/handoff``; the README lists them with the run that made them. Timing figures that pass through the SRAM macros
rest on their typical-only views and are estimates (section Timing views).

Outline
-------

The die is a rectangle of 552.20 x 450.90 um (248,987 um2), with eight tiles of 124.09 x 167.40 um in two rows of four,
11.99 um channels between the tiles of a row and a 96.12 um spine between the rows. The specification derives these
sizes (section Floorplan) and the floorplan steps of both levels build them. Signals use M1 to M7; M8 and M9 carry the
supply mesh only. The abstract (``bfp_top.lef``) blocks every layer that the block uses over its whole area.

Pins
----

Every signal pin stands on the die's edge. The table gives each port family, its edge, its layer, the number of pins
on each layer and where along the edge they lie (y from the south edge for the east and west edges, x from the west
edge for the north and south edges), as the abstract has them; the routed DEF agrees pin for pin (section
Timing views).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers (pins)
     - Span (um)
   * - ``s_row0_tdata``, ``s_row0_tkeep``, ``s_row0_tuser``, ``s_row0_tlast``, ``s_row0_tvalid``, ``s_row0_tready``
     - west
     - M4 (330), M6 (250)
     - 241.4 to 276.7
   * - ``ft_in_data``
     - west
     - M4 (294), M6 (226)
     - 209.6 to 241.2
   * - ``s_row1_tdata``, ``s_row1_tkeep``, ``s_row1_tuser``, ``s_row1_tlast``, ``s_row1_tvalid``, ``s_row1_tready``
     - west
     - M4 (333), M6 (247)
     - 174.2 to 209.5
   * - ``core_rst_n``, ``fabric_rst_n``
     - west
     - M4
     - 241.3
   * - ``m_line_tdata``, ``m_line_tkeep``, ``m_line_tuser``, ``m_line_tlast``, ``m_line_tvalid``, ``m_line_tready``
     - east
     - M4 (312), M6 (272)
     - 222.5 to 276.7
   * - ``ft_out_data``
     - east
     - M4 (297), M6 (223)
     - 174.2 to 222.4
   * - ``core_clk``, ``fabric_clk``
     - north
     - M7
     - 275.9, 276.4 (the middle channel)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5 (44), M7 (33)
     - 132.3 to 419.9

The west and east pins stand on 102.5 um centred on the spine (174.2 to 276.7 um), on 45% of the M4 and M6 tracks
there.

Power and bumps
---------------

The block is fed at a bump array on its M9 mesh: straps of 1.8 um in pairs every 10.8 um on M8 and M9. The bumps of
each rail stand 43.2 um apart in both directions, and the other rail's bumps are offset by half a pitch, so that every
fourth M9 strap of a rail carries a bump every 43.2 um: 130 bumps of each rail on 13 of the 51 straps of that rail. Each
bump is a pad of 16 um over its strap. ``signoff/bfp_top.sources.toml`` lists the feed points, written from the routed
DEF by ``signoff/bfp_top_sources.py``; the sign-off IR run of the top is fed at exactly these points, and each tile
counts with its own sign-off run's power. A tile is fed only where the top's M7 via stacks meet its M6 straps, at the
13 positions of each rail listed in the tile's configuration (``TILE_STACKS_VDD``, ``TILE_STACKS_VSS``), so that the drop
along the tile's straps is counted in the tile's own run. The 2% static-drop limit per rail is shared as 0.6% in the
tile and 1.4% at the top, at the slow corner; the README gives the figures. The supplies are ``VDD`` and ``VSS`` at
0.63 V (SS), one domain, no power switch.

Clocks
------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (0.9 GHz) are asynchronous to each other and share no logic: no data crosses
between them. Each enters on M7 at the north edge, in the middle channel; the top's clock trunks run on M6 and M7 and
the tiles' on M5 and M6. The table gives the insertion delay from each clock pin to the block's registers, from
the routed top's final report at the slow and the fast corner and from the same report script run at the typical
corner. Each register counts at the midpoint of its early and late arrival, with the constraints' driver on the clock
pin, and a tile's registers count through the tile's own timing view at the slew of its clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (SS, aged)
     - Typical
     - Fast
   * - ``core_clk``, top registers
     - 637 to 693 ps
     - 459 to 499 ps
     - 355 to 390 ps
   * - ``fabric_clk``
     - 390 to 437 ps
     - 278 to 325 ps
     - 215 to 262 ps
   * - ``core_clk`` at a tile's pin to the tile's registers
     - 279 to 331 ps
     - 198 to 239 ps
     - 151 to 187 ps

The port budgets count from the mean arrival at the block's registers, so a chip clock that reaches the block's clock
pin at time 0 has the budgets' reference about 670 ps (``core_clk``) and 425 ps (``fabric_clk``) later at SS. The
feedthrough's first stage is clocked ahead of its second on purpose, so that the ``ft_in_data`` paths keep their hold
time with few delay cells; every port register stays within 40 ps of the mean. The skew
through both levels is at most 100 ps for each clock; the README gives the figures.

Resets
------

Each raw reset is active low and may be asserted and released asynchronously; both edges pass through a two-flop
synchronizer in the top, and no register of the block is reset asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles low
     - Closes the row streams and the line output within two edges of the synchronizer's first sample, then resets
       the row inputs, the dispatcher, the tiles, the merge chain, the output assembler and every counter, and
       discards every beat, tuple and line in the block. After release the tiles clear their filters: ``s_row0_tready`` and ``s_row1_tready`` rise about 272
       core cycles after the reset ends. The feedthrough keeps running.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles low
     - Clears the feedthrough's two stages to 0; the core domain keeps running with no effect on its traffic.

The *Novelda-BFP interface* (section Resets) gives the edge-by-edge sequences.

Test
----

``scan_en`` is 1 in the shift mode, with both clocks at 10 ns from the tester, and 0 in the functional mode. There are 38
chains, each from ``scan_in[n]`` to ``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 31: tile ``t``, chain ``c`` at ``4t + c``
     - ``core_clk``
     - 1,210 or 1,211 each
   * - 32 to 35: the top's
     - ``core_clk``
     - 1,666, 1,666, 1,666 and 1,667
   * - 36 and 37: the top's
     - ``fabric_clk``
     - 521 or 522 each

Shift protocol: hold ``scan_en`` at 1 and both resets high, run both clocks at 10 ns, and shift 1,667 cycles to load or
unload every chain. ASAP7's scan flip-flop has only an inverted output, so each bit is inverted at every flip-flop; a
chain with an odd number of flip-flops returns the pattern inverted. The tile chains' scan inputs and outputs pass
through an AND with ``scan_en``, so they read 0 in the functional mode. ``make check-scan-top`` shifts a random pattern
through every chain of the routed netlists with the kit's cell models. No chain ends on a synchronizer's first stage.
Capture and ATPG patterns are not part of the hand-off.

Timing views
------------

``bfp_top_slow.lib``, ``bfp_top_typical.lib`` and ``bfp_top_fast.lib`` (and the tile's) are written from the routed
database and its SPEF, each corner in a session of its own, from the constraints without input drivers. The slow view
is at SS with the long-life set-up in force (late cell derate 1.092 on data cells); the fast view at FF without aging.
Every path that passes through an SRAM (``fakeram_256x64``, ``fakeregfile_64x64``) rests on the macros' typical-only
Liberty with a derate of 0.90 and 1.10 (1.144 aged), so those figures, and power and IR drop, are estimates. The views'
arcs count from the block's clock pins with the block's tree inside them: read them with a propagated clock at the pin;
with an ideal clock the reader takes the tree's delay off once more. ``make views`` tries the top's views in an empty
design (``build/handoff/try_views_*.rpt``). All 2,865 ports of release 2.0 match the routed DEF by name, edge and
layer, and the functional ports meet their budgets at all three corners, with at least 115.6 ps of setup slack and
20.0 ps of hold slack.

Constraints of each mode (``func``, ``shift``) are written out whole for the slow and the fast corner
(``bfp_top.func.slow.sdc`` and so on); the source constraints (``constraints/``) take the mode from ``SIGNOFF_MODE``
and read the long-life run-time file (``build/longlife/LEVEL.tcl``, written by ``scripts/longlife.tcl``) and the
sign-off command's port-budget procedures.

Revision and spare cells
------------------------

Status word 6 carries the block's revision in its bits [15:0], major in [15:8] and minor in [7:0]. It reads 0x0200 in
release 2.0, whose top has new base layers (major 2) and no metal-only change on them (minor 0). The rest of word 6
and all of word 7 read zero (*Novelda-BFP interface*, section Line output). Each revision bit comes from its own pair
of tie cells in the top (``u_output.u_revision.g_bit[N].pair``), a ``TIEHIx1`` and a ``TIELOx1`` placed side by side
near the output register, with only one of them read. A change of the revision is a change of one short wire or via a
bit.

The revision that a release must read is stated once, as ``BFP_RELEASE_REVISION`` in ``release/revision.svh``,
outside the RTL and the testbench. The top testbench includes the statement, and the reference model, the four-state
reset check and the revision-net check (``make check-revision``) read it. The tie cells take their values from the RTL
package ``bfp_revision_pkg``, which keeps its own value, so a package that disagrees with the statement fails the top
bench. An ECO that steps the revision patches the package and the statement in its copy of the sources.

Both levels carry islands of spare cells in their base layers, placed FIXED, 40 in each tile and 80 at the top. The
first islands are placed after global placement, where its cells are. At the top a second pass before legalization
adds islands where the repair's buffers, the port buffers and the clock trunks' root runs from the north edge stand
out of reach, in the margins and channels, and each top island stands in two rows, since a whole run does not fit
between the taps of the die's margins. The same pass joins an island whose runs the first pass put apart, on either
side of a tile, by moving every cell more than 10 um from the island's first cell to the free sites nearest that
cell. The number of top islands therefore follows the placement. Every island holds the same 17 cells: two ``INVx2``
and two ``INVx4``, one ``BUFx2`` and one ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``XOR2x2``, one ``AOI22x1``,
one ``OAI22x1``, two ``SDFHx1`` and one ``TIELOx1`` and one ``TIEHIx1`` (all RVT), about 2.09 um2. The top of release
2.0 has 1,360 spare cells. Inputs are tied to the island's own tie-low net (``spare_III_low``) and outputs are open.
The spare flip-flops are clocked by ``core_clk``'s tree and are on no scan chain. Instances are named
``spare_III_ROLE``. Every placed cell lies within 25 um (Manhattan) of an island in the tile and within 40 um at the
top, and no island is more than 15 um across (width plus height). ``make check-spares`` measures both on the routed
layouts.

A change after tape-out is made with the metal-only ECO stage. The change is a folder ``eco/NAME`` with the edit of the
routed database (``eco.tcl``: new gates mapped onto the nearest free spares of their kind, pins disconnected and
connected), any patches of the RTL, the revision statement, the model and the bench, and a sign-off configuration
named as a variant of its level (for example ``bfp_top-revision_0201``) with a ``[frozen]`` table on the base's routed
layout. ``make eco-tile ECO=NAME`` or ``make eco-top ECO=NAME`` applies the patches to a copy, synthesizes it, edits a
copy of the routed database, routes only the touched nets with every other net held, splices their wiring back,
writes DEF, GDS, netlist and SPEF under ``build/eco/NAME/`` and proves the new netlist equal to the patched RTL.
``make eco-signoff ECO=NAME`` adds the whole sign-off of the configuration. A spare cell that an ECO connects is a
functional cell from then on, and the project's checks and counts tell used spares from free ones by their
connections, not by their name.

Two trials rehearse the stage on the layouts of release 2.0 and belong to no release:

* ``eco/inverter_pair`` puts two spare inverters of the tile in series into the data input of
  ``input_queue.g_entry[1].entry_data[126]``, with the RTL unchanged.
* ``eco/revision_0201`` steps the top's revision from 0x0200 to 0x0201 in metal. The readers of bit 0 move from its
  tie-low to the tie-high beside it, and the RTL package and the statement are patched in the trial's copy of the
  sources. Its configuration allows no cell added or moved and at most two nets rerouted.

Release 2.0
-----------

Release 2.0 builds the start-phase logic of release 1.3 from the RTL. The two start-phase registers and the select of
status word 5 bit 2 are part of the top's RTL, the reference model and the top testbench (*Novelda-BFP
specification*, section Start phase). The revision reads 0x0200 and is stated in ``release/revision.svh`` (section
Revision and spare cells). The function is that of release 1.3 but for the revision.

Equivalence checking proves the top RTL equal to that of release 1.3, with its start-phase patch applied and its
revision set to 0x0200 (``make prove-fold``). ``make prove-fold-fault`` plants release 1.3's fault patch of the
start-phase load (``start_from_phase_build.patch``) in a copy of the RTL, and passes only when the proof against
release 1.3 fails while the copy still proves against its own RTL. Both targets read release 1.3's sources from
commit 908a7c1, so the clone must hold that commit.

The tile is release 1.2's routed tile, byte for byte (DEF MD5 cba94303). The top is synthesized and laid out again on
the floorplan and recipe of release 1.2. Its outline, pins, tile places, channels, power grid, clock trunks and spare
plan are unchanged, so the outline, pins and bump array above stand as they are. The two start-phase registers are
ordinary flip-flops of the top, stitched into the ``core_clk`` chains, and the top keeps its 38 chains. Every spare
cell of both levels is free. The README gives the sign-off figures of the release.

Rebuilding
----------

From a checkout, with the tools that the README lists: ``make tile`` builds the tile to GDS, ``make tile-views`` its
abstract and timing views, ``make top`` the routed top around them, and ``make views`` the hand-off views of both
levels with their trial. ``make signoff`` rebuilds both levels from the RTL and runs the whole sign-off of ``bfp_tile``
and ``bfp_top``, the project's own checks and the fold proof (``make prove-fold``, ``make prove-fold-fault``).
``make release`` adds the hand-off views and both sign-offs again with the release bars. The router's results repeat
exactly at its fixed thread count (8), so a rebuild gives the same DEFs.

Earlier releases
----------------

An earlier release is built from a fresh clone at its commit with that tree's own ``make release``, and is judged
against the limits that the same tree includes. Release 1.2 (commit d4a81d5) writes its routed top to
``build/bfp_top/final/bfp_top.def``. Release 1.3 (commit 908a7c1) builds that top as its base and then its own top,
the metal-only ECO ``start_phase``, into ``build/eco/start_phase/final/bfp_top.def``, and signs it off as the
configuration ``bfp_top-start_phase``. Its changes of the RTL, the model and the testbench are patches in
``eco/start_phase/`` of that commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Revision
     - Top DEF (MD5)
     - Tile DEF (MD5)
   * - 1.2
     - d4a81d5
     - 0x0102
     - 1a3f2522
     - cba94303
   * - 1.3
     - 908a7c1
     - 0x0103
     - 7e243894
     - cba94303
