Own checks
==========

The sign-off command judges each level on its own. The checks below cover what it does not measure: the scan
chains as shifted through the layout's netlist, the known state of the control outputs after reset, and the targets
that belong to the block as a whole (SLVT share, channels, flat timing across the hierarchy and the shared IR-drop
budget). They live in ``scripts/``, and ``scripts/checks.mk`` gives each a make target. ``make own-checks`` runs them
all. Every check exits non-zero on a miss, and also when an input, a report or a section of it is missing or a line
can't be parsed.

The checks read the final layouts of both levels (``build/bfp_tile/final/bfp_tile.def`` and
``build/bfp_top/final/bfp_top.def``), the tile's abstract and the extracted parasitics of the flow. A netlist of each
layout is written by the router (``scripts/write_netlist.tcl``), without fill, decap and tap cells. A placed top can
stand in for the final one while the top is not routed: ``CHECK_TOP_LAYOUT`` names its DEF, and with
``CHECK_TOP_SPEF_KIND=estimate`` the top's wires are timed from a placement estimate, which flat timing then lists as
not checked.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - Script
     - Target
     - Check
     - Limit
   * - ``scan_shift.py``
     - ``check-scan-tile``, ``check-scan-top``
     - Traces every chain in the netlist from ``scan_out[n]`` back to ``scan_in[n]``, through buffers, inverters,
       gates that ``scan_en`` opens (the AND at the top's tile scan outputs) and the tiles' own chains. The
       simulator then shifts a random pattern into every chain with ``scan_en`` at 1 and the kit's cell models, and
       the pattern must come out at exactly the traced length, with the polarity of its scan flip-flops and
       inverters (``SDFH`` has only ``QN``). Every scan flip-flop must be on exactly one chain. Free spare
       flip-flops are counted apart and must be on no chain, and a used one is a scan flip-flop like any other
       (section Spare cells). The placed-tile check (``check_placed.tcl``, run by ``tile-check``) counts them the
       same way.
     - length and polarity exact, every chain
   * - ``spare_islands.py``
     - ``check-spares`` (``check-spares-tile``, ``check-spares-top``)
     - Reads the final DEF of each level with the kit's abstracts. An island is the set of cells named
       ``spare_<III>_*``. For every placed standard cell with signal pins, used spares among them, the Manhattan
       distance from its centre to the outline of the nearest island is taken. Fill, decap and tap cells, the tiles
       and the free spares are left out. Each island must hold the whole mix of 17 cells with the planned masters,
       every spare must be ``FIXED``, the tie-low cell must drive the island's ``spare_<III>_low``, which reaches no
       pin outside the island, and the spare flip-flops' ``CLK`` must be on the ``core_clk`` tree. A used spare
       must have every input on a net and drive a net that another pin reads, never a tie-low net. The report gives
       the islands, the spares by master, free and used, the free spares' area and its share of the level's
       standard-cell area (fill, decap and taps not counted), the worst distance with its cell and place, the free
       cells of each island by kind, and the reach of each kind. ``dont_touch`` is not in the DEF and is not
       checked.
     - 25 um in the tile, 40 um at the top from any island; free spare area 1% to 2.5%. The reach of each kind's
       free cells is reported only, since every ECO takes cells from an island
   * - ``revision_nets.py``
     - ``check-revision``
     - Reads the top's netlist as the router writes it from the final layout, and the final DEF. The expected value
       is the release's revision statement (``BFP_RELEASE_REVISION`` in ``release/revision.svh``), which the top
       bench, the model and the four-state reset check also read, and not the RTL package. For each of its 16 bits
       both ties of ``u_output.u_revision.g_bit[N].pair`` must exist and exactly one of them must drive a net that
       is read. That net is traced through combinational cells and must reach the ``D`` pin of
       ``u_output.line_data_n[384+N]`` and no other register. The tie that is read must match the bit (``tie_high``
       for 1). In the DEF both ties must stand in one row, abutting or at most one cell width apart.
     - every bit
   * - ``xcheck_tile_tb.sv``, ``xcheck_top_tb.sv``
     - ``check-xcheck-tile``, ``check-xcheck-top``
     - Four-state run of the RTL from all X, with the project's macro and clock-gate models. Reset is held for the
       minimum length (4 cycles of each clock) with no traffic, and data inputs are unknown while not valid. The
       control outputs are then checked in every cycle (``in_credit``, ``line_valid``, ``line_user`` of the tile;
       ``s_row*_tready``, ``m_line_tvalid``, ``m_line_tlast``, ``m_line_tuser``, ``m_line_tkeep`` of the top). The
       first beat taken after reset is a probe, which must give no line and a marker or status beat with known data
       and no survivor, as design review cases R6 and R7 require. The status beat must carry the revision of the
       release's statement, which the top's testbench includes from ``release/revision.svh`` of the sources it
       checks.
     - no unknown bit from the end of reset, at the tile until 600 cycles after the probe, at the top for at least 600
       cycles and until the status beat
   * - ``bfp_top_tb.sv`` with the patches ``tests/faults/start_*.patch``
     - ``check-bench-faults``
     - Runs the top bench's ``status`` test in the simulator on a copy of the sources, then on one more copy for
       each fault patch. The clean copy must end with ``BENCH PASS``. Each patched copy must fail with the bench's
       message for the fault (``start phase bit`` for both). A run that the time limit of 300 s ends is a miss.
     - clean run passes, every fault caught
   * - ``slvt_share.py``
     - ``check-slvt``
     - SLVT cells over all standard cells of each level's final DEF or netlist, and of the block of eight tiles and
       the top. Fill, decap and tap cells and macros are not counted.
     - 28%
   * - ``channel_widths.py``
     - ``check-channels``
     - East-west gaps between neighbouring tiles of each row in the top's DEF, with the tile's size from its LEF. The
       spine height between the rows is reported.
     - 12 um
   * - ``flat_timing.tcl``
     - ``check-flat-timing``
     - Flat timing in OpenSTA: both netlists linked at the top, each tile's SPEF read under its instance, the top's
       constraints with the tiles' derates on their macros, one session for each mode (``func``, ``shift``) and
       corner (SS, FF). Reports setup and hold WNS and TNS, the derates as set, and the derate in force on data cells,
       measured on the 50 worst paths (more where these hold no cell) against each arc's unscaled delay. The aged
       late derate must be in force at SS and absent at FF (design review case S2). Skew is the spread of the clock
       arrival over every flip-flop of both levels, for each clock. OpenSTA passes no edge through a clock gate whose
       enable is held at 1, so the shift sessions leave ``scan_en`` free rather than at 1, which also times the
       functional paths at the shift period. The paths from one clock's reference through ``scan_en`` to the other
       clock's registers are then false, as in the flow's constraints, since the clocks are asynchronous and sign-off
       holds ``scan_en`` constant in every mode. A flip-flop that still gets no clock edge is listed as not checked.
       The late derate in force on the clock cells of the launch clock paths is measured the same way.

       The port budgets count from the register nearest the mean clock arrival over the top's own registers
       (*Novelda-BFP specification*, section Port budgets), every instance outside ``u_tile0`` to ``u_tile7``, as
       the top's constraints pick it in the top's own sign-off, where the tiles are timing views. Flat, the constraints' helper ``at_mean_arrival`` would take the tile
       registers into the mean as well and pick a tile register, which arrives earlier. The script therefore
       replaces the helper while the constraints are read and prints the chosen pin and its arrival for each
       clock. In the shift sessions ``scan_en`` is free while the arrivals are read, so that the registers behind
       the clock gates count, as in sign-off. A clock with port budgets that reaches no top register, a top
       register on the falling edge and a top latch other than a clock gate each stop the session. The tile alone
       keeps the helper.

       Three more sessions (``aged_tile``, ``aged_top``, ``aged_flat``) are setup analyses at SS in ``func`` with
       the aging factor on every cell, clock cells too: the requirement's 4% late derate on cell delays for setup,
       which the long-life file keeps off clock cells so that no hold check is aged. They time the tile alone on
       its own constraints, the top with the tile's slow timing view, and both levels flat. Hold is not judged
       there; it is judged in the four sessions above.
     - WNS at least 0, late data derate 1.092 at SS and 1.05 at FF, early derate 0.95, launch clock derate 1.05
       (1.092 in the aged sessions), skew at most 100 ps
   * - ``hold_trace.tcl``, ``hold_classes.py``
     - ``flat-hold-trace``, ``flat-hold-classes``
     - The flat session of ``func`` at FF with the worst hold paths in full, the endpoints that ``TRACE_PINS``
       names, and a table of the 500 worst hold paths of each clock: slack, start, end, the clock arrival at both
       ends, and the tile pins where a path enters or leaves a tile. ``hold_classes.py`` sorts the 20 worst
       endpoints of the top into scan (``SI``, ``SE``, ``scan_*``), feedthrough (``ft_*`` and the feedthrough's
       registers), port, tile boundary and internal paths, in that order of precedence, and sets beside
       each the hold slack of the top's repairing stage (``4_cts`` on placement parasitics at FF) and of its
       sign-off at FF on the same top-level endpoint, the tile pin for a path that ends inside a tile. It gives each
       class's drop from the stage to sign-off over all the top's endpoints and over those that the stage put less
       than 5 ps above the repair's margin. Paths that stay inside one tile are only counted.
     - none (a report); it stops on a missing or unreadable table, stage report or sign-off table
   * - ``ir_sum.py``
     - ``check-ir``
     - Sum of the worst static drop of the tile and of the top (figure ``ir_drop_mv`` of each level's sign-off
       report, the worse of its two rails). The top's figure is its worst drop anywhere, which bounds its drop at
       the tile pins. Both configurations must take the drop at SS. The drop of each rail is reported.
     - 12.6 mV (2% of 0.63 V)
   * - ``clock_trunk_layers.tcl``
     - ``tile-reports``, ``top-reports``
     - Clock wire length by layer on the final DEF of each level. A clock net is trunk when the clock port or a
       clock tree cell drives it and it feeds another tree cell, and leaf when it feeds only clock pins. Trunk wire
       below the level's floor (the lower trunk layer of its long-life file) is a miss, except within 3 um of one of
       the net's own pins, where it is pin access.
     - no trunk wire below M5 in the tile and M6 at the top
   * - ``utilization.tcl``
     - ``tile-reports``
     - Standard cells, taps and macros over the tile's core area in its final DEF. Fill and decap cells are not
       counted. Both an oversized and a crowded outline fail.
     - 51% to 53% (target 52%)
   * - ``layout_cells.tcl``, ``cell_counts.py``, ``cell_breakdown.py``
     - ``cell-counts``, ``tile-size``
     - A report, not a check against a limit: cells of the tile and of the top's own netlist at synthesis,
       placement and the final layout (every standard cell but taps, fill and decap, free spare cells among them and
       also counted apart, never as registers, used ones as the cells they now are), and of the block of eight
       tiles and the top, beside the specification's estimates, and the top's cells by unit in its synthesized
       and final netlists. It stops on a missing count, a cell of no known library, a cell it cannot give to a
       unit, a used spare that drives nothing or has an input on no net, and a final layout whose free and used
       spares do not add up to the placed ones.
     - none (estimates of 24,000, 14,000 and 206,000 cells)
   * - ``try_views.tcl``
     - ``views``
     - The top's hand-off views read as chip integration would: the kit's technology and cells, the top's LEF and one
       timing view, in an empty design holding one ``bfp_top``. Every signal port of the routed DEF must have a pin of
       its name in the LEF on the same edge and layer, and none more; the functional ports are then timed from the view
       against the specification's budgets, counted from the mean register arrival that the view's clock tree paths
       give, at each of the three corners.
     - every pin matched; port setup and hold WNS at least 0
   * - ``drc_windows.py``
     - by hand, on sign-off run folders
     - The windows that sign-off DRC runs judged, as cells of the die's window grid, and the distinct windows over
       several runs (``--seed``). It stops when a run's streams do not match the count its report gives.
     - none (a record of coverage)
   * - ``bfp_tile_sources.py``, ``bfp_top_sources.py`` (in ``signoff/``)
     - ``sources-check``, ``check-sources``
     - The IR-drop feed points that the sign-off configurations include are generated from the routed DEFs and
       committed. The check generates them again from the present layouts and compares them byte for byte, so that
       sign-off never feeds a grid at points of an older layout. ``make signoff`` runs it first, through
       ``sources-check``, which builds both levels and then runs ``check-sources``, the comparison alone.
     - identical files

Without a top layout, flat timing times the tile alone with its own constraints, and the SLVT share reports the tile
alone. Both then fail, and name what they could not check.

Spare cells
-----------

Both levels carry islands of spare cells for metal-only ECOs (``spare_<III>_<role>``, built by
``flow/spare_cells.tcl``). Once an ECO connects a spare, it is a functional cell, so the checks tell a used spare
from a free one by its connections and never by its name. A spare is free while every input but ``CLK`` is on its
own island's tie-low net ``spare_<III>_low`` and its output is open. The tie-low cell is free while it drives that
net, and the tie-high cell while its output is open. Every other spare is used. This is the rule by which the ECO
stage takes a spare.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Script
     - Free spare
     - Used spare
   * - ``check_placed.tcl``, ``scan_shift.py``
     - counted apart, must be on no chain
     - a flip-flop is a scan flip-flop and must be on exactly one chain
   * - ``spare_islands.py``
     - an island member, tied and open
     - measured like any other cell, every input on a net, its output read
   * - ``layout_cells.tcl``, ``cell_counts.py``
     - counted apart, never as a register
     - counted as the cell it is (a flip-flop as a register) and reported as used, every input on a net, its
       output read
   * - ``cell_breakdown.py``
     - row ``spare``
     - given to a unit by its connections, its output read
   * - ``buffer_classes.py`` (``make buffer-classes``)
     - class ``spare``
     - class ``ECO``, its input on a driven net other than a tie-low net, its output read

The island check also gives, for each kind of spare (the role without its index: ``inv_small``, ``inv_large``,
``buf_small``, ``buf_large``, ``nand``, ``nor``, ``xor``, ``aoi``, ``oai``, ``flop``, ``tie_low``, ``tie_high``), the
worst distance from a standard cell to an island that still holds a free cell of that kind. On an unused layout each
equals the reach to any island. These figures are reported and held to no limit, because every ECO takes cells
from the islands near its logic and the next change there reaches further. On the 1.3 top, where island 011 gave
both of its flip-flops, inverters and NAND gates, a free ``inv_small``, ``nand`` or ``flop`` is up to 50.8 um from a
cell, so a later change near island 011 needs a spare ``INVx4`` or ``BUFx4`` on the longer nets. ``--kind-limit
KIND=UM`` sets a limit for any kind where a plan needs one.

Seen to fail
------------

Each check was run at least once on a bad input.

Ten of the bad inputs stand in the sign-off configurations as faults (``[[fault]]``), so that every whole sign-off
run plants each in a copy of the project and its build, runs the check's make target there, and passes only when the
target succeeds on the clean copy and fails with the expected message on the damaged one. The patches and the DEF
damage script (``damage_def.py``) are in ``tests/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Fault
     - Target
     - Bad input
   * - ``credit_kept_in_reset`` (tile)
     - ``check-xcheck-tile``
     - The tile's ``in_credit`` keeps its value in reset: unknown in 1 of 860 cycles.
   * - ``tile_chain_cut`` (tile)
     - ``check-scan-tile``
     - The 2,000th scan input of the tile's DEF cut from its net: chain 3 broken, 1,265 flip-flops on no chain.
   * - ``tready_kept_in_reset`` (top)
     - ``check-xcheck-top``
     - A row input's ``s_tready`` keeps its value in reset.
   * - ``top_chain_cut`` (top)
     - ``check-scan-top``
     - The 3,000th scan input of the top's DEF cut from its net.
   * - ``tile_buffers_slvt`` (top)
     - ``check-slvt``
     - Every RVT buffer and inverter of the tile's DEF renamed to its SLVT twin: 31.61% in the tile, 24.60% in the
       block (49.89% and 38.05% on the layouts of release 1.0, which had twice the buffers). The check fails on the
       tile's share.
   * - ``tile_moved_east`` (top)
     - ``check-channels``
     - ``u_tile1`` moved 5 um east in the top's DEF: a channel of 16.988 um.
   * - ``feed_point_moved`` (top)
     - ``check-sources``
     - One committed VDD feed point of the top moved 1 um off its bump.
   * - ``tile_flop_unchained`` (tile)
     - ``check-scan-tile``
     - The 1,000th flip-flop of the tile's DEF that feeds another one's scan input taken out of its chain, its
       follower's ``SI`` moved to its own predecessor: chain 0 shifts 1,209 flip-flops correctly, and 4,840 of 4,841
       scan flip-flops are on chains.
   * - ``tile_islands_removed`` (tile)
     - ``check-spares-tile``
     - The islands within 40 um of the tile's middle (62, 84 um) removed with their nets: 9 of 40 islands gone,
       3,369 cells farther than 25 um from an island, the worst at 46.95 um.
   * - ``revision_bit_cut`` (top)
     - ``check-revision``
     - The ``D`` pin of ``u_output.line_data_n[387]`` cut from its net in the top's DEF, so that the net of bit 3
       reaches no register.

Flat timing, the IR sum, the clock-trunk report and utilization are not among the faults: flat timing takes about ten
minutes a session, the IR sum reads the top's own sign-off report, which a whole run empties first, and the last two
run only inside the flow's report stage. Every check was also run by hand on the bad inputs below, which are kept
outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Bad input and result
   * - ``scan_shift.py``
     - Tile netlist with the scan input of one flip-flop tied to 0. Chain 3 was reported broken (it ends on the
       constant), the pattern never arrived at ``scan_out[3]``, and 1,265 flip-flops were on no chain.
   * - ``xcheck_top_tb.sv``
     - Row input whose ``s_tready`` keeps its value in reset. Both ``tready`` outputs were unknown in 3 cycles after
       reset.
   * - ``xcheck_tile_tb.sv``
     - The tile RTL before commit cc52d79: ``line_user[6:0]`` left reset unknown while ``line_valid`` was 0, in 857
       of 860 cycles. This was a miss of the design, not a planted fault, and cc52d79 drives the sideband to zero in
       every cycle that loads no beat.
   * - ``slvt_share.py``
     - Tile DEF with every buffer and inverter renamed to its SLVT twin: 48.7% in the tile and 39.4% in the block.
       A DEF with a master of no known library stopped the script.
   * - ``channel_widths.py``
     - An earlier placed top read with a tile abstract 119.7 um wide: channels of 14.2 um.
   * - ``flat_timing.tcl``
     - Tile constraints whose long-life set-up lacks the aging derate: the late derate in force at SS read 1.05
       instead of 1.092. The aged tile session on the tile's SPEF with every capacitance four times its value:
       setup WNS -323.57 ps, a miss, status 1. The 1.3 top's netlist with all 7,856 of its flip-flops renamed into
       the scope of ``u_tile0``: the ``func`` session at FF stopped while reading the constraints (``core_clk
       reaches no top register (46277 in the tiles), so the port budgets have no reference``), status 1.
   * - ``hold_classes.py``
     - A hold table whose header names ``capture`` for ``capture_ps``, an empty stage report and a missing sign-off
       table each stopped it with status 1.
   * - ``check-sources``
     - The top's committed feed points of the 21.6 um M9 mesh against the routed top with the 10.8 um mesh: the files
       differed at line 5 and the target stopped.
   * - ``clock_trunk_layers.tcl``
     - A long-life file that names M6 and M7 as the tile's trunk layers: 245 um of trunk wire on M5 below that
       floor, status 1 (run record tile_04). A missing layout stopped it with status 1.
   * - ``utilization.tcl``
     - The final tile DEF with its 437 rows above y = 100 um removed, so that the core shrinks to 126.25 x 99.09 um:
       87.81% against 52%, status 1 (the limit was then an upper bound alone). An oversized outline: the placed tile
       of window depth 9 on the outline of 45% growth (core 124.85 x 169.29 um), 48.49% against the band of 51% to
       53%, status 1.
   * - ``try_views.tcl``
     - A copy of the top's LEF with ``s_row0_tdata[0]`` moved from M4 to M2: 2,864 of 2,865 ports matched, status 1.
       The first version read the view with an ideal clock at the block's pins and reported port setup -406.6 ps at
       the slow corner, a fault of the script (run record views_01).
   * - ``drc_windows.py``
     - A copy of a tile DRC run folder with one of its 45 window streams removed: stopped with status 1.
   * - ``cell_breakdown.py``, ``cell_counts.py``
     - The top's synthesized netlist with one cell renamed to a size the library lacks: stopped with status 1. A
       layout log without its count line: stopped with status 1.
   * - ``spare_islands.py``
     - A copy of the 1.2 tile's DEF with one spare ``PLACED``, one of the wrong master, one removed, one input
       unconnected, one output on the tie-low net and one flip-flop's clock unconnected: each was reported, 8 misses,
       status 1. The 1.1 tile without islands: no islands and a share of 0%, status 1.
   * - ``revision_nets.py``
     - The synthesized top with the ``D`` pin of ``line_data_n[387]`` tied to 0, a package of revision 0x0103 and
       a placement of the ties of bit 5 with 0.400 um between them: bit 3 reached no register, bit 0 read
       ``tie_low`` for a 1, and bit 5's ties were farther apart than one cell width (0.162 um), status 1.
   * - ``check_placed.tcl``, ``scan_shift.py``
     - The placed and the final 1.2 tile with one flip-flop taken out of its chain (``damage_def.py unchain``):
       the placed check reported ``4840 flip-flops in chains of 4841 scan flip-flops`` and the shift
       ``1 scan flip-flops on no chain``, both with status 1, while each chain still shifted at its traced length.
       Both count the 80 spare flip-flops apart.
   * - ``check_placed.tcl``, ``scan_shift.py``
     - The placed and the final 1.2 tile with ``spare_027_flop_0`` put in front of the ``D`` pin of
       ``input_queue.g_entry[1].entry_data[126]``, its ``SI`` and ``SE`` left on the tie-low net
       (``damage_def.py use-spare``): a register on no chain, which passed while spares were told by name. The
       placed check reported ``4841 flip-flops in chains of 4842 scan flip-flops`` and ``used spare flip-flop
       spare_027_flop_0 is on no chain``, the shift ``1 scan flip-flops on no chain`` and the same flip-flop, both
       with status 1. The placed tile read back from DEF without the change passed.
   * - ``spare_islands.py``
     - The final 1.2 tile with ``spare_017_buf_small``, the free ``buf_small`` of the island nearest the tile's
       farthest cell, put in front of ``load_slew39929/A``, and ``--kind-limit buf_small=22``: ``5 cells farther
       than 22 um from a free buf_small, the worst load_slew38932 at 26.84 um``, status 1. The same limit on the
       unchanged tile passed at 19.03 um.
   * - ``layout_cells.tcl``, ``cell_breakdown.py``
     - The final 1.2 tile with the input of ``spare_027_inv_small_0`` moved from its tie-low net onto the net of
       ``input_queue.g_entry[1].entry_data[126]/D`` and its output left open (``use-spare --open-output``):
       ``layout_cells: used spare spare_027_inv_small_0 drives nothing``, status 1. The final top with
       ``spare_010_inv_small_0`` moved onto the net of ``_33601_/A1`` the same way: ``cell_breakdown: used spare
       spare_010_inv_small_0 drives nothing``, status 1.
   * - ``buffer_classes.py``
     - The tile's bad input above as the final database, with the stages and logs of the 1.2 tile:
       ``buffer_classes: used spare spare_027_inv_small_0 drives nothing``, status 1.
   * - ``ir_sum.py``
     - Reports of 4.0 and 9.0 mV: 13.0 mV in sum. A sign-off report in which ``ir`` did not run, and a missing
       report, were listed as misses with no sum.
   * - ``hold_margin.py`` (``make hold-margin``)
     - The sign-off endpoint report of the 1.2 tile with ``g_bank[0].bank.ram.ram/addr_in[3]`` set to -3.0 ps:
       sign-off 15.4 ps below the repairing stage against the margin of 8 ps, ``MISS hold_margin``, status 1. On the
       clean report the largest difference is 6.7 ps over the 173 endpoints within 13 ps at the stage.
   * - ``revision_nets.py`` on the 1.3 top
     - The 1.3 layout against the 1.2 package (``0x0102``): ``bit 0: tie_high is read, but bit 0 of REVISION is 0``,
       and the 1.2 layout against the 1.3 package: ``tie_low is read``, each status 1.
   * - ``xcheck_top_tb.sv`` on the 1.3 top
     - The patched RTL of release 1.3 with the testbench's 1.2 expectation: ``xcheck: revision 0103, not 0102``,
       status 1.
   * - ``revision_nets.py`` with the revision statement
     - The 1.3 top's final layout against the 2.0 statement (0x0200): bits 0, 1 and 8 read ``tie_high`` for a 0 and
       bit 9 ``tie_low`` for a 1, 4 misses, status 1. The same layout against a statement of 0x0103 passed. A missing
       statement, one without ``BFP_RELEASE_REVISION`` and one whose value is wider than 16 bits each stopped the
       script with status 1.
   * - ``xcheck_top_tb.sv`` with the revision statement
     - The 2.0 RTL (0x0200) with a statement of 0x0201: ``xcheck: revision 0200, not 0201``, status 1.
   * - ``eco_report.py``
     - A net table with one touched net's slew raised to 90 ps at SS: ``MISS ... slew 90.0 ps at SS, over 80 ps``,
       status 1, and a proof log without a verdict: ``equivalence with the patched RTL: NOT proved``, status 1.
   * - ``eco_masks.py``
     - The 1.3 top's DEF with one special wire of the grid moved: ``the special nets differ between the base and the
       ECO``, status 1.

The top bench checks status word 5 bit 2 against two fault patches in ``tests/faults/``, which
``check-bench-faults`` applies to copies of the sources. Loading ``start_build`` from the dispatcher's
``phase_build`` (``start_from_phase_build.patch``) and copying bit 0 into bit 2 (``start_copies_phase.patch``) both
fail the ``status`` run with ``start phase bit 1, expected 0`` at batch 1 and ``start phase bit 0, expected 1`` at
batch 2, status 1. The clean copy passes. The whole target takes 2 to 4 s. With the expected message set to one
that the bench never prints, the target stopped at the first patch (``start_from_phase_build not caught by the
status run``), and a copy whose RTL package gives 0x0201 against the statement's 0x0200 failed the clean run
(``status revision 0201, expected 0200``).

Checks of an ECO's top
----------------------

``ECO_CHECK=NAME`` points the checks of the top at the metal-only ECO in ``build/eco/NAME``: its final DEF,
parasitics and database, its sign-off report, and its patched copy of the sources. An ECO that steps the revision
patches the statement ``release/revision.svh`` in its copy, so that the top bench, the model, the four-state reset
check and the revision-net check of the copy expect the new value. A ``checks.patch`` changes any other expected
value. ``make signoff`` runs ``own-checks ECO_CHECK=start_phase`` for release 1.3, into
``build/checks/eco_start_phase``. ``check-trunks-top`` gives the top's clock wire by layer from its final DEF, and
``flat-hold-trace`` reports the worst hold paths of flat timing at FF with both clock paths through both levels, and
the endpoints that ``TRACE_PINS`` names.
