Tile run 10: overflow at global route
=====================================

The make flow judges global route before it starts detailed routing. On the first make run of the
netlist with a window of 12 keys it stopped there:

::

    M6              358986         43959           12.25%             1 /  0 /  1
    Total          2339240        336252           14.37%             1 /  0 /  1
    global route of the tile overflows, or left no congestion table

The router's own note says what the overflow is:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The platform holds a quarter of the tracks of every layer back for detailed routing. On M5 and M6, which
carry the clock trunk, the supply straps and few signals (12% of their tracks in use), that reserve
took a third of M6 away once the straps were counted. The congestion marker lay at the pin edge of the
line buffers, where the 264 line output wires leave for the tile's pins.

The global route hook now keeps a tenth of M5 and M6 back and leaves M2 to M4 at a quarter. The full
global route then ended without overflow, and detailed routing finished with no violation.

=============================== ============ ============
Global route                    Before       After
=============================== ============ ============
M6 derated resources (tracks)   358,986      464,800
overflow, M6                    1            0
setup WNS, slow (ps)            21.4         31.6
router violations after DRT     n/a          0
slew slack at global route (ps) -0.4         -0.6
=============================== ============ ============

The congestion table that the gate reads is the one of the full global route. The incremental routes
after repair print no table of their own, and their congestion reports keep the markers of the full
route, so a repair that added overflow would not be seen by the gate.

Both runs left one clock buffer input inside a gated branch (``clkbuf_leaf_0__06272_/A``) 0.4 to
0.6 ps over the 50 ps limit at the global route estimate. After detailed routing and extraction that
pin met the limit, and no slew violation was left. The gate does not judge slew.
