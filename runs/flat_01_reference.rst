Run record flat_01: flat timing at the specification's reference
================================================================

The top's port budgets count from the register nearest the mean clock arrival over the top's own registers
(*Novelda-BFP specification*, section Port budgets). The top's constraints take that register from the sign-off
helper ``at_mean_arrival``. In the top's own sign-off the tiles are timing views, so the helper sees only the top's
registers. Flat timing reads the same constraints with both netlists linked, and the helper then averaged the
39,464 tile registers as well. They arrive earlier than the top's registers, so the register nearest that mean (a
tile register on release 1.3) is 3 to 9 ps early, and every port budget started that much early in flat timing
(design review items R25 and R26).

Fix
---

``scripts/flat_timing.tcl`` wraps ``source`` while the constraints are read. Right after a file that defines
``at_mean_arrival`` has been sourced, the helper is renamed and ``at_mean_arrival`` calls a procedure of the script
instead. That procedure takes the rising-edge registers of the clock outside ``u_tile0`` to ``u_tile7``, the
midpoint of each one's early and late arrival, their mean, and returns ``-clock CLOCK -reference_pin PIN`` for the
register nearest it. The report prints the pin and its arrival for each clock::

    reference core_clk u_row1.entry_data[341]$_DFF_P_/CLK at 355.01 ps, mean 355.01 ps over 6813 top registers (39464 in the tiles, 0 unclocked left out)
    reference fabric_clk u_feedthrough_east.out_data_n[504]$_SDFF_PP1_/CLK at 254.16 ps, mean 248.07 ps over 1043 top registers (0 in the tiles, 0 unclocked left out)

In the shift sessions the constraints hold ``scan_en`` at 1, which stops every clock edge at the clock gates. The
first version of the fix therefore averaged only the 722 top registers that are not behind a gate, and picked
``spare_037_flop_0`` at FF. Sign-off counts all 6,813 registers in shift as in ``func``. ``scan_en`` is now freed
while the arrivals are read and held again afterwards, and both modes pick the same register. A clock with port
budgets that reaches no top register, a top register clocked on the falling edge and a top latch other than a clock
gate stop the session with status 1. The tile alone (``aged_tile``, ``hold-margin``) keeps the helper, whose choice
is printed the same way. ``scripts/hold_trace.tcl`` runs the session through ``flat_timing.tcl`` and takes the same
reference. The constraints and the top's hold repair are unchanged.

Seen to fail
------------

The 1.3 top's netlist with all 7,856 of its flip-flops renamed into the scope of ``u_tile0``
(``\u_tile0/g_chain[0].u_chain.out_data[0]$_DFF_P_`` and so on), ``func`` at FF::

    flat_timing: constraints: Error: bfp_top.sdc, 43 at_mean_arrival: core_clk reaches no top register (46277 in the tiles), so the port budgets have no reference

The session stopped with status 1 after 48 s and wrote no report, so ``check-flat-timing`` fails on it. The script
before the fix was not run on this netlist. Its helper averages every register, so it raises no error there.

Before and after on the 1.3 top
-------------------------------

The layouts of the clean-clone build of release 1.3 (tile of release 1.2, DEF MD5 cba94303, and the ECO top
``start_phase``, DEF MD5 7e243894), the rule's netlists and the flow's parasitics (``6_final.spef`` of both levels).
The old script is the one of the main branch. The chain-34 endpoint is the ``SI`` pin of
``g_stage[6].u_stage.tile_in_data_n[85]$_DFF_P_``, reached from ``scan_in[34]``. Sign-off is the 1.3 top's own run
(``eco_start_phase``). Slacks and arrivals are in ps. The arrival is the midpoint of early and late, with the early
arrival, which the minimum input delays count from, in parentheses.

============ ====== ======= ===== ================================================== =============== ======== ========
Session      Script Setup   Hold  ``core_clk`` reference                             Arrival         Chain 34 Sign-off
============ ====== ======= ===== ================================================== =============== ======== ========
``func_FF``  old    295.27  4.84  ``u_tile2/input_queue.g_entry[0].entry_data[172]`` 351.42 (325.48) 16.88    18.77
``func_FF``  new    298.49  5.53  ``u_row1.entry_data[341]``                         355.01 (329.45) 20.85    18.77
``shift_FF`` old    8306.51 5.53  ``u_tile1/g_bank[7].bank.word_hold[6]``            353.89 (328.89) 20.29    18.77
``shift_FF`` new    8306.52 5.53  ``u_row1.entry_data[341]``                         355.01 (329.45) 20.85    18.77
``func_SS``  old    22.67   20.64 ``u_tile1/window.g_payload[7].slot_tuple[29]``     618.48 (571.74) 44.51    51.40
``func_SS``  new    22.67   20.64 ``u_row1.entry_data[498]``                         627.03 (582.84) 55.61    51.40
``shift_SS`` old    7606.36 20.64 ``u_tile1/window.pending[15]``                     616.97 (573.92) 46.69    51.40
``shift_SS`` new    7606.36 20.64 ``u_row1.entry_data[498]``                         627.03 (582.84) 55.61    51.40
============ ====== ======= ===== ================================================== =============== ======== ========

