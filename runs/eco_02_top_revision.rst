ECO run 02: revision 0x0103 at the top in metal only
=====================================================

The second trial of the metal-only ECO stage (``make eco-top ECO=revision_0103``) on the routed 1.2 top. The RTL
patch sets the revision to 0x0103 in ``rtl/bfp_revision_pkg.sv``, and the bench patch sets the top bench's expected
revision and the model's to the same value. In the layout, bit 0's two readers (pins A2 and A3 of the AO32 in front
of the output register ``u_output.line_data_n[384]``) move from the net of the pair's tie-low cell to the net of the
tie-high cell beside it. Both nets keep their tie; the tie-low's net loses its wire, and the tie-high's net is routed
to the readers in the scratch session, with every other net of the top held as special wiring.

=============================  ======================================================================
Item                           Result
=============================  ======================================================================
Nets changed                   2: ``u_output.u_revision.g_bit[0].pair.high`` routed to the readers,
                               ``u_output.u_revision.g_bit[0].pair.low`` left with its tie alone
Wire added                     M2 0.486 um on the tie-high's net
Equivalence with the RTL       proved against the patched RTL (revision 0x0103), the tile as a black box
=============================  ======================================================================

==========================================  ==========  ==========
Slack, from the flow's extracted SPEF       Before      After
==========================================  ==========  ==========
Worst setup at SS                           +17.8 ps    +17.8 ps
Worst hold at FF                            +4.3 ps     +4.3 ps
==========================================  ==========  ==========

The first build of the trial stopped in equivalence checking: the tile's slow view was named by a path under the
build folder's link, which the prover could not read (``UNCHECKABLE-SETUP``). The stage now names it by its real path.

The whole sign-off of the configuration (``signoff run eco/revision_0103/signoff.toml --record --out
build/signoff/eco_revision_0103``) did not end on that base: it ran beside the top's own whole run and seven
flat-timing sessions, and the kernel's out-of-memory killer ended it after these checks had passed::

    PASS  lock, size, structure, crossings, design, placement, parasitics, electrical, slack, corners
    PASS  frozen       4 of 4 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  rtl          6 of 6 items passed, 318 s

On the release base
-------------------

The top's base changed after that run (run record top_15: a second pass of spare islands, slew repaired after global
routing, the reset synchronizer aligned; layout of commit 8de405e). ``make eco-top ECO=revision_0103`` built the
trial again on it, beside only the tile trial's sign-off:

=============================  ======================================================================
Item                           Result
=============================  ======================================================================
Nets changed                   2: ``u_output.u_revision.g_bit[0].pair.high`` routed to the readers (pins
                               A2 and A3 of ``_28914_``), ``u_output.u_revision.g_bit[0].pair.low`` left with
                               its tie alone and its wire removed
Wire added                     M2 0.648 um, M3 0.126 um on the tie-high's net
Slack (flow's SPEF)            setup +27.9 / +27.9 ps, hold +3.6 / +3.6 ps, before and after
Equivalence with the RTL       proved against the patched RTL (revision 0x0103), the tile as a black box
=============================  ======================================================================

The stage's report lists one net touched, the one it routes; the tie-low's net loses its wire without a new one.
The whole sign-off of the configuration, with ``--record``, then gave SIGNOFF PASS (30 checks; the variant's rows in
``runs/signoff.csv``)::

    PASS  frozen       4 of 4 items passed, 156 s      (base_layers, pins, outline, ports: 0 changes)
    PASS  goals        5 of 5 items passed, 0 s        (cells_added 0, cells_moved 0, nets_rerouted 2 of at most 2)
    SIGNOFF PASS bfp_top-revision_0103: 30 passed; not applicable: antenna, rebuilt, faults, record

Its sign-off figures equal the base's (setup +38.6 ps at SS, hold +3.7 ps at FF, cell area 8,445.3 um2, 549.28 mW),
but for the synthesized count of the patched RTL (20,637 against the base's 20,644); the layout keeps every cell.

Release 1.3 takes the step that this trial rehearsed: its ECO ``start_phase`` moves bit 0's readers from the tie-low
to the tie-high in the same way, beside its change of function, and ships revision 0x0103. The trial stays as a
rehearsal of the stage on the 1.2 top. Its model patch now also sets the minor number that the model's own test
expects (3), which the first version left at 2, so that the patched model's test passes.
