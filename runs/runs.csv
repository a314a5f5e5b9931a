run,source,lanes,stage,placed_cells,wns_ns,tns_ns,hold_ns,overflow,drc,utilization_pct,die_um,record
lanes_trial,working tree at f62e593,2,legal placement,52660,-0.520,-1.494,-0.56,none,not routed,54.45,2292,lanes.rst
setup_repair,working tree at f62e593,2,legal placement,52500,1.008,0.000,-0.56,none,not routed,54.49,2292,setup_repair.rst
first_commit,d8aeb01,2,legal placement,50187,1.100,0.000,-0.56,none,not routed,54.36,2281,utilization.rst
core_sizing,4523ecf,2,legal placement,50407,1.245,0.000,-0.53,none,not routed,53.50,2295,utilization.rst
layout_full_trial,working tree at f62e593,2,routed and extracted,56458,0.887,0.000,0.110,58 gcell edges,0,56.75,2292,layout_full_trial.rst
layout_full_trial_signoff,working tree at f62e593,2,sign-off timing,56458,1.017,0.000,0.107,58 gcell edges,0,56.75,2292,layout_full_trial.rst
layout_route_capacity,working tree at f62e593,2,global and detailed route,56458,1.023,0.000,0.100,4 gcell edges,0,56.75,2292,layout_full_trial.rst
layout_flow_first,f4e2d28,2,GDS and sign-off,54728,1.380,0.000,0.108,none,9 of 12 deck items fail (Pad.fR; fill off grid),53.50,2295,layout_flow_first.rst
signoff_clean_rebuild,55d8043 (clean clone),2,GDS and sign-off,54844,1.016,0.000,0.084,none,0,55.86,2295,signoff_clean_rebuild.rst
eco_led,416954f (clean clone) on the 55d8043 layout,2,metal-only ECO and sign-off,54844,1.016,0.000,0.084,none,0,55.86,2295,eco_led.rst
signoff_one_piece,dc0101a (clean clone),2,GDS and sign-off,54844,1.015,0.000,0.084,none,0,55.86,2295,signoff_one_piece.rst
signoff_one_piece_eco,dc0101a (clean clone) on the same layout,2,metal-only ECO and sign-off,54844,1.015,0.000,0.084,none,0,55.86,2295,signoff_one_piece.rst
release_rehearsal,f4e38b4 (clean clone) with release bars,2,GDS and sign-off of the chip and the ECO,54844,1.015,0.000,0.084,none,0,55.86,2295,release_rehearsal.rst
release_1_0,1e12371 (clean clone) with release bars,2,GDS and sign-off of the chip,54844,1.015,0.000,0.084,none,0,55.86,2295,release_1_0.rst
release_1_0_eco,1e12371 (clean clone) with release bars on the same layout,2,metal-only ECO and sign-off,54844,1.015,0.000,0.084,none,0,55.86,2295,release_1_0.rst
extraction_correlation,2257f22 (finishing stage on the release 1.0 ECO database),2,finishing and routed timing,54844,1.007,0.000,0.080,none,not run,55.86,2295,extraction_correlation.rst
extraction_correlation_eco,2257f22 (ECO and finishing from the release 1.0 routed database),2,ECO repair and sign-off slack,55252,1.015,0.000,0.112,none,router 0,not measured,2295,extraction_correlation.rst
crosstalk_fix,f4aa600 (ECO and finishing from the release 1.0 routed database),2,ECO repair on the crosstalk bound and sign-off slack,56065,1.017,0.000,0.130,none,router 0,not measured,2295,crosstalk_bound.rst
floorplan_1_1_t1,working tree after the first area-recovery attempt (trial outline 3210 x 408 sites),2,finishing with an east host strip,not kept,-1.102,not read,0.124,none,router 0,not measured,2253,floorplan_1_1.rst
floorplan_1_1_t3,working tree after the first area-recovery attempt (trial outline),2,finishing with the host strip for u_regs and u_mbist,53561,-0.390,not read,0.077,none,router 0,not measured,2253,floorplan_1_1.rst
floorplan_1_1_t4,working tree after the first area-recovery attempt (trial outline),2,finishing without host strip and release 1.0 SRAM places,50603,1.001,0.000,0.127,none,router 0,not measured,2253,floorplan_1_1.rst
floorplan_1_1_t6,working tree after the first area-recovery attempt (trial outline),2,finishing with the release 1.1 SRAM places and bound repair,51011,0.759,0.000,0.122,none,router 0,not measured,2253,floorplan_1_1.rst
release_1_1_layout,9d23b5c,2,finishing,48385,0.985,0.000,0.131,none,router 0,56.30,2238,floorplan_1_1.rst
signoff_1_1,8c5b792 (make signoff with the record),2,whole sign-off of the chip and the LED ECO,48385,1.069,0.000,0.133,none,0,56.30,2238,signoff_1_1.rst
gfit_mux_trace,89d7254 and trial copies of its RTL and synthesis scripts,2,synthesis trials of the grid fitter,not placed,not read,not read,not read,not routed,not routed,not measured,not measured,gfit_recovery.rst
antenna_strict_1_1,89d7254 (chip GDS of the release run's fresh clone),2,strict antenna check of the final GDS,not read,not read,not read,not read,not read,0 antenna items,not measured,2238,antenna_strict.rst
antenna_strict_1_1_eco,89d7254 (LED ECO GDS of the release run's fresh clone),2,strict antenna check of the final GDS,not read,not read,not read,not read,not read,0 antenna items,not measured,2238,antenna_strict.rst
release_1_1,89d7254 (clean clone) with release bars,2,GDS and sign-off of the chip,48385,1.069,0.000,0.133,none,0,56.30,2238,release_1_1.rst
release_1_1_eco,89d7254 (clean clone) with release bars on the same layout,2,metal-only ECO and sign-off,48385,1.069,0.000,0.133,none,0,56.30,2238,release_1_1.rst
power_breakdown_1_1,89d7254 (layout and typical extraction of the release run's fresh clone),2,power by window and unit on the final layout,not read,not read,not read,not read,not read,not read,not measured,2238,power_breakdown_1_1.rst
clock_gating,working tree at 12eb5fe with gating in synthesis (trial),2,GDS on release 1.1's outline; sign-off timing and power only,36635,0.787,0.000,0.111,none,not run,51.74,2238,clock_gating.rst
signoff_1_2,bb219ed (working copy),2,GDS and sign-off of the chip,43401,1.063,0.000,0.112,none,0,57.30,2212,signoff_1_2.rst
power_breakdown_1_2,bb219ed (layout and typical extraction of run signoff_1_2),2,power by window and unit on the final layout,not read,not read,not read,not read,not read,not read,not measured,2212,power_breakdown_1_2.rst
signoff_1_2_eco,bb219ed (working copy) on the same layout,2,metal-only ECO and sign-off,43401,1.063,0.000,0.112,none,0,57.30,2212,signoff_1_2.rst
antenna_strict_1_2,bb219ed (chip GDS of run signoff_1_2; release_1_2's differs only in header dates),2,strict antenna check of the final GDS,not read,not read,not read,not read,not read,0 antenna items,not measured,2212,antenna_strict.rst
antenna_strict_1_2_eco,bb219ed (LED ECO GDS of run signoff_1_2; release_1_2's differs only in header dates),2,strict antenna check of the final GDS,not read,not read,not read,not read,not read,0 antenna items,not measured,2212,antenna_strict.rst
release_1_2,3afa587 (clean clone) with release bars,2,GDS and sign-off of the chip,43401,1.063,0.000,0.112,none,0,57.30,2212,release_1_2.rst
release_1_2_eco,3afa587 (clean clone) with release bars on the same layout,2,metal-only ECO and sign-off,43401,1.063,0.000,0.112,none,0,57.30,2212,release_1_2.rst
atpg_1_2,18b91ad on the netlist of run signoff_1_2,2,stuck-at patterns (test coverage 95.60% / 97.19% collapsed),not read,not read,not read,not read,not read,not read,57.30,2212,scan_patterns.rst
rtl_observe_trial,working tree at 80f8002 with test-mode muxes in three SRAM wrappers,2,GDS; mutants 24 of 30 (dropped),not read,0.683,0.000,0.118,none,0,not measured,2212,scan_patterns.rst
patterns_1_3,2282955 on the netlists of run layout_1_3,2,stuck-at patterns (test coverage 98.77% / 98.84% collapsed),not read,not read,not read,not read,not read,not read,not measured,2212,scan_patterns.rst
stil_bench_1_3,21c1359 on the netlists of run layout_1_3,2,STIL bench of the delivered sets (both pass),not read,not read,not read,not read,not read,not read,not measured,2212,scan_patterns.rst
cross_check_1_3,9f28cdb on the chip's netlist of run layout_1_3,2,planted-fault cross-check (100 of 100 detected fail),not read,not read,not read,not read,not read,not read,not measured,2212,scan_patterns.rst
test_power_1_3,e26795e on the layout of run layout_1_3,2,test power of the pattern windows (IR at most 4.34 mV),not read,not read,not read,not read,not read,not read,not measured,2212,scan_patterns.rst
signoff_1_3,1a23042 (views db5ab75) in a working copy,2,GDS and sign-off of the chip (verdict lost),not read,1.105,0.000,0.110,none,0,not read,2212,scan_patterns.rst
layout_1_3,1fa1203 and 1a23042 in a working copy,2,GDS with the SRAM observation stage,not read,0.985,0.000,0.109,none,0,not read,2212,scan_patterns.rst
layout_bist_end,aff0f38 (clean clone),2,GDS with the BIST controller's busy held through done (flow's figures),37005,1.027,0.000,0.109,none,0,53.79,2212,signoff_bist_end.rst
signoff_bist_end,d898cd3 (clean clone) on the layout of run layout_bist_end,2,sign-off of the chip (SIGNOFF PASS),43830,1.144,0.000,0.108,none,0,57.71,2212,signoff_bist_end.rst
signoff_bist_end_eco,d898cd3 (clean clone) on the same layout,2,metal-only ECO and sign-off (SIGNOFF PASS),43830,1.144,0.000,0.108,none,0,57.71,2212,signoff_bist_end.rst
patterns_bist_end,d898cd3 on the netlists of run layout_bist_end,2,stuck-at patterns of both chips (test coverage 98.97% / 98.87% collapsed),not read,not read,not read,not read,not read,not read,not measured,2212,signoff_bist_end.rst
cross_check_bist_end,d898cd3 on the netlists of run layout_bist_end,2,planted-fault cross-check of both chips (CROSS-CHECK PASS; 100 of 100 detected fail on each),not read,not read,not read,not read,not read,not read,not measured,2212,signoff_bist_end.rst
layout_cut,80de5d6 (clean clone),2,GDS with cut blobs dropped (flow's figures),37005,0.774,0.000,0.117,none,0,53.84,2212,signoff_cut.rst
signoff_cut,e1683bb on the layout of run layout_cut,2,sign-off of the chip (SIGNOFF OPEN: locked chip cases),45328,0.891,0.000,0.117,none,0,58.37,2212,signoff_cut.rst
signoff_cut_eco,e1683bb on the same layout,2,metal-only ECO and sign-off (SIGNOFF OPEN: locked chip cases),45328,0.891,0.000,0.117,none,0,58.37,2212,signoff_cut.rst
patterns_cut,c5130df on the netlists of run layout_cut,2,stuck-at patterns of both chips (test coverage 98.94% / 98.88% collapsed),not read,not read,not read,not read,not read,not read,not measured,2212,signoff_cut.rst
cross_check_cut,e1683bb on the netlists of run layout_cut,2,planted-fault cross-check of both chips (CROSS-CHECK PASS; 100 of 100 detected fail on each),not read,not read,not read,not read,not read,not read,not measured,2212,signoff_cut.rst
mutants_cases,working tree with the locked cases before 625d537,2,"bench, coverage and mutants of the chip and the ECO without an extra bench (mutants FAIL: 24 of 30)",not read,not read,not read,not read,not read,not read,not measured,2212,signoff_cases.rst
faults_cases,working tree with the replacement frames before 625d537,2,faults of the extremes run planted in copies of the RTL (margin1 and margin2 caught only by their replacements),not read,not read,not read,not read,not read,not read,not measured,2212,signoff_cases.rst
signoff_cases,625d537 (clean clone) on a layout equal to that of run layout_cut,2,sign-off of the chip (SIGNOFF PASS),45328,0.891,0.000,0.117,none,0,58.37,2212,signoff_cases.rst
signoff_cases_eco,625d537 (clean clone) on the same layout,2,metal-only ECO and sign-off (SIGNOFF PASS),45328,0.891,0.000,0.117,none,0,58.37,2212,signoff_cases.rst
signoff_gfit_views,d58a206 (clean clone),2,"sign-off of the chip and the ECO with the grid fitter's new stage tests (rebuilt FAIL: views of the layout before; stopped after 26 checks of the chip), then patterns and BIST on the same netlists",45372,not read,not read,not read,none,not read,58.38,2212,signoff_gfit.rst
signoff_gfit,dde3a8e (clean clone) on a layout equal to that of run signoff_gfit_views,2,sign-off of the chip (SIGNOFF PASS),45372,0.890,0.000,0.107,none,0,58.38,2212,signoff_gfit.rst
signoff_gfit_eco,dde3a8e (clean clone) on the same layout,2,metal-only ECO and sign-off (SIGNOFF PASS),not read,0.890,0.000,0.107,none,0,not read,2212,signoff_gfit.rst
