Tile run 14: bank pins and the grant loop
=========================================

The grant loop runs from the probe window's registers through the eight bank arbiters to the address, enable and
write-enable pins of the banks, which capture them at the end of the grant cycle. The floorplan places the north row
in R180 and MX so that the pins of every bank face the central band, and the *Novelda-BFP specification* (Floorplan,
Tile) puts the farthest bank pin about 71 um from the centre of the band. This run measures that on the placed tile,
as the *Novelda-BFP design review* asks for R10, and reads the loop's slack at SS.

Check
-----

``scripts/check_placed.tcl`` has a section on the bank pins. The window registers are the flip-flops whose instance
names begin with ``window.``. For every ``fakeram_256x64`` instance it takes the shapes of ``addr_in[7:0]``, ``ce_in``
and ``we_in`` and measures the Manhattan distance from the centre of each shape to the centre of the nearest window
register and to the centroid of all of them. A bank passes when no pin of it lies farther than ``MACRO_PIN_REACH_UM``
(70 um unless set) from its nearest window register. The check also misses when it finds no window register, not
exactly eight banks or not ten such pins on a bank, or no setup path to the 80 pins.

After ``estimate_parasitics -placement`` the section reports the worst setup path at the slow corner that ends at any
of the 80 pins. The constraints in force are those the script already reads, so the path carries the 5% OCV, the
1.092 late data derate of the long-life set-up, 1.144 on the macro delays, 1.10 on the macro setup check and 30 ps
of uncertainty. The slack is printed and not judged. Clocks are still ideal at this stage.

The placed database was copied from the tile's layout work folder (commit 5e6ba4b, ``3_place.odb`` with SHA-256
``ff4cde08e4fb...``) into a copy of the repository outside the tree, and ``make tile-check`` ran there with
``-o`` on ``3_place.odb`` so that nothing was rebuilt.

Results
-------

The 2135 window registers are spread over 77 um by 112 um (x 20.5 to 97.6 um, y 14.3 to 126.1 um), and their centroid
lies at (50.9, 70.4) um. Every bank has a window register within 38 um of each of its pins:

::

    PASS: bank g_bank[3].bank.ram.ram (R0): nearest window register at most 37.6 um (addr_in[0]), centroid 68.5 to 71.7 um, limit 70 um
    PASS: bank g_bank[7].bank.ram.ram (MX): nearest window register at most 34.6 um (addr_in[0]), centroid 118.4 to 121.6 um, limit 70 um
    placed checks: 0 misses

The slack column gives the worst setup path into each bank, read in a separate session with the same database,
constraints and parasitics. The check itself prints only the worst of them.

==== =========== ===== ============== ===================== ============== ================
Bank Orientation Row   Farthest pin   Nearest register (um) Centroid (um)  Slack at SS (ps)
==== =========== ===== ============== ===================== ============== ================
0    MY          south ``ce_in``      11.9                  41.9 to 45.1   102.8
1    R0          south ``addr_in[0]`` 7.1                   12.5 to 15.7   101.3
2    MY          south ``addr_in[0]`` 16.6                  39.1 to 42.3   105.1
3    R0          south ``addr_in[0]`` 37.6                  68.5 to 71.7   55.8
4    R180        north ``addr_in[0]`` 31.7                  91.8 to 95.1   95.8
5    MX          north ``addr_in[0]`` 8.4                   62.4 to 65.6   100.0
6    R180        north ``addr_in[0]`` 10.8                  89.0 to 92.2   100.4
7    MX          north ``addr_in[0]`` 34.6                  118.4 to 121.6 93.6
==== =========== ===== ============== ===================== ============== ================

The loop's slack at SS is 55.8 ps, on the path from ``window.pending[22]`` to ``addr_in[1]`` of bank 3. It is also the
tile's worst setup slack at this stage, and the total negative slack is 0.

::

    Startpoint: window.pending[22]$_SDFF_PP0_
    Endpoint: g_bank[3].bank.ram.ram
    Corner: slow
                                 859.2   data arrival time
                          -30.0  970.0   clock uncertainty
                          -55.0  915.0   library setup time
                                  55.8   slack (MET)
    loop slack at the slow corner: 55.8 ps at g_bank[3].bank.ram.ram/addr_in[1]

The path has 20 cells after the launching flop. Bank 3 is the bank farthest from the window's centroid in the south
row, and its slack is 38 ps below that of the next worst bank (bank 7, 93.6 ps).

Failing run
-----------

The same call with ``MACRO_PIN_REACH_UM=10`` fails on the six banks whose farthest pin is more than 10 um from a
window register. Banks 1 and 5 still pass, and make stops on the misses:

::

    MISS: bank g_bank[0].bank.ram.ram (MY): nearest window register at most 11.9 um (ce_in), centroid 41.9 to 45.1 um, limit 10 um
    PASS: bank g_bank[1].bank.ram.ram (R0): nearest window register at most 7.1 um (addr_in[0]), centroid 12.5 to 15.7 um, limit 10 um
    MISS: bank g_bank[7].bank.ram.ram (MX): nearest window register at most 34.6 um (addr_in[0]), centroid 118.4 to 121.6 um, limit 10 um
    placed checks: 6 misses
    make: *** [Makefile:65: tile-check] Error 1

An earlier version of the section, which asked the timing path for a property that it does not have, stopped the
script with an error, and ``make tile-check`` failed on it as it should.

Open points
-----------

The nearest-register distance passes with a wide margin, but the centroid of the window lies 35 um below the centre of
the band, among the south banks, and the north banks 4, 6 and 7 lie 89 to 122 um from it. The specification's
estimate of 71 um therefore holds only from the band centre and not from where the placer put the window on average.
The loop still meets at SS on this database, and its worst path ends at a south bank.

The clock pins of the banks are not measured. The slack is a placement estimate with ideal clocks, and the loop
slack of the routed tile (``build/bfp_tile/final/bfp_tile.def``) was not read in this run. The limit is not passed
through ``TILE_PLAN`` in the Makefile, so the 70 um default of the script applies there.
