run,floorplan,stage,logic_cells,registers,cell_area_um2,core_um,utilization_pct,place_wns_ps,place_tns_ps,cts_wns_ps,cts_hold_ps,final_wns_ps,final_hold_ps,signoff_setup_ps,signoff_hold_ps,overflow,router_violations,record,signoff
r1a,plan columns with spectrum-store banks at the statistics channel,route,90102,15276,13733,220.8x158.0,48.9,12.3,0,20.5,5.1,,,,,505,1420,floorplan-banks.rst,
r1b,eight banks around the lane channel,route,,,,221.2x158.2,,14.9,0,24.1,5.7,,,,,92,1358,floorplan-banks.rst,
r1c,pin edges midway between M5 tracks,route,,,,221.2x158.2,,12.2,0,25.8,5.6,,,,,19,27,floorplan-banks.rst,
r1d,pin edges 18 nm inside an M5 track,route,,,,221.2x158.2,,,,,,,,,,37,2,floorplan-banks.rst,
r1e,0.48 um between stacked macros,finish,,,,221.2x158.2,,10.6,0,26.1,5.3,22.7,6.7,,,45,0,floorplan-banks.rst,
main,as r1e,finish,90961,15298,13815,221.4x158.2,49.0,11.1,0,22.0,6.6,19.2,6.5,24.7,6.7,48,0,signoff-main.rst,PASS
lanes1,synthesis only with LANES=1,synthesis,81363,14418,11309,,,,,,,,,,,,,sizing.rst,
lanes2,synthesis only with LANES=2,synthesis,90961,15298,12561,,,,,,,,,,,,,sizing.rst,
revb,revision B in revision A's frozen outline and pins,finish,90663,15347,13834,221.3x158.2,49.0,9.5,0,21.9,5.4,28.8,6.3,35.8,5.0,41,0,revb.rst,PASS
rev-a,revision A rebuilt from its tag in a fresh clone,finish,90961,15298,13815,221.4x158.2,49.0,11.1,0,22.0,6.6,19.2,6.5,24.7,6.7,48,0,releases.rst,
1.0-a,revision A in release 1.0's clean clone,finish,90947,15298,,221.3x158.2,49.0,,,,,,,24.7,6.7,,0,release-1.0.rst,PASS
1.0-b,revision B in release 1.0's clean clone,finish,90663,15347,,221.3x158.2,49.0,,,,,,,35.8,5.0,,0,release-1.0.rst,PASS
grid,revision A with release 1.1's supply grid and no spare cells,finish,90947,15298,,221.3x158.2,49.0,12.4,0,24.4,5.6,16.9,5.7,,,27,0,supply-grid.rst,
spares,revision A with spare cells and release 1.0's grid,cts,90947,15298,13815,221.3x158.2,49.0,12.4,0,24.3,5.7,,,,,,,spare-cells.rst,
1.1-a,revision A in release 1.1's clean clone,finish,90947,15298,,221.3x158.2,49.0,12.4,0,19.9,5.0,24.1,7.5,33.0,7.2,22,0,release-1.1.rst,PASS
1.1-b,revision B in release 1.1's clean clone,finish,90663,15347,,221.3x158.2,49.0,11.3,0,27.9,6.0,17.0,6.5,24.9,6.2,17,0,release-1.1.rst,PASS
1.2-a,revision A in release 1.2's clean clone (release 1.1's layout rebuilt),finish,90947,15298,,221.3x158.2,49.0,12.4,0,19.9,5.0,24.1,7.5,33.0,7.2,22,0,release-1.2.rst,PASS
1.2-b,revision B in release 1.2's clean clone (release 1.1's layout rebuilt),finish,90663,15347,,221.3x158.2,49.0,11.3,0,27.9,6.0,17.0,6.5,24.9,6.2,17,0,release-1.2.rst,PASS
1.2-a1,revision A1: metal fix of 1.2-a's routed database,metal fix,90947,15298,,221.3x158.2,49.0,,,,,24.1,7.5,33.0,7.2,,0,metal-fix.rst,PASS
1.2-b1,revision B1: metal fix of 1.2-b's routed database,metal fix,90663,15347,,221.3x158.2,49.0,,,,,17.0,6.5,24.9,6.2,,0,metal-fix.rst,PASS
tt-a1-1,trial top of A1: block at (8.64; 8.64) um in 243.0x179.82 um; the LEF rule's V9 arrays; GDS without Pad,finish,0,0,35.0,243.0x179.8,,,,,,,,,,0,0,trial-top.rst,FAIL (drc: V9.W.1 157810 markers; lvs: Pad missing from the GDS)
tt-a1-2,trial top of A1: 8.4 um Pad straps; V9 arrays of 40 nm cuts; fed at both ends and four columns,finish,0,0,35.0,243.0x179.8,,,,,,,,33.0,25.8,0,0,trial-top.rst,FAIL (gatesim: RTL checks before reset; mutants 80%; ir: one-node block current)
tt-b1-2,trial top of B1 as tt-a1-2,finish,0,0,35.0,243.0x179.8,,,,,,,,34.2,25.5,0,0,trial-top.rst,FAIL (gatesim; mutants 80%; ir)
tt-b1-3,trial top of B1 on the views from sign-off extraction and the A1/B1 RTL checks after reset; two new stimuli,finish,0,0,35.0,243.0x179.8,,,,,,,,34.9,24.8,0,0,trial-top.rst,OPEN (ir: tool row)
tt-a1-3,"trial top of A1 as tt-b1-3, on the release run's A1 block run and GDS",finish,0,0,35.0,243.0x179.8,,,,,,,,33.9,25.4,0,0,trial-top.rst,OPEN (ir: tool row)
1.3-a,revision A in release 1.3's clean clone (release 1.2's layout byte for byte; views on sign-off's extraction),finish,90947,15298,,221.3x158.2,49.0,12.4,0,19.9,5.0,24.1,7.5,33.0,7.2,22,0,release-1.3.rst,PASS
1.3-b,revision B in release 1.3's clean clone (as 1.3-a),finish,90663,15347,,221.3x158.2,49.0,11.3,0,27.9,6.0,17.0,6.5,24.9,6.2,17,0,release-1.3.rst,PASS
1.3-a1,revision A1 in release 1.3's clean clone (release 1.2's metal fix byte for byte; RTL checks after reset),metal fix,90947,15298,,221.3x158.2,49.0,,,,,24.1,7.5,33.0,7.2,,0,release-1.3.rst,PASS
1.3-b1,revision B1 in release 1.3's clean clone (as 1.3-a1),metal fix,90663,15347,,221.3x158.2,49.0,,,,,17.0,6.5,24.9,6.2,,0,release-1.3.rst,PASS
tt-a1-4,trial top of A1 in release 1.3's clean clone (make trial-top),finish,0,0,35.0,243.0x179.8,,,,,,,,33.9,25.4,0,0,release-1.3.rst,OPEN (ir: tool row)
tt-b1-4,trial top of B1 in release 1.3's clean clone (make trial-top),finish,0,0,35.0,243.0x179.8,,,,,,,,34.9,24.8,0,0,release-1.3.rst,OPEN (ir: tool row)
1.4-b,revision B laid out again with the surround floor mended (release 1.4; working build),finish,91058,15347,,221.3x158.2,49.1,2.3,0,8.1,5.7,21.0,5.4,26.0,5.3,8,0,revb-floor.rst,PASS
1.4-b1,revision B1: the stamp's metal fix on release 1.4's B (working build),metal fix,90358,15349,,221.3x158.2,49.1,,,,,-1.4,5.4,8.0,5.3,,0,revb-floor.rst,PASS
tt-b1-5,trial top of B1 on release 1.4's views (make trial-top TRIAL_REVISIONS=b1; working build),finish,0,0,35.0,243.0x179.8,,,,,,,,33.7,25.2,0,0,revb-floor.rst,OPEN (ir: tool row)
