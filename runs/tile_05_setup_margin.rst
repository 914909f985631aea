Tile run 05: setup margin in timing repair
==========================================

With a setup slack of only 2.3 ps after detailed routing, two runs repaired setup with a margin to leave
room for sign-off's extraction. Both missed hold on the same paths, from the input port ``line_ready``
to the read enables of the line buffers:

::

    Startpoint: line_ready (input port clocked by core_clk)  Endpoint: g_line_ram[3].line_ram.ram  -8.4 slack (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

That path is the tile's worst for setup as well. ``line_ready`` arrives 600 ps into the cycle at the
latest and at 0 ps at the earliest, and the line buffer needs 50 ps of hold, so a path that meets setup
with a margin has no room left for the hold buffers. The repair gave the setup margin priority and left
hold failing.

============================ ============ ============ ================
Detailed route               No margin    Margin 20    Margin 10,
                             (aim 30)     (aim 30)     aim 25
============================ ============ ============ ================
setup WNS, slow (ps)         2.3          28.4         29.9
hold WNS, fast (ps)          8.2          -8.4         -14.4
============================ ============ ============ ================

The setup margin was dropped. The line output is getting a skid buffer in the RTL, which registers
``line_ready`` before it reaches the line buffers and removes the conflict, so the margin should be
tried again on that netlist.
