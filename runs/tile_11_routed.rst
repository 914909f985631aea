Tile run 11: routed tile for the top
====================================

This is the tile as ``make tile tile-views tile-reports`` builds it from the netlist with a window of
10 keys (17,309 cells), with the settings of runs 01 to 10 and the netlist import of run 12. Placement,
clock tree, global route, detailed route, fill, the final database, its DEF and the stream ran in one
make call, followed by the timing views of the three corners, the abstract and the tile's own reports.
A repeated make call on the same inputs gave the same DEF and views byte for byte.

The tree has a latency of 282 to 313 ps at the slow corner. Its trunk runs on M5 and M6 from the clock
pin in the middle of the pin edge, and the sixteen macro clock pins hang on the register tree through
buffers of their own at the macro pin edges.

============================================ ============== ==============
Figure                                       Flow           Sign-off
============================================ ============== ==============
setup WNS, slow corner with ageing (ps)      38.5           44.2
setup TNS, slow corner (ps)                  0              0
hold WNS, fast corner (ps)                   10.2           9.8
skew, slow / fast / typical (ps)             31.3 / 26.6 /  23.2
                                             27.0
clock pin slew, slow / fast / typical (ps)   25.9 / 15.6 /  17.2 (typical)
                                             18.7
overflow at global route                     0
router violations                            0              0
clock trunk below M5 (um)                    0
utilization (cells with taps, macros)        50.55%         50.55%
standard cells with taps (um2)               4,364.8
============================================ ============== ==============

The flow's figures come from the stage report of the final database, with one extraction read for each
corner. Skew there is the spread of the midpoint of early and late arrival over all register and macro
clock pins. The sign-off column is ``signoff run signoff/bfp_tile.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna``, which passed every check it ran (the kit
has no antenna rules). Its clock figures follow its own definitions, so they are not the same measure.
The same flow on the netlist with 12 keys (18,419 cells) gave 35.5 ps of setup and 10.0 ps of hold, and
42.0 ps and 9.7 ps at sign-off, at 50.57%.

``report_clock_skew`` gives about 200 ps on such a tree. It counts the clock pins of the clock gates,
which sit early in the tree by design because the gated branches below them are balanced against the
rest, and it includes the 30 ps of uncertainty and the derates without pessimism removal.

The clock trunk report lists 4,417 um on M5, 3,078 um on M6, no trunk wire below M5 and 47 um of pin
access on M2 to M4. Every figure that depends on the macros rests on their typical-only timing views and
is an estimate. Not run here: sign-off's decks (DRC and LVS), power and IR drop, the equivalence and
gate-level checks, and the flat timing of the tile inside the top.
