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
edge for the north and south edges), as the abstract has them; the routed DEF agrees pin for pin (run record
views_02).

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
the tiles' on M5 and M6. The insertion delay from each clock pin to the block's registers, as the top's timing
views give it (the least and the most clock tree path at the pin, at the smallest input slew of the tables):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (SS, aged)
     - Typical
     - Fast
   * - ``core_clk``, top registers
     - 557 to 651 ps
     - 400 to 482 ps
     - 311 to 385 ps
   * - ``fabric_clk``
     - 375 to 455 ps
     - 268 to 340 ps
     - 207 to 274 ps
   * - ``core_clk`` at a tile's pin to the tile's registers
     - 272 to 319 ps
     - 191 to 236 ps
     - 145 to 188 ps

The port budgets count from the mean arrival at the block's registers, so a chip clock that reaches the block's clock
pin at time 0 has the budgets' reference about 604 ps (``core_clk``) and 415 ps (``fabric_clk``) later at SS. The
feedthrough's first stage is clocked ahead of its second on purpose, so that the ``ft_in_data`` paths keep their hold
time with few delay cells; every port register stays within 50 ps of the mean. The skew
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
     - 1,665, 1,666, 1,666 and 1,668
   * - 36 and 37: the top's
     - ``fabric_clk``
     - 521 or 522 each

Shift protocol: hold ``scan_en`` at 1 and both resets high, run both clocks at 10 ns, and shift 1,668 cycles to load or
unload every chain (1,666 for the top of release 1.2, whose chain 35 is two flip-flops shorter). ASAP7's scan
flip-flop has only an inverted output, so each bit is inverted at every flip-flop; a chain with an odd number of
flip-flops returns the pattern inverted. The tile chains' scan inputs and outputs pass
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
with an ideal clock the reader takes the tree's delay off once more. Run record views_02 gives a trial of the top's
views in an empty design: every pin matched, and the functional ports met their budgets at all three corners.

Constraints of each mode (``func``, ``shift``) are written out whole for the slow and the fast corner
(``bfp_top.func.slow.sdc`` and so on); the source constraints (``constraints/``) take the mode from ``SIGNOFF_MODE``
and read the long-life run-time file (``build/longlife/LEVEL.tcl``, written by ``scripts/longlife.tcl``) and the
sign-off command's port-budget procedures.

Revision and spare cells
------------------------

Status word 6 carries the block's revision in its bits [15:0], major in [15:8] and minor in [7:0]. It reads 0x0103 in
release 1.3 and read 0x0102 in release 1.2. The rest of word 6 and all of word 7 read zero (*Novelda-BFP interface*,
section Line output). Each revision bit comes from its own pair of tie cells in the top
(``u_output.u_revision.g_bit[N].pair``), a ``TIEHIx1`` and a ``TIELOx1`` placed side by side near the output register,
with only one of them read. A change of the revision is a change of one short wire or via a bit. In release 1.3 the
readers of bit 0 are on its tie-high, and the other 15 bits are read as in release 1.2.

Both levels carry islands of spare cells in their base layers, placed FIXED, 40 in each tile and 75 at the top. The
first islands are placed after global placement, where its cells are; at the top a second pass before legalization
adds islands where the repair's buffers, the port buffers and the clock trunks' root runs from the north edge stand
out of reach, in the margins and channels, and each top island stands in two rows, since a whole run does not fit
between the taps of the die's margins. Every island holds the same 17 cells: two ``INVx2`` and two ``INVx4``, one ``BUFx2`` and one
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``XOR2x2``, one ``AOI22x1``, one ``OAI22x1``, two ``SDFHx1`` and one
``TIELOx1`` and one ``TIEHIx1`` (all RVT), about 2.09 um2. Inputs are tied to the island's own tie-low net
(``spare_III_low``) and outputs are open. The spare flip-flops are clocked by ``core_clk``'s tree and are on no scan
chain. Instances are named ``spare_III_ROLE``. Release 1.3 connects 12 of the top's spares, two flip-flops among
them, which join chain 35 (section Release 1.3). Every placed cell lies within 25 um (Manhattan) of an island in the
tile and within 40 um at the top; ``make check-spares`` measures it on the routed layouts.

