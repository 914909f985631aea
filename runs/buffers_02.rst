Buffer run 02: buffers of release 1.1 by class and cause
========================================================

``make buffer-classes`` on the final layouts of the flow of release 1.1 (tile run record tile_18, top run record
top_13), with the same classes and method as run record buffers_01.

Classes
-------

============================ =================== =================== =================== ===================
Class                        Tile 1.0            Tile 1.1            Top 1.0             Top 1.1
============================ =================== =================== =================== ===================
Clock tree                   557                 573                 712                 737
Port buffers                 205                 407                 2,534               2,861
Hold                         3,607               483                 12,287              3,583
Setup repair                 902                 1,029               766                 116
Slew and capacitance repair  6,755               2,927               32,904              21,412
Synthesis (inverters)        2,465               2,812               2,820               3,223
All buffers and inverters    14,491 (1,243 um2)  8,231 (825 um2)     52,023 (5,418 um2)  31,932 (3,897 um2)
Standard cells               28,010              21,764              69,568              49,555
============================ =================== =================== =================== ===================

Placement adds no buffers now, so the slew and capacitance repair is the design repair on the finished placement
(2,885 of the tile's and 17,532 of the top's at that step). The port buffers of the tile doubled: timing-driven
placement used to take out the port buffers that its own buffers made redundant, and sign-off wants one at every port
that switches. Of the 2,944 inverters and buffers of the synthesized tile, the repairs took out 132 (479 in release 1.0).

Hold buffers by path
--------------------

================== ====== ============= ============= ======================== ==========================
Path class         Level  Buffers 1.0   Buffers 1.1   Slack before repair 1.1  Skew seen by the check 1.1
                                                      (ps) min / median        (ps) median
================== ====== ============= ============= ======================== ==========================
Scan hop in shift  tile   2,787         118           -22.5 / 6.7              20.9
Port register      tile   279           152           -28.0 / 16.3             23.4
Within a unit      tile   541           213           -28.0 / 4.0              31.6
Scan hop in shift  top    2,016         99            -26.2 / 3.9              35.0
Port register      top    8,779         2,615         -48.6 / -34.3            38.0
Tile boundary      top    23            0             none                     none
Within a unit      top    1,469         869           -13.8 / 0.2              35.0
================== ====== ============= ============= ======================== ==========================

Of the tile's 4,841 scan hops, 4,167 now join flip-flops on one leaf; none of these needed a hold buffer (least slack
before repair 14.6 ps), and the 670 hops between leaves took 114. The delay cells cut the buffers of every path class:
one HB4xp67 gives about 34 ps at the fast corner, three times a BUFx2.

The port registers hang on taps of their own. On ``fabric_clk`` these stand a delay cell (37 to 39 ps) ahead of the
other taps: the west stage arrives at 236 ps against 271 ps for the east stage at the fast corner, the ports' delays
refer to an east-stage register, and the ``ft_in_data`` paths took 1.0 hold buffer a bit (4.3 in release 1.0).
On ``core_clk`` a lead of one delay cell put six output-side port registers 71 ps ahead of the mean arrival, beyond
the 50 ps that sign-off allows a port register (check clocks, port_skew), so its port taps are aligned with the rest.
The row registers then arrive 16 to 24 ps after the register that the ports' delays refer to
(``g_chain[1].u_chain.out_data[183]``), and the check adds the two clock paths' on-chip variation (38.0 ps median in
all). The row paths took 1.7 buffers an endpoint against 4.5 in release 1.0, the difference being the delay cells and
the repair of missed endpoints only.

Long buses of the top
---------------------

============================================== ====== ================ =============== =============== ============
Bus segment                                    Bits   Distance (um)    Repeaters per   Repeaters per   Fewest per
                                                      median / max     bit, 1.0        bit, 1.1        bit, M4 / M6
============================================== ====== ================ =============== =============== ============
Rows and dispatcher to staging                 1,048  267 / 535        8.7             6.6             2 / 1
Staging to tile pins                           1,056  9 / 37           1.1             0.7             0 / 0
Tile pins to merge chain                       1,064  76 / 193         5.0             3.5             0 / 0
Merge chain node to node                       1,592  136 / 165        7.4             4.3             1 / 0
Merge chain to output assembler                576    47 / 107         2.6             1.3             0 / 0
Output registers to ``m_line`` ports           583    26 / 56          3.8             1.8             0 / 0
``ft_in_data`` pins to west stage              520    25 / 46          5.3             2.0             0 / 0
Feedthrough west stage to east stage           520    539 / 571        17.6            13.6            5 / 3
East stage to ``ft_out_data`` pins             520    19 / 48          2.3             1.4             0 / 0
============================================== ====== ================ =============== =============== ============

The short segments now carry about their port buffer and one delay cell. The long segments still carry several times
the fewest repeaters: the design repair spaces mid-size buffers (BUFx3 to BUFx6f) 40 to 50 um apart along the
feedthrough, where a BUFx24 on M6 would carry 137 um, and a third of the routed wire of that segment lies on M2 (46 ohm
per um) in the short hops between the repeaters and M4. The count and area goals are met without changing this, so it
is left as it is. Letting the repair choose among all buffers, not a pruned list, changed the count by 1% (17,396
against 17,641 at placement) and left the global route with overflow.
