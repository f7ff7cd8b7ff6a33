run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
equivalence_x,2026-12-23,305d07b,equivalence,,,,,,,,"placed netlist against the RTL: unknown reference values left free gave no proof in 30 min, taken as do-not-care proved it in 42 s (tools/equivalence_x_setting.rst)"
synth_first,2026-12-23,0d549ba,synth,,,,,,18007.1,124221,"first full synthesis: 29,827 flops, SLVT 1.0%; core resized to 344.7 x 172.3 um"
place_first,2026-12-23,0d549ba,detail_place,34.5,0.0,-8.5,,,21170.7,136570,"worst setup clk_tl +34.5 (u_split in_len to free_lines, 30 cells); clk_fab +223.0, clk_noc +91.9; ideal clocks; utilization 50.7%"
place_taps,2026-12-23,32fafca,detail_place,81.9,0.0,-8.5,,,21130.0,136223,"core sized with the taps' real 0.22% share: 341.7 x 170.6 um, utilization 51.6%; clk_fab +245.3, clk_noc +98.5; ideal clocks"
flow_checks,2026-12-23,32fafca,global_place,,,,,,,,"global placement stops on an unmatched port, unconstrained resets, overlapping macros and a cut VDD pin"
early_first,2026-12-23,32fafca,signoff_early,,,,,,,,"signoff --early on placed.def: lock, placement, exceptions, constrained and sdc pass (PARTIAL)"
cts_stock,2026-12-23,6cde6ed,clock_tree,42.9,0.0,10.2,,,21473.6,138904,"stock tree before the trunk: clk_tl 273-333 ps, clk_fab 268-322 ps; transmit gate clock 161 ps; 1,677 hold buffers"
place_tags32,2026-12-23,dbb2bf6,detail_place,46.6,0.0,-8.2,,,18299.5,117373,"RTL with 32 tags: 106,589 synthesized cells, core 325.3 x 162.5 um, utilization 51.5%; clk_fab +182.2, clk_noc +83.0; ideal clocks"
place_gates,2026-12-23,990c44e,detail_place,72.9,0.0,-8.2,,,18521.6,118271,"regional gates locked beside the corridor; receive gate enable +424.3; clk_fab +269.5, clk_noc +120.0; RTL of dbb2bf6"
cts_gates,2026-12-23,f31111b,clock_tree,56.4,0.0,10.2,,,18839.3,120878,"stock tree on the gates by the corridor: gate clocks 64-110 ps; clk_tl 292-356 ps derated, 6 ps over 350"
ci_head,2026-12-23,62fd652,detail_place,50.7,0.0,-8.4,,,19364.3,124830,"clean checkout: ci-flow passes (proof, checker, bad case refused), early sign-off PARTIAL with all five checks passing; 113,073 synthesized cells, core 330.5 x 165.2 um, utilization 51.8%; clk_fab +177.7, clk_noc +80.0"
place_integrated,2026-12-23,3bad1ac,detail_place,47.3,0.0,-8.5,,,19462.0,124709,"whole RTL after bench fixes: 113,323 synthesized cells, 27,400 flops, core 331.8 x 165.8 um, utilization 51.7%, SLVT 1.8%; clk_fab +208.9, clk_noc +110.2; ideal clocks"
bench_integrated,2026-12-23,3bad1ac,bench,,,,,,,,"signoff function checks: 11 of 12 runs pass; workload rx 100.00% tx 100.00% rtt 501 ns; unaligned rx 88.39% (32 tags); before the fixes rx 99.22% and five runs failing"
route_first,2026-12-23,a6aaa70,signoff,101.2,0.0,12.4,0,0,21057.5,145405,"first routed layout (RTL 3125c3b, trunk 887ce41), whole sign-off full_1: slack passes at every corner; failed rtl (design.json), lvs (10 wells in the corridor), electrical (scan_en tree slew, 286 unbuffered ports), crossings (reset bypass folded into 1,684 registers); clock targets pass extracted (insertion 286.7/294.0/237.0 ps, skew 33.7 ps, gates 48-87 ps); utilization 54.55%"
route_ports,2026-12-23,449f4dd,signoff,123.1,0.0,11.4,0,0,21109,,"port buffers, scan_en slew in repairs, fill through the corridor, reset bypass kept as a net; whole sign-off full_2: rtl, lvs, electrical, drc, routing, ir (VDD 1.15%), power (100.7 mW), clocks, sdc, constrained and exceptions pass; crossings still saw the reset pin through a consensus term, and a chain ended on a synchronizer stage"
rtl_freeze,2026-12-23,6d84df6,synth,,,,,,16539.5,114554,"RTL freeze declared (runs/rtl_freeze.rst): 27,405 flops; core 331.776 x 165.780 um, die 336.096 x 170.100 um at 50% for the scan netlist"
route_final,2026-12-23,1ec857a,signoff,101.0,0.0,11.7,0,0,21086.2,145467,"layout at RTL freeze and whole sign-off signoff_final (-j 4 --record): crossings, rtl, equiv, drc, lvs, routing, slack, power and ir (VDD 1.09%, VSS 1.22%) pass; electrical fails on 25 scan_en tree pins (0.351 ns at SS); bench, coverage, mutants and gatesim open on the unaligned run; own checks: clock targets pass (279.8/298.8/251.5 ps, skew 40.1 ps, gates 48-89 ps), SLVT 5.89%, utilization 54.61%"
route_slew,2026-12-23,c225aa8,signoff,105.7,0.0,12.1,0,,21059.2,145107,"scan_en and scan_mode trees sized with their case analysis lifted; signoff --only electrical,slack passes; own checks: clock targets pass (280.9/281.7/234.9 ps, skew 26.2 ps, gates 48-94 ps), SLVT 5.95%, utilization 54.56%, scan shift and floorplan checker pass"
route_base,2026-12-23,503a15d,route,113.5,0.0,35.2,0,,21059.2,145107,"layout of the scripts of route_slew rebuilt from an empty build folder: same cell count and clock figures (insertion 280.9/281.7/234.9 ps, skew 26.2 ps, gates 48-94 ps; hold figure at SS from the clock target run); 13,277 hold cells counted by class (runs/hold_repair.rst); base of the hand-off views and the integration notes"
hold_1,2026-12-23,d1f43a7,signoff,129.6,0.0,11.6,,,21040.9,143585,"scan chains ordered by clock leaf after the tree: 10,396 hold cells against 13,277 (route_base), scan links 4,783 to 365; signoff --only slack,electrical passes; clock targets pass (279.1/282.2/231.7 ps, skew 27.3 ps), SLVT 6.59%, utilization 54.52%, scan shift passes; RTL of 6d84df6"
hold_9,2026-12-23,d1f43a7,signoff,89.1,0.0,,,,,,"hold_1 with a macro clock branch beside the macros (useful skew, not kept): 9,449 hold cells, slack and electrical pass, but setup +89.1 ps, insertion up about 20 ps and skew 61.1 ps"
bench_rtl2,2026-12-23,e76d616,bench,,,,,,,,"sign-off function checks on the RTL of the second freeze: 11 of 12 runs pass; workload rx 100.00% tx 100.00% rtt 501 ns; host_writes rx 100.00%, fab_m 94.1%, every ready cycle used at ready 3 of 4; unaligned rx 97.54% (open); coverage open behind it"
route_rtl2,2026-12-23,e398238,signoff,132.2,0.0,12.2,0,,23553.2,160194,"RTL of the second freeze (130,185 cells, 31,052 flops) through the flow with the chain reorder, in the largest 2:1 core within the die goal (346.032 x 172.800 um); signoff --only slack,electrical passes; clock targets pass (292.4/284.7/251.1 ps, skew 29.6 ps, gates 34-91 ps), SLVT 6.28%, utilization 54.37%, scan shift, checker and four-state check pass; 11,003 hold cells"
release_1_0,2026-12-23,1126522,signoff,132.2,0.0,12.2,0,0,23553.2,160194,"make signoff from a clean checkout, 8,096 s, exit 2 (runs/release_1_0.rst): SIGNOFF FAIL, 19 passed; clocks, sdc, constrained, exceptions stopped by the 60-minute time-out of their audit; record holds the first freeze's figures; bench, coverage, mutants, gatesim open on the unaligned run (97.54%); drc, lvs, routing, slack, electrical, power (106.73 mW), ir (VDD 1.02%, VSS 0.97%), goals pass; own checks pass but utilization (54.37%); layout identical to route_rtl2; make views 139 s"
bench_rtl3,2026-12-24,e232044,bench,,,,,,,,"sign-off function checks on the third freeze with the review cases T1, T2, T4 and host reads at rst_fab_n: 11 of 12 runs pass (resets and review included); unaligned rx 97.54% (open); the T4 case with the clk_tl reset inside the clk_fab reset fails on the RTL before the change"
route_rtl3,2026-12-24,6f1f679,signoff,103.3,0.0,13.4,0,,23739.8,,"RTL of the third freeze (130,174 cells, 31,058 flops) through the flow in the unchanged core; routed DEF identical to release_1_1; signoff --only crossings,structure passes; 12,495 hold cells; make views 185 s"
release_1_1,2026-12-24,395378e,signoff,103.3,0.0,13.4,0,0,23739.8,,"make signoff SIGNOFF_FLAGS=--record from a clean checkout, 12,541 s, exit 2 (runs/release_1_1.rst): SIGNOFF FAIL, 23 passed; clocks, sdc, constrained, exceptions pass with patience 3; electrical fails on noc_e_in[13] without a port buffer; bench, coverage, mutants, gatesim open on the unaligned run (97.54%); power 107.42 mW, ir VDD 1.22% VSS 1.16%; own checks pass but utilization (54.68%); figures recorded in runs/signoff.csv"
ports_1,2026-12-24,cbc92f5,signoff,,,,,,,,"port buffer stage on the route_rtl3 database: 1 port buffered (noc_e_in[13]), 2 nets rerouted, 0 violations; signoff --only electrical (13 of 13), slack (36 of 36), parasitics, corners, macros, rtl pass; the routing check of that run was stopped by memory beside release_1_1 and ran again alone: routing 5 of 5 pass (2,024 s); drc, lvs, power, ir and the timing audits not run on this layout"
ci_rtl3,2026-12-24,cbc92f5,ci,,,,,,,,"make ci through .ci/run in a clean clone: 14 passed, 0 failed in 1,643 s (27.4 min) with a routing check beside it; signoff --early 856 s, floorplan checker 31 s (from about 290 s)"
release_1_2,2026-12-24,7336a26,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=--record from a clean clone of the third freeze with the port buffer stage, stopped after 2 h 37 min to free the machine for the fourth freeze (runs/route_rtl4.rst): 17 checks passed, electrical 13 of 13 and slack 36 of 36 among them; bench, coverage, mutants open on the unaligned run; drc, routing, goals, gatesim and the timing audits not finished, no verdict; own checks pass but utilization (54.68%)"
read_queue,2026-12-24,3ab4f5e,bench,,,,,,,,"fourth attempt at the unaligned rate in a working copy (runs/read_queue.rst): cycle account (1.23% of the window lost to reads holding their lines while waiting for ctl_tx), variants B, A0, A2, A4; reservation at the placement of the MRd kept: 99.77% on ctl_rx (99.62% to 99.77% over seeds 1 to 5), 36 tags still the smallest count"
model_rtl4,2026-12-24,0ffb3c1,model,,,,,,,,"make model with the read queue in the message model: every run ends with its expected result in 2,209 s (message model 8,924,234 states; two new planted faults caught)"
route_rtl4,2026-12-24,44d271d,signoff,143.3,0.0,12.0,0,0,23599.0,130152,"fourth freeze (RTL of 3ab4f5e) to GDS from a clean clone in 1,541 s; own checks pass but utilization (54.45%): clock targets 301.7/293.8/265.1 ps, skew 33.5 ps, gates 47.7-97.4 ps, SLVT 6.60%, scan 31,093 flops; 10,250 hold cells; signoff --only runs (runs/route_rtl4.rst): layout run with --record passes 20 checks (slack 36/36, electrical 13/13, drc, lvs, routing, gatesim 24/24, power 107.59 mW, ir VDD 1.05% VSS 1.03%), its goals errored only on the three bench figures that it did not measure"
bench_rtl4,2026-12-24,e73a7da,bench,,,,,,,,"sign-off function checks on the final testbench in a clean clone (-j 2, 1,541 s): bench 18 of 18 (unaligned 99.77%, workload 100.00%/100.00%, rtt 504 ns), coverage 100% lines and 99.9% branches, mutants 26 of 30 and 16 of 20 in control (8 survivors, none reachable by a port test); the same checks at 44d271d gave 26 of 30 and 15 of 20"
ci_rtl4,2026-12-24,dc7a87e,ci,,,,,,,,"make ci through .ci/run in a clean clone, function checks beside the flow steps: 14 passed, 0 failed in 1,479 s (24.7 min) beside the timing audits of route_rtl4; mutants drawn (26 of 30, 16 of 20) in 592 s"
bench_u3,2026-12-24,fc9c8a9,bench,,,,,,,,"signoff --only lock,design,bench -j 4 in a working copy with the testbench of fc9c8a9 (cases rst_fab_n while a read waits, review case U3): design and bench pass, 12 of 12 runs in 11.9 s of simulation walltime (review 58.4 us simulated); the case failed on two bad RTL copies in a scratch folder (read queue cleared by rst_fab_n: 200 errors; waiting read placed without reserving its lines: 33 MRds for 33 reads and ring_lines_bound)"
release_1_3,2026-12-24,857c312,signoff,143.3,0.0,12.0,0,0,23599.0,130146,"make signoff from a clean clone with an empty build folder, one command, 10,477 s (sign-off 8,456 s on eight cores): SIGNOFF PASS marias_brg, 29 passed, frozen, antenna, rebuilt, levels and faults not applicable, record 31 of 31 within 2% of runs/signoff.csv; own checks pass but utilization (54.45%, listed), so make exits 2; IR VDD 1.05% VSS 1.03%, 107.59 mW, mutants 26 of 30 and 16 of 20, gatesim 24 of 24 (runs/release_1_3.rst)"
ci_rel3,2026-12-24,9fd4e73,ci,,,,,,,,".ci/run in a clean clone, alone on the machine: 14 passed, 0 failed in 776 s (12.9 min), with the clock target check on the placed layout beside the early sign-off"
ci_final,2026-12-24,2c61e83,ci,,,,,,,,".ci/run in a clean clone of the commit with the release records, alone on the machine: 14 passed, 0 failed in 928 s (15.5 min)"
ports_mut,2026-12-24,ea0bb99,bench,,,,,,,,"every output of the twelve bench runs printed at each change and compared with and without each of the eight survivors of release_1_3, on the sign-off's mutated netlist in a scratch build: all runs pass; 8, 20, 27, 94, 100 and 104 change no output, 22 only fab_m_tdata under tkeep zero, 107 the time of time-out packets (-26 to +14 ns) and what follows (runs/mutants.rst)"
bench_mut,2026-12-24,4daa4c5,bench,,,,,,,,"signoff --only lock,design,bench -j 4 with the case of dropped completions behind a read's last one (errors run, bound 15 cycles to fab_m): 12 of 12 runs pass in 11.0 s of simulation, 67 s in all; figures unchanged (100.00%, 100.00%, 504 ns; unaligned 99.77%, 99.98%)"
bench_mut8,2026-12-24,4daa4c5,bench,,,,,,,,"design and bench on a scratch copy with mutant 8 applied by hand and the two assertions of brg_cpl_stream left out: the errors run fails (read behind a message and a slot-1 completion start on fab_m after 16 cycles, more than 15); with the assertions kept, nine runs stop on late_start_after_main"
bench_mut100,2026-12-24,4daa4c5,bench,,,,,,,,"design and bench on a scratch copy with mutant 100 applied by hand: the errors run fails (read behind a second copy of its completion on fab_m after 17 and 16 cycles, more than 15)"
mutants_mut,2026-12-24,4daa4c5,mutants,,,,,,,,"signoff --only mutants -j 4, same draw: 27 of 30 and 17 of 20 caught in 702 s (8 and 100 caught by the errors run); 20, 22, 27, 94, 104 and 107 survive, proofs undecided (runs/mutants.rst)"
route_spares,2026-12-24,7776b6f,route,,,12.0,0,,23968,161522,"fourth freeze with 127 spare clusters (1,905 cells, 237.0 um2) on the 69,000 um2 outline, core 364.176 x 181.980 um; make route gds in 19 min 35 s; utilization 49.71%, equivalent, chains 31,347 flops, clock targets pass (insertion 301.9/303.8/254.8 ps, skew 29.3 ps, gates 33.2 to 104.4 ps) (runs/route_spares.rst)"
rec_spares,2026-12-24,7776b6f,signoff,112.5,0,12.0,,0,23968,161522,"signoff --only (all but bench, coverage, mutants, gatesim and the four timing audits) -j 8 --record on route_spares in 65 min 53 s: 19 checks pass, goals short of the bench figures; setup +112.5 ps SS, hold +12.0 ps FF, 107.95 mW, IR 1.22%/1.32%, 0 router violations; nine figures recorded"
bench_cuts,2026-12-24,98f91f2,bench,,,,,,,,"make bench with DMA writes cut by rst_fab_n checked for exactly the pieces whose bytes were all taken on fab_s (40-write sweep in reset_fab) and the U3 case with the clk_tl reset entering in the placement cycle, found at the ports: 18 of 18 items, figures unchanged; seen to fail on RTL copies that keep one beat fewer at a cut and that reserve no lines for an MRd placed in that cycle"
fn_merged,2026-12-24,931063e,function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants,gatesim -j 8 on the merged testbench and the route_spares netlists: all pass; coverage 100% of lines, 99.9% of branches; mutants 27 of 30 and 17 of 20 (20, 22, 27, 94, 104, 107 survive); gatesim 24 of 24; 941 s"
ci_rel4,2026-12-24,9b60a19,ci,,,,,,,,".ci/run in a clean clone with an empty HOME, beside the timing audits of release_1_4: 15 of 15 steps in 1,021 s (early sign-off 723 s; function, coverage and mutants 613 s in the background)"
release_1_4,2026-12-24,1b6eb84,release,112.5,0,12.0,0,0,23968,161522,"make signoff SIGNOFF_FLAGS=--release in a clean clone of 1b6eb84 with an empty build folder: SIGNOFF PASS marias_brg, 29 passed, record 31 of 31 within 2%, every own check passing (utilization 49.71%), 11,895 s (sign-off 9,813 s, peak 21.3 GB); DEF and netlist identical to route_spares; worst paths re-timed by make worst-paths in 291 s (runs/release_1_4.rst)"
base_rev_a,2026-12-24,ed70506,route,,,,,,,,"make route gds of revision A (rtl/) in this checkout with an empty build folder, eight threads, 23 min 47 s: routed DEF and netlist byte for byte those of release_1_4"
eco_rev_b1,2026-12-25,06c4a2f,eco,112.5,0,12.0,,0,,,"first ECO layout, 18 spare gates and one flop, 44 nets routed on M2-M4 with the rest held: slack pass; frozen fail (its layers list is held, not changed); equiv and rtl fail on apb_prdata[3] (spare flop unpaired); electrical fail, 369 ps at SS on apb_pprot[0]'s far loads (runs/eco_rev_b.rst)"
eco_rev_b2,2026-12-25,06c4a2f+,eco,,,,,,,,"working tree after 06c4a2f, committed with the fix in e402865: flop renamed after its register, apb_pprot[0] repeated: frozen fail (renamed flop, V1 vias counted on M1); equiv fail on apb_prdata[3] and refused, the STATUS word net ignores the byte offset (runs/eco_rev_b.rst)"
eco_rev_b3,2026-12-25,e402865,eco,112.5,0,12.0,,0,,,"third ECO layout, 20 spare gates of 11 clusters and one flop, 49 nets rerouted: frozen 20 of 20 (1 cell added and 1 removed, the renamed flop, excepted), equiv and rtl pass, slack 36 of 36, electrical 13 of 13; masks V1 M2 V2 M3 V3 M4 changed, no base layer (make mask-diff); new paths at least +607.1 ps setup at SS and +114.3 ps hold at FF (make eco-paths)"
eco_eq_rev_b,2026-12-25,e402865,equivalence,,,,,,,,"eqcheck of the routed revision B netlist against revision B's reference: INCONCLUSIVE twice (16 and 20 min; 388 registers unpaired, the spare flops among them), with the revision B synthesis's hints and with the base's; the sign-off's equiv and rtl prove the same netlist"
ci_rev_b,2026-12-25,1416a45,ci,,,,,,,,".ci/run in a clean clone with an empty HOME, beside the sign-off's timing audits and the function record of revision B: 17 of 17 steps in 1,373 s (early sign-off 814 s; function, coverage and mutants of revision B in the background: bench 18 of 18, mutants pass)"
own_rev_b,2026-12-25,e402865,own checks,,,,,,,,"own checks on the layout of eco_rev_b3 and revision B's sources: scan shift 31,347 flops on 16 chains pass, utilization 49.71%, SLVT 7.35%, clock targets unchanged (insertion 301.9, 303.8, 254.8 ps; skew 29.3 and 21.3 ps), gate report, four-state check of revision B's RTL, floorplan and scan targets, mask difference (V1 M2 V2 M3 V3 M4, no base layer): all pass"
fn_rev_b,2026-12-25,1416a45,function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants,gatesim -j 4 --record on revision B's sources and the netlists of eco_rev_b3: bench 18 of 18, coverage 100% of lines and 99.9% of branches, mutants pass (26 of 30, 17 of 20), gatesim 22 of 24 (test=resets fails from seed2 on the synthesized and the patched netlist: a host read answered with a completion without data before it reached fab_m); 16 bench figures recorded; 1,932 s"
audits_rev_b,2026-12-25,1416a45,audits,,,,,,,,"signoff --only clocks,sdc,constrained,exceptions on the layout of eco_rev_b3, beside the layout record: stopped after 43 min, when the two runs and CI ran the machine out of memory and the layout record's first try was killed; not run again"
rec_rev_b,2026-12-25,1416a45,signoff,112.5,0,12.0,0,0,23968,161522,"signoff -j 6 --record on the layout of eco_rev_b3, all but the function checks and the timing audits (a first try was killed by the out-of-memory killer beside the audits and CI): 20 checks pass (frozen, equiv, rtl, slack, electrical, LVS, DRC on 141 of 703 windows, routing, power 107.96 mW, IR 1.32%); goals erred only on the three bench goals it did not measure; 9 figures recorded; 77 min"
views_rev_b1,2026-12-25,bede8e0+,views,,,,,,,,"make rev-b-views on the database of eco_rev_b3 as its last ECO stage wrote it, read back from the routed DEF: mean clock arrivals 3.6 to 5.6 ps above release 1.1's views (clk_tl 269.6 ps at SS against 264.4); the trunk's vias extracted at 15.6 ohm against 8.1, since that database lacked the via resistances that the flow stages set; views discarded"
views_base,2026-12-25,bede8e0+,views,,,,,,,,"make views on revision A's routed database of this checkout (run base_rev_a), as the control for views_rev_b1: mean arrivals and model differences equal to those of views_spares (clk_tl 264.4 ps at SS)"
views_rev_b,2026-12-25,bede8e0+,views,,,,,,,,"make rev-b-views after the last ECO stage sets the platform's RC values before writing the database (final DEF and netlist unchanged): every view written in 4 min 6 s; mean arrivals those of release 1.1 (clk_tl 264.4, clk_fab 271.9, clk_noc 225.3 ps at SS; clk_apb 140.4, 0.1 ps later with the used spare flop); models within +2.0/-0.5 ps of the block at the data ports (6,280 port checks in func, two more for apb_pprot[0]); reset pins optimistic by up to 261.9 ps at SS; the same 3,254 pins in the abstract; leakage in the models 2.21, 0.98 and 0.91 mW"
gatesim_rev_b,2026-12-25,1516371,function,,,,,,,,"signoff --only lock,design,gatesim -j 4 with the mended reset model of the testbench, on the synthesized and patched netlists of eco_rev_b3: gatesim 24 of 24 in 1,357 s (test=resets from seed2 failed before the mend, run fn_rev_b)"
release_1_5,2026-12-25,d60e2a3,release,,,,,,,,"make signoff SIGNOFF_FLAGS=--release in a clean clone of d60e2a3 with an empty build folder, stopped after 36 min by hand: the base flow and the ECO rebuilt the routed DEFs of base_rev_a and eco_rev_b3 byte for byte, the equivalence, floorplan and four-state checks passed, but the scan shift check failed for want of build/rev_b/route/final.v, which only the ECO's last stage writes and make signoff did not run; made no release"
audits_rev_b2,2026-12-25,bede8e0,audits,,,,,,,,"signoff --only clocks,sdc,constrained,exceptions -j 8 on the layout of eco_rev_b3, beside the views, the gate-level run and the release run's flow: clocks 28 of 28, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 in 9,153 s (2 h 33 min); 130,220 timed endpoints, 17 exceptions over 298 endpoints"
mut13_rev_b,2026-12-25,dd30dba,mutants,,,,,,,,"signoff --only lock,design,bench and --only lock,design,mutants -j 4 with the reverse-order reads of the model run on all four ring macros (sixteen rounds of four, lines moved by two after eight): bench 18 of 18 with its figures unchanged; mutants 27 of 30 and 17 of 20 in 715 s on the draw of fn_rev_b, mutant 13 caught by the model run; the hand-made copy of mutant 13 and 32 single-entry copies fail the case (runs/mutants.rst)"
ci_main9,2026-12-25,9ba3305,ci,,,,,,,,".ci/run in a clean clone with an empty HOME, beside the release run's sign-off (its processes given the higher out-of-memory score): 17 of 17 steps in 912 s (15.2 min), with revision B's function, coverage and mutant checks on the testbench that catches mutant 13"
release_1_6,2026-12-25,d68230d,release,112.5,0,12.0,0,0,23968,161522,"make signoff SIGNOFF_FLAGS=--release in a clean clone of d68230d with an empty build folder, one command, 12,733 s (sign-off 10,048 s on eight cores): SIGNOFF PASS marias_brg, 29 passed (lock, antenna, rebuilt, levels, faults not applicable; lock N/A because the clone stood outside the project folder, see lock_1_6), frozen 20 of 20 (cells added 1, removed 1, resized 0, moved 0, nets rerouted 49), record 31 of 31 within 2%, every own check passing; base and patched DEFs byte for byte those of base_rev_a and eco_rev_b3; masks changed V1 M2 V2 M3 V3 M4; release 1.2 (runs/release_1_6.rst)"
lock_1_6,2026-12-25,d68230d,signoff,,,,,,,,"signoff --only lock on commit d68230d in a worktree inside the project folder: 2 of 2 items pass, the project's copy of the locked limits equals the lock"
worst_1_6,2026-12-25,d68230d,paths,112.5,0,12.0,,,,,"make worst-paths and make eco-paths with CHECKS_DIR=build/rev_b/checks in the clone of release_1_6, 4 min 31 s in all: 25 setup and 20 hold paths re-timed within 0.05 ps of the sign-off (runs/release_1_6_paths.rst); new paths at least +607.1 ps setup at SS and +19.8 ps hold at FF (+114.3 on functional paths)"
route_fold_b,2026-12-25,fd2054c,route,90.3,0,13.0,,,,,"make route gds from rtl/ holding revision B's RTL (no ECO), eight threads, 25 min to GDS: the flow's first layout of revision B from scratch; same outline as release 1.1 (674 rows, die 368.496 x 186.300 um); signoff --only slack,electrical (run slack_fold) passes 36 of 36 and 13 of 13, setup +90.3 ps, hold +13.0 ps"
xcheck_min,2026-12-25,f6bd461,xcheck,,,,,,,,"make xcheck with each reset pin held for its own minimum length (32, 32, 8 and 80 ns): XCHECK PASS; make xcheck-bad refuses the design without reset (XCHECK FAIL 500 cycles with unknown control outputs); the check also passes with resets far shorter than the minimums (probes at half and at one synchronized cycle each), so it does not show that the minimums are needed"
bench_c1,2026-12-25,31bbbfe,bench,,,,,,,,"signoff --only lock,design,bench -j 4 on the 32-bit request format, 38 tags, the counters that take two events a cycle and the held snapshot: lock 2 of 2, design 14 of 14, bench 18 of 18 with every figure as before (unaligned ctl_rx 99.67%)"
bench_c2,2026-12-25,6d1fa3d,bench,,,,,,,,"signoff --only lock,design,bench -j 6 on revision C's RTL and the testbench with a case for each mended fault: lock 2 of 2, design 14 of 14, bench 18 of 18; ctl_rx 99.72% in the unaligned mix of writes and reads (now bench_rx_beat_pct), 100% in the workload (aligned_rx_beat_pct), ctl_tx 100%, shortest round trip 504 ns"
fn_c2,2026-12-25,6d1fa3d,function,,,,,,,,"signoff --only lock,design,coverage,mutants -j 4: coverage 100% of lines (2,534), 99.80% of branches (1,021 of 1,023); mutants 26 of 30 and 17 of 20, survivor 4 new (fab_port take_p stuck at 1 in the skid load), 20, 22, 28, 94, 104 and 107 as before"
route_c2,2026-12-25,6d1fa3d,route,148.6,0,12.1,0,,23965.2,161122,"make route gds of revision C from scratch, eight threads, 24 min: 128,459 cells and 31,285 flops in synthesis, the same 674-row outline (the die-area goal caps it; estimate 50.1%), routed utilization 49.71%; own checks pass: equivalence EQUIVALENT, floorplan checker, xcheck, scan shift 31,533 flops on 16 chains, utilization, SLVT share, clock targets, gate report (own_c)"
rec_c,2026-12-25,6d1fa3d,signoff,148.6,0,12.1,,,23965.2,,"signoff --only bench,size,placement,slack,electrical,power,routing --record -j 8 on route_c2, 54 min: all pass; setup +148.6 ps, hold +12.1 ps, power 107.27 mW, wire 1,473.6 mm, 128,453 cells counted; 26 figures written to runs/signoff.csv"
mut4_c,2026-12-25,6d1fa3d+,mutants,,,,,,,,"the case for mutant 4 (fab_s_tready behind a held skid beat with one posted entry free): the hand-made mutant copy holds it 3 cycles and fails reset_fab; clean RTL 18 of 18; signoff --only lock,design,mutants -j 4: 27 of 30 and 17 of 20, survivors 20, 22, 28, 94, 104, 107"
ci_c,2026-12-25,209bb8b,ci,,,,,,,,".ci/run in a clean clone with an empty HOME, beside release_1_7's own checks and first sign-off hour: 16 of 16 steps passed in about 1,050 s; its function checks: bench 18 of 18, coverage 100% of lines and 99.80% of branches (counter saturation after a double event and posted data credits beyond 16 in one cycle never taken), mutants 27 of 30 and 17 of 20"
views_c,2026-12-25,209bb8b,views,,,,,,,,"make views on route_c2's database: every view written; mean arrivals at SS clk_tl 253.1, clk_fab 264.1, clk_noc 226.8, clk_apb 141.2 ps; models within +2.0/-0.6 ps of the block at every corner and mode"
release_1_7,2026-12-25,209bb8b,release,148.6,0,12.1,0,0,23965.2,161122,"make signoff SIGNOFF_FLAGS=--release on 209bb8b in the project's folder, one command, reusing route_c2's layout (same RTL, flow and constraints), sign-off 21:19 to 23:59 UTC (9,570 s) on eight cores: SIGNOFF PASS marias_brg, 29 passed (frozen, antenna, rebuilt, levels, faults not applicable), lock 2 of 2, record 32 of 32, every own check passing; IR 1.09% on each rail, DRC 0 on 141 of 703 windows, coverage 100/99.80, mutants 27/30 and 17/20, gatesim 24 of 24, audits 28, 23, 19 and 3 items; release 1.3 (runs/release_1_7.rst)"
worst_c,2026-12-25,209bb8b,paths,148.6,0,12.1,,,,,"make worst-paths on release_1_7's timing reports, 5 min 17 s: 25 setup and 20 hold paths re-timed within 0.05 ps of the sign-off (runs/release_1_7_paths.rst)"
ci_d,2026-12-25,7fcd39f,ci,,,,,,,,".ci/run in a clean clone with an empty HOME after the mask difference left CI: 15 of 15 steps passed in about 900 s (23:58 to 00:13 UTC)"
