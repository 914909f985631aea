Run record analysis_2_0: what the next revision acts on, measured on the 2.0 layouts
=====================================================================================

Release 2.0 changes no figure on purpose. This record measures, without changing the layouts, what the area and power
work of the release after it will act on: (a) the tile's setup repair, (b) the top's hold buffers by endpoint class,
(c) the feedthrough's repeaters and (d) the masks that a metal-only change rewrites. The tile is release 1.2's
(DEF MD5 cba94303). The top figures of (b) and (c) come from the 2.0 top of run record top_16, run 8 (DEF MD5
8d90e3fb), whose placement, clock tree and repair after the tree are those of the released top; the released top
(run 11) adds delay cells ahead of six early registers and slides one tree buffer, after that repair. Each section
gives its cause, a proposed fix and the figure that the fix is expected to give. Nothing below was signed off.

Setup repair of the tile between releases 1.1 and 1.2
-----------------------------------------------------

The tile's setup-repair buffers and inverters grew from 1,029 in release 1.1 to 3,165 in release 1.2 (run record
buffers_03). Both releases synthesize the same netlist (MD5 0475dc9f). Between commits 9a53595 and d4a81d5 the
tile's flow changed only by the spare islands after global placement (commit edbd256, ``flow/spare_cells.tcl`` with
``SPARE_REACH`` 20 um and the spare flip-flops on ``core_clk``) and by ``FIXED_RUNS_FROM_ROW_END`` (commit 9cb9b6d),
which keeps those islands where they were first placed. Constraints, outline, utilization, hold margin, recovery and
clock-tree settings are unchanged. Both tiles were built again from fresh clones of the two commits at 4 threads,
and their DEFs equal the release records byte for byte (MD5 889e8cd3 and cba94303). Every count below comes from
the repository's buffer classes (``make buffer-classes-bfp_tile``) on these builds and on further runs of the same
flows that differ only as stated, unless a figure names another source.

Where the buffers come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of 1.2's 3,165 setup-repair cells, 2,797 first appear in the clock-tree stage (4_1_cts) and 368 at global route,
against 1,029 and none in 1.1. Before that repair the two releases stand alike. The repair's start in the flow log
counts 378 failing endpoints for 1.1 and 345 for 1.2, with a worst slack of -188.7 and -134.6 ps and a TNS of
-14,575 and -14,293 ps. The endpoints written out just before the repair, in a copy of each flow, fall in the same
classes in both: register to register (182 and 131), input ports to registers (107 and 125), registers to the SRAM
address pins (54 and 53), ``rst_n`` to registers (17 and 19), and ``rst_n`` or registers to clock-gate enables (17
and 17). The islands therefore did not make the repair's task harder.