The ``fabric_clk`` reference is a feedthrough register in both versions, since that clock reaches no tile
(``u_feedthrough_east.out_data_n[504]`` at FF, ``[472]`` at SS). At FF the old worst hold, +4.84 ps on the row
input into ``u_row0.entry_lanes[3]``, rose with the reference, and the worst is now a feedthrough input (+5.53 ps
into ``u_feedthrough_west.out_data_n[454]``), whose reference did not change. At SS the worst hold lies on a path
that does not start at a port. Setup and hold WNS of the shift sessions include the functional paths at the shift
period, since those sessions leave ``scan_en`` free.

The old script counted the chain-34 budget 1.9 ps short of sign-off at FF. The new one reads 2.1 ps more than
sign-off at FF and 4.2 ps more at SS. The rest is parasitics. Sign-off extracts the layouts afresh, and its clock
arrivals are about 5 ps later at FF (mean 360.12 ps against 355.01 ps). With sign-off's own parasitics
(``parasitics/FF.spef`` and ``SS.spef`` of the tile's and the 1.3 top's runs) the new script picks sign-off's
reference and reads its hold figures to 0.01 ps:

============ ======================================== ================ ======== ========= ========================
Session      ``core_clk`` reference                   Arrival          Hold     Chain 34  Sign-off: hold, chain 34
============ ======================================== ================ ======== ========= ========================
``func_FF``  ``g_chain[2].u_chain.skid_data[30]``     360.13 (334.23)  5.51     18.77     5.51, 18.77
``shift_FF`` ``g_chain[2].u_chain.skid_data[30]``     360.13 (334.23)  5.51     18.77     5.51, 18.77
``func_SS``  ``g_chain[1].u_chain.skid_data[249]``    630.67 (585.53)  19.53    51.40     19.53, 51.40
============ ======================================== ================ ======== ========= ========================

Sign-off's references are the same registers, at a mean of 360.12 ps (FF) and 630.67 ps (SS) over the same 6,813
registers. Setup WNS at FF in ``func`` is +295.50 ps in both. Setup at SS is not comparable, since the flat
session also times the paths inside the tiles.

