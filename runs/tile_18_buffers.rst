Tile run 18: buffers taken out at their causes
=============================================

The tile of release 1.0 carried 14,491 buffers and inverters in 28,010 cells (run record buffers_01). Each class was
taken at its cause in the flow; the constraints, uncertainties, derates, port budgets and transition limits are those
of release 1.0, and the RTL is unchanged.

* Timing-driven placement no longer keeps the buffers of its repair passes (``GPL_KEEP_OVERFLOW = 0``). It still
  weights nets by slack; the repeaters come from the design repair on the finished placement.
* The scan chains are ordered again once the tree stands (``flow/scan_reorder.tcl``): each chain keeps its flip-flops,
  its first and its last one, and visits them leaf by leaf. Hops between leaves fell from 3,633 to 616.
* Hold repair keeps 8 ps in hand (``HOLD_SLACK_MARGIN``, from 10), and repairs only the endpoints that miss it; by
  default the router also padded endpoints that met the margin.
* The delay cells HB1xp67 to HB4xp67, which the platform bars with every cell of fractional drive, are free for the
  hold repair after the tree.
* The scan flip-flops may be sized: the platform's list barred all of them, so the repair buffered the weak SDFHx1,
  where SDFHx2 costs a fifth of a buffer's area. Only the SDFL family stays barred.
* After repair, the slack beyond the margin goes back into smaller and slower cells (``POWER_RECOVERY``).
* The outline grows the synthesized cell area by 28% (from 37%), so that the routed tile fills 52% again.

Runs on the way, each a whole tile flow (about 90 s at four threads) from the same netlist:

======== ================================================ ======== ======= ============= ========== ==========
Run      Change                                           Cells    Hold    Area with     Setup      Hold
                                                                   buffers taps (um2)    (ps)       (ps)
======== ================================================ ======== ======= ============= ========== ==========
1.0      release 1.0                                      28,010   3,607   4,180.7       +34.8      +9.4
A        hold margin 5 ps                                 27,764   3,359   4,155.2       +29.4      +8.0
C        A, no placement buffers, chains by leaf          25,698   1,010   4,049.7       +40.1      +11.1
H        C, recovery, only missed ends repaired           25,286   369     3,997.2       +22.1      +1.9
J        H, scan flip-flops free to be sized              22,596   296     3,874.6       +18.0      +3.3
K        J on the outline of 28% growth                   21,966   658     3,913.1       +26.5      +3.1
final    K, delay cells for hold, margin 8 ps             21,764   483     3,905.0       +23.3      +4.2
======== ================================================ ======== ======= ============= ========== ==========

Slacks are the router's final report. Run H was also tried with a setup margin of -10 ps (3,989.8 um2, setup +12.1 ps) and with the router
giving slack beyond the target to area (4,036.9 um2); neither paid, and both were dropped. Run J gave the routed cell area
from which the growth of 28% follows (3,875 um2 with taps on the outline of 37%).

The first sign-off of run K with a margin of 5 ps missed hold by 0.9 ps at one SRAM write-data pin
(``scatter.held_tuple[9]`` to ``g_line_ram[2]/wdata_in[9]``), 5.9 ps below the margin that the global-route stage had
kept there; the margin became 8 ps. Sign-off of the final tile:

::

    PASS  slack        36 of 36 items passed, 84 s
    figures: ... cell_area_um2=3824.5 ... power_mw=63.956 period_ns=1 setup_slack_ns=0.031106 hold_slack_ns=0.001058

============================ ============ ============
Figure (sign-off)            Release 1.0  Final
============================ ============ ============
Placed cells                 28,010       21,764
Cell area                    4,099.3 um2  3,824.5 um2
Hold buffers                 3,607        483
Die                          21,307 um2   20,773 um2
Utilization                  51.93%       51.91%
Setup at SS, aged            +41.6 ps     +31.1 ps
Hold at FF                   +9.1 ps      +1.1 ps
Power at the workload        63.84 mW     63.96 mW
Static IR drop, worse rail   0.487%       0.522%
============================ ============ ============

The power is that of the macros (58.3 mW) but for 5.7 mW, so the cells taken out change it little. Sign-off's split
shows where the extra 0.1 mW comes from: combinational cells 2.07 to 1.85 mW, but flip-flops 2.09 to 2.38 mW (the
larger scan flip-flops that replace the buffers behind them) and the clock tree 1.42 to 1.48 mW. The hold slack at sign-off is 1.1 ps,
the least in hand of any figure; flat timing of the block reads it again (own checks).