The new cells are spread over the whole die and grow about threefold in three of the four rows (table below, from
the final layouts, with the worst setup path through each cell timed on the flow's extracted parasitics at SS).
They grow most at the SRAM macros, on the register-to-address paths of the banks and in the ``scan_en`` tree, which
the repair rebuilt (741 repeaters against 430 in 1.1). Most of them do not carry a critical path. Half of 1.2's
setup-repair cells lie on paths with 400 ps of slack or more in the final layout, and none of those in the
``scan_en`` tree is on a path with less than 124 ps (1.1) or 150 ps (1.2).

================================================== ========== ==========
Setup-repair buffers and inverters (final layout)  Tile 1.1   Tile 1.2
================================================== ========== ==========
Pin strip (y below 41.04 um)                       253        773
South bank row (41.04 to 83.04 um)                 278        872
Band between the bank rows (83.04 to 124.2 um)     472        1,301
North bank row (above 124.2 um)                    26         219
Within 5 um of a macro                             166        702
Within 10 um of the pin edge                       52         130
Path through the cell: register to register        478        996
Register to an SRAM pin                            213        1,141
Scan hop (``SI``)                                  194        355
``scan_en`` to a register                          43         452
Input port to a register                           34         107
Register to an output port                         9          46
Any start to a clock gate                          58         68
Slack of that path under 100 ps                    210        455
100 to 400 ps                                      340        1,090
400 ps and more                                    479        1,620
================================================== ========== ==========

Cause
~~~~~

The setup repair after the tree first sizes about 10,000 cells together. That leaves a few endpoints just short of
the slack that the repair keeps in hand for the wires to come (1.1 three endpoints, 10.7 ps short; 1.2 two, 1.6 ps
short). The repair then runs one buffering round over the whole die, which it keeps or takes back as a whole. In
1.2 the round inserted 2,762 buffers and removed 411, and the worst endpoint moved to the scan-enable pin of a clock
gate (``scatter.held_gate.gate/SE``, 31.2 ps short) at the end of the ``scan_en`` tree, which the round had rebuilt.
The rounds after it brought the step to 3,152 inserted and 990 removed. In 1.1 the same round was taken back, and
rebuilt logic closed the last three endpoints without a buffer. 1.1's 1,029 setup-repair cells come from the area
and power recovery after the repair (1,102 inserted, 541 removed), whose own buffering round 1.2 took back. The
repair's tables of both releases are in ``tools/excerpts/tile_setup_repair.txt``.

Whether the round stays is a draw of the placement, not an effect of the islands. With global placement drawn with
seeds 2 and 3 in both flows, the round stayed in all four runs. At seed 3, 1.1 ended with 2,760 setup-repair cells
and 1.2 with 2,728. At seed 2 the step inserted 3,030 buffers (1.1) and 3,325 (1.2), and both runs then stopped at
global route with M3 over by one and three tracks. The release 1.1 tile is therefore the one placement of six in
which the round was taken back. The islands change the placement only a little (83.4 um2 of fixed cells, total
legalization displacement from 5,471 to 5,579 um, detailed-placement HPWL from 140,904 to 141,313 um, tree buffers
from 557 to 550), which is enough for another draw. The top of release 2.0 showed the same round (run record
top_16).

=================================== ========= ========= ========= ========= ========= =========
Figure (final layout)               1.1       1.2       1.1 s3    1.2 s3    T1        F
=================================== ========= ========= ========= ========= ========= =========
Setup repair at the tree            1,029     2,797     2,760     2,728     2,059     889
Of them inverters                   307       564       595       501       549       569
Setup repair at global route        0         368       0         0         0         662
Slew and capacitance, placement     2,885     2,637     2,638     2,878     2,625     2,586
Slew and capacitance, tree          0         0         0         0         0         614
Slew and capacitance, global route  42        0         1         4         0         7
Hold                                483       452       347       344       546       540
Clock tree                          573       566       547       546       566       566
Port buffers                        407       386       395       398       383       380
Synthesis (inverters)               2,812     2,792     2,748     2,793     2,787     2,772
Spare                               0         240       0         222       240       240
All buffers and inverters           8,231     10,238    9,436     9,913     9,206     9,256
Their area (um2)                    824.6     940.9     877.7     902.6     882.4     901.6
Setup-repair area (um2)             86.4      265.3     232.5     221.6     176.6     127.7
Standard cells                      21,764    24,207    22,922    23,822    23,165    23,220
Cell area (um2)                     3,824.5   3,967.0   3,852.2   3,945.9   3,936.4   3,939.7
Setup at SS, final report (ps)      +23.3     +21.7     +23.1     +29.5     +26.7     +26.3
Hold at FF, final report (ps)       +4.2      +5.9      +6.0      +5.5      +5.8      +5.4
=================================== ========= ========= ========= ========= ========= =========

1.1 and 1.2 are the rebuilt release tiles, s3 the same flows with global placement drawn with seed 3. T1 and F are
the 1.2 flow from the tree on, T1 with ``repair_timing_unbuffered`` in place of the tree's setup repair and F with
the take-back step below. F's counts are by instance name, since the buffer classes stop on its global route, where
their split of the stage's repeaters disagrees with the log (1 against 662 setup buffers).

Trials of the repair's settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight settings of the repair after the tree were tried on the 1.2 placement, each run from the tree step on, and the
buffering round ran in every one:

* T1, ``repair_timing_unbuffered`` as at the top. The round inserted 1,540 buffers and the step 1,809, and the
  recovery then added 639. The final layout is in the table.
* T2, a lower price of area against period. 3,114 buffers inserted, 3.7 ps of setup left at the tree, and global
  route over by one M4 track.
* T3, a list of moves without buffering. 2,102 inserted, global route over by one M4 track.
* T4, ``scan_en``'s setup paths cut by ``set_false_path -setup`` in the tree stage. 3,079 inserted and 3,280
  setup-repair cells in the final layout, so the rebuilt ``scan_en`` tree follows from the round and does not
  trigger it.
* T5, the few-cells mode. No setup repair at the tree at all (-134.6 ps left), and global route's repair then
  inserted 1,775 buffers.
* T6, a single round. 3,391 inserted, hold repair cut short with 40.8 ps missing, global route over on M2 and M4.
* T7, a setup margin of -15 ps. 3,165 inserted, 23,905 placed cells at global route.
* T8, low effort. 2,825 inserted, 23,964 placed cells at global route.

Proposed fix
~~~~~~~~~~~~

The round's buffers are to be taken back where they do not pay, right after the repair in
``flow/bfp_tile/cts_finish.tcl``. Every setup-repair buffer whose driver keeps at least 100 ps of setup slack on
every path through that driver is removed (``remove_buffers`` with the checked list of names), slew and capacitance
are repaired again, and setup and hold are repaired once more before the recovery. Inverters stay, because they
come in pairs. In run F the step found::

    unbuffer_slack: 2003 of 2145 setup-repair buffers with at least 100 ps through their driver
    unbuffer_slack: instances 26657 before, 24654 after

The slew repair put 619 buffers back, and the second repair inserted 173 and removed 183 with 102 more hold
buffers. Against the 1.2 tile, run F has 1,614 fewer setup-repair cells (137.6 um2), 982 fewer buffers and inverters
(39.3 um2), 987 fewer cells and 27.3 um2 less cell area, with setup at +26.3 ps and hold at +5.4 ps in the flow's
final report and no router violation. That is the expected figure of the fix, about 1,000 cells and 30 um2, from one
draw. T1 alone gave nearly the same (1,042 cells and 30.6 um2 fewer), but it rests on an option of the router that
does not always hold (*Tools*, section Place and route). The figure depends on the round, so on a draw where the
round is taken back, as in the 1.1 tile, the step has little to take.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Neither F nor T1 was signed off, proved equal to the RTL or checked for DRC, and each is a single draw. The same
step after global route's repair was not tried, although F's global route ran a round of its own (662 buffers for
one endpoint). Inverter pairs were not taken back (569 stay at the tree). T1 and F together (run F2) stopped at
global route with one M4 track over, at 23,140 placed cells, so the combination is not judged. Global route of the
tile's recipe went one to three tracks over in 6 of the 16 layouts of this record (seed 2 of both flows, T2, T3, T6
and F2), where the flow's check stops the run.

