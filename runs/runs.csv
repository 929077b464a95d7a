run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice-synth-1,fpk_slice,synthesis,,,,,,5381.9
slice-place-1,fpk_slice,placement,100.9,0.0,13.8,,,6116
slice-place-2,fpk_slice,placement,52.0,0.0,16.8,,,6103
slice-place-3,fpk_slice,placement,-3.4,-22.7,16.8,,,6154
slice-synth-2,fpk_slice,synthesis,,,,,,5457.0
slice-place-4,fpk_slice,placement,27.1,0.0,15.8,,,6205
slice-place-5,fpk_slice,placement,12.6,0.0,13.4,,,6207
slice-place-6,fpk_slice,placement,18.0,0.0,13.5,,,6246
slice-cts-trial,fpk_slice,clock tree (trial on a copy),30.1,0.0,13.7,,,6337
slice-cts-1,fpk_slice,clock tree,39.1,0.0,20.0,,,
slice-cts-2,fpk_slice,clock tree,40.6,0.0,19.7,,,6560
slice-route-1,fpk_slice,global route,13.7,,,0,2,
slice-route-2,fpk_slice,detailed route,18.3,0.0,-46.3,0,0,6603
slice-route-3,fpk_slice,detailed route,23.6,0.0,17.7,0,0,6603
slice-signoff-1,fpk_slice,sign-off,31.1,0.0,17.0,,0,6603
slice-route-4,fpk_slice,detailed route,48.1,0.0,18.2,0,0,5429
slice-signoff-2,fpk_slice,sign-off,57.6,0.0,17.5,,0,5429
slice-route-5,fpk_slice,detailed route,38.8,0.0,14.6,0,0,5475
slice-signoff-3,fpk_slice,sign-off,49.9,0.0,13.7,,0,5475
top-place-6,fpk_top,placement,10.7,0.0,19.2,,,91512
top-cts-1,fpk_top,clock tree,-131.0,-89028.2,4.9,,,
top-cts-2,fpk_top,clock tree,-52.7,-55.4,15.0,,,
top-route-1,fpk_top,detailed route,,,,,0,
top-route-2,fpk_top,detailed route,20.8,0.0,-2.0,,,
top-route-3,fpk_top,detailed route,22.4,0.0,-0.8,,,
top-route-4,fpk_top,detailed route,12.5,0.0,4.5,,24,
top-route-5,fpk_top,detailed route,15.4,0.0,-3.3,,24,
top-route-6,fpk_top,detailed route,14.8,0.0,2.6,,16,
top-route-7,fpk_top,detailed route,29.5,0.0,-4.1,,0,
top-route-8,fpk_top,detailed route,7.2,0.0,3.4,33,0,91980
slice-signoff-4,fpk_slice,sign-off,49.9,0.0,13.7,,0,5475
top-signoff-1,fpk_top,sign-off,7.5,0.0,11.5,,0,91980
ci-slice-place-96,fpk_slice,placement,59.2,0.0,13.5,,,
top-route-9,fpk_top,detailed route,-40.7,-187.9,-7.5,,,
top-route-10,fpk_top,detailed route,16.0,0.0,-19.8,63,0,
top-route-11,fpk_top,detailed route,9.9,0.0,-0.1,,0,
top-route-12,fpk_top,detailed route,-0.5,-0.5,3.5,,,
top-route-13,fpk_top,detailed route,5.9,0.0,2.6,52,0,91973
top-route-14,fpk_top,detailed route,9.1,0.0,11.2,58,0,91960
top-signoff-4,fpk_top,sign-off (slack and sdc only),38.5,0.0,13.6,,,
slice-synth-2,fpk_slice,synthesis,,,,,,4741.0
slice-route-6,fpk_slice,detailed route,27.9,0.0,17.5,0,0,5681
slice-signoff-5,fpk_slice,sign-off,39.7,0.0,16.8,,0,5681
slice-signoff-6,fpk_slice,sign-off (recorded),39.7,0.0,16.8,,0,5681
top-route-15a,fpk_top,detailed route,-1.3,-1.3,2.0,,0,
top-route-15,fpk_top,detailed route,16.8,0.0,11.8,,0,92006
top-signoff-5,fpk_top,sign-off (whole; fails drc),48.6,0.0,11.1,,2574,92006
top-route-16,fpk_top,detailed route (7-row stacks),14.9,0.0,4.8,,0,
top-signoff-6,fpk_top,sign-off (two partial runs on top-route-16),55.8,0.0,10.7,,0,
slice-route-7,fpk_slice,detailed route (macro derate 1.51/0.70),23.1,0.0,17.3,24,0,5579
top-route-17,fpk_top,detailed route (chain ends at scan_out),12.4,0.0,14.3,5,0,91922
slice-signoff-7,fpk_slice,sign-off (whole; fails record only),31.3,0.0,16.0,,0,5579
top-signoff-7,fpk_top,sign-off (whole; fails levels and record),27.3,0.0,13.4,,0,91922
slice-signoff-8,fpk_slice,sign-off (make signoff at 76f7324; SIGNOFF PASS),31.3,0.0,16.0,,0,5579
top-signoff-8,fpk_top,sign-off (make signoff at 76f7324; SIGNOFF PASS),27.3,0.0,13.4,,0,91922
slice-release-1,fpk_slice,sign-off --release (on the release layout; SIGNOFF PASS),31.3,0.0,16.0,,0,5579
slice-signoff-9,fpk_slice,sign-off --release (make signoff RELEASE=1 at 9817cc1; SIGNOFF PASS; record compared),31.3,0.0,16.0,,0,5579
top-signoff-9,fpk_top,sign-off --release (make signoff RELEASE=1 at 9817cc1; SIGNOFF PASS; record compared),27.3,0.0,13.4,,0,91922
top-eco-1,fpk_top_eco,ECO on top-route-17 (whole cones: 154 gates in; 48 out; own routed timing; sign-off routing found 55 minimum-area faults on nets left with stubs),5.1,0.0,14.3,,55,
top-eco-2,fpk_top_eco,ECO on top-route-17 (release 1.1 patch: 42 gates and one flip-flop in; none out; own routed timing; frozen 6 of 6; goals met),11.8,0.0,14.3,,0,
top-eco-signoff-1,fpk_top_eco,sign-off with --record on top-eco-2 (SIGNOFF PASS; figures recorded),26.2,0.0,13.4,,0,
slice-signoff-10,fpk_slice,sign-off --release (make signoff RELEASE=1 at 536c8d5; SIGNOFF PASS; record compared),31.3,0.0,16.0,,0,5579
top-eco-signoff-2,fpk_top_eco,sign-off --release (make signoff RELEASE=1 at 536c8d5; SIGNOFF PASS; record compared; run 10 of 11 steps),26.2,0.0,13.4,,0,
slice-lp-route-1,fpk_slice_lp,detailed route (first layout of the gated slice; macro clock pins +2.4 to +9.7 ps from release 1.0),19.9,0.0,15.6,,,
slice-lp-route-2,fpk_slice_lp,detailed route (taps chosen again on legal places; macro clock pins -6.1 to +3.9 ps; 1236 boundary arc tables over 5 ps),21.7,0.0,15.5,17,0,5689
slice-lp-signoff-1,fpk_slice_lp,sign-off without drc on slice-lp-route-2 (fails record only; power 14.65 mW),34.5,0.0,15.3,,,5689
slice-lp-drc-1,fpk_slice_lp,sign-off drc only on slice-lp-route-2 (seed 0; 36 of 130 windows; clean),,,,,0,
slice-lp-signoff-2,fpk_slice_lp,sign-off with --record on slice-lp-route-2 (28 passed; record failed only on the pending row that stood for the missing figures; power 14.65 mW),34.5,0.0,15.3,,0,5689
slice-signoff-11,fpk_slice,sign-off --release (make signoff RELEASE=1 at 4cd65ae; SIGNOFF PASS; record compared),31.3,0.0,16.0,,0,5579
top-eco-signoff-3,fpk_top_eco,sign-off --release (make signoff RELEASE=1 at 4cd65ae; SIGNOFF PASS; record compared; run 11 of 11 steps),26.2,0.0,13.4,,0,
slice-lp-eco-1,fpk_slice_lp,ECO on release 1.0's routed slice (RVT buffers; macro clock pins -0.4 to +16.4 ps; arcs +5.7 ps),,,,,0,
slice-lp-eco-5,fpk_slice_lp,ECO on release 1.0's routed slice (LVT buffers; banks 2 and 3 on one delay buffer; macro clock pins -9.4 to +10.6 ps; arcs within 3.3 ps),23.2,0.0,10.1,,0,
slice-lp-eco-7,fpk_slice_lp,ECO on release 1.0's routed slice (a delay buffer each for banks 2 and 3; macro clock pins -9.4 to +1.8 ps; arcs +5.8 ps),,,,,0,
slice-lp-eco-signoff-1,fpk_slice_lp,sign-off without drc on slice-lp-eco-5 (record open only; power 14.46 mW),30.8,0.0,9.3,,,4604
slice-lp-eco-signoff-2,fpk_slice_lp,sign-off with --record on slice-lp-eco-5 in the project's build (SIGNOFF PASS; 28 passed with drc on 36 of 130 windows; power 14.46 mW),30.8,0.0,9.3,,0,4604
slice-lp-eco-9,fpk_slice_lp,ECO on release 1.0's routed slice with bank 2's old buffer kept on clknet_leaf_27_clk (hold +17.2 ps; macro clock pins -9.4 to +11.1 ps; arcs within 3.3 ps),23.2,0.0,17.2,,0,
slice-lp-eco-signoff-3,fpk_slice_lp,sign-off with --record on slice-lp-eco-9 in the project's build ([frozen] from release 1.0's final DEF; SIGNOFF PASS; 29 passed with drc on 36 of 130 windows; power 14.47 mW),31.2,0.0,15.8,,0,4605
top-lp-signoff-1,fpk_top_lp,sign-off with --record of release 1.1's top with the slice of slice-lp-eco-9 in the project's build (SIGNOFF PASS; 30 passed with drc on 233 of 1161 windows; frozen with every kind kept: 0 cells added; power 121.5 mW against 135),26.2,0.0,13.4,,0,
slice-lp-eco-signoff-4,fpk_slice_lp,sign-off --release (make signoff RELEASE=1 at 4018168; SIGNOFF PASS; record compared; the run passed 16 of 17 steps),31.2,0.0,15.8,,0,4605
top-lp-signoff-2,fpk_top_lp,sign-off --release (make signoff RELEASE=1 at 4018168; SIGNOFF PASS; record compared; the run passed 16 of 17 steps),26.2,0.0,13.4,,0,
slice-lp-eco-signoff-5,fpk_slice_lp,sign-off --release (make signoff RELEASE=1 at 844945e; SIGNOFF PASS; record compared),31.2,0.0,15.8,,0,4605
top-lp-signoff-3,fpk_top_lp,sign-off --release (make signoff RELEASE=1 at 844945e; SIGNOFF PASS; record compared; run 17 of 17 steps),26.2,0.0,13.4,,0,
