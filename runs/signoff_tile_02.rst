Tile sign-off run 02: the tile passes every check
=================================================

The second whole sign-off run of ``bfp_tile`` ran on the tile rebuilt at commit cc52d79: the stack-fed power grid of
run tile_13, the line port's sideband held at zero when no beat loads, and the benches with the dense-filter and
buffer-pressure runs. It was run once with ``--record``, which wrote the main figures to ``runs/signoff.csv``. Every check
but the record passed; the record failed only because the pending row that had stood for it had nothing left to cover.

::

    PASS  slack        36 of 36 items passed, 213 s
    PASS  mutants      2 of 2 items passed, 619 s
    PASS  ir           2 of 2 items passed, 896 s
            note: static, with ideal supplies: VDD at the 832 points of power.sources; VSS at the 832 points of power.sources
    PASS  drc          3 of 3 items passed, 628 s
            note: 30258 markers lie in 11 rules that stock blocks break too, and are not judged
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bfp_tile:record: remove the row
    figures: setup_slack_ns=0.041191 hold_slack_ns=0.007908 power_mw=64.027 synth_cells=17220

==================================== ================ ================
Figure                               run 01           run 02
==================================== ================ ================
setup slack at SS, aged (ps)         +44.2            +41.2
hold slack at FF (ps)                +9.8             +7.9
mutants caught, all / control        23 / 30, pass    30 / 30, 20 / 20
IR drop VDD / VSS                    1.89% / 1.20%    pass (0.357% / 0.363% in run tile_13)
power (mW)                           63.9             64.0
==================================== ================ ================

The pending list was emptied and the run repeated, so that the top's levels check finds a passing run of the tile on the
same GDS and RTL. The repeated run ended with ``SIGNOFF PASS bfp_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` and the record check passed its 15 figures; its verdict lines are in
``runs/excerpts/signoff_bfp_tile.txt``. Figures that touch the macros are estimates, because the macros have typical-only views, and the
macros' Liberty clock-pin energy is most of the tile's power.