Hold buffers of the 2.0 top by endpoint class
---------------------------------------------

The 2.0 top carries 2,097 hold buffers (155.4 um2). The repair after the clock tree put in 1,975 and 15 of them,
the repair after global routing 107, both with a margin of 8 ps on missed endpoints only. Each buffer is counted with
the class of the worst endpoint that it reaches before repair, in the classes of flat timing's hold report (port,
scan, feedthrough, tile boundary, internal). The data are those of the buffer class sessions
(``make buffer-classes-bfp_top``): the final layout on its extracted parasitics for the clock arrivals, and the
same placement with its hold buffers taken out, on placement parasitics, for the slack before repair.
``scripts/hold_buffer_arrivals.py`` reads them. All figures are at FF, in ps.

Classes
~~~~~~~

=========== ======= ===== ========= ============= ===================== ===================== =====================
Class       Buffers um2   Endpoints Below margin  Slack before repair   Launch, early         Capture, late
                                    before repair min / median / max    min / median / max    min / median / max
=========== ======= ===== ========= ============= ===================== ===================== =====================
port        791     53.5  667       414           -34.2 / 3.6 / 44.1    350.8 / 354.9 / 357.4 377.8 / 398.2 / 401.1
scan        117     8.5   112       73            -28.9 / 5.2 / 59.0    227.7 / 345.9 / 359.1 278.6 / 400.6 / 415.7
feedthrough 576     54.2  520       520           -29.5 / -22.6 / -11.7 222.0 / 222.6 / 227.1 253.3 / 255.5 / 257.6
internal    613     39.2  611       571           -9.3 / 3.4 / 18.2     332.2 / 344.5 / 355.2 390.7 / 395.7 / 416.9
all         2,097   155.4
=========== ======= ===== ========= ============= ===================== ===================== =====================

No hold buffer serves a tile boundary path. The launch of a port path is the port's arrival, which is the early
arrival of the reference register, since the least input delay is 0. Nearly all buffers sit on five groups of
paths:

======================================================= =======
Paths                                                   Buffers
======================================================= =======
``ft_in_data`` to the feedthrough's west stage          576
``s_row0_tdata`` to ``u_row0.entry_data``               550
``s_row1_tdata`` to ``u_row1.entry_data``               239
``u_row0.entry_data`` to ``u_row0.hold_data_n`` (``D``) 256
``u_row1.entry_data`` to ``u_row1.hold_data_n`` (``D``) 338
scan hops, over 28 pairs of units                       117
other paths                                             21
======================================================= =======

Causes
~~~~~~

Row inputs (port class). A row input's least delay is 0 from the early arrival of the reference register
(``g_chain[1].u_chain.out_data[219]`` at the repair stage, 350 ps), and the entry registers capture at their late
arrival (about 398 ps). The entry registers are not late: their midpoints lie at 367 to 375 ps against a mean of
374.0 ps. The 48 ps are the on-chip variation of two whole clock paths of about 375 ps, 5% each way, and the hold
uncertainty. OpenSTA gives an input delay's reference pin no reconvergence credit (``clock reconvergence
pessimism 0.000`` in the flat trace of ``s_row0_tdata[498]``), although both clock paths share the tree down to
``core_clk_west``. The port buffer and its slew buffer give about 40 ps, so each bit takes one to three small delay
cells (389 ``HB1xp67`` and 290 ``HB2xp67``). Row 0 takes more than row 1, since its entry registers arrive 3.4 ps
later.

Row entry to hold registers (internal class). ``entry_data`` drives ``hold_data_n`` of the same bit directly. The
two registers hang under different clock gates. In row 0 their clock paths part at ``core_clk_west``: the launch
runs through ``core_clk_column0``, five delay cells and ``core_clk_port_gates0`` to ``entry_gate``, the capture
through ``core_clk_column1``, delay cells of its own and ``core_clk_gates1`` to ``hold_gate``, and the shared path earns
20.4 ps of reconvergence credit. In row 1 both run through ``core_clk_column1`` (24.3 ps). The last 220 to 240 ps of
each path take the variation, so the clock-to-output of about 46 ps leaves a median of 3.4 ps before repair, under
the margin of 8 ps, and each such bit takes one ``HB1xp67``. ``u_row1.hold_data_n[437]`` is the worst of them at
sign-off (+4.4 ps).

Feedthrough inputs. Every ``ft_in_data`` bit missed by 12 to 30 ps before repair. The west stage leads the east
stage by a delay cell (midpoints 237.9 and 260.4 ps), which puts the ``fabric_clk`` mean (249.0 ps) between the two
stages, where few registers lie. The register nearest it is the reference of every ``ft_in_data`` and ``ft_out_data`` port, and it differs
between the flow and sign-off. The repair stage took the latest west register
(``u_feedthrough_west.out_data_n[103]``), so it saw the full variation of the fabric tree (24 ps) and the
uncertainty, and put in 1.1 cells a bit (313 ``HB4xp67``, 183 ``HB3xp67``). Sign-off took an east register that
arrives early (``u_feedthrough_east.out_data_n[408]``, 244.6 ps), whose early arrival is 6.4 ps later, and its worst
feedthrough hold is +13.5 ps. That register hangs on the east port-register tap and gets a delay cell after the
repair, so at the repair stage it stood farther from the mean. On the layout of 03:41 the gap between the two
choices was 18.9 ps, with the sign-off reference 0.3 ps nearer the mean than the latest west register. Had the choice gone the other way round, sign-off would have
missed hold on the feedthrough bits.

