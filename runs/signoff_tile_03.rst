Tile sign-off run 03: the tile of run tile_15 passes every check
=================================================================

The third whole sign-off run of ``bfp_tile`` ran on the tile of run tile_15 (commit a5556f2), with ``--record``, which
wrote its figures to ``runs/signoff.csv``. It ended ``SIGNOFF PASS bfp_tile: 28 passed`` in 21 minutes at 6 cores; the
verdict lines are in ``runs/excerpts/signoff_bfp_tile.txt``.

==================================== ================ ================
Figure                               run 02           run 03
==================================== ================ ================
setup slack at SS, aged (ps)         +41.2            +33.1
hold slack at FF (ps)                +7.9             +8.5
mutants caught, all / control        30 / 30, 20 / 20 30 / 30, 20 / 20
IR drop VDD / VSS                    0.354% / 0.359%  0.391% / 0.485%
power (mW)                           64.0             64.0
==================================== ================ ================

The tile's RTL now carries the reset-seen guard on its assertions (commit 0acd5fb); its synthesized netlist is the same
as before, and the gate-level runs pass from every start. An earlier whole run on a build with the new line-buffer
straps but the old whole-strap supply pins, a state that was never committed, passed as well (setup +42.5 ps, hold
+9.5 ps); the supply-pin change followed from the top's IR analysis before the top was built on it.
