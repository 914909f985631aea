Top run 05: region members, reset synchronizers and scan chain ends
====================================================================

Three changes to the placement regions and the chains, each judged at global route.

Gates of a region
-----------------

Synthesis names the registers of a module by its path but not its gates, so the synchronous reset
gate in front of each feedthrough register stayed outside the feedthrough's regions. Placement put
the east stage's gates near the middle of the spine, and each bit then ran 500 um from its gate to
its register after the reset had arrived:

::

    u_reset_ctrl.fabric_logic_rst_n$_DFF_P_ -> u_feedthrough_east.out_data_n[363]$_SDFF_PP1_
        ... _24002_/Y (NAND2x1_ASAP7_75t_L)   532.0
        ... u_feedthrough_east.out_data_n[363]$_SDFF_PP1_/D   1275.5   slack -231.3

A region now also takes the gates that feed only its members, up to two levels back. For the
staging registers that pulled the dispatcher's lane multiplexers into the eight strips, so that all
1,024 lane bits ran to every strip: wire demand rose from 1.82 to 2.53 million gcell tracks and 36
tracks overflowed. The staging regions therefore take their registers alone.

Reset synchronizers
-------------------

``u_reset_ctrl`` has a region of its own in the middle of the spine below the clock pins, halfway to
both feedthrough stages and to both ends of the core logic. On its own it made the feedthrough's
reset paths worse (-121 ps before, -231 ps after, in run 05a), because the reset gates still stood
apart from their registers. With the gates in the stages' regions (run 05c) the worst feedthrough path
is -54 ps, set by the data wire between the stages rather than by the reset.

Chain ends
----------

The top's chains 32 to 37 end at scan ports in the middle channel of the south edge, and the
functional mode holds those ports to the same 400 and 500 ps budgets as the others. The first
stitching of the top chose each chain's axis by the side of its ports alone and ended the chain in
whichever half came second, so its ends fell anywhere along the column (``scan_out[33]`` at -245 ps,
its last register 264 um above the edge). Each chain now runs out and back along the longer side of its
column, begins and ends on the side toward its ports, and comes back to ``scan_out`` on the half
nearer the ports, since that budget is the tighter one.

=========================  ==================  ==================
Chain                      last register       last register
                           before (um)         after (um)
=========================  ==================  ==================
32                         (28.8, 268.9)       (35.9, 179.0)
33                         (196.1, 264.6)      (201.4, 176.9)
34                         (439.4, 176.0)      (329.9, 177.4)
35                         (460.0, 265.1)      (453.4, 176.3)
36 (fabric)                (34.6, 208.2)       (34.2, 208.4)
37 (fabric)                (516.1, 180.9)      (515.3, 181.2)
=========================  ==================  ==================

After the change the top's own scan ports meet their budgets at global route but for
``scan_out[36]``, 2 ps short, whose chain holds the first feedthrough stage at the west edge. The tile
chains' ``scan_out`` ports, which run from the tile pins through a channel to the south edge, miss by
up to 92 ps (``scan_out[0]``).
