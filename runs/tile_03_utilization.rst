Tile run 03: core size against the utilization target
=====================================================

The outline is sized from the synthesized netlist, each flip-flop counted at the size of its scan twin,
with an allowance for growth. With an allowance of 30% the routed tile came out at 53% against the
target of 52%:

::

    Design area 9984 um^2 53% utilization.

The cell area grew by 44% from the netlist to the routed tile. The largest parts of that growth were
repair buffers (6,393 cells, 599 um2) and hold buffers (2,845 cells, 229 um2), the latter mostly on
scan paths from one flip-flop's output straight into the next one's scan input and on the macro inputs,
which need 50 ps of hold. The clock tree took 74 um2.

The growth allowance was raised to 45%, which gives a core of 119.93 x 162.54 um. The routed tile then
came out at 51.2%, measured by the project's own script as standard cells with taps and macros over the
core, fill and decap left out.

=================== =============== ===============
Routed tile         Growth 30%      Growth 45%
=================== =============== ===============
core (um)           117.77 x 159.57 119.93 x 162.54
cells and taps um2  3,430           3,433
utilization         53.1%           51.2%
=================== =============== ===============

The netlist with a window of 12 keys came in later with 40% more cells (18,419 against 13,105). The
allowance is a share of the netlist's own area, so the core grew with it to 128.52 x 174.15 um, and the
routed tile came out at 50.6%. With the window at 10 keys (17,309 cells) the core is 126.20 x 171.18 um
and the routed tile 50.55%.
