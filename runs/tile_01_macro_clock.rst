Tile run 01: macro clock pins on the register tree
==================================================

The tree builder gives macros a tree of their own, which clocks them well ahead of the registers, so the
clock tree step takes the sixteen macro clock pins (``clk`` of the eight banks, ``rclk`` and ``wclk`` of
the four line buffers) off the clock before the tree is built and hangs them on the register tree
afterwards. This record covers three versions of that hook, each judged at global route.

First version
-------------

Each macro got a copy of the nearest last-stage buffer, fed from the same trunk net and placed at the
macro's clock pins. Global route reported slew violations on the clock:

::

    macro_clock_buffer_11/Y                50.00  109.34  -59.34 (VIOLATED)
    g_line_ram[3].line_ram.ram/wclk        50.00   83.26  -33.26 (VIOLATED)
    clkbuf_leaf_9_core_clk/A               50.00   64.68  -14.68 (VIOLATED)

A macro clock pin loads 25 fF, as much as twenty register clock pins, and a line buffer has two of them,
so the copied ``BUFx8`` was far too weak. Placing the copy at the macro also stretched the trunk net out
to the macro, which raised the slew at the other last-stage buffers on that net.

Second version
--------------

The copies were sized up from the tree's own buffers until the estimated slew at their loads met the
aim. The macro pins improved, but the stretched trunk nets did not:

::

    macro_clock_buffer_7/A                 50.00   66.96  -16.96 (VIOLATED)
    macro_clock_buffer_11/Y                50.00   52.29   -2.29 (VIOLATED)

Third version
-------------

Each macro clock pin now gets its own copy, placed beside the last-stage buffer that it copies, so the
trunk grows by no more than a cell width and the long wire to the macro is a leaf on the signal layers.
The copies and then the trunk buffers that feed them are sized up until their loads meet the aim. Global
route then showed no slew violation, with 0.6 ps left on the tightest clock pin.

========================== ========== ========== ==========
Global route               First      Second     Third
========================== ========== ========== ==========
worst clock slew (ps)      109.3      67.0       49.4
slew violations            over 30    18         0
setup WNS, slow (ps)       5.1        n/a        19.5
========================== ========== ========== ==========

The margin of the third version was too thin; run 06 lowers the slew aim of the tree. The skew between
macros and registers stayed within 41 ps (register and macro clock pins, midpoint of early and late
arrival, slow corner), because every macro sits at the registers' depth of the tree.
