Top run 13: buffers taken out at their causes
============================================

The top of release 1.0 carried 52,023 buffers and inverters in 69,568 own cells (run record buffers_01): 26,204
repeaters from the repair passes of timing-driven placement, 12,287 hold buffers, 8,779 of them on the port registers.
The top was laid out again around the tile of run record tile_18 with the same settings as the tile where they apply
(no placement buffers, chains by clock leaf, hold margin 8 ps on missed endpoints only, delay cells for hold, scan
flip-flops free to be sized, recovery after repair), and these of its own:

* Port registers, the registers within three cells of an input port and the clock gates of such registers, hang on
  taps of their own (``cts_prepare.tcl``). On ``fabric_clk`` these are aligned a delay cell ahead of the other taps
  (``PORT_CLOCK_LEAD``), so that the feedthrough's west stage is clocked ahead of the register that the ports' delays
  refer to.
* The repeaters are planned once before the design repair after placement, a timing- and routability-driven
  incremental placement makes room for them, and they are taken out again for the flow's own repair on the cells' new
  places (``resize_spread.tcl``).
* Setup repair after the tree adds no buffers (``repair_timing_unbuffered``).
* Global routing keeps 15% of M4 and M6 and 20% of M2 in reserve, against the platform's 25%.

Runs on the way (whole top flows around the tile of release 1.0 or of run tile_18, four to eight threads, about four
minutes each):

===== ================================================================= ============= ====================== ========
Run   Change                                                            Overflow      Hold buffers, tree /   Cells
                                                                        (final GRT)   global route
===== ================================================================= ============= ====================== ========
C     no placement buffers, margin 5 ps, chains by leaf                 1,914         3,843 / 1,752
D     C, port taps 25 ps ahead                                          1,782         3,745 / 2,614
E     placement keeps its second repair pass only                       76            8,010 / 3,673
G     D, routability-driven incremental placement after the repair      179           setup -408 ps, 17,957
                                                                                      buffers at the tree
I     missed ends only, scan flip-flops sized, lead 40 ps, M4/M6 0.15   91            2,842 / 804
J, K  I with cell padding of a site, or density 0.38                    61, 64
N, O  I with a spine at 42% of the tracks, or M2/M3 at 0.20             61, 59
M     I, timing-driven incremental placement after the repair           0             5,747 / 61             58,600
P     M, repeaters planned again on the new places                      3             5,584
S     P as a step of its own, delay cells, setup repair unbuffered      0             2,980 / 109
final S, margin 8 ps, lead on fabric_clk only, M2 at 0.20               0             3,536 / 47             49,555
===== ================================================================= ============= ====================== ========

Run E kept the placement repair of 110.9% more cell area. Runs J to O left the last overflow where it was, at the
dispatcher's lane multiplexers and the first repeaters of their 1,056 outputs, which placement had gathered at the
west end of column 1 once it no longer added buffers. Spreading them needed a placement that saw the repeaters; a
placement without timing (run G) lost 400 ps of setup, which the repair bought back with 18,000 buffers. Run R found
the same buffering after the tree (14,898 buffers for 20 ps on nine endpoints). With the setup repair there told to
add no buffers, run S still put in 7,231 at that step; in the final run the repair took its buffering step back, and
sizing and rebuilt logic closed setup alone (-13.3 ps after sizing, +38.4 ps at the end, 27,245 cells resized).

The first sign-off of run S with a lead on both clocks failed ``clocks``: six output-side port registers arrived 71 ps
ahead of the mean, against a limit of 50 ps::

    fail port_skew/func/SS/core_clk: 0.070939 ns (at most 0.05), u_output.m_line_tvalid$_DFF_P_/CLK at 0.5465,
         mean 0.6175; 6 of 1567 port registers over

The flat timing of that layout also read ``core_clk`` skew of 106.9 ps through both levels. The lead stays on
``fabric_clk`` alone, whose port registers arrive 17 ps (west) and 35 ps (east) from its mean.
