run,commit,stage,bs_lanes,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
trial-route,706bf0f,detailed route,4,,,-69.7,,,,,trial with uncommitted scripts; 10109 hold buffers at the clock tree and 12233 at global route
place-bs4,d8c2656,placement,4,128.3,0.0,-254.3,,,18455,45807,first placement of the committed flow; hold before the clock tree
place-bs2,d8c2656,placement,2,,,,,,,43988,lane sweep; cells are standard cells without taps
place-bs3,d8c2656,placement,3,,,,,,,45170,lane sweep
place-bs6,d8c2656,placement,6,124.3,0.0,-254.8,,,,47331,lane sweep
place-bs8,d8c2656,placement,8,112.3,0.0,-254.5,,,18952,48757,chosen lane count
ci,c3cda26,placement,8,112.3,0.0,-254.5,,,18952,48757,make ci on a clean clone with an empty HOME: 10 min 33 s; early PARTIAL with constrained sdc exceptions placement passing
route-1,82a78c6 (earlier scripts),final,8,147.0,0.0,5.6,89,0,21308,74509,uncommitted flow past placement; SRAM clocks on ungated flop leaves; 24752 hold buffers
route-2,82a78c6 (earlier scripts),final,8,144.6,0.0,6.0,38,0,21148,72766,SRAM clocks on leaves that feed clock gates too; 23017 hold buffers
route-3,82a78c6 (earlier scripts),final,8,118.5,0.0,8.2,76,0,20633,66066,chains reordered by clock leaf after the tree; 16330 hold buffers
route-4,82a78c6,final,8,128.4,0.0,1.8,105,0,20579,65782,each SRAM on a clock buffer of its own; 16035 hold buffers
signoff-timing,82a78c6,final,8,135.4,,1.3,,,,65782,sign-off slack and electrical on route-4: both pass in every mode and corner; SRAM paths are estimates (typical-only views)
ci-mutants,5ed35d0,placement,8,112.3,0.0,-254.5,,,18952,48757,make ci on a clean clone with an empty HOME: exit 0 in 32 min 36 s; bench 17 of 17; mutants 24 of 30 (open); lanes pass; equivalence EQUIVALENT; early PARTIAL; layout check passes
route-5,fb20970,final,8,46.1,0.0,6.0,126,0,,58533,delay cells free for every hold repair; 9048 hold buffers; setup lost on clk paths
route-6,fb20970,final,8,126.4,0.0,0.2,,0,,62223,delay cells free only on scan-input ends; 12475 hold buffers
route-7,fac750f,final,8,128.1,0.0,4.8,97,0,,59742,hold repair in three classes (clk; rp_clk fab_clk and SRAM inputs with delay cells; scan inputs); 10220 hold buffers
route-8,8e60876,final,8,91.1,0.0,7.4,62,0,19917,59293,RTL freeze de71ece with its outline 232.544 x 157.68 um; 9634 hold buffers
signoff-full,8e60876,final,8,104.6,,7.2,,0,,59293,make signoff on route-8: 26 checks pass; mutants failed only on its stale pending row (26 of 30 caught); goals open (32.07 cycles per macroblock); size-report misses placed_cells
route-9,513bf55,final,8,121.6,0.0,2.1,,0,,59746,tree skew bound -max_skew 60 ps: tree skew already 27 ps; 10309 hold buffers; not adopted
ci-freeze,b379266,placement,8,,,,,,,48682,make ci on a clean clone with an empty HOME: exit 0 in 36 min 10 s; bench 17 of 17; coverage 98.2/96.5; mutants 26 of 30 and 19 of 20; lanes pass; equivalence EQUIVALENT; early PARTIAL; layout check passes
hold-1,9a93ecb (settings of runs/hold_growth.rst),global route,8,84.7,0.0,7.6,,,,57525,lockup flops on the rp_clk chain links; 7700 hold buffers
hold-2,9a93ecb (settings of runs/hold_growth.rst),global route,8,68.5,0.0,7.6,,,,56954,hold-1 with a 10 ps hold margin in both repairs; 7123 hold buffers
hold-3,9a93ecb (settings of runs/hold_growth.rst),global route,8,129.8,0.0,7.6,,,,59220,SRAM clock buffer at the pin fed three levels up; 9886 hold buffers; not adopted
hold-4,9a93ecb (settings of runs/hold_growth.rst),global route,8,77.5,0.0,7.6,,,,57102,hold-1 with hold repaired at global route only; 7274 hold buffers
hold-5,9a93ecb (settings of runs/hold_growth.rst),global route,8,94.0,0.0,1.1,,,,54481,hold-1 with hold repaired after the tree only (15 ps); 4653 hold buffers
hold-6,9a93ecb (settings of runs/hold_growth.rst),global route,8,97.0,0.0,2.9,,,,54285,hold-5 with SRAM clocks four levels up; 4459 hold buffers
hold-7,9a93ecb (settings of runs/hold_growth.rst),final,8,108.0,0.0,1.1,,,,53964,hold-5 with SRAM clocks three levels up; 4401 hold buffers; sign-off slack: setup +131.3 ps; hold -1.6 ps (one scan input)
hold-8,9a93ecb (settings of runs/hold_growth.rst),global route,8,111.4,0.0,1.1,,,,53495,hold-7 with a 12 ps margin; 3931 hold buffers
hold-9,9a93ecb (settings of runs/hold_growth.rst),detailed route,8,,,,,,,,hold-8 with the router's own routed-block repair: 878 cells round a stuck end; not adopted
hold-10,5790cc5 flow on 9a93ecb RTL,final,8,111.4,0.0,1.1,,,,53496,hold-8 with flow/hold_eco.tcl (one delay cell); sign-off slack: setup +136.0 ps hold +2.8 ps
place-intake,the intake RTL before its merge with DR-20 and DR-21 (merged in 4c25afa),placement,8,139.1,0.0,-254.5,,,18962,48934,block words ahead of their slots and a two-word slice start (uncommitted on 9a93ecb); workload 32.00 cycles per macroblock and latency 7; bench 17 of 17; coverage 98.9/97.2; mutants 27 of 30 and all of control; equivalence EQUIVALENT; forwarding loop +248.1 and +511.0 ps
hold-11,d1bc109 flow on eb5c860 RTL,global route,8,103.2,0.0,1.0,,,,54610,hold-10's flow on the DR-20/DR-21 netlist; SRAM walk ended on one leaf net; 4989 hold buffers
hold-12,eb5c860 (settings of runs/hold_growth.rst),global route,8,119.2,0.0,0.9,,,,53755,SRAM feed by arrival with a 150 ps lead; 4256 hold buffers
hold-13,eb5c860 (settings of runs/hold_growth.rst),global route,8,89.9,0.0,-5.0,,,,53689,SRAM feed by arrival with a 100 ps lead; 4039 hold buffers
hold-14,27faad9 flow on a265552 RTL,global route,8,104.2,0.0,-1.6,,,,53812,the committed flow on the intake netlist; 4272 hold buffers
hold-15,a265552 (settings of runs/hold_growth.rst),global route,8,99.3,0.0,0.6,,,,53747,hold-14 with a 10 ps hold margin; 4205 hold buffers; not adopted
hold-16,a265552 (settings of runs/hold_growth.rst),global route,8,96.1,0.0,0.1,,,,53774,hold-14 with a 10 ps margin and a 120 ps SRAM lead; 4205 hold buffers; not adopted
close-0,43baeb8,final,8,,,-0.3,,,,53768,make signoff on a clean clone; stopped after the sign-off timing: hold -0.32 ps at FF on scan_in[9] to u_regport.rdata_q[13]/SI; which the 3 ps hold ECO had read at 3.3 ps; ECO margin raised to 6 ps (b7113ee)
close-1,267c0a2,final,8,142.3,0.0,5.4,96,0,19446.7,53772,make signoff on a clean clone with an empty build: SIGNOFF PASS (28 checks); project scripts all pass but liberty-check (fab_rd_valid setup 6.21 ps at SS); IR 1.28%; power 52.17 mW; 3805 hold cells
ci-release,dedda92,placement,8,,,,,,,,.ci/run on a clean clone with an empty HOME on 15 cores: exit 0 in 14 min 49 s; bench 17 of 17; coverage and mutants pass (mutants 592 s); lanes pass; equivalence and layout check pass; early PARTIAL (4 passed)
place-intra,2b5a019,placement,8,131.1,0.0,-254.6,,,18995,49001,intra word taken with its header on the edge the first slot begins; context index widths; slices that go back dropped; make bench on fb7e753: workload 32.00 and latency 7; intra starts 80 on time; slices back 11 dropped; coverage 99.4/97.9; mutants 27 of 30 and 20 of 20; lanes pass; equivalence EQUIVALENT; forwarding loop +282.6 and +449.1 ps (1.0 RTL in the same flow +243.2 and +420.5 ps; 48965 cells)
views-points,8204937,final,8,,,,,,,,make views liberty-check on this checkout's own layout: both modes at three port conditions (ideal; BUFx4 slews and 10 fF; 80 ps and 20 fF); fails on fab_rd_valid setup (6.25 ps at SS) and on the setup of mv_ready (3.01 ps) rp_write (2.49 ps) and rp_req (2.36 ps) once their pins see a slew (runs/views.rst)
afifo-1,610e486,final,8,,,,,,,54443,read FIFO in_ready off the subtractor; Liberty check passes at the first entry (fab_rd_valid -0.01 ps at SS); 3993 hold cells; size report misses its 53900 bar; bench 17 of 17; equivalence EQUIVALENT
arc-1,91aeeac,final,8,149.2,0.0,4.6,,0,,53672,port buffers and port nets held in hold repair; delay cells on clk paths that keep 100 ps of setup; 3547 hold cells; sign-off slack at setup and hold; Liberty check misses syn_ready clock-to-output at TT (+3.39 ps slow)
arc-2,1babd2f,final,8,,,,,0,,53517,north and south pins on free M7 tracks; harness passes at MY; Liberty check misses mv_ready setup at SS (-2.09 ps) through a full adder's carry-to-sum arc
arc-3,2a830a5,final,8,,,,,0,,53715,25 adders in port cones rebuilt from plain gates; none left in any port cone; equivalence EQUIVALENT; Liberty check misses rp_ack clock-to-output at SS (+2.57 ps slow)
pb-1,0ea9cdc with flow/port_buffers.tcl,final,8,101.5,,1.4,,0,,52957,port buffers at their pins; Liberty check passes every model of both modes at three port conditions (largest 1.62 ps); views and check in 10 min 28 s with make -j 3 (global-route figures)
pre-close,a7d5aba,final,8,137.1,0.0,5.1,,0,,53156,the release RTL and flow; sign-off slack and electrical pass; LVS pass; Liberty check passes the functional models (1.37 ps) and misses the shift models' rp_req and rp_write setup (+7.67 ps slow); harness passes at R0 and MY; scan and reset simulations pass
close-2,735b663,final,8,,,,,0,,53156,make signoff on a clean clone; stopped after the sign-off command failed parasitics (28 nets of flow/port_adders.tcl named like their driving gates had no parasitics); project scripts all passed but liberty-check (shift models' rp_req and rp_write setup up to 7.67 ps slow)
close-3,bc8261f,final,8,137.1,0.0,5.1,122,0,19393.7,53156,make signoff on a clean clone with an empty build: SIGNOFF PASS (28 checks); project scripts all pass but liberty-check (shift models' rp_req and rp_write setup up to 7.67 ps slow); IR 1.23%; power 51.80 mW; 3359 hold cells; harness passes at R0 and MY
ci-11,836100d,placement,8,,,,,,,,.ci/run on a clean clone with an empty HOME while close-3's sign-off and release runs loaded the machine: exit 0 in 47 min 2 s; bench 17 of 17; mutants 27 of 30 and 20 of 20 (1191 s); coverage (1460 s); lanes pass; layout; equivalence and early pass
grade-800,aab6a5d,placement,8,122.9,0.0,-254.7,,,,48942,placed at CLK_PERIOD_PS=1250 for the class table of runs/speed_grade.rst; worst endpoint syn_ready
grade-900-0,aab6a5d,placement,8,12.5,0.0,-258.7,,,,49062,first placement at 900 MHz (1111 ps); every class positive; worst in the strength lanes' far compare; SLVT 4.4%
grade-900-1,aab6a5d,final,8,75.9,0.0,4.2,116,0,,53971,first route at 900 MHz; sign-off timing alone (--only timing) passes: setup +75.9 ps (func SS); hold +4.2 ps (FF); 3643 hold cells; 71 cells over the size report's bar
grade-900-2,daf04bd,final,8,77.4,0.0,5.3,140,0,,53711,SRAM clock lead 120 ps; sign-off timing alone passes: setup +77.4 ps; hold +5.3 ps; 3411 hold cells; functional models within 1.41 ps; shift models' rp_req hold up to 12.57 ps over; harness passes at R0 and MY
at-1250,00ea80a,final,8,209.9,0.0,5.3,,,,53711,close-4's layout timed by the sign-off command's timing checks with the 800 MHz design file and period: all eight pass; setup +209.9 ps (func SS); hold +5.3 ps (FF)
close-4,00ea80a,final,8,77.4,0.0,5.3,120,0,19484.3,53711,make signoff on a clean clone with an empty build at 900 MHz: SIGNOFF PASS (28 checks); every project script passes and make signoff exits 0 (79 min 2 s); release run SIGNOFF PASS (29; record 17 of 17; 36 min 36 s); IR 1.39%; power 55.95 mW; 3411 hold cells
ci-12,d9a2ad7,placement,8,,,,,,,,.ci/run on a clean clone with an empty HOME: exit 0 in 48 min 47 s; not idle (layout; view and sign-off runs shared the machine for part of it)
ci-13,33d9634,placement,8,,,,,,,,.ci/run on a clean clone with an empty HOME and nothing else running: exit 0 in 53 min 59 s; layout 6 min 10 s; bench 564 s; mutants 1352 s; lanes 26 min (two serial Verilator builds); coverage 1610 s after them
lead-150,aab6a5d (SRAM_CLOCK_LEAD=150 on the command line),global route,8,63.1,0.0,-10.5,140,,,53703,900 MHz with a 150 ps SRAM clock lead: the same SRAM feeds and the same layout as the 120 ps lead (runs/speed_grade.rst); flow figures at global route before the hold ECO; not signed off
shift-1,9a4b313,final,8,137.1,0.0,5.1,,0,,53156,close-3's 800 MHz layout rebuilt with the scan flops' CLK to D checks disabled in shift mode: Liberty check passes both modes (largest 1.37 ps; shift models were up to 7.67 ps over); sign-off timing alone passes 8 of 8 (runs/views.rst)
spares-1,8ed3bde,final,8,59.0,0.0,6.5,118,0,19598,53893,736 spare cells in 46 clusters on the RTL of release 1.2: classes within 2.4 ps of 1.2 at placement; functional cells 7 under the size bar; signoff --only slack fails hold at FF by 0.115 ps on scan_in[5] to u_topline.slice_enable[4] (runs/spares.rst)
spares-2,b021947,final,8,75.3,0.0,6.0,115,0,19587,53706,spares with the ID register merged: 740 spare cells (46 clusters and 4 metal revision partners); signoff --only slack passes 42 of 42 with setup +84.2 ps and hold +5.5 ps at FF; 194 functional cells under the size bar (runs/spares.rst)
eco-r1,5be5071,ECO,8,69.9,0.0,6.1,,0,,,ECO rehearsal on the release 1.2 base: two gate inputs moved (eco/rehearsal_edits.json); 4 nets touched and rerouted; no clock net changed; make eco 2 min 33 s; figures from the ECO's views (runs/eco.rst)
eco-s1,658288c,ECO,8,59.0,0.0,-1.6,,0,,,ECO rehearsal on the spare base: spare_c05_nand2_0 between two nets (eco/spare_edits.json); 5 nets touched and rerouted; no clock net changed; FF hold -1.6 ps is the spare base's own; make eco 3 min 1 s (runs/eco.rst)
eco-1,10ad747,edit list,8,,,,,,,,rehearsal edit list on the spare base: 2 registers and 1 revision tie changed; 9 spares and the revision partner TIEHI; 27 connections and 1 disconnection; the patched base proved equal to the new synthesis (runs/eco_rehearsal.rst)
spares-3,11b6cfa,final,8,105.8,0.0,0.2,74,0,,53659,the south band stops 10 um beside the staging pair: every register beside the pair within 25 um of a cluster (20.8 um at worst); signoff --only slack passes with hold +0.2 ps at FF on scan_in[4] to the first chain flop; figures from the sign-off command (runs/spares.rst)
spares-4,ec9109d,final,8,105.8,0.0,5.0,74,0,,53673,the hold ECO aims 12 ps on ends fed from input ports (22 delay cells; 16 of the ends from ports); signoff --only slack setup +105.8 ps and hold +5.0 ps at FF; figures from the sign-off command
eco-2,cca0b49,ECO,8,98.7,0.0,6.4,,0,,,the rehearsal on the release 1.3 base: 2 registers and 1 revision tie changed; 10 spares; 23 nets touched and rerouted (one a scan_en branch for the spare flop's SE); 0 of 1714 clock nets changed; no changed end under 6 ps of hold; make eco 5 min 21 s; figures from the ECO's own timing
ci-14,484a6f3,placement,8,,,,,,,,.ci/run on a clean clone with an empty HOME and no other run on the machine (a layout run stood paused with SIGSTOP): exit 0 in 39 min 23 s; layout chain 11 min 16 s (eco-src and the early run among it); bench 789 s then both strength-lane builds at -O0; mutants 1882 s; coverage 2356 s from the start on its own job and the long pole
close-6,72a67fc,final,8,105.8,0.0,5.0,74,0,19595.1,53673,make signoff on a clean clone with an empty build and HOME at 900 MHz (2 h 28 min 55 s; exit status 2): base SIGNOFF PASS (28 checks); rehearsal SIGNOFF PASS (pdec_eco; 29 checks with frozen 5 of 5; 10 spares; 23 nets rerouted; 0 clock nets changed; hold +5.7 ps); every project script passed but liberty-check (fab_wr_ready hold up to +5.25 ps over the block's timing; signoff/pending); 6_final.def equals eco/base.fingerprint; 740 spare cells; IR 1.45%; power 56.31 mW; release run SIGNOFF PASS (29 checks; record 17 of 17; 50 min 47 s) (runs/release.rst)
at-1250-13,484a6f3,final,8,184.3,0.0,5.0,,,,53673,the release layout (6_final.def sha256 62747f6d...) timed by the sign-off command's timing checks with the 800 MHz design file and period: all eight pass; setup +184.3 ps (func SS; fab_rd_valid); hold +5.0 ps (FF) (runs/speed_grade.rst)
grade-800-13,72a67fc,final,8,108.7,0.0,5.4,,,,54062,the 800 MHz grade built through routing in its own folder (make CLK_PERIOD_PS=1250 final; 34 min 27 s with timing): the sign-off command's eight timing checks pass; setup +108.7 ps (func SS); hold +5.4 ps (FF); size report MISS: 54062 functional cells after routing against the bar of 53900 (3518 hold cells) (runs/speed_grade.rst)
ci-15,96dc798,placement,8,,,,,,,,.ci/run on a clean clone of the release 1.3 documents with an empty HOME and no other run on the machine: exit 0 in 42 min 28 s; layout chain 10 min 42 s; bench 808 s; mutants 1954 s; coverage 2541 s
close-5,d606c02,final,8,105.8,0.0,5.0,74,0,19595.1,53673,make signoff on a clean clone; cut off when the machine shut down during the rehearsal's sign-off (no verdict there; build lost): base SIGNOFF PASS with close-6's figures; liberty-check failed (fab_wr_ready hold); eco-check INCONCLUSIVE (fixed in 484a6f3) and eco-track-report-broken stopped on a gate name of an older base (fixed in 018f671) (runs/release.rst)
lib-hold-13,484a6f3,final,8,,,,,,,53673,make liberty-check on the release 1.3 layout: LIBERTY FAIL on fab_wr_ready hold only (+5.25 ps SS; +3.44 TT; +2.35 FF); scratch sessions: no end needs the model's 10.24 ps; with hold7115's arcs disabled the model equals the block within 0.01 ps; listed in signoff/pending (runs/views.rst)
ci-bench-14,2f4fdda,bench,8,,,,,,,,make ci-bench (the sign-off command's lock; design and bench) on the merged mends of the picture cuts; the direct cuts and the register port: SIGNOFF PARTIAL with lock; design and bench passing (17 of 17 runs; rtl_simulation_s 25.7) (runs/rtl_faults.rst)
r13-rebuild,72a67fc,final,8,,,,,,,53673,release 1.3 rebuilt from v1.3 in its own folder: 6_final.def equals eco/base.fingerprint of release 1.3; 3013 hold cells; reference for the hold growth (runs/gate_copies.rst)
layout-14a,fb06f39,final,8,,,,,,,54459,mends without the second FIFO change and ID 1.4: size report MISS (54459 functional cells against 53900); 3792 hold cells; 1217 clock buffers (runs/gate_copies.rst)
cts-skew-14,fb06f39,clock tree,8,,,,,,,,tree skew limited to 15 ps: skew 14.6 ps; 1712 clock buffers; 3886 hold cells at the tree; not taken further (runs/gate_copies.rst)
cts-notime-14,fb06f39,clock tree,8,,,,,,,,tree built without timing: 4005 hold cells at the tree; not taken further (runs/gate_copies.rst)
layout-14b,d99dd06,final,8,86.3,0.0,6.1,122,,19726.7,54119,all mends; flow's final report; size report MISS (54119 functional cells); 3918 hold cells; layout check not run (runs/gate_copies.rst)
margin-8-14,d99dd06,clock tree,8,,,,,,,,HOLD_SLACK_MARGIN 8 ps: 3969 hold cells at the tree; not taken further (runs/gate_copies.rst)
gate-copy-14,d99dd06,final,8,92.4,0.0,6.1,112,,,53387,clock gate copies on clk (ICG usable for the tree; rp_clk and fab_clk gates held): 3337 hold cells; 642 clock buffers; size report ok; layout check MISS (22 spare cells of clusters c35 and c39 in the south SRAM band) (runs/gate_copies.rst)
close-7,428db2f,views,8,,,,,,,54119,make signoff on a clean clone with the layout-14b flow; stopped in the views once the clock gate copies were taken up (runs/gate_copies.rst)
layout-14c,eae4ba6,final,8,,,,,,,53923,clock gate copies and spares clear of the south band: layout check; spare map; equivalence; feed points; eco-edits and eco-check pass; size report MISS (53923 functional cells; 3524 hold cells; 852 clock buffers) (runs/gate_copies.rst)
close-8,ca90ee7,final,8,,,,,,,53923,make signoff on a clean clone of the release 1.4 candidate; 6_final.def equal to eco/base.fingerprint; stopped in the views to move the router's own tree option into tools/ (the same layout; runs/gate_copies.rst)
at-1250-14,34dac4b,final,8,68.8,0.0,5.8,,,,53923,the release 1.4 layout (6_final.def sha256 36792282...) timed by the sign-off command's timing checks with the 800 MHz design file and period: all eight pass; setup +68.8 ps (func SS; fab_wr_ready to u_write_fifo out_word); hold +5.8 ps (FF) (runs/speed_grade.rst)
close-9,34dac4b,final,8,68.8,0.0,5.8,105,0,19662.5,53923,make signoff on a clean clone with an empty build and HOME at 900 MHz (3 h 24 min 15 s; exit status 2): base SIGNOFF PASS (28 checks); rehearsal SIGNOFF PASS (pdec_eco; 29 checks with frozen 5 of 5; 10 spares; 22 nets rerouted; 0 clock nets changed); liberty-check failed (rp_ack clock-to-output at SS +2.63 ps) and size-report failed (53923 against 53900); every other project script passed; 6_final.def equals eco/base.fingerprint; 740 spare cells; IR 1.47%; power 57.15 mW (runs/release.rst)
bench-rp-before,ffe88ef,bench,8,,,,,,,,test_restart_resets (41 cases: second rst_n inside the FIFO restart) built by the recipe of scripts/bench_lanes.sh and run alone with seed 1 on the RTL before the read-port mend: BENCH FAIL at case 3 at 1.111 ns and at 1.25 ns (the watchdog; port took six beats that the second handshake dropped); cases after the first failure not run (runs/read_port.rst)
bench-rp-mend,8cad87e,bench,8,,,,,,,,the same 41 cases on the mended RTL (read port opens only once the core half runs): BENCH PASS at 1.111 ns and 1.25 ns with BS_LANES 8 and at 1.111 ns with BS_LANES 2; the whole reset_core run passes at both periods (runs/read_port.rst)
ci-bench-rp,3f31a72,bench,8,,,,,,,,make ci-bench (the sign-off command's lock; design and bench) with the restart cases inside reset_core: 17 of 17 items passed; 781 s for the bench group (runs/read_port.rst)
layout-15,6fc6076,final,8,95.8,0.0,,104,0,,53405,make final from the mended RTL on four threads (about 4 min): flow setup +95.75 ps; 104 gcell edges over adjusted capacity at global route; all with free tracks; 0 detailed-route violations; size report PASS (53405 functional cells; 49375 placed; 3324 hold cells; 472 clock buffers); make eco; eco-check and eco-track-report-broken pass on it; its digests written to eco/base.fingerprint at 5744f26; superseded by layout-15-id once the ID register's release field became 0x15 (runs/read_port.rst)
layout-15-id,1e2c77e,final,8,97.4,0.0,,80,0,,53870,make final of the release 1.5 RTL (the read-port mend and ID release 0x15) on four threads: flow setup +97.38 ps; 80 gcell edges over adjusted capacity at global route; all with free tracks; 0 detailed-route violations; size report PASS (53870 functional cells; 30 under 53900; 49636 placed; 3143 hold cells; 735 clock buffers); make eco and eco-check pass on it; its digests in eco/base.fingerprint at 0573b2e (runs/read_port.rst)
close-10,0573b2e,final,8,109.8,0.0,5.3,73,0,,53870,make signoff on a clean clone with an empty build and HOME; stopped 1 h 54 min in during the rehearsal's sign-off: base SIGNOFF PASS (28 checks; setup +109.8 ps func SS; hold +5.3 ps FF; IR 1.47%; power 57.08 mW; coverage 99.5% and 98.3%; mutants 27 of 30 and 20 of 20); every project script passed but eco-config-check (eco/pdec_eco.toml stale since 8cad87e); the rehearsal's crossings check FAILED on the unlisted core_open crossing; 6_final.def equal to eco/base.fingerprint (runs/read_port.rst)
at-1250-15,0573b2e,final,8,129.8,0.0,5.3,,,,53870,the release 1.5 layout (6_final.def sha256 fc88d2e6...) timed by the sign-off command's timing checks with the 800 MHz design file and period on four threads (12 min 29 s): all eight pass; setup +129.8 ps (func SS; fab_wr_ready to u_write_fifo out_word); hold +5.3 ps (FF) (runs/speed_grade.rst)
close-11,7cce0b5,final,8,109.8,0.0,5.3,73,0,19632.9,53870,make signoff on a clean clone with an empty build and HOME at 900 MHz (2 h 9 min 53 s; exit status 0): every project script passed; base SIGNOFF PASS (28 checks); rehearsal SIGNOFF PASS (pdec_eco; 29 checks with frozen 5 of 5; 10 spares; 22 nets rerouted; 0 clock nets changed); liberty-check largest +1.80 ps; size-report 53870 against 53900; 6_final.def equals eco/base.fingerprint; 740 spare cells; IR 1.47%; power 57.08 mW (runs/release.rst)
