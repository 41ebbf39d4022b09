run,rtl,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells
flow-bringup-head,committed units (empty),synth,-,-,-,-,-,544.3,75
flow-bringup-wrappers,empty units with their SRAM wrappers,grt,0.175,0.000,-0.284,1,-,1314884,6154
flow-rtl-preview (capture registers placed freely),units as written,place,-0.707,-103.552,-0.287,-,-,3927580,159456
flow-rtl-preview,units as written,grt,0.097,0.000,-0.284,33,-,3991554,159456
f4-place,complete RTL FINGERS=4,grt,0.119,0.000,-0.281,1,-,3018669,102674
backend-acs-density,complete RTL FINGERS=4,grt,-,-,-,4,-,3026554,102674
backend-clock-balance,complete RTL FINGERS=4,cts,0.162,0.000,0.085,-,-,3121333,-
backend-route-first,complete RTL FINGERS=4,droute,-0.575,-6.349,0.038,15,1240,-,-
backend-route-grid,complete RTL FINGERS=4,droute,-0.690,-32.092,0.049,4,2,-,-
backend-eco-trials,complete RTL FINGERS=4,eco,-0.693,-30.841,0.049,4,2,-,-
backend-wire-length,complete RTL FINGERS=4,droute,-0.963,-16.626,0.049,6,23,-,-
backend-slew-margin,complete RTL FINGERS=4,groute,0.051,0.000,0.086,1,-,-,-
backend-full-0,complete RTL FINGERS=4,final,0.050,0.000,0.083,0,0,-,-
route-1,commit 401b0f9 FINGERS=4,eco (routed),0.060,0.000,0.080,0,0,-,102102
backend-full,complete RTL FINGERS=4,final,0.060,0.000,0.080,0,0,3169647,145098
signoff-checks-2,per-bank write data FINGERS=4,final,0.055,0.000,0.070,1,0,-,-
flow-bank-copy,commit d9f3c71 FINGERS=4,final,-0.268,-1.392,0.079,5,24,-,-
flow-derate,commit d9f3c71 FINGERS=4,final,-0.049,-0.217,0.076,3,4,-,-
acs-box,commit d9f3c71 FINGERS=4,groute,-,-,-,3,-,-,-
flow-early-read,commits d9f3c71 to 0830138 FINGERS=4,final,0.030,0.000,0.079,4,0,3202941,102894
east-islands,commit d9f3c71 FINGERS=4,groute,-,-,-,3,-,-,-
ci-pieces,commits d9f3c71 to 0830138 FINGERS=4,grt (placed),-0.288,-3.867,-0.287,8,-,-,-
signoff-second,commits d9f3c71 to 89907ed FINGERS=4,signoff (whole),-0.067,-0.292,-0.052,4,11972,3202941,102894
fill-rect,commit d9f3c71 FINGERS=4,final (fill only),-,-,-,-,-,-,-
eco-margin-2,commit d9f3c71 FINGERS=4,eco (trial),0.028,-,0.013,-,-,-,-
eco-rcx,commit d9f3c71 FINGERS=4,eco (trial; sign-off slack),-0.238,-0.875,0.033,-,-,-,-
eco-hold,commit d9f3c71 FINGERS=4,eco (trial; sign-off slack),-0.322,-1.172,0.034,-,-,-,-
eco-pads,commit d9f3c71 FINGERS=4,eco (trial; sign-off slack),-0.142,-0.261,0.037,-,-,-,-
flow-repair-derate,commit d9f3c71 FINGERS=4,final (trial; sign-off slack),-0.663,-10.74,0.003,2,0,-,-
east-band,commit d9f3c71 FINGERS=4,eco (trial),-0.365,-,0.074,0,0,-,-
signoff-third,commits d9f3c71 to 42a41e1 FINGERS=4,signoff (whole),-0.067,-0.292,-0.052,4,1,3202941,102894
acs-gap-placed,commits 84565f7 to e6f44bf FINGERS=4,grt (placed),-0.279,-1.975,-0.285,0,-,-,107246
acs-gap,commits 84565f7 to e6f44bf FINGERS=4,final,0.123,0.000,0.085,1,0,3201279,107246
acs-gap-slack,commits 84565f7 to e6f44bf FINGERS=4,final (sign-off slack),0.110,-,0.074,-,-,-,-
survivor-clock-buffer,commits 84565f7 to e6f44bf FINGERS=4,eco (trial),-0.328,-,-0.119,0,1142,-,-
signoff-fourth,commits 84565f7 to 7407707 FINGERS=4,signoff (whole),0.110,0.000,0.074,1,1,3201279,107246
bench-reset-read,commit d9f3c71 FINGERS=4,bench,-,-,-,-,-,-,-
gatesim-reset-read,commits 84565f7 to 6d241ca FINGERS=4,signoff (gatesim only),-,-,-,-,-,-,-
ci-2b46ac2,commits 84565f7 to 2b46ac2 FINGERS=4,eco (clean-clone CI; 948 s),0.123,0.000,0.085,1,0,-,-
untimed-route-first,commits 84565f7 and aa0c1db FINGERS=4,final (trial; sign-off slack),-0.028,-0.156,0.019,0,0,-,107246
untimed-route-cuts,commits 84565f7 to dc21728 FINGERS=4,eco (trial),-0.040,-,0.022,0,0,-,107246
untimed-route-margin,commits 84565f7 to dc21728 FINGERS=4,final (trial; sign-off slack),-0.014,-0.021,0.063,0,0,-,107246
untimed-route,commits 84565f7 to 59779fa FINGERS=4,final,0.106,0.000,0.052,0,0,3199147,107246
untimed-route-slack,commits 84565f7 to 59779fa FINGERS=4,final (sign-off slack),0.052,-,0.063,-,-,-,-
signoff-fifth,commits 84565f7 to 59779fa FINGERS=4,signoff (whole),0.052,0.000,0.063,0,1,3199147,107246
ci-4170d03,commits 84565f7 to 4170d03 FINGERS=4,eco (clean-clone CI; 1156 s),0.106,0.000,0.052,0,0,-,-
signoff-sixth,commits 84565f7 to 59779fa FINGERS=4,signoff (whole),0.052,0.000,0.063,0,1,3199147,107246
congestion-rake,commit 84565f7 FINGERS=4,grt (placed; open router's map),-,-,-,0,-,-,107246
ci-11a64ca,commits 84565f7 to 11a64ca FINGERS=4,eco (clean-clone CI; 1252 s),0.106,0.000,0.052,0,0,-,-
ci-7dd1e00,commits 84565f7 to 7dd1e00 FINGERS=4,eco (clean-clone CI; 1311 s),0.106,0.000,0.052,0,0,-,-
power-window,commits 84565f7 to 59779fa FINGERS=4,signoff (power and ir over the peak window),-,-,-,-,-,-,-
flow-correlation,commits 84565f7 to 59779fa FINGERS=4,eco (flow timer against signoff-sixth; max optimistic gap +0.080 ns),0.106,0.000,0.052,0,0,-,-
eco-aim,commits 84565f7 to 88af6d3 FINGERS=4,eco (ECO aim 0.10 ns),0.107,0.000,0.056,0,0,-,-
mutant-proof,commit 84565f7,mutant proofs (2 equivalent; 3 planted different),-,-,-,-,-,-,-
signoff-clean,commits 84565f7 to 13ba155 FINGERS=4,signoff (make signoff on a clean clone; whole; SIGNOFF PASS),0.031,0.000,0.062,0,0,3199171,107246
release-1.0,commits 84565f7 to 5e2d2ac FINGERS=4,signoff (--release on the layout of signoff-clean; SIGNOFF PASS),0.031,0.000,0.062,0,0,3199171,107246
ci-1b734f1,commits 84565f7 to 1b734f1 FINGERS=4,eco (clean-clone CI; 1245 s),0.107,0.000,0.056,0,0,-,-
ci-5d7ecbc,commits 84565f7 to 5d7ecbc FINGERS=4,eco (clean-clone CI; 1170 s),0.107,0.000,0.056,0,0,-,-
models-1.1,commits 84565f7 to e65a2af FINGERS=4,views (timing models against flat timing; 0 of 302 ports over 10 ps in 6 scenes),-,-,-,-,-,-,-
em-grid,commits 84565f7 to e65a2af FINGERS=4,signoff (power and ir; check-em: worst Metal1 rail 86.3%),-,-,-,-,-,-,-
mbist-faults,commits 84565f7 and c487647,MBIST fault runs (36 of 40 before the port-B pass; 40 of 40 after),-,-,-,-,-,-,-
ci-f41ba1a,commits c487647 to f41ba1a FINGERS=4,eco (clean-clone CI; 1367 s),0.041,0.000,0.041,0,0,-,-
signoff-1.1b,commits c487647 to b896aef FINGERS=4,signoff (make signoff on a clean clone; FAIL: ir VDD 1.6214%),0.043,0.000,0.062,0,0,2176297,116281
grid-joint,commits c487647 and 73ae3f9 FINGERS=4,signoff (slack power ir; setup -0.009 ns; VDD 1.34%),-0.009,-0.014,0.049,0,-,-,-
signoff-1.1,commits c487647 to 458f081 FINGERS=4,signoff (whole --record on the flow's build; 27 pass; slack and clocks fail; ir VDD 1.34%),-0.004,-0.005,0.049,0,0,2176900,-
signoff-1.1c,commits c487647 to f95ccce FINGERS=4,signoff (make signoff --record in a clean checkout; SIGNOFF PASS 29; check-em self-test misses its row fault),0.063,0.000,0.071,0,0,2183100,-
release-1.1,commits c487647 to 3d97640 FINGERS=4,signoff (--release on the layout of signoff-1.1c; SIGNOFF PASS 30),0.063,0.000,0.071,0,0,2183100,-
ci-b15b5b8,commits c487647 to b15b5b8 FINGERS=4,eco (clean-clone CI; 1547 s),0.091,0.000,0.068,0,0,-,-
signoff-1.1d,commits c487647 to 3d97640 FINGERS=4,signoff (make signoff in a clean checkout; SIGNOFF PASS 30; 11 of 11 own checks),0.063,0.000,0.071,0,0,2183100,-
bench-axi-reset-1.1,c487647 with eco/bench.patch at 09d2930 FINGERS=4,bench (design and bench; FAIL 16 of 17: test=resets at frame 5),-,-,-,-,-,-,-
eco-1.2,c487647 with eco/rtl.patch at d0fc126 FINGERS=4,eco (metal ECO on release 1.1; 3 spares; 9 nets rerouted; Via1 Metal2 Via2 Metal3),0.091,0.000,0.068,0,0,-,-
ci-d0fc126,commits c487647 to d0fc126 FINGERS=4,eco (clean-clone CI; 1412 s),0.091,0.000,0.068,0,0,-,-
signoff-1.2,c487647 with eco/rtl.patch at d0fc126 FINGERS=4,signoff (make signoff --record; SIGNOFF PASS 31 with frozen and faults; 13 of 14 own checks; eco-patch harness fixed in 8fa7d81 and passed alone),0.063,0.000,0.071,0,0,2183100,-
ci-d2a9cdb,commits c487647 to d2a9cdb FINGERS=4,eco (clean-clone CI; 1470 s),0.091,0.000,0.068,0,0,-,-
release-1.2,c487647 with eco/rtl.patch at d0fc126 FINGERS=4,signoff (--release on the layout of signoff-1.2; SIGNOFF PASS 32),0.063,0.000,0.071,0,0,2183100,-
ci-9622ceb,commits c487647 to 9622ceb FINGERS=4,eco (clean-clone CI; 1333 s),0.091,0.000,0.068,0,0,-,-
bench-tapfix,commit b1d4654,bench (signoff lock design bench coverage mutants; 5 passed; control mutants 20 of 20; survivors 22 23 27),-,-,-,-,-,-,-
bench-1.3-before,commit 679a086 (release 1.2 combiner),bench (design and bench; FAIL 15 of 17: buffer and overflow),-,-,-,-,-,-,-
bench-1.3,commit c08fa9f,bench (lock design bench coverage mutants; 5 passed; survivors 22 23 27 90),-,-,-,-,-,-,-
faults-1.3,commit 46ef085,faults (the three mends taken back; 3 of 3 caught in 841 s),-,-,-,-,-,-,-
flow-1.3a,commit 46ef085 FINGERS=4,eco (limits of release 1.1; rows 70.6% full; ACS paths detoured),-2.866,-,0.007,9,0,-,-
flow-1.3b,commit 46ef085 FINGERS=4,eco (west band 74%),-0.431,-,0.020,2,0,-,-
flow-1.3c,commit 46ef085 FINGERS=4,eco (west band 74%; repair price 10),-0.052,-,0.023,3,0,-,-
flow-1.3d,commit 46ef085 FINGERS=4,eco (west band 74%; ACS 62%; price 10; sign-off slack +0.061 ns),0.060,0.000,0.020,0,0,-,-
flow-1.3e,commit de9c206 FINGERS=4,views (as flow-1.3d with every routed gain),0.060,0.000,0.020,0,0,-,-
ci-ce113c4,commits 46ef085 to ce113c4 FINGERS=4,eco (clean-clone CI; 2563 s; placed setup -0.125 ns; placement global route 2 gcell edges over),0.060,0.000,0.020,0,0,-,-
signoff-1.3,commits de9c206 to dcac694 FINGERS=4,signoff (make signoff --record stopped after 27 checks passed and none failed; mutants faults goals record not reached; own checks: starting utilization and clk_axi balance listed),0.061,0.000,0.036,0,0,-,-
signoff-1.3b,commits de9c206 to 29b0a54 FINGERS=4,signoff (make signoff --record: SIGNOFF PASS with 30 checks; own checks: starting utilization clk_axi balance and Metal1 followpin current listed),0.061,0.000,0.036,0,0,-,-
release-1.3,commits de9c206 to 9bd9259 FINGERS=4,signoff (signoff run --release: SIGNOFF PASS with 31 checks; record 20 of 20; 72 minutes),0.061,0.000,0.036,0,0,-,-
congestion-1.3,commit de9c206 FINGERS=4,place (open-router congestion map: selector areas 50.9% and 52.1% mean; die 48.4%; overflow 0),-,-,-,0,-,-,-
ci-a7c8009,commits de9c206 to a7c8009 FINGERS=4,eco (clean-clone CI; 2575 s; placed setup -0.125 ns; placement global route 2 gcell edges over),0.060,0.000,0.020,0,0,-,-
ci-1ffc49b,commits de9c206 to 1ffc49b FINGERS=4,eco (clean-clone CI; 2584 s; placed setup -0.125 ns; placement global route 2 gcell edges over),0.060,0.000,0.020,0,0,-,-
