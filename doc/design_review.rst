Novelda-BFP design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. Every finding of that review (R1 to R13) was fixed in the plan, and the *Novelda-BFP
specification* and the *Novelda-BFP interface* carry the fixed version. A second review of the fixed plan found cases
S1 to S6, which are listed in their own table with their outcome in the design as built. Tile bench and top bench runs
are named by their ``+test`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lone key with two or three probes in one bank waits one or two extra grant cycles. In a nine-stage pipeline it
       reached the line buffer after 10 or 11 cycles, and about a third of all keys share a bank between their probes.
     - high
     - The conflict-free path was shortened by bypassing the empty queue and writing the hashed key straight into a
       free window slot.
     - tile bench ``latency``, with keys whose probes hit three, two and one banks
   * - R2
     - After a flush, tiles at the east end finish their partial lines first and take new probe tuples. Their lines of
       the next batch could leave before a west tile's last flushed line and before the status beat, also with
       ``m_line_tready`` held low for a long time.
     - high
     - Each tile sends an end marker behind its last line on the same path. The merge takes nothing more from a tile
       after its marker until all eight markers are in and the status beat has left.
     - top bench ``flush_stall``
   * - R3
     - A partition has a full buffer queued and two tuples in the other buffer. A flush queues the second buffer too,
       and the next survivor of that partition overwrites one of the queued lines.
     - high
     - A buffer is busy from the cycle it is queued until its second half has been read, and a survivor with no free
       buffer stalls the window.
     - tile bench ``partial``
   * - R4
     - A probe whose key has two probes in one bank is followed on the next beat by a clear pair. The clear reaches the
       banks before the key's last probe, which reads zero and drops the key. A flush can likewise close a line before
       a survivor in the scatter stage has been written.
     - high
     - A control entry leaves the tile's queue only when the window is empty, no bank access is pending and the last
       survivor is written, and later entries wait until it has finished.
     - tile bench ``control``, top bench ``conflict_control``
   * - R5
     - The core reset falls while ``s_row0_tvalid`` and the registered ``tready`` are high. At the next edge the
       upstream sees a transfer, and the input register, reset at the same edge, drops the beat.
     - high
     - Fully synchronous reset with a port reset that closes the handshakes one edge before the logic reset (see S4,
       which replaced the first fix).
     - top bench ``core_reset``, ``resets_min``, tile bench ``reset``
   * - R6
     - A register behind a clock gate whose enable is 0 during reset gets no edge and keeps its power-up value, such as a
       random credit count or a phantom window slot.
     - medium
     - The clock-gate wrapper opens while the domain's reset is asserted.
     - four-state reset simulation from all X
   * - R7
     - With the kit's bank model a clear of an unknown word stays unknown, so the first survivor decision after power-up
       is unknown. The plan also left the filter undefined after reset.
     - medium
     - The project's own bank and register-file models with plain writes are used in every simulation, and every core
       reset is followed by an automatic clear with ``tready`` low.
     - four-state reset simulation, top bench ``core_reset`` (two joins back to back, and a probe in the first accepted
       beat)
   * - R8
     - The west edge carries about 1,680 pins. The first spine band held 1,312 M4 tracks, and with M6 the pins took 73%
       of all tracks at the edge.
     - high
     - West pins on M4 and M6 over a span centred on the spine, sized for a share of the tracks there.
     - first top floorplan, pin placement and global route with tile abstracts
   * - R9
     - The spine carries about 1,580 wires between the dispatcher and the first column, not 1,300. In a 63 um spine
       they took 91% of the usable M4 and M6 tracks before the grid and trunks.
     - high
     - A spine sized from the crossing wires at a share of the M4 and M6 tracks, and the die derived from it and
       the tile outline.
     - first top floorplan global route, with the spine's congestion by layer
   * - R10
     - In R0 or MY a bank's address, enable and clock pins lie at the top of its 42 um edge. In the north row this put
       them about 100 um from the window, beyond the distance that the grant loop allows.
     - medium
     - North row placed R180 and MX, so that its pins face the band.
     - placed tile, distance from the window flops to every bank's ``addr_in``, ``ce_in`` and ``we_in``, and the
       loop's slack at SS with all derates
   * - R11
     - The tile core was sized at exactly 52% of the synthesis area, but utilization is measured on the routed tile,
       where taps and repair, clock-tree and hold buffers add 5 to 10%. The tile would have reached about 54%.
     - medium
     - Core sized from the synthesis area with allowances for growth and taps.
     - the utilization script on the first routed tile
   * - R12
     - The IR split was set at 0.7 V typical. At 0.63 V the macros' fixed milliwatts draw 1.23 times the current, so a
       tile that met 0.6% at 0.7 V shows 0.74%.
     - medium
     - The drop is judged at the slow corner, and the shares of the two levels are set at 0.63 V.
     - static IR runs of both levels at SS and the script that sums the worst tile and top drops
   * - R13
     - The top's single clock trunk tapped the two feedthrough stages, which are ``fabric_clk`` sinks. A second trunk the
       length of the die is needed in the same spine, and the spine's M6 budget had not counted it.
     - medium
     - Two trunks, one for each clock, both counted in the spine's M6 budget.
     - top clock-tree run with both trunks, its trunk-layer report, the fabric skew between the two stages and the
       spine's congestion

R2 was found twice, once for ordinary operation and once for mode changes, and is listed once. The review also offered
another fix for R1, distinct banks by construction (probe ``i`` uses bank ``b ^ i``). It was not taken, because the
shorter pipeline already meets the latency limit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - Two builds into one bank word, back to back, could lose a bit when the second reads the word before the first
       has written it back.
     - high
     - Fixed. A build granted in cycle ``t`` has its write-back captured at the end of ``t + 1``, and the bank
       grants nothing in ``t + 1``.
     - tile bench ``same_word``
   * - S2
     - No check of the sign-off command applied the 4% aging derate, so setup with aging was signed off nowhere.
     - high
     - Fixed by the constraints. They source the long-life run-time file, so the slow corner's setup runs with the
       late cell derate of 1.092, and the flat timing script reports the derate in force.
     - sign-off setup at SS, flat timing report
   * - S3
     - The top's IR run had no current for the eight tiles, so the top's drop left out most of the load.
     - medium
     - Already handled. The top's run counts each tile with the power of that tile's own run, the sign-off default
       for a hardened block.
     - static IR run of the top
   * - S4
     - Gating the handshake outputs with an asynchronously asserted reset still let a transfer into logic that was
       being reset, and put an asynchronous path on the ports.
     - high
     - Fixed. The reset is fully synchronized, the port reset acts first and the logic reset one cycle later.
     - top bench ``core_reset``, ``resets_min``
   * - S5
     - The drop along a tile's M6 straps between the top's via stacks was counted at neither level, because the
       tile's run was fed over the whole straps.
     - medium
     - Fixed. The tile's IR run is fed only at the 832 points where the top's M7 via stacks meet its M6 straps
       (``power.sources``, generated from the stack positions), and the top's grid fails when a point has no stack.
     - run tile_13 and the tile's sign-off ir check (0.359%)
   * - S6
     - The end of a tile's clear could not be seen by the top, and the initial credit counts were undefined.
     - high
     - Fixed. The credit counters start at 0, each tile sends ``QUEUE_DEPTH`` credits after its clear, and ``tready``
       waits for all of them.
     - top bench ``core_reset``

The ECO-ready base of release 1.2 (the spare cells, the revision field and the metal-only ECO stage) was reviewed in
turn. Its findings R14 to R18 are listed below with the fix taken. The review also recomputed the tile's utilization
with spare cells on the outline of release 1.1 (52.2% to 52.5%), the die-area goals, which stay as they are, the top's
cell area (about 8,400 um2 against the goal of 8,500 um2) and the bit positions of the revision field, and found them
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The top's trial ECO moves one revision net from its tie-low to the tie-high beside it. An incremental global
       and detailed route of that net also moves neighbouring nets and wires of the clock trunks, even when they are
       FIXED or dont_touch, so the frozen check counts them and the ``nets_rerouted`` goal fails.
     - high
     - The changed nets are routed in a scratch session from the DEF, with every other net held as special wiring,
       and their wiring is spliced into the patched DEF.
     - both trial ECOs, with ``nets_rerouted`` equal to the nets touched, and SIGNOFF PASS of their configurations
   * - R15
     - Spare flip-flops placed before the chains are stitched end up on the chains. Left off them, they are reported
       as unstitched by the placed-design check (``scripts/check_placed.tcl``) and the scan shift script. With their
       clock pin tied, the sign-off constraints check fails on an unclocked register, and when they are dont_touch
       the tree builder stops on them.
     - high
     - Spare flip-flops hang on the core clock tree, are not dont_touch and are placed FIXED after global placement.
       Their name prefix (``spare_``) lets the stitcher and the scan checks skip them and count them apart.
     - ``scripts/check_placed.tcl`` and ``scripts/scan_shift.py`` on the 1.2 layouts, each seen to fail on a real
       flip-flop left off its chain, and sign-off ``constrained`` and ``clocks``
   * - R16
     - An ECO configuration named after its file needs a locked limits file of that name, and the lock check fails.
       Named after its level, it empties the level's sign-off folder, which the top's ``levels`` check reads, and its
       record overwrites the level's rows. A revision set in the package that both levels read changes the tile's
       sources, and ``levels`` fails.
     - medium
     - ECO configurations are named as variants of their level and are first tried with ``--only lock``. The
       revision is set in ``bfp_revision_pkg``, which only the top reads.
     - ``signoff run --only lock`` of each ECO configuration, and the top's ``levels`` check after both trials
   * - R17
     - With spare cells at 3% of the tile's 3,824.5 um2 (114.7 um2), a tile cell-area goal of 3,950 um2 leaves
       10.8 um2, about 185 delay cells, for hold repair. The difference between the repairing stage and sign-off was
       measured at up to 5.9 ps, and the tile kept only +1.1 ps of hold at sign-off.
     - medium
     - Spare cells take 1% to 2.5% of each level's cell area, and the tile's cell-area goal is 3,980 um2.
     - the tile's sign-off cell area in release 1.2 against the goal, and its hold buffer count
   * - R18
     - With the tie cells kept but their nets free, synthesis folds each constant revision bit into the output
       register's logic. The ties then drive nothing and no single wire or via can flip the bit. Tie-fanout repair
       also puts a new tie beside the load.
     - medium
     - Both ties of every pair and the bit's net are dont_touch from synthesis on.
     - a check of the final netlist that each revision net runs from its pair to the output register's logic, seen to
       fail once, and the top's trial ECO, which flips bit 0 in metal only

Functional change in metal only (release 1.3)
---------------------------------------------

Release 1.3 reports the phase in which each batch began in status word 5 bit 2 and raises the revision to 0x0103,
made in the top's metal only on the base of release 1.2. Its plan was reviewed against the requirements, with the
status and output RTL, the spare islands, the ECO stage and the top's scan chains of release 1.2 as the facts. The
review found R19 to R23, each fixed in the plan as the table gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The plan loaded the start-phase register from the registered phase. When a FLUSH pair is taken at cycle ``f``
       and a BUILD pair at ``f + 1``, ``event_flush`` is high at ``f + 1`` and ``flush_seen`` at ``f + 2``, when the
       dispatcher's ``phase_build`` is already 1, so a batch that began in PROBE would report BUILD. Loaded from
       ``status_phase_build`` instead, the register would be one flush late. Equivalence checking can't find either,
       because the RTL patch and the ECO make the same choice.
     - high
     - ``start_build`` is loaded on the ``flush_seen`` cycle with ``phase_seen``, the sample that status word 5 bit 0
       takes.
     - top bench cases with a BUILD pair and with a PROBE pair on the beat right after a FLUSH pair, bit 2 checked
       against the bench's record of each batch on every status beat (``+test=status``). The fault patch
       ``tests/faults/start_from_phase_build.patch`` (``eco/start_phase/faults/`` in release 1.3) fails both (``start phase bit 1, expected 0`` and
       ``start phase bit 0, expected 1``)
   * - R20
     - At SS an x1 spare (``AOI22x1``, ``NAND2x1``, the ``QN`` of ``SDFHx1``) reaches the 80 ps slew limit near 4.5
       to 5 fF, about 25 um of wire with its pin loads, while a top island is only bound to lie within 40 um of every
       cell. A spare AOI22 35 um from the output register's gate, or a spare flip-flop's ``QN`` driving its mux, the
       output gate and a 20 um scan link, reaches about 100 ps and fails sign-off ``electrical``. After the masks no
       cell can be added or resized.
     - medium-high
     - An x1 spare gate or spare flip-flop drives at most about 10 um of wire. A longer net, a scan link included,
       goes through a spare ``INVx4`` or ``BUFx4`` of the same island, and the ECO stage reports the slew of every
       touched net at SS and FF.
     - the ECO stage's slew report on every touched net (all under 80 ps at SS, worst 66.0 ps on
       ``eco_start_q_n``), and sign-off ``electrical`` of ``bfp_top-start_phase``
   * - R21
     - Run as they stood on the changed top, two own checks fail. The revision-net check reads the main tree's
       package (0x0102) and reports bit 0's tie-high as wrong, and the four-state reset check simulates the main
       tree's RTL and expects revision 0x0102.
     - medium
     - The own checks of the changed top take the patched copy's package, RTL, DEF and SPEF, and their expected
       values are changed by a patch in ``eco/start_phase/``.
     - ``make check-revision ECO_CHECK=start_phase`` and ``make check-xcheck-top ECO_CHECK=start_phase``, which read
       the patched copy. Seen to fail on the 1.2 value: the 1.3 layout against the 1.2 package gives ``bit 0:
       tie_high is read, but bit 0 of REVISION is 0``, and the 1.3 RTL against the 1.2 expectation ``xcheck: revision
       0103, not 0102``
   * - R22
     - The nearest scan chain to the islands can be fabric chain 37, in the feedthrough's fence beside the output
       logic. That puts ``core_clk`` flip-flops on a ``fabric_clk`` chain unseen, because sign-off does not search
       the shift mode for crossings and the shift test toggles both clocks together. It can also be a tile chain's
       link between its port gate and the tile pin, which makes the tile's ``scan_in`` toggle in functional mode.
     - medium
     - The two spare flip-flops are cut into one link between two top flip-flops of a ``core_clk`` chain (32 to 35),
       within R20's slew rule. Chain 35 is cut between ``u_status.build_low[11]`` and ``u_status.build_low[10]``.
     - the scan shift test through every chain of the 1.3 top, with chain 35 at 1,668 flip-flops (1,666 in release
       1.2) and ``start_build`` and ``status_start_build`` 840th and 841st from ``scan_in[35]``
   * - R23
     - A batch that begins in PROBE, changes to BUILD and goes back to PROBE before its flush shows bits 0 and 2
       equal, although the plan said that a change of phase shows as the two bits differing.
     - low
     - The bits are specified to differ when a batch ended in another phase than it began. A batch that went back
       shows equal bits, and words 1 and 4 then count tuples of both kinds.
     - a top bench case of a batch that changes phase and goes back

The review also worked the first batch after reset (bit 2 reads 0), a core reset in the middle of a batch (both
registers cleared), back-to-back flushes (the next flush waits until the status beat has left) and a stalled status
beat (the ended batch's register holds), and found them sound. It found the island mix sufficient, with both
registers on the gates of one island and the select of the output bit on a second island. Hold at FF on the new paths,
from the ungated spare flip-flops into the output register and on the new scan links, depended on the clock arrival
at the routed spares and could not be judged from the plan. The ECO stage has measured it on the routed top since.
The worst hold slack through a touched net is 24.3 ps (net ``_04532_``, at ``u_status.status_builds_low[11]``), and
the new scan link into ``spare_011_flop_0/SI`` has 26.8 ps.

The thinnest hold margin of flat timing at FF in release 1.2 (+0.57 ps) was traced for this release. It is the
first flip-flop of chain 34, ``g_stage[6].u_stage.tile_in_data_n[85]``, fed from ``scan_in[34]`` through three
buffers. The port's input delay counts from the register nearest the mean clock arrival. Flat timing takes that
mean over every ``core_clk`` register, most of them inside the tiles, and so counts from a tile register that the
clock reaches at 325.5 ps, while the top's sign-off counts from a top register reached about 9 ps later, and reads
+3.7 ps. The ECO puts the spare ``BUFx2`` of island 013, 11 um away, in front of the flip-flop's scan input.

All-layer revision (release 2.0)
--------------------------------

Release 2.0 folds the start phase of release 1.3 into the sources, sets the revision to 0x0200 and lays the top out
again with every spare island free. Its plan was reviewed against the requirements, with the ECO stage's design-file
builder, the bench set-up, the own checks, the flat timing script's reference, the top's buffer and area records and
the sign-off command's lock rule as the facts. The review found R24 to R28.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - A revision given to the bench as a plusarg, or read by a path from the project's root, gives the main tree's
       value to every ECO variant: the top trial's copy carries package 0x0201, and its bench, gate-level runs and
       mutants fail on every status beat against 0x0200. Put under ``tb/``, the value is locked with the bench in
       the release after 2.0, which then cannot change the revision.
     - high
     - The revision stands once in ``release/revision.svh``, outside ``rtl/`` and ``tb/``. The top bench includes it,
       the model, the four-state reset check and the revision-net check read it, and an ECO patches it in its copy
       as it patches the RTL package, which keeps its own value.
     - the top trial ``revision_0201``: its variant's ``lock,design,bench`` passes (16 of 16) and, with the
       statement's patch left out, fails every run with ``status revision 0201, expected 0200``; the bench on a
       package of 0x0201 against a statement of 0x0200 fails the same way; the trial's whole sign-off, SIGNOFF PASS
       with 31 checks, the bench's among them (run record eco_06)
   * - R25
     - Repairing every ``core_clk`` input against flat timing's earlier reference would open about 1,190 input
       endpoints by about 9 ps, some 70 um2 and 1,190 delay cells against the headroom under the top's goals. The
       reference was a tile register, which is not in the top's netlist, so as a constraint it matches nothing.
     - high
     - Flat timing counts port budgets from the register nearest the mean clock arrival over the top's own
       registers, as the top's constraints do with the tiles as views. The repair margin stays as it was.
     - run record flat_01: on the 1.3 top, flat hold at FF +4.84 ps before and +5.53 ps after, the chain-34 endpoint
       16.88 ps before and 20.85 ps after against the top's sign-off at 18.77 ps; the corrected script stops with a
       message on a netlist whose top registers all sit inside a tile; on the 2.0 top, hold buffers 2,097 and cell
       area 8,323.0 um2 (run record top_16)
   * - R26
     - A flat hold target of +4.84 ps, release 1.3's figure after a spare buffer, is below what the recipe gives:
       the repair keeps 8 ps at its stage, and sign-off has read up to 6.7 ps less.
     - medium
     - The target is hold at or above 0 in both modes, as required. The twenty worst flat endpoints are listed by
       class with each class's drop from the repair stage to sign-off.
     - flat timing on the 2.0 layouts at FF in ``func`` and ``shift`` (+0.75 ps), and the endpoint list by class
       (run record flat_01)
   * - R27
     - Once the bench is locked for the release after 2.0, a build of release 1.2 or 1.3 at its commit beside that
       lock fails ``lock``, since its bench differs from 2.0's.
     - medium
     - Earlier releases are built from a fresh clone at their commit and judged against the limits their trees
       include.
     - the README's recipe for each earlier release, with its DEF MD5 (1.2 top 1a3f2522, 1.3 top 7e243894), each
       dry-run with ``make -n``
   * - R28
     - The analysis for the next revision quoted release 1.2's top figures (3,433 hold buffers, 13.6 repeaters a
       bit), but the next revision starts from 2.0's top, laid out again.
     - low
     - Measured on the 2.0 layouts.
     - run record analysis_2_0, each figure naming its layout

The review also found sound: the fold touches only top files, so the tile's DEF stays cba94303 and the top's
``levels`` check holds; the top trial from 0x0200 to 0x0201 moves only bit 0, as the 1.3 trial did; the two new
registers have a synchronous reset, sit on the ungated clock and are stitched like any other top flip-flop; the die
goals and the spare share are unchanged by the fold. Equivalence checking proves the folded top RTL equal to release
1.3's patched RTL with its revision at 0x0200, and finds a fold with the ``phase_build`` fault (*Tools*, section
Release 2.0 fold).
