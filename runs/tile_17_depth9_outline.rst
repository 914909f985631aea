Tile run 17: window depth 9 on the outline of 37% growth
========================================================

The tile of window depth 9 (run record tile_16), with the utilization band of 51% to 53% that replaces the former upper
bound of 52%. The routed tile of depth 10 had stood at 50.83% on an outline of 45% growth, an outline larger than the
target. The growth was lowered to 37%, the share at which the routed cells of that tile would have filled 52%:

* Floorplan: 16,212 cells of 2,965 um2 (flip-flops at their scan twins' size), core 123.50 x 167.40 um, tile
  125.658 x 169.56 um (21,307 um2 against the goal of 22,260); bank channels 28.31 um, central band 43.40 um.
* Placed: 23,684 cells, setup +41.1 ps at SS with ideal clocks (``make tile-size``).
* Global route: no overflow (14.06% of the resources), setup +27.9 ps at SS.
* Final (router's report): setup +34.8 ps at SS, hold +9.4 ps at FF, 28,010 cells, no router violation, clock skew
  31.8 ps at SS, clock trunks 6,840 um on M5 and M6 and none below M5.
* Utilization of the routed tile 51.93% (``scripts/utilization.tcl``), inside the band.

The tile's whole sign-off run on this layout passed every check but the record, whose figures were those of the
depth-10 tile: setup +41.6 ps at SS, hold +9.1 ps at FF, IR drop 0.487% (3.07 mV), 63.84 mW, DRC clean on 45 of the
die's 221 windows. The record was then written from this run.
