Top run 12: the top around tiles of window depth 9
==================================================

The top laid out again with the routed tile of run record tile_17. The floorplan step derives the outline from the
tile's abstract: tile 125.658 x 169.560 um, channels 11.718 um, spine 96.120 um for 1,576 wires, margins 9.936 and
9.990 um, die 557.658 x 455.220 um (253,857 um2 against the goal of 263,550, 1.225 : 1).

* Global route: no overflow (13.59% of the resources), setup +3.5 ps at SS.
* Final (router's report): setup +62.7 ps at SS, hold +10.8 ps at FF, no router violation, 87,632 cells with taps and
  fill (10,007 um2), no slew or capacitance miss.
* Clocks through both levels at SS: core_clk 595.1 to 658.8 ps (skew 63.7 ps), fabric_clk skew 28.4 ps.
* The own checks on this layout passed: scan shift 4 of 4 and 38 of 38 chains, SLVT 0%, channels 11.718 um, four-state
  reset of both levels, and flat timing in every session (func SS setup +38.67 / hold +28.80 ps, func FF hold +9.42
  ps; aged setup: tile +29.34, top with the tile view +63.52, flat +30.36 ps; skew through both levels 59.3 ps for
  core_clk and 34.1 ps for fabric_clk at SS).
