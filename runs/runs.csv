run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow_tiles,drc,area_um2,cells,record
1,RTL snapshot,detailed placement,-1397.8,-1722.8,18.8,382,not routed,27160,,01_test_pins_in_flow.rst
2,RTL snapshot,detailed placement,4.6,0.0,18.8,372,not routed,27160,69393,01_test_pins_in_flow.rst
3,full RTL,detailed placement,1.5,0.0,18.7,467,not routed,27133,69019,02_outline.rst
4,full RTL,detailed placement,0.5,0.0,18.8,406,not routed,27135,68992,03_resets_in_test_mode.rst
5,full RTL,detailed placement,-2.1,-2.1,18.7,455,not routed,27148,69117,
6,full RTL,detailed placement,3.3,0.0,18.7,504,not routed,27133,68833,
7,full RTL,detailed placement,1.4,0.0,18.8,410,not routed,27156,69128,04_ci_from_checkout.rst
8,full RTL,detailed placement,5.5,0.0,18.8,392,not routed,27142,68930,03_resets_in_test_mode.rst
9,full RTL (tracker 16),clock tree (stopped at its reports),-30.4,,-137.3,,not routed,,,06_sram_clock_taps.rst
10,full RTL (tracker 16),detailed routing (pass 1 running),-142.5,-485.3,-124.5,0,27300 after pass 0,28533,84385,07_first_route.rst
11,full RTL (tracker 16),global route (scratch folder),-9.9,-9.9,-94.1,0,not routed,28772,,08_clock_gates.rst
12,full RTL (tracker 16),clock tree,1.5,0.0,7.6,,not routed,28996,,08_clock_gates.rst
13,full RTL (tracker 16),global route (stopped before detailed routing),-41.6,-282.9,-30.4,0,not routed,,,08_clock_gates.rst
14,full RTL (tracker 16),detailed routing (pass 4 running),-23.2,-83.5,-22.5,0,89 after pass 3,29020,83604,08_clock_gates.rst
15,full RTL (tracker 16),sign-off on the routed GDS (run 14's global route),27.2,0.0,-19.4,0,89 router violations; 1 judged DRC; 8 LVS shorts,29020,83604,09_first_signoff.rst
16,full RTL (tracker 16),global route (flow fixes; not routed),2.2,0.0,-4.9,0,not routed,29149,85593,10_flow_fixes.rst
17,full RTL (tracker 16),global route (flow fixes; leaf clusters as run 14; not routed),1.8,0.0,8.2,0,not routed,29075,84884,10_flow_fixes.rst
19,full RTL (tracker 16),sign-off of the routed database with fill only (closure flow; ECO stage stopped),2.6,0.0,-3.6,0,108 router violations; 0 judged DRC; 10 LVS shorts,28774,81627,11_closure.rst
20,full RTL (tracker 16),global route (gate copies in strips without the end merge; not routed),-5.8,-11.7,-8.3,0,not routed,28992,,12_strips_and_slice_grid.rst
21,full RTL (tracker 16),routed database extracted in the ECO stage (strips with end merge; slice-row grid; ECO stage and sign-off not ended),-13.2,-29.2,-2.7,0,57 router violations,28824,,12_strips_and_slice_grid.rst
21,full RTL (tracker 16),sign-off at 058d39c (ECO stage with held routing; margins 5 ps hold and 0 ps setup),-25.8,-28.4,-2.8,0,0 router violations; 43 judged DRC; 167 routing markers; LVS clean,,82201,13_held_route_check.rst
21,full RTL (tracker 16),sign-off at bf987ad (setup then hold repair at 15 and 10 ps; route check with its repair stopped on DRT-1231),-25.5,-28.8,0.5,0,0 router violations; 1975 checker markers; 321 judged DRC; 1075 routing markers; 1 LVS short,,82770,13_held_route_check.rst
23,full RTL (tracker 16),sign-off of make signoff from a clean checkout of a4266eb (release 1.0),-25.5,-28.8,0.5,0,0 router violations; 1975 checker markers; 321 judged DRC; 1075 routing markers; 1 LVS short,,82770,14_release_run.rst
21,full RTL (tracker 16),sign-off slack/clocks/drc/lvs of run 21 final database after threshold swaps (flow/threshold_swap.tcl),9.4,0.0,0.5,0,321 judged DRC; 1 LVS short (unchanged),,82770,15_threshold_swaps.rst
24,full RTL (tracker 16),"sign-off slack, electrical, lvs and clocks of 1089275's flow from run 23's routed database (ECO stage without setup repair, threshold swaps)",5.1,0.0,0.6,0,0 router violations; 1953 checker markers; 1 LVS short,,,16_patches_and_hold_swaps.rst
25,full RTL (tracker 16),make signoff from a clean checkout of 1089275 stopped by hand in detailed routing,,,,,,,,16_patches_and_hold_swaps.rst
26,full RTL (tracker 16),"sign-off of make signoff at c8ad3b6 from run 23's routed database (held patches, hold swaps; stopped at the I/O ECO)",5.2,0.0,2.4,0,18 router violations; 1681 checker markers; 297 judged DRC; 795 routing markers; LVS clean,,82766,16_patches_and_hold_swaps.rst
27,full RTL (tracker 16),"sign-off slack, electrical, lvs, drc and clocks of c8ad3b6's flow with ECO_HOLD_MARGIN=0 from run 23's routed database (trial)",5.7,0.0,-2.5,0,1 router violation; 959 checker markers; 6 judged DRC; LVS clean,,82146,16_patches_and_hold_swaps.rst
28,full RTL (tracker 16),"sign-off slack, electrical, lvs, drc, routing, clocks and structure of 924c072's flow (ECO hold margin 5 ps) from run 23's routed database",5.7,0.0,1.8,0,0 router violations after the ECO stage and 4 after the repair route; 1010 checker markers; 8 judged DRC; 32 routing markers; LVS clean,,82200,17_hold_margin_and_clean_run.rst
29,full RTL (tracker 16),"sign-off of make signoff NUM_CORES=12 from a clean checkout of 924c072 (pending list of ef57133; stopped by hand in sign-off's clocks check, no verdict)",5.7,0.0,1.8,0,0 router violations after the ECO stage and 4 after the repair route; 1010 checker markers; 8 judged DRC; 32 routing markers; LVS clean,,82200,17_hold_margin_and_clean_run.rst
30,full RTL (tracker 16),"sign-off slack, electrical, lvs, drc, clocks and structure of e002c78's flow from run 23's routed database (SRAM taps resized on live timing, a late port leaf resized; trial; routing check stopped by the memory limit)",14.5,0.0,2.8,0,0 router violations after the ECO stage and 4 after the repair route; 1019 checker markers; 10 judged DRC; LVS clean,,82203,18_taps_port_leaf_clean_run.rst
31,full RTL (tracker 16),"sign-off of make signoff NUM_CORES=12 from a clean checkout of 88d51f3 moved to 5a38792 during detailed routing (SIGNOFF OPEN: routing, drc, power, ir)",14.5,0.0,2.8,0,0 router violations after the ECO stage and 4 after the repair route; 1019 checker markers; 10 judged DRC; 33 routing markers; LVS clean,,82203,18_taps_port_leaf_clean_run.rst
32,full RTL (tracker 16),"trial repair route from run 31's repaired database with a 2 um halo of ordinary nets around each checker marker (stopped by DRT-1231 in the router's third pass)",,,,0,"3,975 router violations in its first pass; not checked",,82203,19_power_and_route_rounds.rst
33,full RTL (tracker 16),"make signoff of ce3dae3 from run 31's ECO-stage database: route check and repair in three rounds, threshold swaps and GDS (ended by hand before sign-off)",14.5,0.0,2.6,0,"checker markers between two nets or on an ECO net: 200, 101, 77, 70 after rounds 0 to 3; sign-off not run",,82203,19_power_and_route_rounds.rst
34,full RTL (tracker 16),"trial repair round from run 31's repaired database with the marker nets routed afresh",,,,0,"two-net checker markers 89 before, 90 after (79 gone, 80 new, 78 of them against held wires)",,82203,19_power_and_route_rounds.rst
35,full RTL (tracker 16),"trial as run 34 with a 1 um halo of ordinary nets that keep their wires (stopped by DRT-1231 in the router's third pass)",,,,0,"3,770 router violations in its first pass; not checked",,82203,19_power_and_route_rounds.rst
36,full RTL (tracker 16),"trial repair round from run 31's repaired database with the net of each checker marker with the fewest pins routed afresh",,,,0,"two-net checker markers 89 before, 40 after (15 stood, 25 new)",,82203,19_power_and_route_rounds.rst
37,full RTL (tracker 16),"make gds of 1e5a9bd from run 31's ECO-stage database (six route repair rounds); sign-off routing, drc, slack, lvs and electrical",14.4,0.0,2.4,0,"checker markers between two nets or on an ECO net: 200, 101, 48, 31, 31, 28, 27; 3 routing markers; 1 judged DRC; LVS clean",,82203,19_power_and_route_rounds.rst
38,full RTL (tracker 16),"trial repair round from run 37's last database with the other net of each standing marker routed afresh",,,,0,"two-net checker markers 19 before, 21 after (12 stood, 9 new)",,82203,19_power_and_route_rounds.rst
39,full RTL (tracker 16),"1fcd22b's flow (density 0.50, one-site padding, scan hold margin 5 ps) from floorplan, route with no pass cap (zero violations after 49 passes, 170 min) and threshold swaps; sign-off routing, drc, slack, lvs, electrical, clocks, placement, macros, grid",17.9,0.0,-19.0,0,"router 0; routing pass; drc pass (126 windows); LVS clean",,79631,20_route_at_its_cause.rst
40,full RTL (tracker 16),"trial to global route: one-site padding in legalization only (density 0.60, hold margins 10/10)",-24.4,-238.7,-1.1,0,not routed,,,20_route_at_its_cause.rst
41,full RTL (tracker 16),"trial to global route: as run 39 with two-site padding on 11 cell families of poor pin access",-8.8,-44.4,-34.2,0,not routed,,,20_route_at_its_cause.rst
42,full RTL (tracker 16),"trial global route on run 31's tree database with the scan hold margin of 5 ps",-3.1,-3.1,-13.7,0,not routed,,,20_route_at_its_cause.rst
43,full RTL (tracker 16),"trial to global route from run 39's tree: registers on trunks get leaf buffers, late port leaves fed from trunk-buffer copies",-11.7,,-17.0,0,not routed,,,21_clock_trunks_and_eco_route.rst
44,full RTL (tracker 16),"trial to global route: tree builder with -distance_between_buffers 50, then as run 43",-91.3,,-18.8,0,not routed,,,21_clock_trunks_and_eco_route.rst
45,full RTL (tracker 16),"f22cbb5's flow from run 39's placement: trunks over 60 um split in the tree stage, then as run 43; detailed route stopped by the end of the sitting after pass 3 (80 violations), databases lost with the machine",-27.7,,1.8,0,"router: 29,013 / 3,085 / 1,744 / 80 in passes 0 to 3; no final database",28740,,21_clock_trunks_and_eco_route.rst
46,full RTL (tracker 16),"5dd5dea's ECO (incremental route) on run 39's final database; stopped by DRT-1231 in pass 2",,,,0,"router: 5,670 / 3,318 / 3,299 at 90% of pass 2",,,21_clock_trunks_and_eco_route.rst
47,frozen RTL 954656c (tracker 16),"954656c's flow from synthesis; detailed route in its first pass at the end of the sitting (16,460 violations at 90%), databases lost with the machine",-31.1,-98.0,1.5,0,"router: 16,460 at 90% of pass 0; no final database",28661,79967,22_walk_grant_and_held_clock_eco.rst
48,frozen RTL 954656c (tracker 16),"0cb0351's flow from synthesis, every figure to global route as run 47; detailed route stopped early in pass 1 (pass 0: 97.7 minutes, 17.5 processor-hours)",-31.1,-98.0,1.5,0,"router: 27,600 after pass 0; no final database",28661,79967,22_walk_grant_and_held_clock_eco.rst
49,frozen RTL 954656c (tracker 16),"83a97d4's flow from run 48's global-route database, alone on the machine; detailed route stopped in pass 2 (pass 0: 97.9 minutes, 17.1 processor-hours, same markers as run 48; pass 1: 131.9 minutes)",-31.1,-98.0,1.5,0,"router: 27,600 / 2,991 after passes 0 and 1; no final database",28661,79967,23_route_time_on_this_machine.rst
50,frozen RTL 954656c (tracker 16),"34c574a's flow from synthesis on another machine: detailed route to no violation in 23 passes (210 minutes; first pass 35.1 against run 49's 97.9 on the same global-route database), threshold swaps, make signoff: SIGNOFF FAIL (clocks, electrical; hold at FF open)",20.7,,-4.1,0,"router 0; sign-off routing pass, DRC pass (126 of 630 windows)",28427,79967,24_frozen_rtl_routed.rst
51,frozen RTL 954656c (tracker 16),"7182837's flow from synthesis on a slower machine, every figure to global route as run 50; detailed route stopped at 30% of pass 0; its tree and global-route databases used to test the own checks' listed-miss judge and the ECO's access-point step and route session",-31.1,-98.0,1.5,0,"router: 7,161 at 30% of pass 0; no final database",28661,,25_eco_access_points_and_listed_misses.rst
52,frozen RTL 954656c (tracker 16),"7bab32c's flow from run 51's global-route database; detailed route stopped at 90% of pass 0 (86 minutes, with 3 to 5 threads of other work beside it), as it could not end within the sitting",-31.1,-98.0,1.5,0,"router: 16,460 at 90% of pass 0; no final database",28661,,26_clock_mends_at_their_causes.rst
53,frozen RTL 954656c (tracker 16),"0fa1190's flow (trunk split without port-fed trunks, late port leaves judged at SS, SRAM aim 96 ps at SS) from run 51's placement; tree and global route at 3 threads; detailed route at 12 threads stopped at 30% of pass 1 (pass 0: 93 minutes)",-11.05,-62.29,-6.33,0,"router: 27,975 after pass 0, 20,704 at 30% of pass 1; no final database",28717,,26_clock_mends_at_their_causes.rst
54,frozen RTL 954656c (tracker 16),"d97f570's flow (run 53's plus the SRAM retapping at global route) from run 53's tree database, global route at 3 threads; not routed",-3.60,-4.55,-12.77,0,"not routed",28710,,26_clock_mends_at_their_causes.rst
