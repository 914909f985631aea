Tile run 15: line-buffer straps and supply pins at the via stacks
================================================================

Two changes to the tile's grid (``flow/bfp_tile/pdn.tcl``), both found in the top's first whole sign-off run
(signoff_top_01).

Line-buffer straps
------------------

The top's DRC check had 906 markers of rule M4.W.3 (M4 may not be an even multiple of its minimum width across). They
were not at the tiles' pin edge, as first read, but over the line buffers of every tile: the markers' x and y, taken
into each tile's frame, fall on the four ``fakeregfile_64x64`` macros. The macro grid of the line buffers had 0.216 um
M5 straps, and for a strap that wide the grid's generated via between M5 and the macro's M4 supply pins fills the whole
96 nm height of the pin (``via4_5_216_96``, M4 0.216 x 0.096 um), four times the 24 nm minimum. The banks' 0.12 um
straps get a two-cut via with 24 nm of M4 and break nothing. The macros have no layout of their own, so the via is the
only M4 there. The tile's own DRC run had passed because its 47 sampled windows missed the line buffers.

The line buffers now have 0.12 um straps, a pair every 0.54 um (the same copper as before). A scratch grid of the
placed tile showed only ``VIA45_1_2_58_58`` vias (M4 0.104 x 0.024 um) over the macros, against 1,000 of the 96 nm
vias and 54 of a three-cut one (M4 0.2 x 0.096 um) before.

Supply pins at the stacks
-------------------------

The tile's supply pins were its 64 M6 straps of each net, whole. The sign-off IR run of the top takes a hardened
block's current in at its pins, and with one long pin for each strap that current was drawn in the middle of each
strap: the current file of signoff_top_01 shows every M6 row of a tile carrying its share to x = 74.14 um, the tile's
centre, and the tile read 21.9 mV there at 64 mW. The top reaches the tile only through its M7 via stacks at the 13
positions of each net in ``flow/bfp_tile/config.mk``, so the pins are now exactly those stretches: 832 boxes of 0.544 x
0.288 um a net, one under each stack, with the straps themselves unchanged. The tile's own IR run was already fed at
those points (``signoff/bfp_tile.sources.toml``, unchanged by the rebuild). In an own estimate with the sign-off solver
on the top's clock-tree database, the tiles' worst point fell from 21.9 mV to 5.2 mV with the new pins.

Result
------

The rebuilt tile (router's final report): setup +31.2 ps at SS, hold +10.3 ps at FF, utilization 50.83%, no trunk wire
below M5. Its whole sign-off run, signoff_tile_03, passed every check (verdict lines in
``runs/excerpts/signoff_bfp_tile.txt``):

::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.033133 ns, line_ready to reader.line_data[18]$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VDD 0.39127 % (at most 0.6), 2.47 mV at g_line_ram[3].line_ram.ram (123.142, 20.4)
            drop/VSS 0.48476 % (at most 0.6), 3.05 mV at macro_clock_buffer_10 (78.732, 32.4)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
    PASS  gatesim      18 of 18 items passed
    SIGNOFF PASS bfp_tile: 28 passed

The drop rose from 2.26 to 3.05 mV: the narrower line-buffer straps meet the core's M6 straps with 0.12 um vias. It
stays within the tile's 0.6% (3.8 mV) and leaves 9.5 mV of the shared 12.6 mV to the top.

Next: the top rebuilt on these views (run top_11).
