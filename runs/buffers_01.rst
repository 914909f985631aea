Buffer run 01: buffers of release 1.0 by class and cause
========================================================

The final layouts of release 1.0 (commit c79b8c8) were taken apart by ``make buffer-classes``
(``scripts/buffers.mk``). Every buffer and inverter is put in a class by the stage database in which its name first
appears and by the repair that names it that way. Each hold buffer is traced to its endpoint and start, and the hold
slack before repair is timed on the final placement with all hold buffers removed (placement estimates of the routed
cells, fast corner). The long buses of the top are set against the fewest repeaters that their wires allow under the
80 ps transition limit.

Classes
-------

============================ ============ ============ ============ ============
Class                        Tile cells   Tile um2     Top cells    Top um2
============================ ============ ============ ============ ============
Clock tree                   557          134.1        712          190.8
Port buffers                 205          17.5         2,534        219.0
Hold                         3,607        285.2        12,287       1,051.8
Setup repair                 902          77.3         766          75.7
Slew and capacitance repair  6,755        591.2        32,904       3,752.4
Synthesis (inverters)        2,465        138.1        2,820        127.9
All buffers and inverters    14,491       1,243.4      52,023       5,417.6
Standard cells               28,010       4,099.3      69,568       9,480.9
============================ ============ ============ ============ ============

Most of the slew and capacitance repair is not of the step that the names suggest. Timing-driven global placement
runs the design repair twice while the cells are still spread (at overflow 0.30 and 0.18) and keeps what it put in:
6,620 buffers in the tile and 26,204 in the top, all named ``rebuffer``. Once the cells had closed up, these stood in
chains: 1,908 of the top's and 519 of the tile's sit within 2 um of their driver as its only load, as on this
feedthrough bit::

    1 net30438:  rebuffer3506 (BUFx6f @36.666,239.49)
    2 net3433:   rebuffer3515 (BUFx6f @37.206,239.49)
    3 net3442:   rebuffer3509 (BUFx6f @36.99,234.36)
    ...
    10 net30439: rebuffer3505 (BUFx12f @35.316,226.26)

Hold buffers by path
--------------------

================== ====== ========= ============ ======================== ==========================
Path class         Level  Buffers   Endpoints    Slack before repair (ps) Skew seen by the check (ps)
                                                 min / median             median
================== ====== ========= ============ ======================== ==========================
Scan hop in shift  tile   2,787     2,561        -24.9 / 6.1              17.2
Port register      tile   279       713          -22.7 / 42.2             21.0
Within a unit      tile   541       482          -29.3 / 15.9             41.8
Scan hop in shift  top    2,016     1,303        -23.2 / 9.5              20.3
Port register      top    8,779     1,932        -56.7 / -40.7            49.6
Tile boundary      top    23        14           28.9 / 33.8              168.3
Feedthrough        top    0         0            none                     none
Within a unit      top    1,469     1,454        -6.4 / 13.9              20.4
================== ====== ========= ============ ======================== ==========================

The feedthrough's hold buffers all lie between the ``ft_in_data`` pins and the west stage, so they are counted as port
register paths. The causes:

* Scan hops. The chains were stitched by location before the tree was built. Of the tile's 4,837 hops, 3,618 join
  flip-flops on different leaves of the tree and took 2,774 hold buffers; the 1,219 hops within one leaf had at least
  13.1 ps of slack before repair and took 3.
* Port registers. The ports' least delay is 0 at the register nearest the mean arrival
  (``g_chain[0].u_chain.skid_data[252]``, fast early 329.9 ps, late 380.2 ps). The row registers arrive at 359 ps on
  average, so the check sees 49.6 ps of skew, on-chip variation of the two clock paths included, with no credit for
  their common part. Each row bit took 4.5 buffers, stacked up to 8 deep within 2 um of the register.
* Margin. Every repair kept 10 ps on top of the 10 ps hold uncertainty, and the router's hold repair also padded ends
  that met the margin already: 603 of the tile's and 2,252 of the top's hold buffers feed only endpoints that met the
  margin before repair. Over the endpoints that the repairs touched, the final extracted hold slack came out at most
  3.6 ps (tree stage) and 4.2 ps (global route stage) below the repairing stage's own figure
  (``scripts/endpoint_slack.tcl`` on the three stages).

Long buses of the top
---------------------

The least number of repeaters per bit assumes the strongest buffer that the flow may use (BUFx24, 291 ohm, 2.27 fF at
the slow corner) and the platform's layer values: far-end transition = unloaded transition + ln 9 x (Rd (cL + Cin) +
rL (cL/2 + Cin)). Against one routed net of 106 um, mostly on M6, the model reads the far end 8.7 ps slower than
timing, so its counts are upper bounds. The longest unbuffered run is 102 um on M4, 137 um on M6 and 147 um on M7.

============================================== ====== ================ =================== ==================
Bus segment                                    Bits   Distance (um)    Repeaters per bit   Fewest per bit
                                                      median / max     mean / max          on M4 / M6
============================================== ====== ================ =================== ==================
Rows and dispatcher to staging                 1,048  286 / 558        8.7 / 17            2 / 2
Staging to tile pins                           1,056  10 / 35          1.1 / 3             0 / 0
Tile pins to merge chain                       1,064  77 / 194         5.0 / 9             0 / none
Merge chain node to node                       1,592  137 / 175        7.4 / 11            1 / 1
Merge chain to output assembler                576    48 / 98          2.6 / 6             0 / 0
Output registers to ``m_line`` ports           583    30 / 54          3.8 / 6             0 / 0
``ft_in_data`` pins to west stage              520    24 / 51          5.3 / 7             0 / 0
Feedthrough west stage to east stage           520    547 / 584        17.6 / 29           5 / 3
East stage to ``ft_out_data`` pins             520    20 / 49          2.3 / 5             0 / 0
============================================== ====== ================ =================== ==================

The feedthrough's long segment carries 17.6 repeaters a bit where 3 to 5 would do, 11.2 of them from timing-driven
placement; on the short segments at the pins the repeaters are hold buffers and port buffers.

Not checked
-----------

* The split of the global route stage's ``load_slew`` cells into design repair and setup repair rests on the gap in
  their instance numbers (2,389 and 150), which the step's own counts confirm (2,394 and 148); the database does not
  record it.
* The skew of tile boundary paths leaves out the tile's own tree, which lies inside the arcs of its timing view.
