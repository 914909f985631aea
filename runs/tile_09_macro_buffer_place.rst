Tile run 09: macro clock buffers at the macro pins
==================================================

The first layout of the netlist with a window of 12 keys (18,419 cells, 5,498 flip-flops) grew the core
to 128.52 x 174.15 um. The macro clock buffers of run 01, placed beside the last-stage buffer that they
copy, now had up to 35 um of leaf wire to their macro pin. Even as ``BUFx24`` the estimate after the
tree was far over the aim:

::

    cts_finish: macro_clock_buffer_4 drives g_bank\[4\].bank.ram.ram/clk as BUFx24_ASAP7_75t_R, 70.2 ps
    cts_finish: macro_clock_buffer_7 drives g_bank\[7\].bank.ram.ram/clk as BUFx24_ASAP7_75t_R, 54.6 ps

After routing, the worst clock pin had 46.2 ps at the slow corner, 4 ps under the limit of 50 ps.

Run 01 had moved the copies away from the macros because the trunk nets that fed them grew too slow.
Since then the hook also sizes up those trunk buffers, so the copies could go back to the macro pin
edge. The trunk now runs on M5 and M6 up to the macro, and each copy drives its 25 fF pin over a few
microns. Every macro pin met the aim at the estimate (24 to 26 ps), and the trunk buffers feeding them
ended between 24 and 41 ps.

=============================== =============== ===============
Detailed route, same placement  Beside the leaf At the macro
=============================== =============== ===============
clock pin slew, slow (ps)       46.2            25.3
clock pin slew, fast (ps)       38.7            15.5
skew, slow (ps)                 32.1            30.5
setup WNS, slow (ps)            39.0            23.3
hold WNS, fast (ps)             9.4             9.8
overflow at global route        6               1
=============================== =============== ===============

The setup figure moves by some 15 ps between such runs with no change on its paths (the line output),
so it is not taken as a result of this change. Both runs left overflow at global route, which run 10
deals with.
