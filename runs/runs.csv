run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,commit,note
place-1,emi_port,place,0.1256,0.0,,,,,fa8d445,first placement; ideal clocks; sojourn subtract after the macro read worst
place-1,sausalito_emi,place,0.0574,0.0,,,,,fa8d445,first placement with the partition's pre-tree timing model; 38700 cells of which 27588 buffers
groute-1,sausalito_emi,global_route,,,,18% of the die over capacity (32405 gcell edges),,,fa8d445,spine 50.22 um; horizontal overflow in the spine and beside the east telemetry macros
place-4,emi_port,place,0.1245,0.0,,,,4348.7,f34b684,ideal clocks; sojourn path worst at +0.125 ns; rebuilt after the link-phase RTL change
cts-1,emi_port,cts,0.0708,0.0,0.0077,,,4658.1,f34b684,macro clock pins tapped on the tree; rclk at -100 ps; hold buffers 4.0%; 350.6 ps insertion; spread 15.2 ps at SS
route-1,emi_port,global_route,0.0328,0.0,0.0084,9 edges over adjusted capacity (0 over tracks),,4699.2,f34b684,detailed route stopped at DRT-0073: 404 macro pins off the M4 tracks; rclk drifted to -125 and -134 ps on global-route wires
cts-4,emi_port,cts,0.0314,0.0,0.0068,,,4602,f34b684,macros a row lower on the M4 tracks; insertion 350.8 ps; spread 14.9 ps; hold buffers 3.1%
route-4,emi_port,global_route,0.0708,0.0,0.0080,11 edges over adjusted capacity (0 over tracks),,4649,f34b684,tap buffers sized again on global-route wires; high wclk +16 ps
route-4,emi_port,detailed_route,,,,0,267,4649,f34b684,router stopped after 4 optimization passes; every marker at the macros' M4 pin edges
final-4,emi_port,final,0.0775,0.0,0.0055,0,267,4649.5,f34b684,extracted; insertion 347.1 ps; spread 10.4 ps; hold buffers 3.69%; SLVT 0.3%
groute-2,sausalito_emi,global_route,0.0451,0.0,,1.7% of the die over capacity (20651 tracks),,,7e7822a,partition ORs rebuilt as column chains; spine 50.22 um
groute-3,sausalito_emi,global_route,0.0111,0.0,,2.6% of the die over capacity (29495 tracks),,,7e7822a,deparser and update registers in the middle; descriptor pins above their partitions at 9.1 per um
groute-4,sausalito_emi,global_route,0.0410,0.0,,0.9% of the die over capacity (7736 tracks),,,7e7822a,channel rows cut; descriptor pins at 4.5 per um; 1408 nets beside the east macros against 1388 free tracks
groute-5,sausalito_emi,global_route,0.0595,0.0,,1.7% of the die over capacity (15270 tracks),,,7e7822a,spine 61.29 um; north margin full of the descriptor input buffers
groute-6,sausalito_emi,global_route,0.0436,0.0,,0.1% of the die over capacity (1062 tracks),,,7e7822a,north margin 8.64 um; 1387 nets beside the east macros against 2013 free tracks (69%)
cts-1,sausalito_emi,cts,-0.0017,-0.0017,0.0086,,,4299.6,7e7822a,H-tree to the partitions at 237 ps; registers 573 to 626 ps at SS; hold buffers 5.6%; stand-in partition views
route-1,sausalito_emi,global_route,-0.1067,-5.7234,-0.0071,1829 edges over adjusted capacity (0 over tracks),,4299.6,7e7822a,after the tree; before repair
route-1,sausalito_emi,global_route,-0.3200,-161.8492,-0.0060,9058 edges over adjusted capacity (0 over tracks),,6541.0,7e7822a,slew and timing repair on global routes; 24538 buffers
route-2,sausalito_emi,global_route,-0.0048,-0.0122,0.0087,1648 edges over adjusted capacity (0 over tracks),,5194.7,7e7822a,timing repair alone on global routes; hold buffers 8.9%; registers 624 to 705 ps at SS
route-3,sausalito_emi,global_route,-0.1189,-6.0432,0.0109,1680 edges over adjusted capacity (0 over tracks),,4534.2,7e7822a,one register pad off for the spread; access mux and deparser outputs left failing; hold buffers 10.5%
route-4,sausalito_emi,global_route,0.0021,0.0,0.0077,1822 edges over adjusted capacity (0 over tracks),,5164.7,7e7822a,setup repaired again after hold; registers 582 to 663 ps at SS; about 94 ps across the hierarchy; hold buffers 11.3%
cts-2,sausalito_emi,cts,-0.0041,-0.0041,0.0082,,,4154.8,7e7822a,partition's routed views; partition pins 247 to 262 ps; registers 573 to 625 ps at SS; hold buffers 3.7%
route-5,sausalito_emi,global_route,-0.1030,-11.3100,-0.0048,1269 edges over adjusted capacity (0 over tracks),,4154.8,7e7822a,routed views; before repair; deparser outputs and telemetry access mux worst
route-5,sausalito_emi,global_route,-0.0169,-0.0771,0.0098,1566 edges over adjusted capacity (0 over tracks),,5124.7,7e7822a,routed views; one register pad off; about 78 ps across the hierarchy; hold buffers 8.0%; 13 deparser outputs miss
views-5,emi_port,views,,,,,,,1d9650d,reset pins as recovery and removal; removal 314.4 ps (rst_core_n) and 81.0 ps (rst_tm_n) at SS; top gate check clean
make-1,sausalito_emi,place,0.0524,0.0,-0.0059,,,4586.6,1d9650d,through make on the routed partition's views and the committed constraints; ideal clocks; 37562 cells of which 25019 buffers
make-1,sausalito_emi,cts,-0.3454,-11.5079,0.0060,,,4594.8,1d9650d,clk_tm ports worst (scan_out and tm_credit); hold buffers 14.3%
make-1,sausalito_emi,global_route,-0.3481,-26.6295,-0.0411,1756 edges over adjusted capacity (0 over tracks),,4594.8,1d9650d,before repair
make-1,sausalito_emi,global_route,-0.3430,-14.3197,-0.0010,6121 edges over adjusted capacity (0 over tracks),,6655.4,1d9650d,after repair; deparser outputs -100.5 ps; hold buffers 27.1% of which 17896 on the descriptor inputs
make-2,sausalito_emi,place,0.0418,0.0,-0.0044,,,3915.2,1d9650d,deparser register in its own region 49.68 um east of the spine centre; 29328 cells of which 16794 buffers
make-2,sausalito_emi,cts,-0.3500,-10.4978,-0.0551,,,4411.9,1d9650d,hold repair stopped at its buffer limit; hold buffers 14.8%
make-2,sausalito_emi,global_route,-0.3459,-22.0958,-0.0565,474 edges over adjusted capacity (0 over tracks),,4411.9,1d9650d,before repair
make-2,sausalito_emi,global_route,-0.3441,-12.1110,0.0100,495 edges over adjusted capacity (0 over tracks),,4771.5,1d9650d,after repair; deparser outputs -19.3 ps; prs_valid to the parser clock gates -115.1 ps; hold buffers 21.2%; placed netlist equivalent to the RTL
signoff-3,emi_port,signoff,0.0829,0.0,0.0059,0,0,4649.5,1336901,SIGNOFF PASS; 28 checks; gate-level 24 of 24; mutants and coverage pass
make-3,sausalito_emi,cts,0.0125,0.0,0.0082,,,,2a9ab0d,clk_tm output registers behind pads at 484.3 ps for 485.3 ps; register files off the M4 tracks
make-3,sausalito_emi,global_route,-0.1161,-3.6935,0.0059,,,,2a9ab0d,after repair; estimates put the east end of the register tree 130 ps late; hold share 4.5% before repair
make-3,sausalito_emi,route,,,,,,,2a9ab0d,stopped at once: DRT-0073 on 1680 register-file pins off their tracks
make-4,sausalito_emi,global_route,-0.0577,-0.2639,0.0120,704 edges over adjusted capacity (0 over tracks),,,97efd8f,register files on M4 tracks; hold share 7.6%; pin windows still narrow
make-4,sausalito_emi,route,,,,,9912,,97efd8f,stopped after four rounds; M5 spacing and M6 shorts at the partitions' pin edges
make-5,sausalito_emi,global_route,-0.0552,-1.4923,0.0061,,,,97efd8f,pin windows as wide as a wide shape's spacing; hold share 11.3%
make-5,sausalito_emi,final,-0.0793,-5.3836,0.0097,,0,4873.1,97efd8f,routed clean; extracted spread 79 ps; hold buffers from global-route estimates on chains with 389 ps of hold slack
make-6,sausalito_emi,global_route,-0.1001,-0.5469,0.0061,894 edges over adjusted capacity (0 over tracks),,,4665170,estimates foretell extraction; clock spread still 125 ps estimated
make-6,sausalito_emi,final,-0.0080,-0.0080,0.0142,,0,5046.0,4665170,routed repair three rounds; spread 77 ps; hold share 8.5%; SLVT 3.4%; insertion 582 ps and register-file schedule miss the figures check
signoff-4,emi_port,signoff,0.0829,0.0,0.0059,,0,4649.5,513dbcb,SIGNOFF PASS; 28 checks; link bench in mutants (30 of 30 and 19 of 20)
make-7,sausalito_emi,final,0.0103,0.0,0.0122,,0,4525.6,df55445,clock pads and register-file taps set again on routed wires; schedule passes; insertion 632 ps
signoff-t1,sausalito_emi,signoff,,,,,,,df55445,SIGNOFF FAIL; 24 passed; slack 42 of 42; failed crossings ir (2.65%) drc lvs exceptions record
make-8,sausalito_emi,final,0.0067,0.0,0.0124,,0,4418.7,f5bace8,M8 and M9 at 12.6 um; names of hand-made nets apart from instances; insertion 606 ps
signoff-t2,sausalito_emi,signoff,,,,,,,f5bace8,stopped; equiv rtl gatesim failed: two register-file write clocks hung behind a parser clock gate
make-9,sausalito_emi,final,0.0006,0.0,0.0131,,0,4621.2,e94e1aa,taps off gated nets; hold share 5.85%; write clocks of units 4 to 7 up to 21 ps late
t1,sausalito_emi,final,0.0052,0.0,0.0136,,,,1c06888,fitted pads with taps refitted after pads were moved; pins 247.6 to 262.0 ps; top flops 591.8 ps; read clocks of register files 4 to 7 up to 46.2 ps late on stale parasitics
signoff-t3,sausalito_emi,signoff,,,,,,,e94e1aa,stopped after 28 min; equiv rtl gatesim slack pass; lvs gds/cells (mirrored blocks); IR 1.84% VDD 1.71% VSS
signoff-t4,sausalito_emi,signoff,0.0155,0.0,0.0087,,0,4621.2,9edf941,SIGNOFF PASS; 29 checks; IR 1.84%; mutants 28 of 30 and 17 of 20; layout of e94e1aa
rc-E,sausalito_emi,final,0.0021,0.0,,,,4621.2,e94e1aa,timing session at SS with the flow's SPEF read before the constraints; 0.0006 in the flow's final report; 0.0155 on sign-off's extraction in the same session
make-10,sausalito_emi,final,0.0029,0.0,0.0127,,0,4883.7,1c06888,fitted clock pads in rounds; partition pins 251.7 to 257.3 ps; hold share 11.69% from hold repair at global route
t2,sausalito_emi,final,0.0109,0.0,0.0025,,,3563.0,1c06888,no hold repair at global route; hold share 2.83%; routed repair rounds undone
t3,sausalito_emi,final,-0.0013,-0.0013,0.0160,,,4424.2,1c06888,hold margin 10 ps; dps_data[42] output misses
t4,sausalito_emi,final,0.0186,0.0,0.0104,,,4491.3,1c06888,register tree's upper buffers fitted; top flops 623.3 ps after their refit was routed
t5,sausalito_emi,final,0.0192,0.0,0.0104,,,4478.6,1c06888,cells nearest the pins fitted after the tree's buffers; stages run by hand at 4 threads; make-11 repeated it exactly
make-11,sausalito_emi,final,0.0192,0.0,0.0104,,0,4478.6,1c06888,cells nearest the pins fitted after the tree's buffers; top flops 603.9 ps; pins 251.7 to 258.1 ps; sinks within 3.6 ps; hold share 6.64%
make-12,sausalito_emi,final,-0.0157,-0.0269,-0.0102,,,4476.9,1c06888,fourth fit after the routed repair; top flops 668.1 ps; taken out
flat-5,sausalito_emi,flat,0.0022,0.0,0.0066,,,,1c06888,flat timing on make-11 and the partition of 1c06888; 4 sessions pass; top flops 603.9 ps; partition flops 598.3 to 604.4 ps
mutants-1,sausalito_emi,signoff,,,,,,,1c06888,--only mutants with the stronger crossbar late_descriptor and registers runs; 30 of 30 and 19 of 20; survivor 101 changes no output
mutants-1,emi_port,signoff,,,,,,,1c06888,--only mutants with the same bench; 30 of 30 and 19 of 20 (one equivalent); survivor 90 changes no output
ci-3,both,test,,,,,,,8c32a7b,make test on a clean clone; 13 of 13 in 29 minutes
release-1,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,8c32a7b,clean make signoff; SIGNOFF PASS 27 checks; final.def as in the working build; abstract check fails on 5 M5 shapes in pin windows
release-1,sausalito_emi,signoff,0.0145,0.0,0.0123,,0,4478.6,8c32a7b,clean make signoff; SIGNOFF PASS 28 checks; IR 1.86%; flat timing +2.2 ps setup and +6.6 ps hold; schedule within 3.6 ps
ci-4,both,test,,,,,,,cdf03da,make test on a clean clone of the tag v1.0; 13 of 13 in 33 minutes
release-2,sausalito_emi,final,0.0036,0.0,0.0106,,,,46432e9,clean make signoff of branch abstract-windows; partition sign-off and abstract check pass; top flops 647.4 ps and hold share 10.65% on the new abstract; stopped before the top's sign-off
s4-2,sausalito_emi,final,0.0103,0.0,0.0102,,,,a943c87,top on the covered abstract; gated branches skip a stage or get a pad; registers 597.0 to 689.9 ps (spread 92.9 ps at SS and 103.9 ps at FF); the chain 20 ps late at its fastest cell
s4-3,sausalito_emi,route,,,,,,,a943c87,every late branch skips its stage; nine leaves moved onto one net; tree mean 676.6 to 718.7 ps in one pass; stopped
s4-B1,sausalito_emi,route,,,,,,,a943c87,only the latest branch of a stage skips; tree mean 661.5 to 702.0 ps in three passes; registers 519.8 to 633.7 ps after the fits; stopped
s4-B2,sausalito_emi,route,,,,,,,a943c87,tree built with at most 60 um between cells; skew 32.8 ps on estimates; registers 573.2 to 647.9 ps in the last pass; stopped
s4-A1,sausalito_emi,final,0.0035,0.0,0.0126,,,,a943c87,gated skips and pads; chain fits and pads; M8 and M9 straps 2.0 um at 6.3 um; registers 590.7 to 637.9 ps (mean 610.4 ps); partitions' flops 608.8 ps at the spine pad's fastest cell; IR at the feed points 1.98% VDD 1.81% VSS in a run that counted the partitions at 0 mW
s4-A3,sausalito_emi,final,0.0028,0.0,0.0136,,,4721.5,028c63e,spine root and leaves fitted and its pad taken off; registers 578.4 to 625.7 ps (mean 597.5 ps); pins 245.1 to 257.7 ps; hold buffers 7.67%; flat setup -16.0 ps at SS on the top's outputs; IR 1.98% with the partitions at 0 mW
s4-A5,sausalito_emi,final,0.0010,0.0,0.0135,,,4720.0,91af672,outputs repaired without the clock credit on the routed top; flat setup -4.7 ps on dps_data[80]; the repair ended short
s4-A6,sausalito_emi,final,0.0096,0.0,0.0127,,,4785.0,840a44a,outputs also repaired without the credit at global route; flat setup +20.4 ps; registers 581.4 to 651.2 ps (mean 596.7 ps); hold buffers 7.54%; IR 1.98% VDD 1.81% VSS with the partitions at 0 mW
ci-5,both,test,,,,,,,4bb18c7,make test on a clean clone; 13 of 13 in 39 minutes
release-3,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,4bb18c7,clean make signoff of release 1.1; SIGNOFF PASS 27 checks; abstract check passes; final.def as in release 1.0
release-3,sausalito_emi,signoff,0.0067,0.0,0.0123,,0,4785.0,4bb18c7,clean make signoff of release 1.1; SIGNOFF FAIL on ir alone (2.69% VDD and 2.35% VSS at the feed points against 2.0%); flat timing +20.4 ps setup and +6.6 ps hold; final.def as in run s4-A6
ci-6,both,test,,,,,,,1249dbe,make test on a clean clone of the release documents' commit; 13 of 13 in 31 minutes
s5-1,sausalito_emi,final,0.0018,0.0,0.0131,,,4564.3,a772b91,M7 straps at 5.4 um with the partition's pins in pieces (not committed); GR overflow 1292 before repair; top flops mean 608.6 ps against 595; partition pins 252.8 to 264.5 ps; dropped
s5-2,sausalito_emi,final,-0.0221,-0.0324,0.0162,,,4067.1,a772b91,M7 straps at 3.6 um with the partition's pins in pieces (not committed); setup -150.1 ps after repair at global route; top flops mean 607.3 ps; dropped
s5-3,sausalito_emi,final,0.0096,0.0,0.0127,,,4785.0,679a33d,the partition's supply pins in pieces and the grid as in release 1.1; final.def the same as that of release 1.1 (SHA-256 433e9ff0)
release-4,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,679a33d,clean make signoff of release 1.2; SIGNOFF PASS 27 checks; IR 0.34%; final.def as in release 1.1
release-4,sausalito_emi,signoff,0.0067,0.0,0.0123,,0,4785.0,679a33d,clean make signoff of release 1.2; SIGNOFF PASS 28 checks; IR 1.59% VDD and 1.65% VSS from the bump pads; final.def as in release 1.1; 16 of 16 steps
ci-7,both,test,,,,,,,679a33d,make test on a clean clone; 13 of 13 in 37 minutes
release-5,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,11ce589,clean make signoff on a replaced machine (15 cores); SIGNOFF PASS 27 checks; final.def as in release 1.1 (SHA-256 ba50738a)
release-5,sausalito_emi,signoff,0.0067,0.0,0.0123,,0,4785.0,11ce589,clean make signoff on a replaced machine; SIGNOFF PASS 28 checks; final.def as in release 1.1 (SHA-256 433e9ff0); 16 of 16 steps in 57 minutes
ci-8,both,test,,,,,,,11ce589,make test on a clean clone with an empty HOME; 13 of 13 in 16 minutes
handoff-1,both,handoff-check,,,,,,,1175ccb,hand-off check with two more sessions on sign-off's parasitics; on the hand-off and sign-off folder of release-5; 0 failed; reference arrivals within 2.8 ps (partition) and 8.0 ps (top) of the procedures' on sign-off's parasitics
release-6,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,ea0e39d,clean make signoff with the extended hand-off check; SIGNOFF PASS 27 checks; final.def SHA-256 ba50738a
release-6,sausalito_emi,signoff,0.0067,0.0,0.0123,,0,4785.0,ea0e39d,clean make signoff with the extended hand-off check; SIGNOFF PASS 28 checks; final.def SHA-256 433e9ff0; 16 of 16 steps in 60 minutes; hand-off check 252 passed
ci-9,both,test,,,,,,,ea0e39d,make test on a clean clone with an empty HOME; 13 of 13 in 18 minutes
shiftcov-1,both,shift-coverage,,,,,,,c470ad5,shift coverage check on the hand-off of release-5; 5124 of 7998 partition and 1116 of 3304 top registers without a rising clock in shift with the kit's clock gate model; all scan inputs and listed ports timed in func at SS and FF; 0 failed
release-7,emi_port,signoff,0.0229,0.0,0.0066,,0,4674.8,9399dfa,release run of release 1.2; clean make signoff; SIGNOFF PASS 27 checks; final.def SHA-256 ba50738a
release-7,sausalito_emi,signoff,0.0067,0.0,0.0123,,0,4785.0,9399dfa,release run of release 1.2; SIGNOFF PASS 28 checks; final.def SHA-256 433e9ff0; 17 of 17 steps in 61 minutes; shift coverage 0 failed
ci-10,both,test,,,,,,,9399dfa,make test on a clean clone with an empty HOME; 13 of 13 in 17 minutes
shiftmodel-1,both,shift-coverage,,,,,,,9e98501,shift sessions on the run-time clock gate model; on the build of release-7; 0 of 7998 and 0 of 3304 registers without a rising clock in shift; 0 ports untimed; scan inputs worst shift hold +6.6 ps (partition FF) and +12.7 ps (top FF); 0 failed
shiftmodel-2,both,shift-coverage,,,,,,,9e98501,bad input: shift sessions given the kit's sequential libraries; 5124 of 7998 and 1116 of 3304 registers without a rising clock; 2 and 396 ports untimed; shift coverage 4 failed
shiftmodel-3,both,handoff-check,,,,,,,9e98501,hand-off rewritten on the model (shift reference registers moved); hand-off check 252 passed 0 failed; partition shift hold at FF +10.0 -> +6.6 ps
shiftmodel-4,sausalito_emi,flat-timing,,,0.0066,,,,9e98501,flat timing all four sessions with the model; figures unchanged; shift sessions 67248 of 67248 flops clocked; with the kit's libraries also 67248 (the flow's timer keeps the arc); one gate disabled in a copy of the shift SDC: clocked FAIL 67120 of 67248
release-8,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,f2163cf,release run of release 1.3; clean make signoff; SIGNOFF PASS 27 checks; final.def SHA-256 ba50738a
release-8,sausalito_emi,signoff,0.0067,0.0,0.0123,439 edges over adjusted capacity at global route (0 over tracks),0,4785.0,f2163cf,release run of release 1.3; SIGNOFF PASS 28 checks; final.def SHA-256 433e9ff0; 17 of 17 steps in 61 minutes; shift sessions on the clock gate model; shift coverage 0 failed; hand-off check 252 passed
ci-11,both,test,,,,,,,f2163cf,make test on a clean clone with an empty HOME; 13 of 13 in 17 minutes
model-1,emi_port,model,,,,,,,a485446,link protocol model; rumur 2025.02.02 at 4 threads; No error found; 2294296 states and 16262630 rules fired in 47 s
model-1,sausalito_emi,model,,,,,,,a485446,telemetry protocol model; rumur 2025.02.02 at 4 threads; No error found; 6182208 states and 121241088 rules fired in 67 s
model-2,sausalito_emi,model,,,,,,,a485446,bad input: telemetry model copy without the same-edge bypass; FAILED exit 1 at 1972 states: operation read a word that misses an earlier write
scanall-1,sausalito_emi,scan-shift,,,,,,,c541ea2,top scan shift on the routed netlists of the release 1.3 build with the partition's routed netlist in all eight instances; 53 chains; 13568 of 13568 bits compared; 0 wrong; no length wrong; partition 1536 of 1536
scanall-2,sausalito_emi,scan-shift,,,,,,,c541ea2,bad input (tests/cases/scan_swap.sh): partition 3's first two scan_in nets swapped; chains 22 and 23 137 of 256 bits wrong; SCAN FAIL
floorplan-1,sausalito_emi,check,,,,,,,c66156b,floorplan and scan check of the top on the release 1.3 placement; 0 checks failed; channels 8.75 um
floorplan-2,sausalito_emi,check,,,,,,,c66156b,bad input (tests/cases/floorplan_channel.sh): partition 1 moved 2 um east; channel FAIL u_port0 to u_port1 10.75 um; 1 checks failed
spine-1,sausalito_emi,global_route,,,,421 edges over adjusted capacity after repair (0 over tracks),,,f2163cf,spine demand check on the release 1.3 build; beside g_unit[4] the worst gcell column 1443 nets on 2031 free tracks 71.0% (M2 71.7% M4 76.7% M6 66.5%) and 69.5% in its middle; 1 of 11 cuts failed; detailed route 0 violations
spine-2,sausalito_emi,global_route,,,,,,,f2163cf,bad input: 400 nets crossing the middle given a guide to the east edge on M2 or M4; g_unit[4] 90.7% and g_unit[5] 72.6% FAIL; 2 of 11 cuts failed; databases without guides or partition rows stop the check
xcheck-1,sausalito_emi,xcheck,,,,,,,339c06d,bad input (tests/cases/xcheck_lost_reset.patch): partition tm_link_up register without its reset; tm_link_up unknown from 31 ns; 17 cycles with an unknown control output; XCHECK FAIL
linkbench-1,emi_port,bench,,,,,,,339c06d,link testbench with full-FIFO resets and short resets at seed 1 in both simulators; 16 of 16 entries live at core and tm resets with clk_core at 40 ns; none land after a core reset and 0 to 2 after a tm reset; short resets back within 8.19 clk_tm and 10.52 clk_core cycles; 4 of 4 runs pass
linkbench-2,emi_port,bench,,,,,,,339c06d,bad inputs: read side reading through a tm reset (4 of 16 land out of order); six-stage synchronizers (23.22 clk_tm and 20.30 clk_core cycles); clk_core not slowed (FIFO not known to be full); all fail
spine-3,sausalito_emi,final,-0.0129,-0.0129,0.0113,216 edges over adjusted capacity after repair (0 over tracks),0,4514.8,8707b98,scratch attempt: access word selected at each end of the spine; spine demand 61.9% and 0 of 11 cuts failed; final setup -12.9 ps at the parser's clock gate enable; flat timing func SS -22.4 ps at scan_out[48]; not taken into the flow
spine-4,sausalito_emi,global_route,-0.0773,-2.4745,0.0028,,,,f7f6ff3,scratch attempt: first attempt's rebuild and the parser's enable logic and control flops held by the west macros; spine demand 65.2%; clk_core spread 94.9 ps after the tree; not taken to the final stage
spine-5,sausalito_emi,global_route,-0.1124,-2.5500,-0.0231,,,,f7f6ff3,scratch attempt: as spine-4 with the enable gates alone held; spine demand 60.2%; clk_core spread 105.1 ps after the tree; not taken to the final stage
release-9,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,177b7a3,release run of release 1.4; clean make signoff beside the locked limits; SIGNOFF PASS 29 checks with lock and record; final.def SHA-256 ba50738a
release-9,sausalito_emi,signoff,0.0067,0.0,0.0123,439 edges over adjusted capacity at global route (0 over tracks),0,4785.0,177b7a3,release run of release 1.4; SIGNOFF PASS 30 checks with lock and record; final.def SHA-256 433e9ff0; 18 of 19 steps in 66 minutes; spine demand FAIL 71.0%; top scan shift 53 chains 13568 bits 0 wrong; hand-off check 252 passed
ci-12,both,test,,,,,,,f37141e,make test on a clean clone with an empty HOME; 13 of 13 in 15 minutes
model-3,both,model,,,,,,,c1a9913,make model: link 2294296 states in 46 s and telemetry 6182208 states in 67 s; No error found; 1 min 59 s in all
spine-6,sausalito_emi,final,0.0275,0.0,0.0099,,0,,c1a9913,scratch attempt: access word rebuilt after global placement with earlier cells held; spine demand 61.0% and 0 of 11 cuts failed; final setup +27.5 ps; top flops 608.5 ps (insertion FAIL); flat timing FF hold -8.7 ps at prs_data[318]; not taken into the flow
ci-13,both,test,,,,,,,d25351f,make test on a clean clone with an empty HOME; 13 of 13 in 15 minutes
spine-7,sausalito_emi,final,0.0063,0.0,0.0112,,0,4470.0,c1a9913,scratch fourth attempt on the third's global route: register chain fitted to its mean lead over both corners; top flops 589.8 ps; figures pass; flat func SS rin crossing FAIL (8 pin edges uncovered); flat FF pass; not taken
spine-8,sausalito_emi,final,0.0014,0.0,0.0104,,0,4503.2,c1a9913,scratch fourth attempt: chain fitted at SS with the finer pad step and input budgets lowered by the FF lead for the routed repair; top flops 602.1 ps; flat FF pass; flat func SS rin crossing FAIL by under 0.1 ps on one pin edge
spine-9,sausalito_emi,final,0.0133,0.0,0.0103,,0,4503.5,c1a9913,scratch fourth attempt: and routed repair setup margin 8.2 ps (largest partition-to-top mean difference); figures 0 failed; flat 47/24/8/7 passed; spine demand 61.0% 0 of 11 failed; schedule and hold share pass (8.19%); taken into the flow at d76bf96 and 6b4cf1f
spine-10,sausalito_emi,signoff,0.0124,0.0,0.0099,,0,4505.3,3d53888,scratch rebuild at 4 threads with the cells named apart from their nets and the clk_tm input budgets 17 ps tighter for the routed repair; flow setup +10.7 ps; tm_desc_data[689] +37.7 ps in the flow; sign-off with --record after the partition's own sign-off: SIGNOFF PASS 28 checks; figures written to runs/signoff.csv at f5f212c
release-10,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,eb3fdc2,first release run of release 1.5; clean make signoff beside the locked limits; SIGNOFF PASS 29 checks; final.def SHA-256 ba50738a
release-10,sausalito_emi,signoff,-0.0019,0.0,0.0098,232 edges over adjusted capacity at global route (0 over tracks),0,4503.5,eb3fdc2,first release run of release 1.5; SIGNOFF FAIL: netlist reader rejected cells named like their nets (gatesim equiv rtl structure crossings power ir); 238 nets without parasitics; setup -1.9 ps at tm_desc_data[689]; record figures of release 1.4; spine demand 61.0% pass; flat timing pass; stopped after sim-xcheck
release-11,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,f5f212c,release run of release 1.5; clean make signoff beside the locked limits; SIGNOFF PASS 29 checks with lock and record; final.def SHA-256 ba50738a
release-11,sausalito_emi,signoff,0.0124,0.0,0.0099,232 edges over adjusted capacity at global route (0 over tracks),0,4505.3,f5f212c,release run of release 1.5; SIGNOFF PASS 30 checks with lock and record; final.def SHA-256 6c812d05; spine demand 61.0% 0 of 11 cuts failed; flat timing 47/24/8/7 passed; 21 of 21 steps in 71 minutes; top scan shift 53 chains 13568 bits 0 wrong; hand-off check 252 passed
ci-14,both,test,,,,,,,5b1696d,make test on a clean clone with an empty HOME; 13 of 13 in 17 minutes
release-12,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,7b88f02,release run of the tag v1.5; clean make signoff beside the locked limits; SIGNOFF PASS 29 checks; final.def SHA-256 ba50738a as in release-11
release-12,sausalito_emi,signoff,0.0124,0.0,0.0099,232 edges over adjusted capacity at global route (0 over tracks),0,4505.3,7b88f02,release run of the tag v1.5; SIGNOFF PASS 30 checks; final.def SHA-256 6c812d05 as in release-11; sign-off figures equal to release-11; 21 of 21 steps in 58 minutes
fifo-reset-1,emi_port,scratch,,,,,,,1371e0b,descriptor FIFO with its reset synchronizers in scratch benches (RTL and slower synchronizer models); short rise 5/7 clk_tm; restart row 24.996 clk_core / 23.987 clk_tm; both-reset of 15 to 19 ns chases (4 more rises and 33.9 clk_tm at the pins with the RTL); run record Reset handshake of the descriptor FIFO at the ports
fifo-reset-2,emi_port,scratch,,,,,,,a4413d2,descriptor FIFO with its reset synchronizers in a scratch bench (RTL and late synchronizer models); the rule on rst_core_n and rst_tm_n low together: no failure in 71265 to 80000 counted trials a model of each allowed sequence (the exception; the exception after a short rise; 24 clk_tm cycles together); the case of R60 and resets asserted during bring-up fail the check; run record Reset handshake of the descriptor FIFO at the ports
arbiter-order-1,sausalito_emi,scratch,,,,,,,8b8de7c,testbench check of the arbiter's order at every edge and the all-ports step of the run single; 12 of 12 runs pass in both simulators; the fault of tests/cases/arbiter_fixed_priority fails single crossbar and reset_core (all 12 pass before the check); run record Order of grants between ports
release-13,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,15c19b0,clean make signoff beside the locked limits; SIGNOFF PASS 29 checks; final.def SHA-256 ba50738a as in release-12
release-13,sausalito_emi,signoff,0.0124,0.0,0.0099,232 edges over adjusted capacity at global route (0 over tracks),0,4505.3,15c19b0,SIGNOFF PASS 30 checks; final.def SHA-256 6c812d05 as in release-12; 21 of 21 steps in 63 minutes
release-14,emi_port,signoff,0.0229,0.0,0.0066,17 edges over adjusted capacity at global route (0 over tracks),0,4674.8,8b8de7c,clean make signoff with the testbench's check of the arbiter's order; SIGNOFF PASS 29 checks; final.def SHA-256 ba50738a as in release-12
release-14,sausalito_emi,signoff,0.0124,0.0,0.0099,232 edges over adjusted capacity at global route (0 over tracks),0,4505.3,8b8de7c,SIGNOFF PASS 30 checks; final.def SHA-256 6c812d05 as in release-12; mutants 30 of 30; 21 of 21 steps in 83 minutes; run record Order of grants between ports
