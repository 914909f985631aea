ECO run 01: two spare inverters into a register's data input
============================================================

The first trial of the metal-only ECO stage (``make eco-tile ECO=inverter_pair``) on the routed 1.2 tile with spare
islands (base DEF MD5 cba94303). Two spare inverters of island 027 were put in series in front of the data input of
``input_queue.g_entry[1].entry_data[126]$_DFF_P_``, on the path from ``input_queue.input_data[71]$_DFF_P_``. The
register was chosen for its slack at both ends (710.3 ps setup at SS, 53.0 ps hold at FF) and for a free island
0.81 um away. The RTL is unchanged, so the sign-off configuration keeps the logic frozen too, which allows inverter
pairs.

=============================  ======================================================================
Item                           Result
=============================  ======================================================================
Spares                         ``spare_027_inv_small_0`` (0.81 um), ``spare_027_inv_small_1`` (1.03 um)
Nets touched                   4: ``net38257`` (the old data net), ``eco_inverter_pair_middle``,
                               ``eco_inverter_pair_out``, ``spare_027_low`` (loses the spares' inputs)
Nets held in the scratch route 24,472, router violations 0
Wire of the touched nets       M2 9.270 to 10.062 um, M3 4.434 to 5.142 um, M4 3.168 to 1.800 um
Equivalence with the RTL       proved (``tools/prove.sh`` on the new database)
=============================  ======================================================================

==========================================  ==========  ==========
Slack, from each layout's extracted SPEF    Before      After
==========================================  ==========  ==========
Worst setup at SS                           +21.7 ps    +21.7 ps
Worst hold at FF                            +5.9 ps     +5.9 ps
The register's path, setup at SS            +710.3 ps   +686.4 ps
The register's path, hold at FF             +53.0 ps    +60.8 ps
==========================================  ==========  ==========

The DEF of the ECO differs from the base only in the four nets, and the whole run took 38 s. Sign-off
(``signoff run eco/inverter_pair/signoff.toml``) passed 29 checks, among them frozen (5 of 5), equiv, rtl, slack
(setup +31.1 ps at SS, hold +5.6 ps at FF), drc, lvs, gatesim (18 of 18) and goals (``cells_added`` 0,
``cells_moved`` 0, ``nets_rerouted`` 4 against at most 6)::

    PASS  frozen       5 of 5 items passed, 156 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfp_tile-inverter_pair: run once with --record, and commit it
    SIGNOFF FAIL bfp_tile-inverter_pair (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

What failed on the way:

- The first edit stopped at the spare's input (ODB-0370), since spares and their tie nets are dont_touch. The edit
  now lifts dont_touch on each instance and net whose pins it changes.
- The first ``[frozen]`` table listed the routing layers under ``layers``, which holds them unchanged rather than
  setting them free. Without ``layers``, ``base_layers`` holds the cells and only wires and vias may change.
- The variant had no row in ``runs/signoff.csv``, so the record check failed. A second whole run with ``--record``
  (``signoff run eco/inverter_pair/signoff.toml --record --out build/signoff/eco_inverter_pair``) wrote the
  variant's rows and left the tile's alone::

      SIGNOFF PASS bfp_tile-inverter_pair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

On the release base
-------------------

The tile's layout is the same in release 1.2 (DEF MD5 cba94303). ``make eco-tile ECO=inverter_pair`` at commit
8de405e rebuilt the trial with the same spares, nets and wire, and its whole sign-off with ``--record`` gave SIGNOFF
PASS again (29 checks; frozen 5 of 5 with 0 changes each, goals ``cells_added`` 0, ``cells_moved`` 0,
``nets_rerouted`` 4 of at most 6), with figures equal to its recorded rows.

