Top run 01: scan enable timed across the two clocks
===================================================

The first placement of the top, with the committed constraints, ended far from the clock:

::

    worst slack max -1175.8
    tns max -4631387.7
    cells 70160, cell area 7562.5 um2

Nearly all failing endpoints start at ``scan_en``. The constraints give ``scan_en`` an input delay on
``core_clk`` and, with ``-add_delay``, another on ``fabric_clk``, so every register of either domain
is timed from both references. The two clocks are asynchronous, and over their common period of
1,111 ns a fabric edge falls as little as 1 ps before a core edge, which leaves almost nothing for the
6,500 scan enable pins and the eight tile pins, and timing-driven placement weighs those paths above
all others.

A copy of the constraints in the build folder, with the path from each clock's reference through
``scan_en`` to the other clock's registers set false, was placed from the same netlist and floorplan:

::

    set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

===========================  ==============  ==============
Placement (tile abstract)    committed SDC   both false paths
===========================  ==============  ==============
WNS at SS (ps)               -1175.8         -615.7
TNS at SS (ps)               -4,631,388      -128,945
placed cells                 70,160          72,912
===========================  ==============  ==============

The cell count hardly moved, so the buffers come from elsewhere (top run 02). The fix belongs in
``constraints/bfp_top.sdc``, which this run did not change, so every later run of
the committed flow still carries these paths (top run 06 lists both figures). The remaining worst
paths also start at ``scan_en``: the flow times it at the functional clocks with no budget, against
the tile views, whose ``scan_en`` setup takes most of the cycle. Sign-off holds ``scan_en`` by case
analysis in every mode, so those paths only steer repair in the flow.
