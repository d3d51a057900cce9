run,date,commit,stage,clk_core_wns_ps,clk_core_tns_ps,hold_ps,overflow,drc,cells,design_area_um2,record
001,2026-12-23,ee2b766,place,83.0,0.0,-9.3 (ideal clocks),n/a,n/a,76270,20138,runs/001_trial_placement.rst
002,2026-12-23,94329a7,place (make ci in a clean clone THREADS=6),25.9,0.0,-9.3 (ideal clocks),n/a,n/a,76497,see log,runs/002_ci_clean_clone.rst
003,2026-12-23,3859836,cts,24.7,0.0,7.9 (SS and FF loaded; 4096 hold cells),n/a,n/a,see record,20893 (57%),runs/003_clock_tree.rst
004,2026-12-23,3859836,global route,-1410.3,-152217,-203.6,1878,n/a,see record,n/a,runs/004_global_route.rst
005,2026-12-23,3859836,detailed route iteration 0 (not converged),n/a,n/a,n/a,1878,44840,see record,n/a,runs/005_detailed_route.rst
006,2026-12-23,see record,global route probe after placement (two floorplans),-268.0 (variant; base -1227.5),-6146 (base -96224),n/a (ideal clocks),0 (base 1845),n/a,75982,see record,runs/006_floorplan_probe.rst
007,2026-12-24,aaf88e7,detailed route (full pass to GDS),-103.8,-1703.5,-24.3 (extracted; 8202 hold cells at CTS),0 (global route; 55 after the second route),0 (9 iterations),95199,23141 (59%),runs/007_full_pass.rst
008,2026-12-24,aaf88e7,signoff run (both modes and every corner),-97.1,see record,-24.3,n/a,0 (kit deck),95199,13866 cells + 9139 macros,runs/008_full_signoff.rst
009,2026-12-24,c5c8d8e,two repair trials on the routed block (stopped),-103.8 (before),-1703.5 (before),-24.3 (before),n/a,n/a,95199,n/a,runs/009_eco_trial.rst
010,2026-12-24,8486d45,closure trials (placement; clock tree and global route on the old grid; IR analysis; repair on the run 007 block),-51.1 (global route),-507.9,-1.5 (global route),0,n/a,see record,n/a,runs/010_closure_trials.rst
011,2026-12-24,33ed61e,make signoff in one piece (clean clone; 3 h 7 min),+1.9 (sign-off),0.0,-2.7 (sign-off FF),0 (global route),6 (13 iterations); 41318 sign-off markers,95359,13865 cells + 9139 macros,runs/011_make_signoff.rst
012,2026-12-24,f0f5923,fixed repair stage on the routed block of run 011; signoff --only routing drc lvs,+1.9 (flow extraction),0.0,+2.4 (flow extraction),n/a,6 router markers; DRC pass (sampled windows),95359,n/a,runs/012_eco_fix_check.rst
013,2026-12-24,f6a9f1b,make views on the run 011 block (557 s at THREADS=4),+1.94 (func SDC at SS),n/a,-3.19 (func SDC at FF),n/a,n/a,95359,n/a,runs/013_views_trial.rst
014,2026-12-24,(uncommitted trial),port strips + planned clk_fab to global route (exp13),-1149.7 (global route); -166.7 after repair,-30963,-88.6 (global route); -30.1 after repair,0,n/a,see record,n/a,runs/014_port_strips_trial.rst
015,2026-12-24,377b702,make signoff in one piece (clean clone; 2 h 21 min),+11.6 (sign-off),0.0,-6.9 (sign-off FF; 4 endpoints),0 (global route),0 (8 iterations); routing DRC LVS pass,95387,13871 cells + 9139 macros,runs/015_make_signoff.rst
016,2026-12-24,451c744 (trial on branch floorplan-strips),planned lane floorplan to global route (exp14 to exp16),-22.3 (global route repaired),-40.0,+5.6 (global route repaired),0,n/a,see record,n/a,runs/016_planned_lane_trial.rst
017,2026-12-24,99df9ca,routed-block repair with delay cells on run 015's block,+2.0 (flow extraction),0.0,+2.8 (flow extraction FF),n/a,0 (3 iterations),95402,n/a,runs/017_eco_delay_cells.rst
018,2026-12-25,1173270 (routed database of a clean-clone start at 531c871; the eco stage and later ran again from it),make signoff with restitched chains and the routed-block repair,+17.8 (sign-off),0.0,+1.3 (sign-off FF),0 (global route),0 (8 iterations); routing DRC LVS pass; SIGNOFF OPEN (slew 5 pins),89457,13264 cells + 9139 macros,runs/018_make_signoff.rst
019,2026-12-25,962d9da (trial on branch port-buffers),port buffers that drive their pins alone (placement on run 015's floorplan),+61.5 (placement ideal clocks),0.0,n/a,n/a,n/a,see record,n/a,runs/019_port_buffer_trial.rst
020,2026-12-25,bbe7270,make signoff in one piece from a clean clone (slew margin 35% before routing),+10.7 (sign-off),0.0,-1.2 (sign-off FF; 2 endpoints),0 (global route),0 (8 iterations); routing DRC LVS pass; SIGNOFF FAIL (hold; stale pending row),89933,13341 cells + 9139 macros,runs/020_make_signoff.rst
021,2026-12-25,92ab747 (clean-clone start at 243281e; moved on between stages; pending of b219b4c),make signoff with port budgets on sign-off's references,+2.9 (sign-off),0.0,+6.3 (sign-off FF),0 (global route),1 (12 iterations; M2 spacing beside an SRAM); DRC LVS pass; SIGNOFF OPEN (slew 4 pins; routing 1),89969,13344 cells + 9139 macros,runs/021_make_signoff.rst
022,2026-12-25,e7d4dcf,make signoff in one piece from a clean clone (x2 lane drivers; routing keep-outs round the macros); then signoff --release,+2.3 (sign-off),0.0,+0.8 (sign-off FF),0 (global route),0 (5 iterations); routing DRC LVS pass; SIGNOFF PASS; release PASS,89949,13344 cells + 9139 macros,runs/022_make_signoff.rst
023,2026-12-25,bbc95c1,make signoff in one piece from a clean clone (hold delay cells under 8 ps in front of the driving buffer; setup LVT swaps under 25 ps on the routed block); trials on run 022's routed block; then signoff --release,+31.6 (sign-off),0.0,+8.5 (sign-off FF),0 (global route),0 (5 iterations); routing DRC LVS pass; SIGNOFF PASS; release PASS,89966,13345 cells + 9139 macros,runs/023_make_signoff.rst
024,2026-12-26,1606ec0,trial to global route on run 023's netlist (NoC port strips and pin buffers; clk_core groups aligned after the tree); clock-tree options on run 023's placement,-7.5 (global route; repaired),-7.5,-1.6 (global route),0 (global route),n/a,90517 at global route,13558 cells + 9139 macros (tree stage),runs/024_noc_strips_trial.rst
025,2026-12-26,1606ec0,make signoff in one piece from a clean clone (NoC port strips and pin buffers; clk_core groups aligned; Liberty views without set_load and checked against flat timing); no --release,+29.1 (sign-off),0.0,+5.7 (sign-off FF),0 (global route),0 (8 iterations); routing DRC LVS pass; SIGNOFF FAIL (clocks: slew 8 pins at TT); final-checks FAIL (clk_core spread; entries after port_data; scan flush trace depth),90786,13453 cells + 9139 macros,runs/025_make_signoff.rst
026,2026-12-26,6b6687c,trials: tree stage on run 025's placement (tree buffers over their loads; leaves with far registers split; clock-pin slew at TT checked after the stage) to global route; routed-block stage on run 025's routed block (delay cells in series by need; 10 ps),-5.1 (global route; repaired),-15.4,+10.0 (sign-off FF; run 025's routed block),0 (global route),n/a,n/a,13542 cells + 9139 macros (tree stage),runs/026_tree_slew_trials.rst
027,2026-12-26,6b6687c/f4b62e7,make signoff from a clean clone of 6b6687c (tree buffers over their loads; split leaves; clock slew checked after the tree; delay cells by need) to the routed block; routed-block stage resumed with 8eac91b a3e1400 and f4b62e7 (the three delay cells did not route; swapped block passed on); finish views signoff --record final-checks on f4b62e7; no --release,+25.3 (sign-off),0.0,+3.9 (sign-off FF),0 (global route),0 (8 iterations); routing DRC LVS pass; SIGNOFF FAIL (electrical: data slew 2 pins at SS); clocks pass; final-checks FAIL (clk_core spread; entries after port_data),90461,13421 cells + 9139 macros,runs/027_make_signoff.rst
029,2026-12-26,1c3b215,trials on run 027's blocks: Liberty check arcs raised by their derate shares (views and model check at SS and FF); routed-block patch with the signal nets around the router violations taken up; the resized driver routed alone (ended by the memory limit),n/a,n/a,n/a,n/a,5 router violations (patch with delay cells; as run 027),n/a,n/a,runs/029_views_and_patch_trials.rst
030,2026-12-26,1c3b215,make signoff in one piece from a clean clone (views with derate shares in their check arcs; routed-block resize with its own route); no --release,+27.0 (sign-off),0.0,+10.0 (sign-off FF),0 (global route),"0 (8 iterations); routing DRC LVS pass; SIGNOFF OPEN (electrical: data slew 21 pins at SS, pending); final-checks FAIL (clk_core spread; entries after port_data); views FAIL (noc_in_ready at FF)",90514,13426 cells + 9139 macros,runs/030_make_signoff.rst
031,2026-12-26,73b91dd,routed-block and finish stages resumed on run 030's routed block with the least-larger-drive resize (3 drivers: OR3x2 and two BUFx6f); signoff --only electrical,+27.0 (finish),0.0,+10.0 (finish FF),n/a,"0 router violations (2nd attempt); electrical: 0 data pins over 320 ps at SS, worst 308.3 ps; fails only on its stale pending row",n/a,n/a,runs/030_make_signoff.rst
032,2026-12-26,591e8e5,"make signoff from a clean clone (pending slew row dropped), brought to 23d4c78 before the views; stopped in the routed-block patch: 23 router violations on the resized BUFx6f net through two attempts, router crash (signal 11) in the fourth",+25.3 (routed-block swaps),0.0,+3.9 (routed-block swaps),0 (global route),"stopped: 23 router violations in the patch, then a crash; no GDS or sign-off",n/a,n/a,runs/032_make_signoff_and_resume.rst
033,2026-12-26,23d4c78,"run 032's swapped block (without the patch) taken by hand through finish, GDS, views with min libraries, sign-off and the own checks",+25.3 (sign-off),0.0,+3.9 (sign-off FF),n/a,"0; routing DRC LVS pass; SIGNOFF FAIL (electrical: data slew 2 pins at SS, 335.3 ps); final-checks FAIL (clk_core spread 77.8 ps; entries 60.8 ps); views PASS (within 2.3 ps)",90461,13421 cells + 9139 macros,runs/032_make_signoff_and_resume.rst
034,2026-12-26,42a3817,trial on a copy of run 032's swapped block: the routed-block patch with only the OR3x2 resize and the three delay cells (no BUFx6f),n/a,n/a,n/a,n/a,5 router violations after attempts 2 and 3 (beside the delay cells of u_ingress.g_entry[4].entry[52]/SI and one M4 short nearby); stopped in attempt 4 at the end of the session,n/a,n/a,runs/032_make_signoff_and_resume.rst
035,2026-12-27,066f007,make signoff from a clean clone of the RTL mends (brought to b078f64 before the route stage); the second global route took a corner-turn net about 110 um round bank 4; stopped as the routed-block patch started,"-72.2 (routed-block swaps; -196.4 routed, -155.1 global route repaired)",-3109.3 (after swaps),+6.1 (routed-block swaps),0 (global route),0 after detailed routing (142 min); no GDS or sign-off,n/a,n/a,runs/035_rtl_mends_make_signoff.rst
036,2026-12-27,b078f64,"trial on run 035's saved global route: routed globally again and repaired on that estimate (repair_design, then repair_timing sizing only); not legalized or routed",+0.4 (global route estimate; -117.3 before the repair),0.0,-8.1 (not repaired),n/a,n/a,n/a,n/a,runs/035_rtl_mends_make_signoff.rst
037,2026-12-27,06ef259,make signoff from a clean clone of 86f36f1 (brought to 06ef259 before the route stage): a sizing repair and a third global route after the second; stopped in the detailed route; the route stage then rerun to global route with critical nets 1% (a3413cb),-84.7 (third global route; -155.1 second; -226.5 with critical nets),-3975.5 (third global route),-14.7 (third global route; -2.5 with critical nets),2 (third global route; 32 with critical nets),n/a (stopped in the detailed route),n/a,n/a,runs/037_route_repairs.rst
038,2026-12-27,b078f64,"trial on run 035's saved global route (scratch script with the commands that 06ef259 adds): routed again, the sizing repair and a third global route; not routed in detail",-11.6 (third global route; -117.3 second),-74.9,-8.7,30,n/a (30 pins over the slew limit on the estimate),n/a,n/a,runs/037_route_repairs.rst
039,2026-12-27,b078f64,trial on run 037's third global route (scratch script): routed again with critical nets 1% chosen on the placement estimate,-119.0 (global route estimate),-6235.2,-8.8,30,n/a,n/a,n/a,runs/037_route_repairs.rst
040,2026-12-27,dedbcd8,route stage to global route on run 037's tree with 9% of M4 and M6 kept for the detailed router (15% before); its detailed route then ran in run 037's build folder and was stopped after 12 iterations,"-14.1 (third global route; -25.3 first, -138.0 second)",-58.8 (third global route),+2.2 (third global route),0 (all three global routes),"221 after 12 detailed-route iterations (35,669 after the first pass); stopped before it ended",n/a,n/a,runs/037_route_repairs.rst
041,2026-12-27,dedbcd8,trial (the route stage with a scratch stop after the second global route) on run 037's tree with 9% of M4 and M6; saved to trace the second route's worst path,-138.0 (second global route),-7305.4,-3.2,0,n/a,n/a,n/a,runs/037_route_repairs.rst
042,2026-12-27,83c2924,route stage on a copy of run 037's tree with a further 7% of M4 and M6 kept over the 4 um of lane between ft_mid and the ring node; stopped after the first global route,-1138.4 (first global route),-102823.3,-9.7 (first global route),522 (first global route),n/a,n/a,n/a,runs/042_mid_stage_cells.rst
043,2026-12-27,7c3ec45,"route stage to GDS on a copy of run 037's tree (a clean clone of 86f36f1), the lane's single-register cells joined to ft_mid; GDS streamed again after a copied kit, views at 3ce9dce, sign-off with --record and final-checks by hand; --release at 5edc366","+26.7 (sign-off; +4.5 third global route, -20.3 routed)",0.0,+10.1 (sign-off FF),0 (all three global routes),0 after 7 detailed-route iterations (67 min); routing DRC LVS pass; SIGNOFF PASS (28 checks); final-checks FAIL (clk_core spread 74.1 ps; entries 46.0 ps); views PASS at 3ce9dce (within 6.0 ps),90069,13385 cells + 9139 macros,runs/042_mid_stage_cells.rst
044,2026-12-28,ba7dcf3,make signoff THREADS=8 SIGNOFF_FLAGS=--record from a clean clone in one piece (4 h 14 min); placement differs from run 037 in the mirroring step only; 7 delay cells routed on the routed block in one attempt; --release at 221c9ef,"+27.2 (sign-off; +1.2 third global route, +11.1 routed)",0.0,+10.0 (sign-off FF),0 (all three global routes),"0 after 5 detailed-route iterations (75 min); routing DRC LVS pass; SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29 checks); final-checks FAIL (clk_core spread 73.6 ps; entries 56.7 ps); views PASS (within 5.7 ps)",90127,13391 cells + 9139 macros,runs/044_make_signoff.rst
045,2026-12-28,ba7dcf3,"trial: routed-block stage on a copy of run 043's routed block with the delay-cell margin at 11.5 ps (114 delay cells); the first try at 4 threads was stopped by a memory guard, the second at 8 threads routed the patch clean in one attempt",n/a,n/a,n/a,n/a,"0 after the patch route's 3rd iteration (96, 12, 3; 26 min at 8 threads); not extracted or signed off",n/a,n/a,runs/044_make_signoff.rst