Scan hops. 117 buffers on hops between leaves, over 28 pairs of units. No change is proposed.

Fixes for the next revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected figures come from the endpoint slacks before repair, shifted by what the fix changes in the clock
arrivals, measured on the flat paths of this layout. A buffer is taken as no longer needed when every endpoint it
reaches then meets the margin, which leaves out buffers that a smaller cell could replace. As a second estimate, a
model gives each endpoint below the margin the cheapest delay cells of its own (``HB1xp67`` to ``HB4xp67``, 17.7
to 40.9 ps at FF with the early derate). That model gives 1,581 cells and 111.6 um2 for this layout against 2,097
and 155.4 um2 put in. It comes closest for the feedthrough and the internal paths (520 against 576, 572 against
613) and farthest for the row inputs (415 against 791).

======================================================== ================= =============================== ===========
Fix                                                      Buffers no longer Model, cells                    Endpoints
                                                         needed            (um2)                           newly below
======================================================== ================= =============================== ===========
A. Each row's ``hold_gate`` on its ``entry_gate``'s tap  592 (37.5 um2)    1,581 to 1,021 (111.6 to 79.0)  0
B. A, with the shared row tap one clock delay cell ahead 1,215 (78.5 um2)  1,581 to 753 (111.6 to 61.3)    5
C. One ``fabric_clk`` register on a tap at the mean      0 (smaller cells) 1,581 to 1,581 (111.6 to 105.6) 0
The row entry registers one delay cell ahead, alone      658 (43.5 um2)    1,581 to 1,682 (111.6 to 124.1) 410
======================================================== ================= =============================== ===========

A. The entry and hold gates of a row share a tap and its delay chain (``core_clk_port_gates0`` or
``core_clk_port_gates1``), and the tree is balanced below the gates. The credit of the shared path then becomes the
late less the early arrival at that tap: 36.0 ps in row 0 (289.1 and 253.1 ps) and 34.4 ps in row 1 (273.2 and
238.8 ps), so the entry to hold paths gain 15.6 and 10.1 ps. The row registers keep their arrivals, so nothing else
moves. The model leaves 21 of the 572 internal cells. Expected: about 590 hold buffers and 37 um2 less.

B. With A, the shared row tap leads by one clock delay cell (``BUFx4``, 15.4 ps early and 17.3 ps late at FF). The
row inputs gain 17.3 ps, the paths from the row registers to other units lose 15.4 ps, and entry to hold keeps
13.7 and 8.2 ps of the credit of A. The entry registers then stand about 20 ps ahead of the mean, within the 50 ps
of port skew. The mean itself moves about 5 ps earlier, since the rows hold 2,048 of the 6,825 ``core_clk``
registers, and the reference moves with it, which the estimate leaves out. Expected: about 1,200 hold buffers and
78 um2 less, nearly three fifths of the top's hold buffers, with five endpoints that take a buffer of their own. A
lead of the entry registers alone costs more than it saves, since the entry to hold paths lose what the row inputs
gain.

C. One ``fabric_clk`` register on a tap at the mean      0 (smaller cells) 1,581 to 1,581 (111.6 to 105.6) 0
The row entry registers one delay cell ahead, alone      658 (43.5 um2)    1,581 to 1,682 (111.6 to 124.1) 410
======================================================== ================= =============================== ===========

A. The entry and hold gates of a row share a tap and its delay chain (``core_clk_port_gates0`` or
``core_clk_port_gates1``), and the tree is balanced below the gates. The credit of the shared path then grows from
20.5 ps to 34.4 ps, the late less the early arrival at ``core_clk_port_gates1`` (273.4 and 239.0 ps), so the entry
to hold paths gain 13.9 ps. The row registers keep their arrivals, so nothing else moves. Every buffer of the entry
to hold paths goes, and the model leaves 11 of the 577 internal cells. Expected: about 590 hold buffers and 37 um2
less.

B. With A, the shared row tap leads by one clock delay cell (``BUFx4``, 15.3 ps early and 17.1 ps late at FF). The
row inputs gain 17.1 ps, the paths from the row registers to other units lose 15.3 ps, and entry to hold keeps
12.1 ps of the credit of A. The entry registers then stand about 20 ps ahead of the mean, within the 50 ps of
port skew. The mean itself moves about 5 ps earlier, since the rows hold 2,048 of the 6,825 ``core_clk``
registers, and the reference moves with it, which the estimate leaves out. Expected: about 1,230 hold buffers and
80 um2 less, three fifths of the top's hold buffers, with four endpoints that take a buffer of their own. A lead of
the entry registers alone costs more than it saves, since the entry to hold paths lose what the row inputs gain.

C. One ``fabric_clk`` register on a tap of its own at the mean, far enough from both stages that it is nearest the
mean in the flow and at sign-off alike, and whose clock is not changed after the repair. The reset synchronizer's
last stage serves, since it is no feedthrough register and sign-off counts it among the port registers:
``u_reset_ctrl.fabric_logic_rst_n`` now arrives at 214.8 ps, 34 ps ahead of the mean. The ``ft_in_data`` budgets
then count from one register at the repair and at sign-off, about 6 ps later than the west register that the
repair took, and the choice can no longer turn against sign-off. The bits still take a cell each, but a smaller
one: about 6 um2 less.

A change of the specification would do as much as B for the row inputs: a least input delay of 20 ps on the row
ports frees 709 buffers (47.2 um2). It moves the hold requirement to the sending block, and is not proposed here.

Not checked
~~~~~~~~~~~

