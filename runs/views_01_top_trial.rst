Views run 01: the top's hand-off views tried as chip integration would
=====================================================================

``make views`` on the layouts of run records tile_17 and top_12 (final DEFs, MD5 tile 3e73e0a6, top 960363f5) wrote the
hand-off set of both levels into ``build/handoff``: routed database (.odb) and DEF, GDS, LEF, Liberty at the slow,
typical and fast corners (each corner in a session of its own, from constraints without input drivers), routed
netlist, SPEF, the constraints of each mode written out whole at the slow and the fast corner, and the source
constraints with the long-life run-time files. The top had no LEF, Liberty or database in the hand-off before.

``scripts/try_views.tcl`` then read, in a fresh session for each corner, only the kit's technology and cells, the top's
``bfp_top.lef`` and one ``bfp_top_CORNER.lib``, into an empty design ``chip`` that holds one ``bfp_top`` with every pin
on a port of its own name.

Pins: all 2,865 signal ports of the routed top match the abstract by name, edge and layer: west M4 964 and M6 718
(row streams, feedthrough input, resets), east M4 617 and M6 487 (line output, feedthrough output), north M7 2 (the
clocks), south M5 48 and M7 29 (scan).

Port timing against the specification's budgets (inputs at most 400 ps after the edge on the row streams and
``m_line_tready``, 500 ps on the feedthrough; outputs 500 ps before the next edge; 0 ps for hold), counted from the
mean arrival at the block's registers that each view's clock tree paths give, with the specification's clock
uncertainty, a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load:

=========  =======================  ==========================  ============  ===========
Corner     core_clk mean arrival    fabric_clk mean arrival     Setup WNS     Hold WNS
=========  =======================  ==========================  ============  ===========
slow       613.0 ps                 415.8 ps                    +152.6 ps     +97.2 ps
typical    448.3 ps                 302.5 ps                    +266.2 ps     +60.6 ps
fast       353.8 ps                 238.1 ps                    +325.4 ps     +32.2 ps
=========  =======================  ==========================  ============  ===========

What the trial found: the views' arcs count from the block's clock pins with the block's tree inside them, and the
reader takes them so only with a propagated clock at the pin. With an ideal clock it took the tree's delay off once
more: port setup -406.6 ps and hold -419.3 ps at the slow corner, where the propagated clock gives +182.6 and +107.2
ps (before the clock uncertainty was added). The script now propagates the chip's clocks, and the integration notes
say so (section Timing views). The pin check was seen to fail on a copy of the abstract with one pin moved from M4 to
M2 (``s_row0_tdata[0]``: 2,864 of 2,865 ports matched, status 1).
