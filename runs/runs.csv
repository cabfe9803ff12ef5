run,rtl commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,cells,note
trial_place,da2cf56 (RTL of 23:15),placement,-2.7,-6.6,-9.2,not routed,not routed,40385,113121,"first designed floorplan, CONFLICT_DEPTH 32, S2M beat FIFO still in the RTL; hold with ideal clocks"
synth_depth,5045e58,synthesis,,,,,,,119102 / 114976,CONFLICT_DEPTH 32 against 16; 16 is taken
place_depth16,5045e58 (+ pick balancing in progress),placement,-5.1,-28.6,-8.9,not routed,not routed,41013,114976,placed func at SS; shift +837.1 ps; longest scan chain 793
cts_try,5045e58 (+ pick balancing in progress),clock tree (stopped in hold repair),,,-1029.2,not routed,not routed,41013,114976,stock tree; scan_en free in the flow SDC gives SE hold misses on 29318 endpoints
ci_place,a340a55,placement,-5.1,-28.6,-8.9,not routed,not routed,41013,114877,"clean checkout under .ci/run: flow through placement, floorplan check and signoff --early pass; supplies connected"
ci_function,5900f45,function checks,,,,,,,,"lock, design, bench (12 runs), coverage and mutants (26 of 30, 20 of 20) pass on a clean checkout; flow, floorplan check and early pass again"
cts_try2,6b6d9f2 (placement of a340a55),clock tree (stopped in setup repair),-545.2,-177308.4,,not routed,not routed,41013,114877,"stock tree with scan_en hold untimed; -718 ps after the tree, -545 ps after 3000 repair moves"
clock_structure,6b6d9f2 (placement of a340a55),clock tree (scratch sessions),-118.5,,,not routed,not routed,41013,114877,"aclk gate at the root, aclk_en counted from the pin, register files hung 60 ps early; before repair"
run1,503a7c3 (placement of a340a55),global route (stopped),-55.3,-1683.6,-82.3,0,not routed,41013,,11904 hold buffers after the tree; stopped for the scan output ties
cts2,503a7c3 (placement of a340a55),clock tree (stopped),-19.5,-1715.0,-45.2,not routed,not routed,41013,,scan chains reordered by clock leaf; 11539 hold buffers
route1,bb331e8 (RTL of 8b5b803),detailed route (stopped),-45.5,-183.9,6.7,0,"29,097 at 60% of iteration 1",41013,139590,own clock structure; 12160 hold buffers; global-route figures; detailed routing did not finish in the session
route2,d61089b (RTL of 8b5b803),final (GDS; detailed route bounded at 2 iterations),-42.6,-861.2,pass,0,5498,41013,290417 with fill,"routed database, GDS and netlist; signoff setup -42.6 ps at SS on 110 endpoints, 282 LVS shorts, 176 slew misses"
route3,d4ac1e8,final (GDS; detailed route bounded at 3 passes),-4.1,-7.0,-7.3,0,3381,41032,"137,344 (144,156 fill besides)","full signoff: 21 pass; setup -4.1 ps on 3 endpoints, hold -7.3 ps at FF on 4, 8 slew pins at SS, 129 LVS shorts, rtl and sdc misses; post-route repair round killed for memory in its detailed route"
route4,adef7a5 (RTL of f9b6c69),final (GDS; detailed route bounded at 5 passes on the command line),pass,,-16.3,0,10,41170,"115,220 at synthesis","full signoff: setup passes (the repair's own estimate -3.4 ps); hold -16.3 ps at FF on 9 endpoints (scan_in[0] to its first register), 2 slew pins at SS; the post-route swaps removed the wires of 122 nets (LVS opens, parasitics); own scripts pass"
release1,482e2b5,"final (GDS; detailed route unbounded, converged at 0)",-6.5,-6.5,-0.9,0,0,41170,"115,220 at synthesis","full signoff FAIL: routing, drc, lvs pass; setup 1 endpoint, hold 2 at FF, port skew 3 registers, 3 slew pins, rtl 32 registers, record; own scripts pass"
release2,5955e1b (flow to detailed route of 0033fdb),"final (GDS; detailed route unbounded, converged at 0)",+0.7,0,+1.5,0,0,41164,"115,200 at synthesis","make signoff: SIGNOFF OPEN, 27 pass, rtl open (32 read_op registers behind 36 constant queue flops); own scripts pass; clock-side post-route swaps"
lane_map,6125523,floorplan (RTL comparison on the floorplan's netlist),,,,,,,"114,193 at synthesis","signoff --only rtl on the synthesised netlist: 16 registers differ at a0b43ae (port 1's writer bit, a constant 1 in the queue), all compared at 6125523; both lane-map assertions fail once on a bad input; bench, coverage and mutants pass"
release3,a354d68 (flow of 6125523),"final (GDS; detailed route unbounded, converged at 0)",+0.7,0,-8.4,0,0,40893,"114,193 at synthesis","make signoff: SIGNOFF FAIL, 25 pass; rtl passes; failed: slack (hold scan_in[0] -8.4 ps at FF), clocks (port skew 49.5 ps at SS), electrical (slew 121 pins, 0.50 ns); pin order and check-targets pass"
release4,a6eb9a6 (flow to detailed route of 01109a0; repair of 58b4139),"final (GDS; detailed route unbounded, converged at 0)",+10.1,0,+3.9,0,0,40893,"114,193 at synthesis","make signoff: SIGNOFF PASS, 28 pass (a first sign-off at 58b4139 failed only on the three pending rows, which held nothing); fanout limit 32, scan-input hold margin 70 ps, repair on the committed constraints and sign-off's mean; pin order, check-targets, scan-sim and xcheck pass"
release5,649dcdc (flow of 01dfa0a),"final (GDS; detailed route unbounded, converged at 0)",+10.7,0,+3.8,0,0,44676,"116,603 at synthesis","signoff run --record at 649dcdc: SIGNOFF PASS, 28 pass (a first sign-off inside make signoff at befc68f failed crossings on the two reset synchronizers in shift, listed for both modes since); scan_en timed in shift; 52.3% of the scanned netlist, die 46,603 um2; pin order, check-targets, scan-sim, xcheck, views and golden-loop pass; signoff run --release at ab559bf: SIGNOFF PASS, 29 pass"
