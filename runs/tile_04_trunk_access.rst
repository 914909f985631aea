Tile run 04: pin access in the clock trunk report
=================================================

The clock trunk report takes a clock net as trunk when the clock port or a clock tree cell drives it and
it feeds at least one other tree cell, and as leaf when it feeds only register or macro clock pins. A
trunk wire below the level's floor (M5 in the tile) fails the report, except where it is the way into one
of the net's own pins, since every cell pin lies on M1.

On the first routed tile, with that way in limited to 1 um around each pin, the report failed on one
segment:

::

    below    M4               0.41
    below the floor: clknet_leaf_1_core_clk M4 (40.533 51.792) (40.968 51.816)
    result: fail

The net runs on M5 and M6 and feeds the clock gate ``scatter.held_gate.gate``. The router leaves M5 at
(40.95, 51.80), runs 0.43 um west on M4 and 1.5 um north on M3, and reaches the gate's clock pin on M2 at
(40.5, 53.3). The drop is offset from the pin because a free M5 track between the supply straps (5.4 um
pitch) lies that far away. It is pin access, not trunk routing.

The reach is now 3 um, a little over half the strap pitch. With it the same layout passes, and the wire
below the floor of all trunk nets together is 84 um of pin access against 4,469 um of trunk on M5 and M6.

The report was also seen to fail on bad input: given a long-life file that names M6 and M7 as the trunk
layers, it found 245 um of trunk wire on M5 below that floor and exited with status 1, and given a
missing layout it stopped with "no layout" and status 1.

=============================== ========== ==========
Trunk report, reach             1 um       3 um
=============================== ========== ==========
pin access below the floor (um) 83.9       83.6
trunk wire below the floor (um) 0.41       0
result                          fail       pass
=============================== ========== ==========

The two columns are different routed runs (the second has the macro gap of run 02), so the access
lengths differ slightly.
