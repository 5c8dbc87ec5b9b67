run,stage,lanes,logic_cells,flops,die_um,start_util_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record,result
synth_lanes1,synth,1,,,,,,,,,,,synthesis.rst,elaboration refused by pqe_pyramid pqe_haar pqe_blocksum
synth_lanes4,synth,4,,,,,,,,,,,synthesis.rst,elaboration refused by pqe_pyramid pqe_haar pqe_blocksum
place_routability,place,2,104646,11444,264.06x132.03,50.2,4.7,-96.0,-65861.9,,0,,placement.rst,routability-driven global placement 17 min; global route of the placement 0 overflow
place_speed_script,place,2,104705,11457,264.06x132.03,50.1,3.9,-113.9,-96813.9,,,,synthesis.rst,platform ABC speed script ignores the period
place_first,place,2,98381,11457,259.74x129.87,50.2,5.0,-22.8,-5002.1,,,,placement.rst,Yosys ABC script at 943 ps and legal global placement; goal -47 ps met
route_first_place,place,2,98691,11457,259.74x129.87,50.2,5.2,-29.4,-1918.2,,,,route_first.rst,scan_en bounded by the shift period in the flow mode; core_clk pin inside the die
route_first_cts,cts,2,,11457,259.74x129.87,50.2,,-5.0,-7.7,10.0,,,route_first.rst,SRAM branch four levels above the leaves; 1008 hold buffers
route_first_grt,grt,2,,11457,259.74x129.87,50.2,,-1.9,-10.9,10.0,0,,route_first.rst,resistance-aware global routing; 23.3% of M2-M7 used
route_first,signoff,2,101148,11457,259.74x129.87,50.2,7.7,3.6,0.0,5.8,0,0,route_first.rst,sign-off slack and DRC/LVS pass; gatesim power ir stopped on bit-cut ports; 30-45 pins over slew
release_grt,grt,2,,11457,259.74x129.87,50.2,,-1.1,-3.7,10.0,0,,release.rst,make signoff from a clean clone; 15% slew and capacitance margin in repair
release,signoff,2,101148,11457,259.74x129.87,50.2,7.7,0.05,0.0,5.3,0,0,release.rst,"setup and hold met in both modes at SS TT FF; open: gatesim from all-ones, IR 5.5%, slew of one net, rtl pairing"
rtl_names_merged,synth,2,89548,11395,,,0.0,,,,,,rtl_names.rst,register names kept but equal registers merged; rtl check on scan.odb 759 of 11621 registers fail
rtl_names,synth,2,89911,11509,,,0.0,,,,,,rtl_names.rst,every flop kept until named and no FSM recoding; rtl check on scan.odb passes
timing_place,place,2,99477,11457,259.74x129.87,50.2,,-31.3,-5350.2,,,,slew_and_skew.rst,from the release global placement; max fanout 32 and 40% slew margin in design repair; largest fanout 112 to 54; 1.9 ps and 3.4 ns worse than the release
timing_cts,cts,2,,11457,259.74x129.87,50.2,,-2.1,-4.3,9.0,,,slew_and_skew.rst,timing_place with out_valid out_scale out_kind one tree buffer early; worst path 3.0 to 29.6 ps; 1010 hold buffers
timing_grt,grt,2,,11457,259.74x129.87,50.2,,-1.9,-13.2,8.3,0,,slew_and_skew.rst,global route of the tree with out_valid and out_scale early (out_kind on its leaf); 3 nets over 32 sinks split; 93 hold buffers
closure_place,place,2,,11825,259.74x129.87,51.3,,-33.2,-10594.1,,,,closure.rst,make signoff from a clean clone of 01f28ae; register names kept; RTL round; max fanout 32
closure_cts,cts,2,,11825,259.74x129.87,51.3,,-9.7,-41.1,10.0,,,closure.rst,evaluator result registers one buffer early; 1016 hold buffers
closure_grt,grt,2,,11825,259.74x129.87,51.3,,-32.4,-1188.3,10.0,0,,closure.rst,worst u_pool.weight_middle to u_out.store with launch 35 ps after capture; 65 hold buffers
closure_route,route,2,104285,11825,259.74x129.87,51.3,9.1,-31.1,-51.6,5.2,0,1,closure.rst,33 min of routing at 30.1 GB; one M4 spacing miss at the notch edge; figures of the ECO stage on the extracted parasitics
closure_pass,signoff,2,104285,11825,259.74x129.87,51.3,9.1,-31.1,-51.6,5.2,0,0,closure.rst,ECO passed on in the clone; SIGNOFF FAIL on routing; IR 1.66% slew gatesim rtl pass; open setup and latency goal
skew_lookahead_grt,grt,2,,,259.74x129.87,51.3,,-33.7,-1695.8,6.5,0,,skew.rst,look-ahead flow of commit ac837a3 with the tree name fix; store group -33.7 ps of which 11.0 ps skew
skew_a_grt,grt,2,,,259.74x129.87,51.3,,-32.1,-1511.0,0.7,0,,skew.rst,all 984 store and frame_msssim registers one buffer below their leaf; store group -24.4 ps; latest store register 29.9 ps after the mean
skew_b_grt,grt,2,,,259.74x129.87,51.3,,-31.3,-1241.3,9.3,0,,skew.rst,as A with leaf clusters of 20 sinks within 30 um (not taken into the flow); store group -12.6 ps; SRAM reads -24.8 ps
skew_c_grt,grt,2,,,259.74x129.87,51.3,,-32.4,-1250.1,7.6,0,,skew.rst,as A but only the 11 store leaves clocked before the mean (57 registers); store group -27.2 ps; latest store register 15.1 ps after the mean
closure,signoff,2,104285,11825,259.74x129.87,51.3,9.1,-15.7,-20.2,5.2,0,0,closure.rst,ECO threshold swaps of 17 cells without rerouting; SIGNOFF OPEN 25 passed; open setup -15.7 ps on 2 endpoints and one router spacing miss at the notch edge and the latency goal (fixed in RTL after the run); own checks pass
band_cts,cts,2,,11826,259.74x129.87,51.4,,-12.6,-24.9,10.0,,,tap.rst,commit 0f4bb43 with the RTL of c60fbf7; weight factor one buffer late (5 buffers); SRAM tap 86.6 um from the SRAMs; 650 hold buffers
band_grt,grt,2,,11826,259.74x129.87,51.4,,-36.2,-161.6,10.0,0,,tap.rst,no capacity in the notch band; worst SRAM read u_bsum.u_full_ram_2 to full_fresh -35.7 ps with the SRAMs clocked 35 ps after their capture; shared_part to weight_factor -3.1 ps
band,signoff,2,104536,11826,259.74x129.87,51.4,9.2,-2.5,-2.5,7.0,0,0,tap.rst,0 router violations; ECO 15 threshold swaps; SIGNOFF FAIL: stale notch pending row; clock slew 67.75 ps at TT on two early registers; recorded excepted endpoints moved; open setup -2.5 ps on an SRAM read
tap_cts,cts,2,,11826,259.74x129.87,51.4,,-0.7,-3.0,10.0,,,tap.rst,placement of run band; SRAM tap walked three buffers up to delaynet_2_core_clk (latest SRAM clock 269.5 ps against 266.8); early registers on 2 buffers of their own; 237 hold buffers
tap_grt,grt,2,,11826,259.74x129.87,51.4,,-13.6,-58.1,9.7,0,,tap.rst,worst u_pool.head_select to shared_part; SRAM reads no longer among the worst
tap,signoff,2,104346,11826,259.74x129.87,51.4,9.3,8.6,0.0,6.8,0,0,tap.rst,commit e369ef9; route -17.1 ps and hold -8.4 ps (scan_in[0] to chain 0's first register); ECO 19 swaps and 1 hold cell with a full reroute on the guides (0 violations); SIGNOFF PASS 27 passed and all six own checks
release_1_0,signoff,2,104346,11826,259.74x129.87,51.4,9.3,8.6,0.0,6.8,0,0,release_1_0.rst,"release 1.0: make signoff from a clean clone of commit 13c2920; SIGNOFF PASS 29 passed (lock and record included) and all six own checks; signoff run --release PASS; every figure equals run tap's"
eco_held,eco,2,104346,11826,259.74x129.87,51.4,9.3,0.4,0.0,5.9,,,eco_held.rst,"ECO of release 1.0's route.odb with held nets: 19 swaps and 1 HB3xp67, 2 nets rerouted in 35.8 s (3.3 GB), 0 router violations, all 104,680 held and special nets equal to route.odb; frozen PASS (cells_added 1, cells_resized 19, cells_moved 0, nets_rerouted 2); sign-off routing and slack PASS (setup +0.41 ps SS, hold +5.89 ps FF); DRC, LVS and the other checks not run"
handoff_model,handoff,2,,,259.74x129.87,,,,,,,,handoff.rst,"hand-off views rebuilt from the final database of release 1.0 with driving cells in the model, each arc moved by its pin arrival at chip level and kept at the more pessimistic of a BUFx2 and a BUFx12f driver; model against block at 896 port arcs: 0 outside -10/+1 ps at SS and FF with either driver (release 1.0 views 445 and 278 with the BUFx2); planted optimistic arc and broken result files fail the comparison"
spares_early,grt,2,,11874,259.74x129.87,51.4,,-41.9,-2330.5,10.0,0,,spares.rst,"48 spare clusters created after the first placement, fixed through global placement and stitched with every flop; placement -69.8 ps, tree -17.4 ps with 908 hold buffers; not taken"
spares_restitch,cts,2,,11879,259.74x129.87,51.4,,-7.7,-12.5,10.0,,,spares.rst,"53 spare clusters created after global placement, every chain stitched again; 1339 hold buffers at the tree; stopped after the tree"
spares,grt,2,,11879,259.74x129.87,51.4,,-13.8,-57.2,10.0,0,,spares.rst,"53 spare clusters created after global placement (global placement as in release 1.0), spare flops spliced into the nearest chain links; 788 hold buffers at the tree; taken"
eco_metal,eco,2,105279,11879,259.74x129.87,,9.1,-5.7,-5.7,6.4,,0,eco_metal.rst,"metal-only ECO of the FLOOR reset value on a release 1.1 working database: 1 spare XNOR2xp5, 4 nets rerouted in 96 s with 0 violations and every held net equal; frozen and equiv PASS, 0 cells added, removed, moved or resized; setup -5.7 ps func SS after routing against +9.7 ps estimated before"
eco_held_1_1,eco,2,105313,11879,259.74x129.87,51.4,,5.8,0.0,9.0,,,eco_held.rst,"held-net ECO trial on release 1.1's routed database with a 9 ps hold margin: 34 HB3xp67, 68 nets rerouted in 5 min 19 s (8.3 GB), 0 router violations, held nets equal; frozen PASS; sign-off routing FAIL on 9 corner-spacing misses between rerouted and held wires"
release_1_1,signoff,2,105279,11879,259.74x129.87,51.4,9.1,5.7,0.0,6.4,0,0,release_1_1.rst,"release 1.1: make signoff from a clean clone of commit e13cfb1 (spare cells, held-net ECO stage, rebuilt models); SIGNOFF PASS 30 passed (lock, record and frozen included) and all six own checks; ECO stage had nothing to repair"
hold_tree_1_0,cts,2,,11826,259.74x129.87,51.4,,-0.7,-2.5,10.0,,,hold_tree.rst,"tree-stage repair of release 1.0 replayed on a copy of its cts_tree.odb on 2 threads: RSZ-0032 reports 237 hold buffers, the session holds 1023 (three backed-out insertions, each clearing the tool's count); 1026 endpoints below 10 ps before repair; setup TNS without the last detailed placement"
hold_tree_1_1,cts,2,,11879,259.74x129.87,51.4,,-6.6,-31.4,10.0,,,hold_tree.rst,"tree-stage repair of release 1.1 replayed on a copy of its cts_tree.odb on 2 threads: RSZ-0032 reports 788 hold buffers, the session holds 998 (one backed-out insertion, hold32559); 1028 endpoints below 10 ps before repair; every stage figure repeated"
eco_held_fix,eco,2,105313,11879,259.74x129.87,51.4,9.1,5.8,0.0,9.0,,0,eco_held.rst,"held-net ECO trial repeated on release 1.1's routed database (9 ps hold margin, full reroute off): held boxes typed STRIPE and 648 rule obstructions, 34 HB3xp67, 68 nets rerouted in 4 min 46 s with 0 router violations, held nets equal; frozen PASS, sign-off routing PASS with 0 rule violations; check-ndr-spacing PASS"
eco_held_default,final,2,105279,11879,259.74x129.87,51.4,9.1,5.7,0.0,6.4,,,eco_held.rst,"ECO and final stages rerun with the committed settings on release 1.1's routed database: nothing to repair, final DEF and netlist equal to release 1.1 by sha256; check-ndr-spacing PASS with 0 rerouted nets"
eco_timing,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,2,eco_metal.rst,"ID revision (eco/id_revision.patch) on release 1.1's final database by 2 rectification points inside the read multiplexer (XNOR2; NOR2 and INV), all in spare cluster 046: +78.1 ps through the patch before routing and +66.2 ps after (flip form -118.5 ps); 7 nets rerouted in 94.6 s, 0 router violations, held nets equal; signoff frozen, equiv, corners, parasitics and slack PASS (setup +5.7 ps func SS, hold +6.4 ps FF, 0 cells added, removed, moved or resized); routing FAIL on 2 corner-spacing misses of the held-net route"
eco_timing_floor,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,2,eco_metal.rst,"FLOOR reset value 256 to 384 (uncommitted patch) on release 1.1's final database: flip form with one spare XNOR2 and a relief buffer (spare BUFx4 takes 30 of the 32 sinks of net31307 off the path): +9.7 to +23.9 ps through the ECO's nets before routing and +24.7 ps after (flip alone -5.7 ps); 6 nets rerouted in 104.4 s, 0 router violations; signoff frozen, equiv, corners, parasitics and slack PASS (setup +5.7 ps func SS, hold +6.4 ps FF); routing FAIL on 2 corner-spacing misses of the held-net route"
eco_post_margin,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,,eco_metal.rst,"repair after routing on a copy of the FLOOR ECO database at a raised setup margin of 40 ps: round 1 moved 6 sinks of _050075_ behind a spare BUFx4, 3 nets rerouted in 92.1 s with 0 router violations and held nets equal; ECO paths +24.7 to +49.1 ps at SS after extraction, block unchanged; round 2 had nothing to repair; sign-off not run"
rev_record,signoff,2,105279,11879,259.74x129.87,51.4,9.1,5.7,0.0,6.4,,0,rev_record.rst,"make signoff on the working copy at e9824eb with REVISION_ARGS=--record, 45 min 39 s: hawkbit_pqe SIGNOFF PASS 30 passed; revision release_1_2 (3 spares of cluster 046, 7 nets held-routed, 0 cells added/removed/moved/resized) SIGNOFF PASS 29 passed, record N/A as written; every own check of both PASS"
rev_release_check,signoff,2,105279,11879,259.74x129.87,51.4,9.1,5.7,0.0,6.4,,0,rev_record.rst,"signoff run signoff/hawkbit_pqe_eco.toml -D eco=release_1_2 --release on the working copy after rev_record: SIGNOFF PASS 30 passed with record, release true; revision-handoff: abstract equal to release 1.1, four model comparisons PASS (-8.21 to 0.00 ps); eco-metal repeated at 7223d3d byte-equal"
release_1_2,signoff,2,105279,11879,259.74x129.87,51.4,9.1,5.7,0.0,6.4,0,0,release_1_2.rst,"release 1.2: make signoff from a clean clone of commit 7fed996 (153 min 20 s): release 1.1's database rebuilt (final DEF and netlist equal by sha256) and the revision (3 spares, 8 nets, DEF equal to rev_record), both SIGNOFF PASS 29 (lock N/A beside that clone), every own check PASS; sign-offs repeated in a second clone on the same build (59 min 41 s): both SIGNOFF PASS 30 with lock and record; signoff run --release of the revision PASS 30, release true (23 min 34 s); revision-handoff: abstract equal to 1.1, four model comparisons PASS (-8.21 to 0.00 ps)"
spareflop,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,,eco_metal.rst,"new core_clk register u_regs.status_sticky[5] (STATUS bit 7 ARM_BUSY, eco/trial_register.patch) on spare_046_flop with 11 spare gates (8 NOR2, 2 NAND2, 1 XOR2) and 2 relief BUFx4: ECO setup -9.2 to +30.6 ps before routing, +27.3 ps after; 31 nets rerouted in 335 s, 0 router violations, held nets equal; signoff frozen, equiv, rtl, slack, routing, clocks and bench PASS in separate runs (setup +5.7 ps func SS, hold +6.4 ps FF, shift SS +50.7 ps, 0 cells added/removed/moved/resized, 31 nets rerouted); the bench without the RTL change FAIL in malformed and apb; scan shift of every chain PASS"
spareflop_refusal,eco,2,,,,,,,,,,,eco_metal.rst,"planted patch tests/cases/eco/apb_register.patch (new register u_apb.error_seen on apb_clk): make eco-metal refused at the new-register step, before any database was read; tests/cases/eco/edge_and_gate_registers.patch (a falling-edge register and one behind the scale 0 clock gate) refused at the same step, both named"
spareflop_revision,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,,eco_metal.rst,"make revision with the spare-flop scripts on a copy of release 1.1's final database, 25 min 54 s: no new register, flop step skipped, 7 nets rerouted with 0 violations; final DEF and netlist equal by sha256 to run rev_record (2fcbed28..., b114cd28...)"
spareflop_repeat,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,,eco_metal.rst,"make eco-metal of eco/trial_register.patch again on commit f113da7 as trial_register_repeat, 39 min 8 s: same flop, 11 gates and 2 relief buffers, ECO setup +27.3 ps SS after routing; final DEF and netlist equal to run spareflop by sha256 after the folder name is replaced; sign-off not run"
eco_trial_ndr,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,0,eco_held.rst,"NORM4 reset 65530 to 65534 (eco/trial_ndr.patch) on release 1.1's final database, its flop's D pin 68 nm from a ruled M3 clock wire: flip form with spare_046_xnor_0, 4 nets held-routed in 55.2 s with 648 rule obstructions, 0 router violations, 0 pins without access; nearest new wire to a ruled clock wire 90.0 nm (the same route without obstructions: 18.0 nm on M3, check-ndr-spacing FAIL 2 shapes); check-ndr-spacing PASS; signoff frozen and routing PASS (0 cells added/removed/moved/resized, 4 nets rerouted); ECO +21.3 ps setup SS, +24.4 ps hold FF in OpenROAD"
eco_pin_probe,eco,2,105279,11879,259.74x129.87,,9.1,,,,,0,eco_held.rst,"held-net route of 6 nets of release 1.1's final DEF whose pins lie under or beside ruled M2 clock wires (every signal pin box that a grown M2 obstruction overlaps, at most 25%): 0 pins without access and 0 router violations with and without the 648 obstructions (72.0 s and 69.7 s); nearest new wire 44.0 nm in both; route only, no sign-off"
eco_trial_floor,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,0,eco_metal.rst,"FLOOR reset 256 to 384 (eco/trial_floor.patch) with the repair before routing at a 0 ps margin: +9.7 ps estimated, -5.7 ps on the ECO's extraction after routing; repair round 1 after routing moved 30 sinks of net31307 behind spare_046_bufx4_0, 3 nets rerouted in 103.5 s, 0 router violations, held nets equal: ECO +24.7 ps setup SS, +23.6 ps hold FF, block +5.7 ps; signoff frozen, equiv, slack and routing PASS (setup +5.7 ps func SS, hold +6.4 ps FF, floor_q16[7]/D +55.1 ps SS, 0 cells added/removed/moved/resized, 6 nets rerouted); check-ndr-spacing PASS on 6 nets"
spareflop_signoff,eco,2,105279,11879,259.74x129.87,,9.1,5.7,0.0,6.4,,0,eco_metal.rst,"signoff run of trial_register (ARM_BUSY on spare_046_flop, scripts of e77ae5a) with every check but record in one run, -j 8, 25 min 41 s on an idle machine: 28 passed incl. gatesim 24/24, drc, lvs, electrical, parasitics, corners, mutants, rtl; lock N/A beside that checkout; SIGNOFF PARTIAL (record not run), so the trial is not signed off"
flush,grt,2,,11882,259.74x129.87,51.3,,-26.2,-684.0,10.0,0,,storelate.rst,"commit f2ef44c (RTL of release 1.3): placement -27.7 ps, tree -11.4 ps; worst u_pool.weight_low to u_out.store -27.8 ps, SLVT from end to end; stopped in detailed routing to give its cores to run storelate"
storelate,signoff,2,105556,11882,259.74x129.87,51.3,8.6,0.24,0.0,0.54,0,0,storelate.rst,"placement of run flush; score FIFO storage one buffer late (981 registers below 65 late buffers); tree -3.9 ps, global route -18.5 ps; routed with 0 violations (67 min, 30.1 GB); ECO one SLVT swap for 3 pins over the slew limit; make signoff in a clone of 2f5120e on the run's build folder: SIGNOFF PASS 29 passed (lock compared, record written)"
lastbeat,signoff,2,105189,11882,259.74x129.87,51.4,9.1,3.71,0.0,3.90,0,0,lastbeat.rst,"commit 16290bd (purge kept after a faulty last beat): placement -55.3 ps, tree -7.6 ps, global route -20.8 ps; routed 0 violations (63 min, 29.8 GB), ECO -8.5 ps; threshold swaps alone left -5.8 ps (tag[12][0] to pool totals); ECO late clock for 5 registers on 3 buffers, 6 nets rerouted held; make signoff in a clone of 4a8916a: SIGNOFF PASS 29 passed (lock compared, record written)"
lastbeat_metal,eco,2,,,259.74x129.87,,,,,,,,lastbeat.rst,"metal-only trial of the repair on run storelate database: logic difference stopped after 40 proof rounds (60 changed points found), not continued"
faults,signoff,2,105189,11882,259.74x129.87,51.4,9.1,3.71,0.0,3.90,0,0,bench_faults.rst,"layout of run lastbeat rebuilt from synthesis in an empty build folder at commit 828703f (tree -7.6 ps, global route -20.8 ps, routed 0 violations, ECO -8.5 ps then the same 5 late-clock registers); make signoff in a clone of 9bb4edd (bench tests for two faults of pqe_seq): SIGNOFF PASS 30 passed (lock and record compared)"
