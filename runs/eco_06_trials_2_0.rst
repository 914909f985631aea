Run record eco_06: the ECO trials on the 2.0 base
=================================================

The metal-only ECO stage ran on the layouts of release 2.0 as it ran on those of release 1.2: the tile trial
``inverter_pair`` on the tile (release 1.2's, DEF MD5 cba94303) and the top trial ``revision_0201`` on the 2.0 top
(DEF MD5 c1f27a5b, the release layout of run record top_16). Each was built with ``make eco-tile`` or ``make
eco-top`` on the main build and signed off as a variant of its level with ``make eco-signoff``, whose ``[frozen]``
table starts from the base's routed DEF.

``revision_0201`` steps the revision from 0x0200 to 0x0201 in metal. Its patches change the RTL package
(``rtl.patch``) and the revision statement (``release.patch``) in the copy of the sources; the bench, which reads the
statement, needs no patch. The edit moves the two readers of revision bit 0 from the tie-low net of its pair to the
tie-high net beside it. The variant's ``lock,design,bench`` passes on the patched copy (16 of 16), and fails every
bench run (``status revision 0201, expected 0200``) with the statement's patch left out, since the copy's package
then disagrees with the statement it reads.

================== ==================== ========== ========== ==================== ==========================
Trial              Nets rerouted (goal) Masks      Proof      Slack before/after   Sign-off
================== ==================== ========== ========== ==================== ==========================
``inverter_pair``  4 (at most 6)        V1 to M4   proved     +21.7 / +21.7 ps,    SIGNOFF PASS, 30 checks,
                                                              +5.9 / +5.9 ps       frozen 5 of 5, goals 5 of 5
``revision_0201``  2 (at most 2): 1     V1, M2     proved     +51.0 / +51.0 ps,    SIGNOFF PASS, 30 checks,
                   routed, 1 left with                        +2.0 / +2.0 ps       frozen 4 of 4, goals 5 of 5
                   one pin
================== ==================== ========== ========== ==================== ==========================

The slacks are the stage's own (setup at SS, hold at FF, each on its own extracted parasitics). The tile trial's
sign-off figures equal those of the tile (setup +31.1 ps, hold +5.6 ps, 3,967.0 um2, 64.32 mW).

The top trial's whole sign-off took five runs. Its first run, beside the release run's top sign-off, was ended by
the out-of-memory killer after its ``grid`` group. The second, at four cores and with its own processes first in line
for that killer, was stopped at the six-hour mark of the release with 27 groups passed and DRC through 277 of its 516
windows. The third, ``make eco-signoff ECO=revision_0201`` alone on the main build at eight cores (build at commit
0409bd6, the sources of c969d69), passed 30 checks in 2,000 s, DRC among them (516 of the die's 2,576 windows), and failed
``record`` only, since ``runs/signoff.csv`` had no row for the variant yet: a variant's first run must write its
figures. The fourth, the same configuration with ``--record`` and nothing else running, gave

::

    SIGNOFF PASS bfp_top-revision_0201: 30 passed; not applicable: antenna, rebuilt, faults, record

in 3,832 s and wrote the variant's 14 figures to ``runs/signoff.csv``. Its figures are the 2.0 top's (setup
+48.9 ps at SS, hold +2.2 ps at FF, 8,323.0 um2, 549.20 mW, 34,750 timed endpoints), except the synthesized cells of
the patched copy, 20,652 against the main tree's 20,618: synthesis of the copy with its changed constant maps the
top's logic differently, and that netlist serves the equivalence and RTL checks only, since the layout is the
frozen base's. ``[frozen]`` found no cell added or moved, the pins, outline and ports unchanged and the base layers
kept (4 of 4); the goals held (no cell added or moved, 2 nets rerouted of at most 2). The fifth run, the same
configuration without ``--record`` once the rows were committed, gave

::

    SIGNOFF PASS bfp_top-revision_0201: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` 16 of 16 against the rows of the fourth, in 4,640 s, partly beside a clean-clone CI run. Its verdict lines are
in ``runs/excerpts/signoff_bfp_top-revision_0201.txt``.
