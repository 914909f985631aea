Buffer run 03: buffers of release 1.2 by class
==============================================

``make buffer-classes`` on the final layouts of the main build at commit 8de405e (tile: the layout of run record
base_12, DEF MD5 cba94303; top: run record top_15, layout top_16), with the classes and method of run record
buffers_01 and the spare cells as a class of their own.

Two changes to the script came with release 1.2. The tile's global route now adds no repair_design buffer, and the
widest gap of the instance counter then split the setup repair's buffers in two; a stage whose repair_design inserted
nothing gives all its repeaters to the setup repair. The top repairs slew and capacitance once more after the hold
repair of global routing (run record top_15); the resizer's counter runs on through the hold buffers, so the
repeaters numbered above the stage's last hold buffer (8) are that late repair's. The first run of the changed script
on the top failed its own cross-check (139 repeaters above the counter gap against 131 setup buffers in the log), which
the late repair accounted for.

============================ =================== =================== =================== ===================
Class                        Tile 1.1            Tile 1.2            Top 1.1             Top 1.2
============================ =================== =================== =================== ===================
Clock tree                   573                 566                 737                 910
Port buffers                 407                 386                 2,861               2,861
Hold                         483                 452                 3,583               3,433
Setup repair                 1,029               3,165               116                 139
Slew and capacitance repair  2,927               2,637               21,412              21,319
Synthesis (inverters)        2,812               2,792               3,223               3,237
Spare (buffers, inverters)                       240                                     450
All buffers and inverters    8,231 (825 um2)     10,238 (941 um2)    31,932 (3,897 um2)  32,349 (4,055 um2)
Standard cells               21,764              24,207              49,555              50,771
============================ =================== =================== =================== ===================

Spare cells of all kinds are 680 of the tile's cells (40 islands of 17) and 1,275 of the top's (75 islands); the
table counts only their buffers and inverters (6 of each island's 17). The top's second pass of islands first appears
in the 4_1_cts database, since no database is kept between the repair after placement and the tree.

Against release 1.1, the tile's setup repair grew from 1,029 to 3,165 buffers and inverters (2,797 of them from the
repair after the tree, 658 inverters among them), and the top's clock tree from 737 to 910 cells. The tree now also
clocks the spare flip-flops (80 in the tile, 150 at the top). The causes of the two increases were not analysed
further; both levels stay within their cell, area and hold-buffer goals.
