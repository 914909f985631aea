ECO run 05: the start phase of each batch at the top in metal only (release 1.3)
================================================================================

``make eco-top ECO=start_phase`` on the routed 1.2 top (DEF MD5 1a3f2522), at commit 7c451e0. The RTL patch adds the
two start-phase registers to the status logic and selects the ended batch's into status word 5 bit 2, and sets the
revision to 0x0103. The edit (``eco/start_phase/eco.tcl``) maps that logic onto spare cells: the registers, their
muxes and resets on island 011, beside the flush register and the scan link that the two flip-flops join, and the
select of bit 322 on island 002, beside its output register. Spare flip-flops have only ``QN``, so both muxes take the
inverted register outputs, and the ended batch's ``QN`` reaches island 002 and the next scan flip-flop through the
island's ``BUFx4``. Revision bit 0's readers move to its tie-high. A spare ``BUFx2`` of island 013 goes in front of
the scan input of chain 34's first flip-flop, the endpoint of flat timing's least hold slack in release 1.2.

The first build (commit 1d9a95b) had the first eleven spares only; it routed with no violation, was proved equal to
the patched RTL, and passed every sign-off check but those that need the patched bench (the workload of ``power`` and
``ir`` still expected revision 0x0102). The trace of the thin hold endpoint then added the buffer.

Spares used (stage report, ``build/eco/start_phase/eco.rpt``)::

    island cell                   master                 role       distance_um
    002    spare_002_inv_small_0  INVx2_ASAP7_75t_R      inv_small        19.49
    002    spare_002_oai          OAI22x1_ASAP7_75t_R    oai              19.28
    011    spare_011_aoi          AOI22x1_ASAP7_75t_R    aoi              15.15
    011    spare_011_buf_large    BUFx4_ASAP7_75t_R      buf_large        17.41
    011    spare_011_flop_0       SDFHx1_ASAP7_75t_R     flop             17.63
    011    spare_011_flop_1       SDFHx1_ASAP7_75t_R     flop             16.28
    011    spare_011_inv_small_0  INVx2_ASAP7_75t_R      inv_small        18.77
    011    spare_011_inv_small_1  INVx2_ASAP7_75t_R      inv_small        18.55
    011    spare_011_nand_0       NAND2x1_ASAP7_75t_R    nand             17.04
    011    spare_011_nand_1       NAND2x1_ASAP7_75t_R    nand             16.71
    011    spare_011_oai          OAI22x1_ASAP7_75t_R    oai              18.17
    013    spare_013_buf_small    BUFx2_ASAP7_75t_R      buf_small        11.29

Touched nets, slew and slack on the flow's extracted parasitics (a selection; the report lists all 26)::

    net                  slew SS  slew FF  setup SS  hold FF
    eco_start_q_n           66.0     32.3     738.5     26.8   spare_011_flop_1 QN: muxes, flop_0 SI
    net294984               64.2     30.2     683.1     33.9   ~in_data[66], extended to island 002
    eco_status_out_n        58.3     33.6     640.0     51.7   BUFx4: island 002 and build_low[10] SI
    eco_select              37.6     17.7     311.2     52.8   into u_output.line_data_n[322] D
    eco_scan_in_34          20.5      9.8     273.4     19.9   BUFx2 into chain 34's first SI
    net302166               41.8     27.0     227.1    100.4   status_load

Wire and vias against the 1.2 top::

    layer  removed_um  added_um  vias_removed  vias_added
    V1                                     46          60
    M2         40.095   119.974
    V2                                     80         123
    M3         68.100   143.892
    V3                                     51          60
    M4        105.816   182.376
    V4                                      7          13
    M5         13.200    44.688
    V5                                      4           4
    M6         26.744     5.904
    V6                                      4           0
    M7         16.896     0.000
    masks changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

    worst slack before: setup 27.9 ps at SS, hold 3.6 ps at FF
    worst slack after: setup 27.9 ps at SS, hold 5.9 ps at FF
    equivalence with the patched RTL: proved

The whole sign-off of ``bfp_top-start_phase`` on the main build, with ``--record`` (run signoff_top_10), gave
SIGNOFF PASS with 30 checks: frozen 4 of 4 (base layers, pins, outline and ports unchanged), goals 5 of 5
(cells_added 0, cells_moved 0, nets_rerouted 28 of at most 28), bench 16 of 16, mutants 29 of 30 and 19 of 20,
setup +38.6 ps at SS aged, hold +5.5 ps at FF, 549.28 mW.
