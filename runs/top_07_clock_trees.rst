Top run 07: clock trunks and tree balance
=========================================

Both trunks are built by hand before the tree builder runs (``flow/bfp_top/cts_prepare.tcl``). Each
starts at its pin on the north edge in the middle channel, goes down the channel on M7 through three
repeaters to a root buffer at the centre of the spine, and runs east and west on M6. The core trunk
branches at the midpoint of each half, so that all four column taps stand 210 um of wire from the
root. Each column has a tap for its two tile clock pins, one for its registers and one for its clock
gates. The fabric trunk taps the two feedthrough stages, and the three fabric reset registers in the
middle of the spine get a tap at the root. Trunk cells are ``BUFx16f_ASAP7_75t_R``, at most 75 um
apart, and every trunk net is held to M6 and M7. The tree builder then grows the register trees below
the taps and behind the 19 clock gates (``-clk_nets``).

First trial
-----------

With one register tap per column, shared by registers and clock gates, the builder balanced each net
on its own. The trees behind the gates came 60 to 100 ps after the registers clocked straight from a
tap, and the fabric tree from the west stage, which also had to reach the reset registers 270 um away,
came 70 ps after the east one::

    [WARNING CTS-0928] By the timer the registers of core_clk lie 322.7 ps apart, over all ways and edges, derates included.
    [WARNING CTS-0928] By the timer the registers of fabric_clk lie 129.3 ps apart, over all ways and edges, derates included.

The tiles' clock pins were reached after about 340 ps, and the tile's slow view puts its own registers
263 to 310 ps behind the pin, so the tile registers came some 300 ps after the top's.

Fix
---

Gates and registers got taps of their own, and ``flow/bfp_top/cts_finish.tcl`` aligns the trees before
timing repair. It takes the earliest and latest clock at the sinks below each tap at the slow corner,
counts a tile clock pin with the min and max clock tree paths of the tile's slow view at the slew
there, and puts a chain of ``BUFx4_ASAP7_75t_R`` ahead of each tap whose middle lies before the latest
one of its clock. The gates below one gate tap are aligned the same way first, each by a chain ahead of
its clock pin. A cell of the chain measured 32.5 and 38.3 ps in the two runs.

============================================  =============  =============  =============
Figure                                        first trial    aligned,       aligned,
                                                             earlier RTL    current RTL
============================================  =============  =============  =============
core tree spread by the builder's count (ps)  322.7          not read       not read
core skew through both levels, slow (ps)      not measured   51.6           67.4
core skew through both levels, fast (ps)      not measured   36.6           51.2
fabric skew, slow / fast (ps)                 not measured   5.2 / 26.8     31.0 / 38.8
clock pin slew, core, slow (ps)               not measured   34.2           34.2
setup WNS after repair, slow (ps)             not measured   -420.8         -307.9
hold WNS after repair, fast (ps)              not measured   4.0            5.1
hold buffers                                  not measured   8,694          7,504
============================================  =============  =============  =============

The builder's count is printed before the alignment, which follows in the hook, so it is not read for
the aligned runs. The last column comes from ``make top-cts`` on the RTL with the registered credit
return and merge ready (19,164 cells after synthesis) and the routed tile's views, the middle one from
a build-folder run on the RTL before it (17,211 cells). Skew in the stage report is the spread of the
midpoint of early and late arrival over the top's register clock pins and the tiles' own registers,
the latter as pin arrival plus the view's clock tree paths. The view's paths include its derates, so
the tile's share is a little pessimistic.

Timing after the tree
---------------------

Repair after the tree (both corners, 80 ps data and 50 ps clock transitions) left setup at -307.9 ps
and hold at 5.1 ps at the fast corner, with 7,504 hold buffers. The worst paths are not functional:

* ``scan_en`` to every tile's ``scan_en``, -206 to -308 ps. The flow leaves ``scan_en`` free with an
  input delay of 0 at the functional clocks, counted from the mean register arrival of about 640 ps,
  and the tile's view asks for 578 ps of setup on that pin against its own clock pin at about 340 ps.
  Sign-off holds ``scan_en`` in both modes, so no such path exists there.
* each tile's ``scan_out`` to the top's ``scan_out`` ports, up to -218 ps, timed at 1 GHz only in the
  flow for the same reason.

The functional misses that remain are ``u_tile1/line_ready`` and ``u_tile5/line_ready`` (-105 ps, from
``u_tile0/line_valid`` through the column merge), ``u_output.survivor_*`` (-74 ps), the dispatcher's
``event_mismatch`` and ``tile_rank`` (-36 to -1 ps), and ``scan_in`` to the tiles' ``scan_in``
(-47 ps), where the 400 ps input budget and the wire from the south pins leave too little of the
tile's 102 ps setup.

Not checked
-----------

The hold buffer count was not driven down. The balance rests on the tile's slow view alone, and the
fast corner was only measured. Every figure that depends on the tile's SRAMs rests on their
typical-only views and is an estimate.