The aged sessions of the 1.3 top ran too. ``aged_top`` (the top with the tile's slow view) picks the same registers
as ``func_SS`` and leaves out the 8 tile instances, which OpenSTA takes as registers in the view, setup WNS
+23.60 ps. ``aged_tile`` kept the helper's ``reader.skid_data[148]`` at 299.51 ps, setup WNS +13.81 ps.

The 2.0 top
-----------

The top of release 2.0 was laid out three times during this work, and the figures below are those of the last
layout, of 05:43 (DEF MD5 26bb8044, flow parasitics MD5 d1fbc45d, repair stage ``4_cts.odb`` MD5 335f75c7), which
the top's sign-off run (``build/signoff/bfp_top``, SIGNOFF PASS, hold +1.572 ps) judges, with the tile of release
1.2. The endpoint slacks of sign-off come from its timing tables (``timing/MODE/CORNER/sta.tsv``). ``make check-flat-timing``
with ``CHECKS`` in a work folder took 14 minutes and passed, with no miss and nothing unchecked:

============= ======= ==== =================================== ======= ==== ======
Session       Setup   Hold ``core_clk`` reference              Arrival Skew Skew
                                                                       core fabric
============= ======= ==== =================================== ======= ==== ======
``func_FF``   295.14  0.75 ``g_chain[0].u_chain.out_data[49]`` 374.04  39.5 53.1
``shift_FF``  8268.85 0.75 ``g_chain[0].u_chain.out_data[49]`` 374.04  39.5 53.1
``func_SS``   22.67   6.92 ``g_chain[0].u_chain.out_data[88]`` 665.75  59.9 54.6
``shift_SS``  7411.29 6.92 ``g_chain[0].u_chain.out_data[88]`` 665.75  59.9 54.6
``aged_tile`` 13.81        ``reader.skid_data[148]`` (helper)  299.51  22.3
``aged_top``  29.83        ``g_chain[0].u_chain.out_data[88]`` 665.75  61.6 55.1
``aged_flat`` 13.81        ``g_chain[0].u_chain.out_data[88]`` 665.75  61.6 55.1
============= ======= ==== =================================== ======= ==== ======

Hold at FF is +0.75 ps in ``func`` and ``shift``, on ``s_row0_tdata[498]`` into ``u_row0.entry_data[498]``, so the
hold bar of both modes is met. Sign-off reads +1.572 ps on the same endpoint. The old script on the same layout read
-4.83 ps there (TNS -7.56 ps, a miss), since it counted the port budgets from
``g_stage[7].u_stage.tile_in_data_n[49]`` (368.54 ps, early 342.38 ps), the register nearest the mean over both
levels, 5.5 ps ahead of the top's mean. The three layouts in turn:

====== ======== ================ ================ ================== ================ ===================
Layout DEF MD5  Old script, hold New script, hold Sign-off, hold     Chain 34,        Flat timing
                                                                     flat / sign-off
====== ======== ================ ================ ================== ================ ===================
03:41  621055ae -3.05 (miss)     +1.54            +1.557 (quick run) +27.31 / +26.51  pass
04:31  8d90e3fb -3.02 (miss)     +3.12            +3.845 (quick run) +28.42 / +25.585 miss, skew 100.3 ps
05:43  26bb8044 -4.83 (miss)     +0.75            +1.572             +29.84 / +26.911 pass
====== ======== ================ ================ ================== ================ ===================

On the layout of 04:31 the aged sessions failed the skew limit (``MISS core_clk skew 100.3 ps above 100 ps``):
``u_output.status_done`` arrived 29.4 ps ahead of every other ``core_clk`` register, which spread over 70.9 ps. The
layout of 05:43 reads 61.6 ps there.

Chain 34
--------

Chain 34 now starts at ``g_stage[6].u_stage.tile_in_data_n[76]$_DFF_P_``, reached from ``scan_in[34]`` through
``input1986`` and three ``load_slew`` buffers. ``make flat-hold-trace TRACE_PINS=...`` reads +29.84 ps of hold at
FF, and sign-off +26.911 ps in ``func`` and ``shift``, 2.93 ps apart, so the difference was traced. With
sign-off's parasitics (``parasitics/FF.spef`` of the tile's and the top's runs) flat timing reads +26.91 ps, picks
sign-off's reference (``u_dispatch.ahead[44]``, 379.50 ps) and reads hold WNS +1.57 ps and setup WNS +289.14 ps,
all as sign-off. The difference therefore lies in the parasitics alone:

============================================================== ================ ================ ======== ==========
Part of the path                                               Flat, the flow's Flat, sign-off's Sign-off Difference
                                                               parasitics       parasitics
============================================================== ================ ================ ======== ==========
reference, early arrival (``input external delay``)            347.95           352.29           352.29   -4.34
``scan_in[34]`` to ``SI`` (port, ``input1986``, three buffers) 79.11            76.42            76.42    +2.69
capture clock, late arrival at ``CLK``                         384.45           389.10           389.10   -4.65
library hold time                                              2.77             2.69             2.69     +0.08
slack                                                          29.84            26.91            26.911   +2.93
============================================================== ================ ================ ======== ==========

The flow's parasitics put both clocks about 4.5 ps earlier, which nearly cancels, and the port's wire and its
three buffers 2.69 ps slower. The other two layouts gave the same split (2.83 ps on the layout of 04:31, 0.80 ps on
that of 03:41). At SS sign-off reads +59.88 ps on the endpoint. The endpoint of release 1.3,
``tile_in_data_n[85]``, is no longer the first of the chain.

Worst hold endpoints by class
-----------------------------

``make flat-hold-classes`` on the same layout. The stage is the top's hold repair after the tree (``4_cts``,
placement parasitics, FF) and sign-off the top's run at FF, both on the top-level endpoint. The drop is the
stage's slack less sign-off's. 349 of the 1,000 worst flat hold paths stay inside a tile (the worst +5.83 ps,
``u_tile0/input_queue.g_entry[2].entry_data[159]`` ``SI``) and are left out.