* The layout is the 2.0 top of 05:43 (DEF MD5 26bb8044, ``4_cts.odb`` MD5 335f75c7), which the top's sign-off
  judges. The same analysis on the layouts of 03:41 (2,107 hold buffers) and 04:31 (2,084) gave the same classes
  within 20 buffers each, and 613 and 591 buffers for fix A, 1,287 and 1,233 for fix B.
* ``buffer_classes.py`` stopped at its cross-check of the global route's setup buffers on all three 2.0 layouts
  (``5_1_grt: 1 repeaters above the counter gap, the log reports 55 setup buffers`` on the last), so its own
  report of the classes was not written. The hold buffers are the ones its sessions take out (names ``hold*`` that
  drive no clock), which ``hold_buffer_arrivals.py`` reads, and the cross-check does not concern them.
* The shifts of fixes A and B come from the clock paths of one bit of each row, and no layout with any of the
  fixes was built. The slack before repair comes from placement parasitics on the final placement, not from the
  repairing stage.

Feedthrough repeaters of the 2.0 top
------------------------------------

The long segment of the feedthrough runs from each bit's west-stage flip-flop to the gate in front of its east-stage
flip-flop. On the 2.0 top it carries 13.62 repeaters a bit, as on the 1.2 top (run record buffers_02), where the slew
limit needs 3 to 5. The figures below come from the main build's final DEF of 2026-12-25 04:31 UTC (MD5 8d90e3fb).
The two 2.0 layouts before it, at 03:22 (MD5 aea94c99) and 03:41 (MD5 621055ae), gave 13.60 and 13.59 a bit with the
same split.

