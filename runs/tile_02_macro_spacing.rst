Tile run 02: spacing between back-to-back macros
================================================

The first detailed route of the tile ended with five violations that the router could not remove, all
between macros that stand back to back, and 440 more markers among cells that it did not count:

::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].bank.ram.ram inst:g_bank\[2\].bank.ram.ram
        bbox = (59.9740, 41.0400) - (59.9940, 83.0400) on Layer M4
    violation type: Metal Spacing
        srcs: inst:g_line_ram\[1\].line_ram.ram inst:g_line_ram\[2\].line_ram.ram
        bbox = (82.1240, 6.4800) - (82.1340, 34.4800) on Layer M1
    [WARNING DRT-9916] 440 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted

The floorplan placed the second macro of each back-to-back pair at the first one's edge and then
snapped both to the site grid. A macro width of 16.72 um is no multiple of the 0.054 um site, so the
edge obstructions ended 0.02 um apart, which breaks the spacing rule on every layer that they cover.

The macro placement now keeps a gap of ten sites (0.54 um) between back-to-back macros, taken from the
channels beside them. The next route and every one after it finished with no violation and no
uncounted marker, and the router's checker run afresh on the final database found none.

=============================== ========== ==========
Detailed route                  Before     After
=============================== ========== ==========
violations left                 5          0
markers among cells, uncounted  440        0
=============================== ========== ==========
