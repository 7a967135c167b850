run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
backend_clock_tree_1,clock tree (trunk 100 um),,,,,,,backend_clock_tree.rst
backend_clock_tree_2,clock tree (port buffer first),,,,,,,backend_clock_tree.rst
backend_clock_tree_3,clock tree (trunk 200 um),,,,,,,backend_clock_tree.rst
placed_2237,global placement (first full netlist),-9.642,-6496.997,-0.694,,,1274453,placement_full_size.rst
placed_2326,detailed placement (NUM_STREAMS 4),-5.630,-3013.971,-0.694,,,1308588,placement_full_size.rst
place-2,detailed placement (enable tree; 1 ns slew; density 0.55),-4.457,-4936.7,-0.693,747,,1802015,flow_placement.rst
place-3,detailed placement (gaps between pairs at 30%),-5.494,-4884.8,-0.685,0,,1839513,flow_placement.rst
place-4,detailed placement (repair at 1 ns slew; constraint edit not committed),-4.932,-4880.1,-0.691,0,,1835625,flow_placement.rst
pass1-cts,clock tree and repair on place-4 (100 um trunks),-5.068,-4495.5,0.050,,,,backend_clock_tree.rst
tree-400,clock tree only on place-4 (400 um trunks),,,,,,,backend_clock_tree.rst
tree-400-v2,clock tree only on place-4 (400 um; balance after groups),,,,,,,backend_clock_tree.rst
pass1-groute,global route of pass1-cts (Metal2 0.50; Metal3 0.30),-5.69,-6760.1,-0.43,0,,,full_pass_1.rst
place-8,detailed placement failed (DPL-0036 in channels),,,,,,,placement_session2.rst
place-9,detailed placement (RTL 2e63289),-2.435,-1049.0,-0.682,,,,placement_session2.rst
pass2-cts,clock tree and repair on place-9 (400 um trunks),-2.534,-647.0,0.050,,,,placement_session2.rst
pass2-groute,global route of pass2-cts,-4.12,-1973.05,-0.83,0,,,placement_session2.rst
pass1-route,detailed route and GDS of pass1-groute (signoff checks in four groups),-9.478,,-0.326,0,0,2059729,full_pass_1.rst
pass3-cts,clock tree and repair on place-9 (same as pass2-cts),-2.534,-647.0,0.050,,,,full_pass_3.rst
pass3-groute,global route with clock-leaf and timing repair,-4.02,-1084.46,0.05,0,,,full_pass_3.rst
place-10,global and detailed placement of the QP-loop candidate (not in rtl/),-1.482,-441.156,-0.685,,,,placement_qp_candidate.rst
place-11a,placement of the QP-loop candidate with the parameter shadow held (not in rtl/ or flow/),-1.420,-412.9,,,,,placement_qp_candidate.rst
place-11b,placement of place-11a with first rate-control cuts (not in rtl/ or flow/),-1.689,-172.4,,,,,placement_qp_candidate.rst
place-11c,placement of place-11b with local enable copies (not in rtl/ or flow/),-2.523,-321.6,,,,,placement_qp_candidate.rst
place-11d,placement of place-11a with final rate-control cuts (not in rtl/ or flow/),-1.639,-456.8,,,,,placement_qp_candidate.rst
pass3-route,detailed route and antenna rounds of pass3-groute,,,,0,0,,full_pass_3.rst
place-12,placement and clock tree with a hard blockage over the u_lb1-u_lb2 channel (trial clone; not in flow/),-2.836,-403.103,-0.658,,,,full_pass_3.rst
pass3,routed and filled design of the frozen RTL (whole sign-off run with --record),-3.788,-1839.137,-0.018,0,0,2156950,full_pass_3.rst
place-13,placement with the east column's dead-end gaps rowless (pass4 and pass4b),-2.642,-646.621,-0.664,,,,full_pass_4.rst
pass4,global route of place-13 (clean checkout; setup after repair and hold before it; stopped by GRT-0232 in the last incremental reroute),-3.924,,-8.751,1,,,full_pass_4.rst
pass4b,global route of place-13 with hard blockages kept for the tree stage (before repair; stopped after global route),-4.83,,-1.95,0,,,full_pass_4.rst
eco-3,ECO stage on routed pass3 (to the end; setup worse from fanout buffers on diode-counted nets),-4.254,-3981.378,0.045,0,0,,full_pass_4.rst
pass4c,global route of place-13 with clock gates split across macros (after repair; stopped before detailed routing),-3.88,-2146.04,-0.09,0,,,full_pass_4.rst
eco-4,ECO stage on routed pass3 with antenna diodes off their nets during repair (to the end),-3.729,-1842.490,0.049,0,0,,full_pass_4.rst
pass4c-route,"detailed route and antenna rounds of pass4c's global route (before the ECO stage; extracted: setup slow func, hold fast func)",-4.760,-3639.450,-0.156,0,0,,full_pass_5.rst
pass4d,global route of pass4c's tree database with the route stage of ec75926 (trunk bar 0.15 ns; stopped in the clock step),,,,0,,,full_pass_5.rst
pass4e,global route as pass4d with clocks on Metal4 and Metal5 only (stopped with signal 11 in the clock step),,,,0,,,full_pass_5.rst
pass5-groute,clean clone: global route of its tree database (equal to pass4c's) with the route stage of d399c30 (stopped with signal 11 after the pad step),,,,0,,,full_pass_5.rst
pass4c-eco,"ECO stage on pass4c-route (extracted: setup slow func, hold fast func; one endpoint 2 ps short)",-4.028,-2757.311,-0.002,0,0,,full_pass_5.rst
pass4f,global route of pass4c's placement with the tree-stage step for nets across macros and the route stage of 6ffe1aa (stopped by GRT-0116 in the clock step's reroute),,,,0,,,full_pass_5.rst
tree-trials,tree stage cut before the port buffers then global route alone on pass4c's placement (mouth3 to mouth8; clock figures only),,,,,,,full_pass_6.rst
pass6-groute,clean clone at 1f27cf6 with make signoff: global route after repair (detailed routing started),-3.57,-2619.08,0.05,0,,,full_pass_6.rst
pass6-route,detailed route and antenna rounds of pass6 (before the ECO stage; extracted setup slow func and hold fast func),-4.342,-4018.537,-0.264,0,0,,full_pass_6.rst
pass6-eco,"ECO stage on pass6-route (extracted: setup slow func, hold fast func)",-3.649,-3569.839,-0.095,0,0,,full_pass_6.rst
pass7-groute,global route of pass6's placement with the balanced attach level of moved tree branches (trial; not in flow/),-3.61,-2378.30,0.04,0,,,full_pass_6.rst
place-14,placement of the QP-loop candidate with the flow of 79576ba (build pass8),-2.076,-341.185,-0.665,,,,placement_buffer_chains.rst
place-14-chains,place-14's database with rebuffer chains removed and setup repaired by sizing (trial script),-1.842,-84.797,-0.665,,,,placement_buffer_chains.rst
pass8-groute,global route of place-14 (flow of 79576ba; after repair),-4.21,-1730.19,0.05,0,,,placement_buffer_chains.rst
place-15,placement of the current RTL with rebuffer-chain removal (clean clone; build pass9),-1.846,-89.689,-0.665,,,,placement_buffer_chains.rst
pass6,routed and filled design of the first frozen RTL (make signoff from a clean clone; whole sign-off run),-3.649,-3570,-0.095,0,0,2165174,full_pass_6.rst
pass9-groute,global route of place-15 (current RTL and flow; after repair),-2.75,-390.34,0.05,0,,,placement_buffer_chains.rst
pass9,routed and filled design of the frozen RTL (make signoff from a clean clone; whole sign-off run),-2.809,-824.4,0.048,0,0,2162311,full_pass_7.rst
pass9-eco-all,pass9's filled database through the ECO stage with setup sizing on every failing endpoint (trial),-3.193,-390.791,0.047,,,,full_pass_7.rst
pass9-record,checks with recorded figures run again on pass9 with --record (bench size placement routing power slack constrained exceptions clocks),-2.809,-824.4,0.048,,,2162311,full_pass_7.rst
place-16,placement of pass9's RTL synthesized with the speed script (ABC_AREA 0; trial; 92105 logic cells),-2.380,-328.429,-0.678,,,1518841,placement_rate_control.rst
place-17,placement with the rate control's range select restructured alone (trial),-1.736,-238.233,-0.696,,,1436848,placement_rate_control.rst
place-18,placement of the RTL frozen at a57c6a8 (range select and QP raise; build pass10),-2.432,-102.796,-0.679,,,1441322,placement_rate_control.rst
pass10-groute,global route of place-18 (RTL a57c6a8; flow of f089e0b; after repair; stopped in detailed routing),-3.083,-441.8,0.00,0,,,placement_rate_control.rst
gr-trial,tree and global route of pass9 placement with the flow changes (seven threads; trial; after repair),-2.859,-498.8,0.05,0,,,full_pass_8.rst
place-19,placement with the QP raise of a57c6a8 alone (trial; six threads),-1.750,-117.088,-0.672,,,1430417,placement_rate_control.rst
pass11-groute,global route of place-15 with the flow of d1c979d (frozen RTL; after repair; byte-identical to gr-trial),-2.83,-497.28,0.05,0,,,full_pass_8.rst
pass11,routed and filled design of the frozen RTL with the flow of d1c979d (make signoff from a clean clone; sign-off in parts after an out-of-memory kill),-2.648,-1014,0.042,0,,2159090,full_pass_8.rst
pass11-record,checks with recorded figures run again on pass11 with --record (bench size placement routing power slack constrained exceptions clocks),-2.648,-1014,0.042,,,2159090,full_pass_8.rst
trialA-tree,tree stage of pass11's placement with channel feeds (trial; eight threads; its global route stopped before repair),-1.995,-105.677,,,,,full_pass_8.rst
trialB-groute,global route of trial A's tree with the global-route stage of 1523aac (trial; after repair),-2.66,-777.58,0.05,0,,,full_pass_8.rst
trialC-groute,global route of pass11's tree with the global-route stage of 1523aac (trial; after repair),-2.65,-504.95,0.04,0,,,full_pass_8.rst
pass12,routed and filled design of the frozen RTL with the flow of 278c796 (make checks from a clean clone; ECO stage's own figures; no sign-off run),-2.606,-1351.681,0.043,0,,2151278,full_pass_9.rst
pass13-place,detail placement of the repaired RTL (eaf3f3f; after repair; endpoint TNS of the repair log),-2.673,-223.5,,,,,full_pass_9.rst
pass13-tree,tree stage of the repaired RTL (10302b3; after repair; endpoint TNS of the repair log),-3.055,-281.6,,,,,full_pass_9.rst
pass14-place,detail placement of the repaired RTL with the flow of f56c272 (routability density cap; after repair; endpoint TNS of the repair log),-3.002,-316.6,,,,,full_pass_9.rst
pass13,routed and filled design of the repaired RTL (eaf3f3f with the tree-stage fix of 10302b3; placed before the density cap; ECO stage's own figures; no sign-off run),-3.816,-1830.719,0.047,0,,,full_pass_9.rst
pass14-tree,tree stage of the repaired RTL with the flow of f56c272 (after repair; endpoint TNS of the repair log),-3.289,-318.7,,,,,full_pass_10.rst
pass14,global route of pass14 (stopped with GRT-0116 after 100 extra iterations),,,,57,,,full_pass_10.rst
pass13-signoff,whole sign-off run of pass13 (signoff 1.6d on 87d37c3; slow setup and fast hold),-3.816,-1831,0.047,0,0,2305159,full_pass_10.rst
tree-split-tree,tree stage with gate copies and clustering on pass14's placement (after repair; endpoint TNS of the repair log),-3.351,-388.4,,,,,full_pass_10.rst
tree-split,global route of the tree-split trial (stopped with GRT-0116),,,,57,,,full_pass_10.rst
clock-tree-tree,tree stage of branch clock-tree on pass14's placement (after repair; endpoint TNS of the repair log),-3.348,-380.0,,,,,clock_tree_pass14.rst
clock-tree,global route of branch clock-tree on pass14's placement (after repair),-3.92,-776.3,0.05,0,,,clock_tree_pass14.rst
g1,global route alone of pass14's tree database with Metal3 0.25 and Metal5 0.10 held back (after repair),-3.80,-1277.96,0.04,0,,,full_pass_10.rst
g2,global route alone of pass14's tree database with Metal3 0.20 and Metal5 0.05 held back (after repair),-3.74,-993.19,0.02,0,,,full_pass_10.rst
pass15-place,detail placement of 1b08a97 (rate-control range tests; after repair; endpoint TNS of the repair log),-2.017,-142.7,,,,,full_pass_11.rst
pass16-place,detail placement of the frozen RTL 78f9cd9 on the flow of 33c8950 (after repair; endpoint TNS of the repair log),-1.674,-140.5,,,,,full_pass_11.rst
pass16-tree,tree stage of pass16 (after repair; endpoint TNS of the repair log),-2.200,-137.3,,,,,full_pass_11.rst
pass16-gr1,global route of pass16 with 0.50/0.20/0.15/0.05 held back (stopped at extra iteration 61 of 100, still removing overflow),,,,,,,full_pass_11.rst
pass16-gr,global route of pass16's tree database with 0.45/0.15/0.10/0 held back (run g3; 4 threads; after repair),-2.51,-776.17,0.05,0,,,full_pass_11.rst
pass16-dr,detailed routing of pass16 on run g3's database (14 threads; stopped after iteration 8 of the optimization),,,,,3830,,full_pass_11.rst
g4,global route of pass16's tree database with 0.50/0.15/0.10/0 held back (2 threads; after repair),-2.38,-729.03,0.02,0,,,full_pass_11.rst
g4-dr,detailed routing of run g4's database (14 threads; unfinished; violations after the 11th iteration),,,,,1248,,full_pass_11.rst
g4-guides-regions,guides made again from g4's database with region adjustments (8 threads; run stopped in detailed routing),,,,8073,,,full_pass_12.rst
pass17-guides,guides made again from g4's database at 0.50/0.30/0.15/0 (8 threads),,,,336,,,full_pass_12.rst
pass17-dr,detailed routing of run g4's database on pass17's guides (14 threads; 43 iterations),,,,,0,,full_pass_12.rst
pass17-eco-before,ECO stage of pass17: extracted filled database before repair (8 threads; func slow setup and fast hold),-5.690,-4591.15,-0.235,,,,full_pass_12.rst
pass18-place,detail placement of the frozen RTL rebuilt from synthesis at 8351b7a (after repair; endpoint TNS of the repair log; equals pass16),-1.674,-140.5,,,,,full_pass_13.rst
pass18-tree,tree stage of pass18 (after repair; endpoint TNS of the repair log; equals pass16),-2.200,-137.3,,,,,full_pass_13.rst
pass18-gr,global route of pass18 (8 threads; after repair; equals g4),-2.38,-729.03,0.02,0,,,full_pass_13.rst
pass18-guides,guides made again from pass18's global-route database at 0.50/0.30/0.15/0 (8 threads; equals pass17),,,,336,,,full_pass_13.rst
pass19-place,detail placement of the RTL of d326192 from synthesis (after repair; endpoint TNS of the repair log),-1.066,-34.9,,,,,full_pass_14.rst
pass19-tree,tree stage of pass19 (after repair; endpoint TNS of the repair log),-1.323,-49.3,,,,,full_pass_14.rst
pass19-gr,route stage of pass19 (8 threads; after repair; one Metal5 edge over after 100 extra iterations; congestion allowed from 189ac57),-1.46,-407.49,0.05,1,,,full_pass_14.rst
pass19-dr-start,first detailed-route stage of pass19 (guides at 0.50/0.30/0.15/0 with 293 edges over on 8 threads; iterations 0 and 1 on 14 threads; violations after iteration 1),,,,293,37975,,full_pass_14.rst