A change after tape-out is made with the metal-only ECO stage. The change is a folder ``eco/NAME`` with the edit of the
routed database (``eco.tcl``: new gates mapped onto the nearest free spares of their kind, pins disconnected and
connected), any patch of the RTL and the bench, and a sign-off configuration named as a variant of its level (for
example ``bfp_top-revision_0103``) with a ``[frozen]`` table on the base's routed layout. ``make eco-tile ECO=NAME`` or
``make eco-top ECO=NAME`` applies the patches to a copy, synthesizes it, edits a copy of the routed database, routes
only the touched nets with every other net held, splices their wiring back, writes DEF, GDS, netlist and SPEF under
``build/eco/NAME/`` and proves the new netlist equal to the patched RTL; ``make eco-signoff ECO=NAME`` adds the whole
sign-off of the configuration. The folders ``eco/inverter_pair`` and ``eco/revision_0103`` are two trials that
rehearse the stage on the 1.2 layouts and belong to no release. The trial ``revision_0103`` rehearsed the revision step
that release 1.3 now takes. ``eco/start_phase`` is the change of release 1.3.

Release 1.3
-----------

Release 1.3 changes the function of the top in its metal and via layers only. Status word 5 bit 2 reports the phase
in which the batch began, and the revision reads 0x0103 (*Novelda-BFP interface*, section Line output). The
*Novelda-BFP specification* (section Start phase) gives the logic. The tile is that of release 1.2, and so are the
top's base layers, pins, outline and ports, so the outline, pins and bump array above stand as they are.

The change is the folder ``eco/start_phase``: the patches of the RTL, the model, the testbench and the own checks'
expected values, the edit of the routed top (``eco.tcl``) and the sign-off configuration ``bfp_top-start_phase``.
``make eco-top ECO=start_phase`` applies the patches to a copy of the sources, synthesizes the copy, maps the new
logic onto spare cells of the routed 1.2 top, routes the touched nets with every other net held, writes the layout
and the stage's report under ``build/eco/start_phase/`` and proves the new netlist equal to the patched RTL.
``make signoff`` and ``make release`` now build the ECO and sign off ``bfp_top-start_phase`` as the released top,
beside the tile's own sign-off, and the top's hand-off views are written from the ECO's database. Release 1.2's top
stays buildable as before, since ``make top`` still builds its routed layout as the base of the ECO.

The configuration's ``[frozen]`` table starts from the routed DEF of the 1.2 top and keeps ``base_layers``, ``pins``,
``outline`` and ``ports``. Its goals are no cell added, no cell moved and at most 28 nets rerouted. These are the 26
nets routed again and two nets left with one pin and no wiring, the output register's old data net (``_16036_``) and
the tie-low net of revision bit 0.

Spare cells used
~~~~~~~~~~~~~~~~

The two registers and their next-state logic stand on island 011, beside the flush register and the scan link that
they join, and the select of bit 322 on island 002, beside ``u_output.line_data_n[322]``. The spare flip-flop has only
``QN``, so the muxes take the inverted register outputs, and a NAND with the core reset and an inverter give each
register its synchronous reset.

.. list-table::
   :header-rows: 1

   * - Island
     - Cell
     - Master
     - Role
     - Function
   * - 011
     - ``spare_011_flop_1``
     - ``SDFHx1``
     - flop
     - ``start_build``
   * - 011
     - ``spare_011_aoi``
     - ``AOI22x1``
     - aoi
     - ``start_build``'s load, ``flush_seen`` selects ``phase_seen`` or the held value
   * - 011
     - ``spare_011_nand_1``, ``spare_011_inv_small_1``
     - ``NAND2x1``, ``INVx2``
     - nand, inv_small
     - ``start_build``'s reset and its ``D``
   * - 011
     - ``spare_011_flop_0``
     - ``SDFHx1``
     - flop
     - ``status_start_build``
   * - 011
     - ``spare_011_oai``
     - ``OAI22x1``
     - oai
     - ``status_start_build``'s load, ``flush_seen`` selects ``start_build`` or the held value
   * - 011
     - ``spare_011_nand_0``, ``spare_011_inv_small_0``
     - ``NAND2x1``, ``INVx2``
     - nand, inv_small
     - ``status_start_build``'s reset and its ``D``
   * - 011
     - ``spare_011_buf_large``
     - ``BUFx4``
     - buf_large
     - carries ``~status_start_build`` to island 002 and to the scan input of ``u_status.build_low[10]``
   * - 002
     - ``spare_002_oai``
     - ``OAI22x1``
     - oai
     - the select of bit 322, where ``status_load`` takes ``status_start_build`` in place of the line's bit
       (``in_data[66]``)
   * - 002
     - ``spare_002_inv_small_0``
     - ``INVx2``
     - inv_small
     - drives the data pin of ``u_output.line_data_n[322]``, which holds the bit inverted
   * - 013
     - ``spare_013_buf_small``
     - ``BUFx2``
     - buf_small
     - delays ``scan_in[34]`` into the scan input of ``g_stage[6].u_stage.tile_in_data_n[85]``, the first flip-flop of
       chain 34, whose hold at FF was the thinnest margin of flat timing in release 1.2 (+0.57 ps)