The DEF was read into a database in the flow's setting and extracted with the flow's rules. The bits were then traced
by ``scripts/feedthrough_measure.tcl``, and ``scripts/feedthrough_repeaters.py`` made the tables from its records.
The reach of a buffer comes from the model of ``scripts/bus_repeaters.py``, which takes the far-end transition of a
buffer that drives a wire and the next buffer of its kind, at the slow corner. Repeaters are split at the highest
instance number that the repair after placement gave (331,726, from the stage's ``3_place.def`` of the same build).
Later repairs number theirs above it.

.. list-table:: Segments of the 520 bits (final DEF MD5 8d90e3fb)
   :header-rows: 1

   * - Segment
     - Distance, median / max (um)
     - Repeaters a bit, mean / max
     - After placement + later
     - Repeater area (um2)
     - Input transition, median / max (ps)
     - Routed wire, M2 / M4 / M6 (%)
     - Fewest a bit, M6 / M7 / M4
   * - ``ft_in_data`` pins to west stage
     - 24 / 48
     - 2.13 / 5
     - 1.00 + 1.13
     - 92.7
     - 24.9 / 48.2
     - 21 / 38 / 23
     - 0 / 0 / 0
   * - West stage to east stage
     - 539 / 574
     - 13.62 / 20
     - 9.13 + 4.49
     - 1,009.8
     - 36.4 / 76.2
     - 33 / 34 / 25
     - 3 / 3 / 5
   * - East stage to ``ft_out_data`` pins
     - 20 / 50
     - 1.37 / 3
     - 1.36 + 0.02
     - 81.1
     - 33.4 / 64.5
     - 23 / 33 / 16
     - 0 / 0 / 0

The short segments hold their port buffer and, on the input side, about one delay cell for hold. The long segment
has 7,084 repeaters, mostly BUFx6f, BUFx3, BUFx5 and BUFx8, one every 35 um of routed wire (median net), and their
input transitions stay well below the limit. Its fewest count is ceil(539 / reach) - 1 with BUFx24, the buffer of the
longest reach. M7 runs north-south, so it serves this east-west bus only in jogs (1.8% of its wire).

.. list-table:: Wire values and reach at 80 ps (platform's setRC, and a least-squares fit of the extracted total
   resistance and capacitance of the long segment's 7,115 two-pin nets over their routed length by layer)
   :header-rows: 1

   * - Wire
     - r (ohm/um)
     - c (fF/um)
     - BUFx24_R (um)
     - BUFx16f_R (um)
     - BUFx10_R (um)
     - BUFx4f_R (um)
   * - Repair's estimate (mean of M4 to M7)
     - 16.0
     - 0.171
     - 118
     - 115
     - 109
     - 79
   * - M2, setRC / extracted
     - 46.2 / 30.4
     - 0.185 / 0.207
     - 67 / 79
     - 67 / 77
     - 67 / 75
     - 55 / 58
   * - M4, setRC / extracted
     - 20.3 / 18.5
     - 0.189 / 0.185
     - 100 / 106
     - 98 / 104
     - 94 / 99
     - 69 / 72
   * - M6, setRC / extracted
     - 11.9 / 11.1
     - 0.176 / 0.189
     - 134 / 132
     - 129 / 128
     - 120 / 118
     - 83 / 79
   * - M7, setRC
     - 12.5
     - 0.147
     - 144
     - 140
     - 132
     - 94

Against timing on the segment's 6,558 repeater-to-repeater hops, the model reads a median 4.0 ps above the extracted
transition (10th to 90th percentile -14.3 to +33.1 ps).

Cause
~~~~~

Two repairs share the count. The repair after placement plans 9.1 a bit, and the repair after global routing adds
4.5 to the hops that global routing laid on M2.

The first was replayed by ``scripts/feedthrough_repair.tcl`` on the final placement, with the segment's 7,084
repeaters taken out and the wiring dropped. The flow's own repair gave back 9.03 a bit. Its count follows the wire's
values and not the slew limit. On M6 values it still plans 8.59 a bit, one every 57 um where a BUFx4f alone reaches
83 um, and on wires of about a sixteenth of the estimate's resistance and capacitance it plans 0.80. Neither a 10%
slew margin nor a wire length limit of 150 um changes it much. It reports each of the 520 nets as a long wire and
spaces its buffers well inside their reach, although the segment has slack to spare (130.9 ps of setup into the east
stage at SS on the extracted final layout, ``scripts/feedthrough_slack.tcl``). The repair's wire estimate is not the
cause, because the mean of M4 to M7 lies between the M4 and M6 values.

.. list-table:: Repair after placement, replayed (final placement of MD5 8d90e3fb, 520 bits, slow corner on the
   placement estimate)
   :header-rows: 1

   * - Setting
     - Repeaters a bit
     - Area (um2)
     - Setup slack into the east stage (ps)
   * - As the flow repairs (estimate of M4 to M7)
     - 9.03
     - 567.6
     - 224.2
   * - Signal wires estimated as M6
     - 8.59
     - 535.0
     - 303.7
   * - Signal wires estimated as M7
     - 7.87
     - 499.4
     - 341.4
   * - 10% slew and capacitance margin
     - 8.13
     - 505.3
     - 309.4
   * - ``-max_wire_length 150``
     - 9.03
     - 567.6
     - 224.2
   * - Wires of 1 ohm/um and 0.01 fF/um
     - 0.80
     - 30.2
     - 541.5
   * - Segment nets held to M6 and M7 first
     - 15.38
     - 742.7
     - -95.5

The second was replayed by ``scripts/feedthrough_route.tcl`` from the stage's ``4_cts.odb``, with the flow's
global-route settings, estimate and first repair. Nothing holds the segment to a layer range, so global routing lays
a third of it on M2, whose platform resistance is 2.3 times that of M4 and 3.9 times that of M6. On those routes 511
of the 5,264 hops come out over 72 ps (318 over 80), and the repair adds 2,304 repeaters, close to the 2,335 that the
final layout has above the placement's (4.49 a bit). That repair also keeps a margin of its own for what detailed
routing may add. The flow's margin (``GRT_SLEW_MARGIN``) only applies to the later repair in
``global_route_finish.tcl``, which added 10 buffers to the whole top in the 04:31 build, against 4,655 from the
first.

.. list-table:: Global route and its repair, replayed from ``4_cts.odb`` of the 04:31 build (segment nets only)
   :header-rows: 1

   * - Layers of the segment nets
     - Guides on M2 / M4 / M6 (mm)
     - Hops over 72 ps
     - Repeaters, before / after the repair
     - Overflow
   * - Free, as the flow routes
     - 110.7 / 116.4 / 68.2
     - 511
     - 4,744 / 7,048
     - 0
   * - M4 to M7
     - 6.2 / 182.8 / 105.3
     - 5
     - 4,744 / 5,561
     - 0
   * - M6 and M7
     - 28.0 / 50.4 / 230.6
     - 50
     - 4,744 / 5,703
     - 1,978, of which 1,842 on M6

Against the clock trunks
~~~~~~~~~~~~~~~~~~~~~~~~

The trunks are not what keeps the bus off M6. The trunk report of this layout (``scripts/clock_trunk_layers.tcl``)
gives 7,343 um of trunk on M6 and 6,513 um on M7, none below M6. Of that M6 wire, 6.7 mm reaches into the spine. Its
east-west runs lie on tracks between y = 225.2 and 225.9 um under the trunks' rule of double spacing and take 1,597
um, 3.7% of the M6 capacity of that 5 um band. The branches to the taps take at most 1.5% of any other band.

What limits M6 is the width of the bus's own band. The ``ft_in_data`` pins span y = 209.6 to 241.2 um and the
``ft_out_data`` pins 174.2 to 222.4 um, and the segment's M6 wire lies between 205 and 240 um, where M6 is already 34
to 42% used. A 31.6 um band has 494 M6 tracks. Less the straps (about 11%) and the router's reserve of 15%, about 370
are left, which is fewer than the 520 bits. Held to M6 and M7, the replayed global route overflows in that band (1,842
on M6, 798 of the 1,976 markers between y = 220 and 230 um). M4 and M6 together hold the bus without overflow.

Fix
~~~

#. Hold the segment's nets to M4 to M7 in the global-route step (``flow/bfp_top/global_route.tcl``, through
   ``route_on_layers`` beside the trunk nets). The replay gives 5,561 repeaters in place of 7,048 (-1,487), at the
   same repeater area at that stage (846.1 against 839.3 um2), with no overflow.
#. Plan the segment's chain once after placement, as the trunks are planned, and hold it through the repairs
   (``set_dont_touch`` on its buffers and nets, and the layer range of item 1). The chain has one buffer beside the
   west stage, because a flip-flop output cannot drive a long hop (650 to 770 ps in a replay without it), and the
   rest evenly spaced. With 6 BUFx10_R a bit (hops of 90 um on the 539 um median) the replay on the M4 estimate gives
   at most 66.4 ps at a repeater input and 173.9 ps of setup slack into the east stage. On the M6 estimate it gives
   63.4 ps and 236.4 ps. Bit 512 is left out of these transitions. Its west stage also ends a scan chain and feeds
   the scan output's port buffer, and that branch lost its repeaters in the replay.

.. list-table:: Long segment, final layout against the fix
   :header-rows: 1

   * - Layout
     - Repeaters
     - Repeater area (um2)
     - Worst input transition (ps)
     - Setup slack into the east stage (ps)
   * - Final DEF MD5 8d90e3fb (extracted)
     - 7,084
     - 1,009.8
     - 76.2
     - 130.9
   * - Fix 1 alone (global-route replay, before detailed routing)
     - 5,561
     - 846.1
     - not timed
     - not timed
   * - Fix 2, 6 BUFx10_R a bit (replay on the placement, M4 estimate)
     - 3,120
     - 636.8
     - 66.4
     - 173.9

The expected result of both items is 3,120 repeaters and 637 um2 on the long segment, 3,964 buffers and 373 um2
fewer than now, with the short segments unchanged. Two other chains were replayed and set aside. Four BUFx16f_R a bit
(2,080 repeaters, 667 um2) reach 77.1 ps on the M6 estimate, beyond the 72 ps that leaves room for extraction. Ten
BUFx3_R a bit (5,200 repeaters, 455 um2, the least area) miss setup by 69.0 ps on the M4 estimate.

Neither fix was laid out, routed in detail or extracted. The transitions and slacks of fix 2 come from the placement
estimate and were not compared with extraction. On the segment as laid out, the model of the tables reads between
14.3 ps low and 33.1 ps high against extraction on eight hops in ten, and the aim of 72 ps leaves about the margin
that its low side needs. Hold and the repairs' reaction to a held chain were not tried. The replays run the router's
repairs outside the flow on the final placement and the stage's clock-tree database, and were not compared with a
whole run.

Masks of the ECO start_phase, and an ECO stage that leaves removed wiring in place
----------------------------------------------------------------------------------

Release 1.3's metal-only ECO ``start_phase`` changed twelve masks, V1 to M7, for 28 nets (run record eco_05). The
stage takes out the whole wiring of every net whose pins change (``flow/eco/patch.tcl``) and routes those nets again
on M2 to M7 (``flow/eco/scratch_route.tcl``). A mask changes wherever an old route is taken out or a new one is put
in. The experiment below keeps the old wiring as floating metal where the sign-off checks allow it, and routes the
patches on the lowest layers.

It ran in a copy of the repository at 908a7c1 with the base layout of the clean-clone 1.3 build
(``build/eco/start_phase/base``, DEF MD5 1a3f2522). The stage's own edit was kept (``eco/start_phase/eco.tcl``, 12
spares, 26 nets routed and 2 left with one pin). The splice and the scratch route were changed
(``scripts/eco_float.py``, ``flow/eco/scratch_route_float.tcl``), and the final report, stream, masks and slack
followed as in ``scripts/eco.mk``. The stage's own run in the copy gave the masks, wire and slack of the release
build exactly, with a final DEF identical to it (MD5 7e243894).

