run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place-taps16-first,2026-12-23,2b602d9,global place (check failed),,,,,,,88153
place-taps16,2026-12-23,2b602d9,detailed place,-0.158,-10.609,-0.012,,,11696.9,89057
place-taps16-repair,2026-12-23,2b602d9,detailed place + repair,-0.098,-1.286,0.000,0,,11708.9,89136
floorplan-taps24,2026-12-23,2b602d9,floorplan,,,,,,15676.9,122424
floorplan-taps28,2026-12-23,2b602d9,floorplan,,,,,,17287.1,135803
flow-ci,2026-12-23,2a43af7,global place (CI target),,,,,,,88433
place-taps16-dcfix,2026-12-23,61422e9,detailed place,-0.169,-10.460,,,,,88433
place-taps16-dcfix-repair,2026-12-23,61422e9,detailed place + repair,-0.047,-0.480,,,,15441,
cts-taps16,2026-12-23,df2d1cc,clock tree + repair,-0.084,-1.536,0.012,,,,96827
grt-taps16,2026-12-24,df2d1cc,global route + repair,-0.116,-2.329,0.015,0,,,97572
route-taps16,2026-12-24,df2d1cc,routed + sign-off,-0.096,-1.659,-0.066,0,0,12593.2,97574
place-taps16-stagec,2026-12-24,b05d6ca,detailed place + repair,-0.004,-0.018,0.000,0,,11979.0,89475
route-taps16-fix,2026-12-24,d6d00bf,routed + sign-off,-0.101,-1.931,-0.063,0,0,,97841
route-taps16-stagec,2026-12-24,072120a,global route + repair (stopped in detailed route),-0.089,-0.612,0.015,0,,,100551
route-taps16-review,2026-12-24,6648826,routed + sign-off,-0.061,-0.442,-0.030,0,0,12993.3,100154
route-taps16-closure-base,2026-12-24,356f88e,routed (base variant before the ECO),-0.022,-0.131,0.003,0,0,,97619
route-taps16-closure,2026-12-24,4e61ec8,routed + closing ECO + sign-off,0.010,0.000,0.006,0,0,12878.6,97639
tree-taps16-slvt3,2026-12-24,4eaf81a,clock tree + repair (trial from the closure placement),0.000,0.000,0.008,,,,
grt-taps16-slvt2,2026-12-24,4eaf81a,global route + repair (trial from the closure placement),0.000,0.000,0.008,0,,,
route-taps16-clean-oom,2026-12-24,7e81138,detailed route (killed by the kernel at 24.7 GB),,,,0,,,
route-taps16-clean-base,2026-12-25,7e81138,routed (base variant before the ECO),0.004,0.000,-0.001,0,0,,94925
route-taps16-clean,2026-12-25,7e81138,routed + closing ECO + sign-off (slack failed),0.010,0.000,-0.004,0,391,12656.4,95193
route-taps16-scanlib,2026-12-25,0b45cfb,routed + closing ECO + sign-off (electrical and faults failed),0.011,0.000,0.001,0,0,12708,95690
route-taps16-release,2026-12-25,d9a926e,release run on the build of 5d777a7 (SIGNOFF PASS),0.011,0.000,0.001,0,0,12708,95690
route-taps16-onepass,2026-12-25,f19c939,make signoff from an empty build folder + release run (SIGNOFF PASS),0.011,0.000,0.001,0,0,12708,95690
route-taps16-v11,2026-12-25,d30721c,make signoff from an empty build folder + release run (SIGNOFF PASS),0.011,0.000,0.001,0,0,12708,95690
stepfine-v12,2026-12-26,1954592,fine step ECO + sign-off on the working tree (all passed but record),0.011,0.000,0.000,0,0,12720,95803
stepfine-v12-release,2026-12-26,28f5d1b,make signoff from an empty build folder exited 2 (release 1.1 sign-off lost a process to the OOM killer; no lock folder) + both release runs made again by hand in that build (SIGNOFF PASS),0.011,0.000,0.000,0,0,12720,95803
spares-v13,2026-12-26,2fd8b85,spare-cell ECO on the databases of stepfine-v12-release + release run (all passed but record: no row yet) + record run + second release run (SIGNOFF PASS) + own checks 10 of 10,0.010,0.000,0.001,0,0,12896,97563
layout-v20,2026-12-27,0ecb1cf,new layout from the mended RTL: flow with spares + closing ECO + views; --record run at -j 8 killed by the OOM killer in faults; --record run at -j 4 SIGNOFF FAIL on faults only (2 spare faults blocked by the spare places miss); check-clocks and check-spares miss (signoff/pending),0.003,0.000,0.008,0,0,13035,98981
layout-v21,2026-12-27,32be597,new layout from synthesis with the tree and ECO clock fixes and spares back in their tiles + closing ECO (run twice for the spare move-back) + views + --record run at -j 4 SIGNOFF FAIL on slack only (func SS -27.1 ps behind an ECO slew buffer) + own checks 9 of 9,-0.027,-0.133,0.006,0,0,13050,99191
layout-v22,2026-12-28,5949c7a,closing ECO again on layout-v21's base with a second repair round on global routes + views + --record run at -j 4 SIGNOFF PASS (30 passed) + own checks 9 of 9,0.012,0.000,0.006,0,0,13052,99209
layout-v22-release,2026-12-28,813ae5c,make signoff from an empty build folder beside the lock folder exited 0: flow + closing ECO + views + --release run SIGNOFF PASS (31 passed; lock 2 of 2; record 22 of 22) + own checks 9 of 9; databases equal to layout-v22,0.012,0.000,0.006,0,0,13052,99209
