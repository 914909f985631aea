run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
tile_01a,bfp_tile,global route,5.1,0.0,,0,,,cf513d1,macro clock buffers copied at the macros; clock slew up to 109 ps
tile_01b,bfp_tile,global route,,,,0,,,cf513d1,macro clock buffers sized up; trunk slew up to 67 ps
tile_01c,bfp_tile,global route,19.2,0.0,5.0,0,,3430,cf513d1,one buffer per macro clock pin beside the last stage; no clock slew violation
tile_02,bfp_tile,detailed route,,,,0,5,3430,cf513d1,back-to-back macros 0.02 um apart; 440 markers among cells uncounted
tile_03,bfp_tile,detailed route,2.3,0.0,8.2,0,0,3433,cf513d1,ten-site gap between macros and 45% growth; utilization 51.2%
tile_05a,bfp_tile,detailed route,28.4,0.0,-8.4,0,0,3409,cf513d1,setup margin 20 ps; hold missed from line_ready
tile_05b,bfp_tile,detailed route,29.9,0.0,-14.4,0,0,3419,cf513d1,setup margin 10 ps and slew aim 25 ps; hold missed from line_ready
tile_06,bfp_tile,detailed route,16.2,0.0,9.2,0,0,3439,cf513d1,clock slew aim 25 ps
tile_07,bfp_tile,detailed route,25.2,0.0,3.0,0,0,3391,cf513d1,input buffer put back on line_ready
tile_07b,bfp_tile,detailed route,14.2,0.0,2.4,0,0,3423,cf513d1,hold margin 15 ps; not kept
tile_08,bfp_tile,detailed route,,,,0,0,,cf513d1,trunk nets held to M5-M6 by name; trunk report passes
tile_09a,bfp_tile,detailed route,39.0,0.0,9.4,6,0,4772,6665b29,window of 12 keys; macro clock buffers beside the leaf; clock pin slew 46.2 ps
tile_09b,bfp_tile,detailed route,23.3,0.0,9.8,1,0,4773,6665b29,macro clock buffers at the macro pins; clock pin slew 25.3 ps
tile_10a,bfp_tile,global route,21.4,0.0,,1,,4773,6665b29,stopped by the global route gate; 1 track over the adjusted capacity on M6
tile_10b,bfp_tile,global route,31.6,0.0,10.0,0,,4765,6665b29,M5 and M6 keep a tenth of their tracks back
top_01a,bfp_top,placement,-1175.8,-4631387.7,3.5,,,7562.5,58e543d,committed constraints; scan_en timed from both clocks
top_01b,bfp_top,placement,-615.7,-128945.4,3.4,,,,58e543d,scan_en false paths across the clocks in a build-folder copy of the constraints
top_02,bfp_top,global route,,,,327,,7298.9,58e543d,M4 to M7 wire estimate and scan ports in the channels; placed WNS -208.2 ps; overflow at the east edge
top_03b,bfp_top,global route,-171.0,-12189.3,3.9,234,,7347.8,58e543d,east pins on the west span and regions at 25%
top_03c,bfp_top,global route,-190.4,-11665.3,,116,,7368.1,58e543d,placement density 0.42
top_03d,bfp_top,global route,-357.2,-24028.0,3.9,81,,,58e543d,strips for port buffers along the side edges; east edge clear
top_04b,bfp_top,global route,-325.0,-22605.9,,21,,7388.7,58e543d,routability target 0.9
top_04c,bfp_top,global route,-294.3,-23478.2,,2,,7461.7,58e543d,density 0.45 and routability target 0.85
top_04d,bfp_top,global route,-403.7,-23455.2,,0,,7521.3,58e543d,routability target 0.8
top_04e,bfp_top,global route,-214.3,-50811.2,3.4,15,,7352.4,58e543d,committed RTL and a tile abstract of 122.1 x 164.7 um
top_04f,bfp_top,global route,-261.7,-32989.3,,0,,7509.3,58e543d,routability target 0.7
top_04g,bfp_top,global route,-1225.9,-4315709.4,,1,,,58e543d,committed constraints through the make rules; spine 86.7 um
top_04h,bfp_top,global route,-251.2,-12916.5,3.2,0,,,58e543d,spine at 45% of the tracks: 96.1 um; die 543.7 x 445.5 um
top_04i,bfp_top,global route,-1394.5,-4855238.5,3.3,0,,,58e543d,as top_04h with the committed constraints
top_05a,bfp_top,global route,-231.3,-29422.2,,0,,,58e543d,reset synchronizers in the middle of the spine
top_05b,bfp_top,global route,-232.2,-42552.9,,36,,,58e543d,gates that feed a region join it; lane multiplexers drawn into the stages; not kept
top_05c,bfp_top,global route,-270.3,-8520.5,,0,,,58e543d,staging regions take their registers alone
top_05d,bfp_top,global route,-304.1,-38791.2,3.2,0,,,58e543d,chains end beside their scan ports
top_06a,bfp_top,global route,-1146.8,-3508077,3.3,0,,7727.7,58e543d,committed flow and constraints with the placed tile abstract
top_06b,bfp_top,global route,-261.9,-13483.8,3.3,0,,7789.2,58e543d,scan_en false paths with the routed tile views at window depth 8
tile_04,bfp_tile,clock trunk report,,,,0,0,,cf513d1,pin access reach 1 um failed on a 0.43 um drop to a clock gate; reach set to 3 um
top_06c,bfp_top,global route,-1233.3,-4087379.3,3.4,0,,7942.1,58e543d,committed flow and constraints with the routed tile views at window depth 10; die 578.2 x 468.7 um
top_06d,bfp_top,global route,-268.9,-23923.0,3.3,0,,7985.4,58e543d,as top_06c with the scan_en false paths
tile_11a,bfp_tile,final,35.5,0.0,10.0,0,0,4765,6665b29,window of 12 keys; sign-off setup 42.0 ps and hold 9.7 ps; utilization 50.57%
tile_11b,bfp_tile,final,38.5,0.0,10.2,0,0,4365,58e543d,window of 10 keys; sign-off setup 44.2 ps and hold 9.8 ps; utilization 50.55%
tile_12,bfp_tile,placement,,,,,,,58e543d,placement had started from the netlist imported before; the import is now removed with each new netlist
top_07a,bfp_top,clock tree,,,,,,,4ee3f28,one register tap per column shared with the clock gates; trees 322.7 ps apart by the builder's count; tiles about 300 ps late
top_07b,bfp_top,clock tree,-420.8,-11319.9,4.0,,,8996.6,4ee3f28,taps by kind and delay chains to the tile's insertion delay; core skew through both levels 51.6 ps slow; worst path scan_en to the tiles
top_07c,bfp_top,clock tree,-307.9,-7720.7,5.1,,,9020.7,fa65996,as top_07b on the RTL with registered credit return and merge ready; core skew 67.4 ps slow and 51.2 ps fast
top_08a,bfp_top,global route,-304.8,-5781.1,10.7,0,,9726.0,fa65996,stopped by the global route gate of -20 ps; functional WNS -101.7 ps at u_tile1/line_ready
top_08b,bfp_top,final,-268.8,-4521.7,10.4,0,0,9726.0,fa65996,taken past the gate; functional WNS -84.8 ps; trunk report passes with 4136 um on M6 and 3436 um on M7
top_09,bfp_top,final,24.9,0.0,9.7,0,0,10424.5,535d725,column-0 chain node and gated scan inputs; flow-only setup exceptions on scan paths; core skew through both levels 65.9 ps; 3 slew misses of at most 2.3 ps
tile_13,bfp_tile,final,31.7,0.0,9.6,0,0,4398,fa65996,power grid for fixed via stacks; sign-off drop 0.357% VDD and 0.363% VSS at 63.96 mW fed at 832 stack points; 0.487% and 0.420% with the specification's macro powers
tile_14,bfp_tile,placement,55.8,0.0,,,,,5e6ba4b,grant loop slack at SS 55.8 ps into bank 3 addr_in[1] (also the tile WNS); every bank pin within 37.6 um of a window register; window centroid 118.4 to 121.6 um from bank 7; fails with a 10 um reach
top_10,bfp_top,final,45.2,0.0,9.6,0,0,10312.6,cc52d79,tile with the stack-fed grid and the zeroed line sideband; M7 stack pairs over every tile; core skew through both levels 75.6 ps; no slew miss
signoff_tile_01,bfp_tile,sign-off,44.2,0.0,9.8,0,0,4267.3,d5ff164,whole run; mutants 23 of 30 and IR drop 1.89% failed
signoff_tile_02,bfp_tile,sign-off,41.2,0.0,7.9,0,0,4307.9,3c4d531,whole run SIGNOFF PASS; record of 15 figures
signoff_top_01,bfp_top,sign-off,64.3,0.0,9.2,0,906,9777.7,3c4d531,whole run; 25 checks pass; gatesim, IR drop 4.74%, drc M4.W.3 (906), record and structure (TLAST, since allowed) fail
tile_15,bfp_tile,final,31.2,0.0,10.3,0,,4429.6,a5556f2,line-buffer M5 straps 0.12 um in pairs every 0.54 um (M4.W.3); supply pins at the 13 via-stack pairs only
signoff_tile_03,bfp_tile,sign-off,33.1,0.0,8.5,0,0,4333.4,a5556f2,whole run SIGNOFF PASS; IR 0.485% (3.05 mV); record of 13 figures
top_11,bfp_top,final,45.5,0.0,9.4,0,0,10518.0,a5556f2,spine M5 every 2.7 um and M6 every 5.4 um; M8/M9 1.8 um in pairs every 10.8 um; tile pins at the stacks; estimated drop 0.73%
signoff_top_02,bfp_top,sign-off,51.8,0.0,5.8,0,0,9983.1,80898c6,whole run SIGNOFF PASS (29 checks); IR 0.74% / 0.86%; no M4.W.3; gatesim 22 of 22; record of 14 figures
signoff_tile_04,bfp_tile,sign-off,33.1,0.0,8.5,0,0,4333.4,4623828,make signoff from a fresh clone; DEF identical to tile_15; SIGNOFF PASS (29 checks); record of 15 items passes
signoff_top_03,bfp_top,sign-off,51.8,0.0,5.8,0,0,9983.1,4623828,make signoff from a fresh clone; DEF identical to top_11; SIGNOFF PASS (30 checks); long_batch bench run; mutants 30/30 and 19/20; own checks pass
signoff_tile_05,bfp_tile,sign-off,33.1,0.0,8.5,0,0,4333.4,a5345ba,make signoff from a fresh clone; DEF identical to tile_15; SIGNOFF PASS (30 checks); faults 2 of 2
signoff_top_04,bfp_top,sign-off,51.8,0.0,5.8,0,0,9983.1,a5345ba,make signoff from a fresh clone; DEF identical to top_11; SIGNOFF PASS (31 checks); faults 5 of 5; own checks pass
tile_16,bfp_tile,placement,62.3,0.0,,,,,3e45b7e,window depths 8 to 12 placed with the frozen flow: 21970 23565 25048 26287 27246 cells; depth 9 nearest 24000
tile_17,bfp_tile,final,34.8,0.0,9.4,0,0,4180.7,dc56836,window depth 9 on the outline of 37% growth; tile 125.658 x 169.56 um; utilization 51.93%
top_12,bfp_top,final,62.7,0.0,10.8,0,0,10007.4,dc56836,top around the depth-9 tile; die 557.658 x 455.22 um; channels 11.718 um
signoff_tile_06,bfp_tile,sign-off,41.6,0.0,9.1,0,0,4099.3,c79b8c8,make release from a fresh clone; DEF identical to tile_17; SIGNOFF PASS (30 checks)
signoff_top_05,bfp_top,sign-off,72.8,0.0,10.7,0,0,9480.6,c79b8c8,make release from a fresh clone; DEF identical to top_12; SIGNOFF PASS (31 checks); survivors 16 and 92
drc_seeds_01,both,drc,,,,,0,,395a354,seeds 2 to 7 on the tile and 2 and 3 on the top; all pass; 115 of 221 and 935 of 2576 windows judged over all seeds
views_01,bfp_top,views,,,,,,,ddfb4b8,top LEF and Liberty in an empty design: 2865 of 2865 pins; port setup +152.6 ps and hold +32.2 ps at worst
release_tile_01,bfp_tile,release,41.6,0.0,9.1,0,0,4099.3,c79b8c8,signoff run --release in the fresh clone; SIGNOFF PASS (30 checks)
release_top_01,bfp_top,release,72.8,0.0,10.7,0,0,9480.6,c79b8c8,signoff run --release in the fresh clone; SIGNOFF PASS (31 checks); survivors 16 and 92
buffers_01,both,analysis,,,,,,,283fb9f,release 1.0 layouts by buffer class: tile 14491 and top 52023 buffers and inverters; hold buffers 3607 and 12287 by path class; feedthrough 17.6 repeaters a bit against 3 to 5
tile_18,bfp_tile,sign-off,31.1,0.0,1.1,0,0,3824.5,6716c58,flow of release 1.1: 21764 cells and 483 hold buffers; outline at 28% growth; SIGNOFF PASS (29 checks)
top_13,bfp_top,global route,,,,0,,,298c280,flow of release 1.1: port taps with a lead on fabric_clk only and M2 reserve 0.20 clear the last overflow
top_13,bfp_top,sign-off,27.5,0.0,4.5,0,0,8156.0,298c280,flow of release 1.1: 49555 own cells and 3583 hold buffers; 28 checks pass; levels read a stale tile report and one fault expected the message of release 1.0 (both mended)
buffers_02,both,analysis,,,,,,,2116aee,release 1.1 layouts by buffer class: tile 8231 and top 31932 buffers and inverters; hold buffers 483 and 3583
views_02,bfp_top,views,,,,,,,2116aee,top LEF and Liberty in an empty design: 2865 of 2865 pins; port setup +157.6 ps and hold +20.9 ps at worst
signoff_tile_07,bfp_tile,sign-off,31.1,0.0,1.1,0,0,3824.5,9a53595,make release from a fresh clone; DEF identical to tile_18; SIGNOFF PASS (30 checks)
signoff_top_06,bfp_top,sign-off,27.5,0.0,4.5,0,0,8156.0,9a53595,make release from a fresh clone; DEF identical to top_13; SIGNOFF PASS (31 checks); survivors 16 and 92
release_tile_02,bfp_tile,release,31.1,0.0,1.1,0,0,3824.5,9a53595,signoff run --release in the fresh clone; SIGNOFF PASS (30 checks)
release_top_02,bfp_top,release,27.5,0.0,4.5,0,0,8156.0,9a53595,signoff run --release in the fresh clone; SIGNOFF PASS (31 checks)
eco_01,bfp_tile,eco,31.1,0.0,5.6,0,0,3967.0,,inverter pair into input_queue.g_entry[1].entry_data[126] from spares of island 027; 4 nets rerouted; signoff 29 checks pass and record fails (no row for the variant yet)
eco_01,bfp_tile,eco,31.1,0.0,5.6,0,0,3967.0,dc7fcfc,second whole run with --record; SIGNOFF PASS (29 checks)
tile_19,bfp_tile,final,21.7,0.0,5.9,0,0,3967.0,edbd256,flow of release 1.2: 40 spare islands (680 cells) after global placement; 24207 cells and 452 hold buffers
signoff_tile_08,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,fea9d0c,main build of release 1.2 with --record; SIGNOFF PASS (29 checks)
top_14,bfp_top,global route,,,,1,,,fea9d0c,flow of release 1.2: 90 spare islands and the revision pairs; M4 reserve 0.12; one M2 edge one track over the reserve with free tracks
top_14,bfp_top,final,17.8,0.0,4.3,1,0,8453.5,fea9d0c,detailed route with no violation; 51504 own cells and 3653 hold buffers
signoff_top_07,bfp_top,sign-off,32.8,0.0,3.0,1,0,8453.5,fea9d0c,main build of release 1.2 with --record; 29 checks pass; levels fails (tile stream rewritten after the tile's run)
signoff_tile_09,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,9939325,whole run on the tile stream as the top reads it; SIGNOFF PASS (30 checks); the top's levels check alone then passes
eco_02,bfp_top,eco,17.8,0.0,4.3,,0,,2c176ae,revision 0x0103 in metal only: 2 nets changed (M2 +0.486 um); equivalence proved; whole sign-off ended by the out-of-memory killer after 17 checks had passed (frozen 4 of 4)
top_15,bfp_top,global route,15.7,0.0,8.3,1,,,9cb9b6d,second pass of spare islands before legalization (75 islands; worst cell 33.3 um); slew repaired again 10% under the limit after the global route's repairs (9 pins over on the report's global-route parasitics)
top_15,bfp_top,final,20.7,0.0,3.1,1,0,8468.4,9cb9b6d,detailed route with no violation; slew slack +4.3 ps; 50733 own cells and 3426 hold buffers
release_03,both,sign-off,,,,,,,9cb9b6d,make release from a clean clone (DEFs identical to the main build): tile SIGNOFF PASS; top failed clocks (fabric_clk port_skew: reset synchronizer 63.7 ps ahead of the port registers' mean) and record (rows of base_12)
top_16,bfp_top,global route,23.1,0.0,8.3,0,,,8de405e,reset synchronizers' first stages clocked within 25 ps of their clock's port registers; no overflow
top_16,bfp_top,final,27.9,0.0,3.6,0,0,8445.3,8de405e,detailed route with no violation; slew slack +2.4 ps; 50771 own cells and 3433 hold buffers; 75 islands, worst cell 33.3 um
signoff_tile_10,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,9cb9b6d,main build with --record; tile layout of base_12 (DEF cba94303); SIGNOFF PASS (29 checks); figures unchanged
signoff_top_08,bfp_top,sign-off,38.6,0.0,3.7,0,0,8445.3,8de405e,main build with --record; SIGNOFF PASS (30 checks); power 549.28 mW with the tiles; survivors 16 and 92
eco_03,bfp_tile,eco,21.7,0.0,5.9,,0,,8de405e,inverter_pair built again on the main build; 4 nets rerouted; equivalence proved; SIGNOFF PASS (29 checks) with --record, figures unchanged
eco_04,bfp_top,eco,27.9,0.0,3.6,,0,,8de405e,revision_0103 on the release base: readers of bit 0 moved to its tie-high (M2 +0.648 um; M3 +0.126 um); equivalence proved; SIGNOFF PASS (30 checks) with --record; nets_rerouted 2 of at most 2
signoff_tile_11,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,d4a81d5,make release from a fresh clone (release 1.2): SIGNOFF PASS (30 checks)
signoff_top_09,bfp_top,sign-off,38.6,0.0,3.7,0,0,8445.3,d4a81d5,make release from a fresh clone (release 1.2): SIGNOFF PASS (31 checks); DEF identical to the main build (1a3f2522)
release_04,both,release,,,,,,,d4a81d5,make release from a fresh clone in 108 min: own checks pass; views written and tried; release_tile_03 SIGNOFF PASS (30 checks) and release_top_03 SIGNOFF PASS (31 checks) with the release bars
eco_05,bfp_top,eco,27.9,0.0,5.9,,0,8445.3,7c451e0,start_phase on the 1.2 top: 12 spares (islands 011 002 013); 26 nets routed and 2 left without wire; masks V1 to M7; equivalence with the patched RTL proved
signoff_top_10,bfp_top,sign-off,38.6,0.0,5.5,0,0,8445.3,7c451e0,bfp_top-start_phase on the main build with --record: SIGNOFF PASS (30 checks); frozen 4 of 4; nets_rerouted 28 of 28; 549.28 mW
signoff_tile_12,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,908a7c1,make release from a fresh clone (release 1.3): SIGNOFF PASS (30 checks); DEF identical (cba94303)
signoff_top_11,bfp_top,sign-off,38.6,0.0,5.5,0,0,8445.3,908a7c1,make release from a fresh clone (release 1.3): bfp_top-start_phase SIGNOFF PASS (31 checks); ECO DEF identical to the main build (7e243894); base DEF 1a3f2522
release_05,both,release,,,,,,,908a7c1,make release from a fresh clone in 138 min: own checks pass on the tile and the 1.3 top; views from the ECO written and tried; release_tile_04 SIGNOFF PASS (30 checks) and release_top_04 SIGNOFF PASS (31 checks) with the release bars
top_16a,bfp_top,final,13.4,0.0,-0.2,0,,,14d4ff1,2.0 top on the 1.2 recipe: islands 051 and 057 split across a tile; 20 slew misses to -248.8 ps on island 051's tie-low net
top_16b,bfp_top,global route,,,,1,,,14d4ff1,later runs of an island next to its first: the tree's setup repair kept a buffering row (11,973 buffers); one M6 edge over
top_16c,bfp_top,final,51.8,0.0,3.1,0,,,a0e6ea1,split islands joined at the second pass; repair after the tree by sizing alone (+30.5 ps); sign-off port skew over on fabric_logic_rst_n and m_line_tvalid
top_16d,bfp_top,global route,,,,2,,,a0e6ea1,delay cells ahead of output and reset registers before the repair: buffering row kept again (8,850 buffers); two edges over
top_16e,bfp_top,final,72.6,0.0,4.0,0,,,a0e6ea1,delay cells after the repair; M2 reserve 0.16; flat aged skew 100.3 ps over 100 (status_done 26.6 ps ahead)
top_16f,bfp_top,final,51.0,0.0,2.0,0,,,34e36fe,registers 15 ps ahead of their clock's first percentile delayed; core_clk top registers within 56.6 ps; DEF 26bb8044
signoff_top_12,bfp_top,sign-off,48.9,0.0,1.6,0,0,8323.0,34e36fe,main build with --record (layout top_16f): SIGNOFF PASS (30 checks); 50,356 cells; 549.20 mW; port skew 40.0 ps; island check over (48.55 um)
top_16g,bfp_top,final,51.0,0.0,2.0,0,,,f1bdca7,tree buffer out of the islands' reach slid 13.5 um; worst cell 34.99 um from an island; DEF c1f27a5b; the release layout
flat_01,both,flat timing,,,0.75,,,,b112505,reference over the top's own registers: 1.3 top FF hold +4.84 -> +5.53 ps; 2.0 top FF hold +0.75 ps in func and shift; fails on a netlist with no top register
analysis_2_0,both,analysis,,,,,,,c0226f7,tile setup repair 1.1 to 1.2; top hold buffers by class; feedthrough repeaters; masks of a metal-only change
signoff_tile_13,bfp_tile,sign-off,31.1,0.0,5.6,0,0,3967.0,c969d69,make release from a fresh clone (release 2.0): SIGNOFF PASS (30 checks); DEF identical (cba94303)
signoff_top_13,bfp_top,sign-off,48.9,0.0,2.2,0,0,8323.0,c969d69,make release from a fresh clone (release 2.0): SIGNOFF PASS (31 checks); record 16 of 16 against signoff_top_12; DEF c1f27a5b as the main build
release_06,both,release,,,,,,,c969d69,make release from a fresh clone in 133 min: own checks pass; fold proved and its fault found; views written and tried; release_tile_05 SIGNOFF PASS (30 checks) and release_top_05 SIGNOFF PASS (31 checks)
buffers_04,both,analysis,,,,,,,bd0898c,release 2.0 layouts by buffer class: tile 10238 (as 1.2) and top 31880 buffers and inverters; top hold buffers 2097; script fails on a log whose setup count disagrees
eco_06,bfp_tile,eco,21.7,0.0,5.9,,0,3967.0,0409bd6,inverter_pair on the 2.0 base (tile cba94303): 4 nets rerouted; equivalence proved; SIGNOFF PASS (30 checks); frozen 5 of 5
eco_06,bfp_top,eco,51.0,0.0,2.0,,0,8323.0,0409bd6,revision_0201 on the 2.0 top (c1f27a5b): 2 nets of at most 2; masks V1 M2; equivalence proved; plain run 30 pass and record fails (no row yet); --record run SIGNOFF PASS (30 checks); then SIGNOFF PASS (31 checks) with record 16 of 16; frozen 4 of 4