Masks today
~~~~~~~~~~~

``scripts/eco_masks_by_net.py`` splits the stage's mask report by net (base DEF against the 1.3 ECO's final DEF).

.. list-table:: Why each mask changes in the 1.3 ECO
   :header-rows: 1

   * - Masks
     - Nets
     - Cause
   * - V1, M2
     - all 28
     - new pin vias and wiring of every routed net, and the old wiring taken out
   * - V2, M3
     - 26
     - as V1 and M2, less the two nets that stay on M2 (``eco_start_mux``, ``eco_status_and``)
   * - V3, M4
     - 18
     - old M3 and M4 wiring of the 13 nets that existed before, taken out with its nets, and the new routes that climb
       to M4 (``eco_status_out_n`` 24.3 um, ``net291190`` 34.7 um)
   * - V4, M5
     - 7
     - ``eco_status_out_n`` (21.0 um of new M5), ``net291190`` (8.7 um taken out, 23.3 um new), the old M5 of
       ``net297750`` and ``net302205`` (0.3 and 4.2 um), and V4 pads of new routes on ``net290929``, ``net294984``
       and ``net302692``
   * - V5, M6
     - 2
     - ``eco_status_out_n`` (5.9 um of new M6, 4 cuts) and ``net291190`` (26.7 um of old M6 taken out, 4 cuts)
   * - V6, M7
     - 1
     - ``net291190`` alone, whose old route on M6 and M7 (16.9 um of M7, 4 cuts) went because its load moved 11.3 um
       to the spare buffer of island 013

Four of the twelve masks (V5 to M7) come from two nets, one of them by removal alone. Another four (V3 to M5) change
in part because old routes are taken out whole.

What floating metal the checks accept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check traces all wires, vias, pins and fill. It finds an open only where a net's pins are cut off
from each other, and a short where metal of two nets touches, so metal that reaches no pin is neither. ASAP7 has no
antenna rules. The router's checker (within the routing check) and the DRC deck hold floating metal to the same width,
spacing and area rules as any wire. LVS traces the stream's metal to the pins. Removed wiring can therefore stay, once
it is cut from every cell pin and no piece falls under a rule's area.

The cut was tried three ways, each on all three layer ranges below. Taking out only the cuts onto the pins (V1)
left the old M2 pads above them, and the scratch route found no way into 9 pins of the rerouted nets (among them
``u_status.build_low[10]$_DFFE_PP_/SI`` and ``_30546_/A3``). Taking out V1, M2 and V2 left the pads of the V3 cuts
alone on M3, at 0.000612 um2 against the 0.000666 um2 minimum (4 router markers, all on floating M3). What passed
keeps each removed V2's pad on M3 as a patch of the same box, so that M3 keeps its old shapes and only V1, M2 and V2
lose any.