All masters are the RVT cells of the islands (``_ASAP7_75t_R``). The gate that drove the data pin of
``u_output.line_data_n[322]`` in release 1.2 (``_28851_``, an ``OR2x2``) stays in place with its output open. The
readers of revision bit 0 move from its tie-low to the tie-high beside it, as the trial ``revision_0103`` did.

The ECO uses 12 of the top's 1,275 spare cells, 2 of its 150 spare flip-flops among them. Island 011 keeps two
``INVx4``, the ``BUFx2``, two ``NOR2x1`` and the ``XOR2x2`` free. Island 002 keeps the other ``INVx2``, two ``INVx4``,
the ``BUFx2`` and ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, the ``XOR2x2``, the ``AOI22x1`` and both ``SDFHx1`` free.
Island 013 keeps all but its ``BUFx2``. The other 72 islands of the top and the tile's 40 islands are untouched. A spare cell that the ECO connects is a
functional cell from now on, and the project's checks and counts tell used spares from free ones by their
connections, not by their name.

Masks
~~~~~

Against release 1.2 the change rewrites twelve masks, V1 to M7. M1, V7 to M9 and every base layer stay those of
release 1.2. The scan net of chain 34 ran on M6 and M7 in release 1.2 and is routed again below them. The wire and
vias removed and added, against the routed DEF of the 1.2 top:

.. list-table::
   :header-rows: 1

   * - Layer
     - Removed
     - Added
   * - V1
     - 46 vias
     - 60 vias
   * - M2
     - 40.10 um
     - 119.97 um
   * - V2
     - 80 vias
     - 123 vias
   * - M3
     - 68.10 um
     - 143.89 um
   * - V3
     - 51 vias
     - 60 vias
   * - M4
     - 105.82 um
     - 182.38 um
   * - V4
     - 7 vias
     - 13 vias
   * - M5
     - 13.20 um
     - 44.69 um
   * - V5
     - 4 vias
     - 4 vias
   * - M6
     - 26.74 um
     - 5.90 um
   * - V6
     - 4 vias
     - none
   * - M7
     - 16.90 um
     - none

Scan
~~~~

Both spare flip-flops join chain 35 in place of its link from ``u_status.build_low[11]`` to
``u_status.build_low[10]``, a link between two of the top's own ``core_clk`` flip-flops beside island 011. Chain 35
grows from 1,666 to 1,668 flip-flops, with ``start_build`` 840th and ``status_start_build`` 841st from
``scan_in[35]``. Their two inverting stages leave the chain's polarity as it was, and the link on to
``u_status.build_low[10]`` runs through ``spare_011_buf_large``. Every other chain keeps its flip-flops and length. The shift protocol (section
Test) takes 1,668 cycles.

Timing of the touched nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage times the top after the edit on the flow's parasitics. Every touched net stays under the 80 ps slew
limit, at most 66.0 ps at SS (``eco_start_q_n``) and 36.3 ps at FF. The least setup slack at SS through a touched net
is +227.1 ps and the least hold slack at FF +19.9 ps (the scan input of chain 34's first flip-flop, behind
its buffer), and the new scan link into ``spare_011_flop_0/SI`` has +26.8 ps of hold. The top's worst setup slack is
+27.9 ps at SS before and after the edit, and its worst hold slack at FF rises from +3.6 ps to +5.9 ps. The README
gives the sign-off figures of the release.

Rebuilding
----------

From a checkout, with the tools that the README lists: ``make tile`` builds the tile to GDS, ``make tile-views`` its
abstract and timing views, ``make top`` the routed top of release 1.2 around them, ``make eco-top ECO=start_phase``
the top of release 1.3 on it, and ``make views`` all hand-off views with their trial. ``make signoff`` rebuilds both
levels from the RTL, builds the ECO, and runs the whole sign-off of the tile and of ``bfp_top-start_phase`` and the
project's own checks on the changed top. ``make release`` adds the hand-off views and both sign-offs again with the
release bars. The router's results repeat exactly at its fixed thread count (8), so a rebuild gives the same DEFs.
