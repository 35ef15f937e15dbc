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