How the floating metal is written down matters more than where it lies. The M2 and M3 result was put to sign-off's
groups in three forms, each with its own output folder:

.. list-table:: The floating metal of the M2 and M3 run, written three ways
   :header-rows: 1

   * - Written as
     - Flow's final report
     - Sign-off groups
   * - Wiring of its old net
     - Refused. The extraction finds metal that reaches no pin on 15 nets and keeps no parasitics.
     - Parasitics fails. The two nets left with one pin get an empty connection list in the SPEF, which the timer
       cannot read.
   * - Nets of their own with no pins (``eco_floating_N``)
     - Passes.
     - Routing (6 of 6), frozen (4 of 4), lvs (7 of 7) and drc (3 of 3) pass. Parasitics fails as above, on all 15
       such nets, and the goal ``nets_rerouted`` fails with 43 against 28.
   * - Fill in the DEF
     - Refused. The router reads no fill on a cut layer, so the fill has to be added after the flow.
     - Parasitics (3 of 3), routing (6 of 6), slack (36 of 36, setup +38.6 ps and hold +5.5 ps, as at the 1.3
       sign-off), electrical (13 of 13), frozen (4 of 4) and lvs (7 of 7) pass. The goal ``nets_rerouted`` counts
       the fill as one more net (29 against 28).

The drc group judged 516 of the die's 2,576 windows, 19 of them among the 29 that the ECO's shapes touch.

Routes on fewer layers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The ECO start_phase with its removed wiring floating, by layer range of the scratch route
   :header-rows: 1

   * - Run
     - Router markers
     - Masks changed
     - Routed wire, M2 / M3 / M4 / M5 and up (um)
     - Worst slew of a touched net, SS / FF (ps)
     - Least setup / hold slack through a touched net (ps)
   * - Stage as it is, M2 to M7 (as 1.3)
     - 0
     - 12, V1 to M7
     - 138.7 / 159.9 / 187.1 / 50.6
     - 66.0 / 36.3
     - 227.1 / 19.9
   * - Floating, M2 to M7
     - 0
     - 12, V1 to M7
     - 123.0 / 144.2 / 204.6 / 68.5
     - 65.1 / 36.5
     - 225.9 / 20.1
   * - Floating, M2 to M4
     - 0
     - 6, V1 to M4
     - 129.8 / 206.0 / 203.9 / 0
     - 65.1 / 36.5
     - 226.0 / 21.3
   * - Floating, M2 and M3
     - 0
     - 4, V1 M2 V2 M3
     - 333.3 / 208.6 / 0 / 0
     - 67.0 / 43.1
     - 225.5 / 24.1

Every run routed the same 26 nets and left the same 2 with one pin. The floating runs keep the old wiring of 15
nets, the 13 of them that are routed again and the 2 with one pin.

The masks are counted twice, by ``scripts/eco_masks.py`` on the spliced DEF with the floating pieces under their old
nets' names, and by ``scripts/eco_mask_geometry.py``, which merges every changed net's shapes layer by layer and so
does not care which net owns a shape. Both give the same list for every run. On the final DEF, where the floating
pieces are nets of their own, ``eco_masks.py`` reports all twelve, because it compares each net's statements and
counts a piece that moved to another net as removed and added.

In the M2 and M3 run the changes all lie within the four masks (geometry report, final DEF against the base).

.. list-table:: Metal and cuts taken out and added by the M2 and M3 run
   :header-rows: 1

   * - Layer
     - Taken out (um2)
     - Added (um2)
   * - V1
     - 0.011
     - 0.017
   * - M2
     - 0.247
     - 5.221
   * - V2
     - 0.045
     - 0.085
   * - M3
     - 0
     - 3.809
   * - V3 to M9
     - 0
     - 0

The floating metal left behind is 83.8 um on M3, 110.5 um on M4, 13.2 um on M5, 26.7 um on M6 and 16.9 um on M7,
with its V3 to V6 cuts. The worst setup and hold of the whole top stay at 27.9 ps and 5.9 ps in the stage's own
timing.

Proposed change to the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The splice keeps each touched net's base wiring from M3 up, takes out its V1, M2 and V2, and puts an M3 patch where
   each V2 was.
#. The scratch route holds those pieces as obstructions and routes on M2 and M3 (``eco_layers`` in
   ``scripts/eco.mk``). A net that does not close there would get M4 alone, which adds V3 and M4.
#. The floating pieces go to the final DEF and stream as fill, added after the flow's report and stream, which is the
   only form that both the flow and sign-off read.
#. The mask report compares geometry, as ``scripts/eco_mask_geometry.py`` does, and the ECO's goal
   ``nets_rerouted`` allows one more for the fill.

The expected count for an ECO like start_phase is 4 masks (V1, M2, V2, M3), against 12 today, or 6 where a patch
needs M4.

Run and estimated
~~~~~~~~~~~~~~~~~

The stage as it is was run, and its floating form with each of the three cuts on each of the three layer ranges. The
three runs of the last cut went on to their final report, stream, masks and slack, and sign-off's groups ran on the
M2 and M3 run as the table above gives them. The fill form was made from the final DEF by ``scripts/def_fills.py``
and checked by sign-off alone. Its stream is the flow's, which holds the same metal as wiring of the pinless nets.
The stage with the fill step of item 3 in it is only estimated, since it was not built. The whole sign-off of any
variant was not run, nor equivalence (the connections are those of the stage's own run, which was proved). The
windows that drc did not draw and the coupling of the floating metal to its neighbours, which the extraction leaves
out in the fill form, are unchecked.