===== ======== ====== ======= ===== ======== ==== ======================================================================================
Flat  Class    Launch Capture Stage Sign-off Drop Endpoint, from
===== ======== ====== ======= ===== ======== ==== ======================================================================================
+0.75 port     347.95 399.75  +9.8  +1.6     +8.2 ``u_row0.entry_data[498]`` ``D``, from ``s_row0_tdata[498]``
+4.24 port     347.95 395.41  +10.7 +4.9     +5.9 ``u_row1.entry_data[124]`` ``D``, from ``s_row1_tdata[124]``
+4.45 internal 341.93 393.89  +8.5  +4.4     +4.1 ``u_row1.hold_data_n[437]`` ``D``, from ``u_row1.entry_data[437]``
+4.47 port     347.95 393.92  +13.4 +5.1     +8.2 ``u_row1.entry_data[302]`` ``D``, from ``s_row1_tdata[302]``
+5.28 port     347.95 395.79  +15.1 +5.2     +9.9 ``u_row1.entry_data[400]`` ``D``, from ``s_row1_tdata[400]``
+5.42 internal 346.91 396.90  +10.1 +6.9     +3.3 ``u_row0.hold_data_n[451]`` ``D``, from ``u_row0.entry_data[451]``
+5.73 port     347.95 395.20  +9.0  +7.2     +1.8 ``u_row1.entry_data[117]`` ``D``, from ``s_row1_tdata[117]``
+5.95 internal 345.80 397.42  +8.8  +7.0     +1.8 ``u_row0.hold_data_n[449]`` ``D``, from ``u_row0.entry_data[449]``
+6.02 scan     345.38 392.86  +12.9 +6.7     +6.1 ``g_stage[5].u_stage.tile_in_data_n[88]`` ``SI``, from ``u_dispatch.credit_count[20]``
+6.17 scan     346.69 398.81  +10.1 +6.8     +3.3 ``u_row0.hold_data_n[59]`` ``SI``, from ``u_row0.entry_data[247]``
+6.18 internal 342.18 395.24  +9.3  +6.2     +3.1 ``u_row1.hold_data_n[415]`` ``D``, from ``u_row1.entry_data[415]``
+6.29 internal 346.52 397.23  +8.8  +7.7     +1.1 ``u_row0.hold_data_n[220]`` ``D``, from ``u_row0.entry_data[220]``
+6.31 internal 346.24 399.57  +8.7  +7.8     +1.0 ``u_row0.hold_data_n[225]`` ``D``, from ``u_row0.entry_data[225]``
+6.53 scan     346.20 396.24  +9.2  +7.4     +1.7 ``u_row0.hold_data_n[430]`` ``SI``, from ``u_row0.entry_data[433]``
+6.57 internal 343.59 394.75  +9.8  +6.3     +3.5 ``u_row1.hold_data_n[64]`` ``D``, from ``u_row1.entry_data[64]``
+6.62 port     347.95 394.68  +11.4 +8.7     +2.7 ``u_row1.entry_data[272]`` ``D``, from ``s_row1_tdata[272]``
+6.66 internal 346.56 396.49  +8.9  +7.0     +2.0 ``u_row0.hold_data_n[333]`` ``D``, from ``u_row0.entry_data[333]``
+6.68 internal 342.89 395.67  +10.5 +6.7     +3.8 ``u_row1.hold_data_n[406]`` ``D``, from ``u_row1.entry_data[406]``
+6.78 internal 353.62 406.21  +12.8 +8.3     +4.6 ``u_status.status_builds_low[9]`` ``D``, from ``u_status.build_low[9]``
+6.83 scan     342.56 395.69  +11.3 +6.5     +4.8 ``u_row1.hold_data_n[497]`` ``SI``, from ``u_row1.entry_data[398]``
===== ======== ====== ======= ===== ======== ==== ======================================================================================

Six of the twenty are row inputs, ten internal paths (nine of them row entry to hold registers) and four scan
hops. No tile boundary or feedthrough path is among them. Over all the top's endpoints, and over those that the
repair had to reach (under 13 ps at the stage, the margin of 8 ps and 5 ps more):

============= ========= =========== ======= =========== ============ ==============
Class         Endpoints Median drop Reached Median drop Largest drop Worst sign-off
                                            (reached)   (reached)
============= ========= =========== ======= =========== ============ ==============
port          1,623     -16.6       139     -7.6        +8.2         +1.6
scan          7,714     +0.5        76      +0.0        +6.1         +6.5
tile boundary 1,079     -2.2        0                                +28.8
feedthrough   1,560     -8.5        70      -8.0        -3.9         +13.5
internal      5,365     -0.0        134     +0.7        +4.6         +4.4
============= ========= =========== ======= =========== ============ ==============

The largest drop over the reached endpoints is 8.2 ps, on the row inputs ``s_row0_tdata[498]`` and
``s_row1_tdata[302]``, 0.2 ps more than the margin of 8 ps. ``s_row1_tdata[400]`` dropped 9.9 ps, from +15.1 ps at
the stage, where the repair did not reach it. The feedthrough rose at sign-off: the stage counted the
``ft_in_data`` budgets from a west-stage register (``u_feedthrough_west.out_data_n[103]``), sign-off from
``u_feedthrough_east.out_data_n[408]``, whose early arrival is 6.4 ps later. That register hangs on the east
port-register tap, and the flow adds a delay cell to its clock after the repair (``clock_delay_86342811``), as to
every port register that arrives too early. Only then is it the register nearest the ``fabric_clk`` mean.

Not checked
-----------

* Flat timing takes the flow's parasitics. They put the clocks 4 to 6 ps earlier at FF than sign-off's on both
  releases, which moved the chain-34 slack by 2.1 ps (1.3) and 2.9 ps (2.0). No check bounds that difference.
* Chain 34 was traced at FF in ``func``. Sign-off reads the same slack in ``shift``, and at SS the flat figure was
  not taken.
