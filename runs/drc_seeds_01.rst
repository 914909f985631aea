DRC run 01: further seeds on the final databases of both levels
===============================================================

The sign-off command's drc check judges a sample of the die's windows of about 10 um, which ``--seed`` draws anew.
The whole sign-off runs of both levels use the default draw (tile 45 of 221 windows, top 516 of 2,576). On the final
databases of window depth 9 (DEFs with MD5 sums tile 3e73e0a6 and top 960363f5, with their GDS, the layouts of the release), the
check ran again with further seeds, each with its own ``--out``, as ``signoff run signoff/LEVEL.toml --only drc --seed
N``, in a checkout of commit 395a354 with the final files copied in; the DEFs of the later commits are byte-identical.

=========  =======  =========  ======  ====================================  =========
Level      Seed     Windows    Result  Markers in rules stock blocks break   Time
=========  =======  =========  ======  ====================================  =========
bfp_tile   default  45 of 221  pass    27,431 in 12 rules, not judged        (whole run)
bfp_tile   2        45 of 221  pass    27,376 in 11 rules, not judged        192 s
bfp_tile   3        45 of 221  pass    27,882 in 11 rules, not judged        197 s
bfp_tile   4        45 of 221  pass    28,329 in 11 rules, not judged        304 s
bfp_tile   5        45 of 221  pass    28,036 in 12 rules, not judged        212 s
bfp_tile   6        45 of 221  pass    27,726 in 12 rules, not judged        200 s
bfp_tile   7        45 of 221  pass    26,132 in 12 rules, not judged        196 s
bfp_top    default  516 of 2,576  pass  401,855 in 14 rules, not judged      (whole run)
bfp_top    2        516 of 2,576  pass  404,118 in 14 rules, not judged      2,218 s
bfp_top    3        516 of 2,576  pass  402,323 in 14 rules, not judged      3,467 s
=========  =======  =========  ======  ====================================  =========

Every run passed its three items: no wire, via or pin of the database missing from the GDS, no cell differing between
them, and no marker in a judged rule. ``scripts/drc_windows.py`` places each run's windows on the die's window grid
(``runs/excerpts/drc_windows_bfp_tile.txt`` and ``drc_windows_bfp_top.txt`` list them): over the seven tile runs 115
distinct windows of 221 were judged (52.0%), over the three top runs 935 of 2,576 (36.3%). The rest of each die
was not judged by the deck. No run found a marker in a judged rule, so nothing in the flow needed a fix.
