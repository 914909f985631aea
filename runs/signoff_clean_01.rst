Clean-checkout sign-off 01: make signoff at commit 4623828
==========================================================

``make signoff`` ran from a fresh clone of commit 4623828 with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set. It rebuilt both levels from the RTL to GDS, wrote the
tile's views, ran the whole sign-off of the tile (run signoff_tile_04) and of the top (run signoff_top_03), and then the
project's own checks. It took 119 minutes on this machine (15 cores; the router pinned at 8 threads) and ended with
status 0. The verdict lines of both sign-off runs are in ``runs/excerpts/``.

The routed DEFs of both levels are byte-identical to those of the main build, from which runs tile_15 and top_11
and the pictures in ``runs/pictures/`` come, so the layouts are those of runs signoff_tile_03 and signoff_top_02.
What changed since those runs is the top bench: its new run long_batch sends one batch of 528,000 probes that all
survive, so that every tile writes about 66,000 survivors and each tile's survivor count carries into its upper half.

::

    SIGNOFF PASS bfp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed
    SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 92 (control): rtl/bfp_tile_ctrl.sv:121: u_tile1.ctrl.probes[18] stuck at 1
    PASS  drc          3 of 3 items passed, 3918 s
            note: the deck ran on 536 of the die's 2679 windows; --seed draws others
    PASS  record       16 of 16 items passed
    scan_shift: bfp_top, 0 misses          (38 chains, 7,706 top and 8 x 5,059 tile flip-flops)
    bfp_top func SS: 0 misses              (setup +31.79 ps, hold +31.83 ps)
    bfp_top func FF: 0 misses              (setup +293.44 ps, hold +7.26 ps)
    bfp_top shift SS / FF: 0 misses        (hold +31.83 / +7.26 ps)
    ir_sum: 0 misses                       (3.054 + 5.433 = 8.487 mV, limit 12.6 mV at SS)

============================== ================== ==================
Item                           signoff_top_02     signoff_top_03
============================== ================== ==================
mutants caught, all / control  29 / 30, 19 / 20   30 / 30, 19 / 20
gatesim items                  22 of 22           24 of 24
setup at SS / hold at FF (ps)  +51.8 / +5.8       +51.8 / +5.8
IR drop VDD / VSS              0.74% / 0.86%      0.74% / 0.86%
power (mW)                     549.69             549.69
============================== ================== ==================

The mutant ``survivor_carry`` stuck at 0 in ``u_tile1`` is now caught by long_batch. Bit 18 of ``u_tile1``'s probe
count stuck at 1 survives: the top reads only the survivor half of a tile's end marker (``rtl/bfp_output.sv`` line
134), puts no marker data on a line, and counts probes from its own dispatch events, so no top-level input sequence
can show that bit, and the sign-off command's proof did not settle it on the whole top. The tile's bench checks the
probe count of the end marker directly.

Time. The top bench's runs now take about 30 s together, 25 s of it in long_batch (276 us simulated), against the
40 s that the sign-off command asks for. The top's drc check took 65 minutes here, against 119 minutes in run
signoff_top_02, which ran beside a second run.

Next: none for sign-off. The tile's probe count could be left out of the end marker, or read by the top, in a later
RTL change with a reason of its own; the RTL stays frozen.
