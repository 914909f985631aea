Tile run 08: trunk jog on M4
============================

With the port buffer of run 07 in place, the clock trunk report of the routed tile failed:

::

    below    M4               0.19
    below the floor: clknet_0__04598_ M4 (28.032 45.312) (28.248 45.336)
    result: fail

The net is the first trunk net behind the clock gate of queue entry 3. It runs north on M5 at
x = 28.04 um, and at y = 45.31 um the detailed router drops to M4 for 0.22 um to change to the next M5
track. The nearest pin of the net is more than 10 um away, so this is trunk routing below the floor,
not pin access. The layer range for clock trunks (``set_routing_layers -clock``) binds global routing,
but the detailed router still takes such jogs.

The global route step now also gives every trunk net the trunk layers by name (``set_net_routing
-layers M5-M6``), which the detailed router keeps to. The same placement and tree then routed with no
trunk wire below the floor, and the wire below the floor next to pins fell from 84 um to 36 um.

=============================== ============ ============
Trunk report                    Before       After
=============================== ============ ============
trunk on M5 and M6 (um)         4,601        4,684
pin access below the floor (um) 84.4         35.6
trunk wire below the floor (um) 0.19         0
router violations               0            0
result                          fail         pass
=============================== ============ ============
