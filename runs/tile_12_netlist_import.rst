Tile run 12: layout of an older netlist
=======================================

After the window depth went from 12 to 10 in the RTL, ``make tile`` synthesized the new netlist (17,321
cells), copied it into the flow and placed the tile again, yet the placement log still read:

::

    outline: 18419 cells of 3410 um2, macros 6554 um2, core 128.52 x 174.15 um at 52% with 45% growth

The flow imports the copied netlist into its own database (``1_synth.odb``) once. The make call passes
the copied netlist with ``-o``, so that the flow does not synthesize it again, and with that the import is
never taken as out of date. A placement therefore started from whatever netlist the flow had imported
last, and the routed tile no longer matched the netlist that sign-off reads.

The make macro that copies the netlist and constraints into the flow now removes the flow's import of
them as well. After that the tile was placed from the new netlist:

::

    outline: 17309 cells of 3129 um2, macros 6554 um2, core 126.20 x 171.18 um at 52% with 45% growth

The layouts of runs 09 to 11 are of the netlist with 12 keys, which was the RTL at their time, so their
figures stand for that netlist.
