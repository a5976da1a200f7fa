run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lanes-count,before 4f9a690,synthesis,+3,0,,,,3700,lanes and update alone at eight lanes; four lanes +7 ps at 2590 um2
place-1,4f9a690,placement,-34.9,-286.5,,,,,b select from tag stage 5 and sym_ready into the solve counter
place-2,1c6b9b7,placement,-215.0,-272.7,,,,,b select moved to M2 with its 2048 flops spread over the lanes
place-3,fe70dcc,placement,-3.5,-3.5,,,,10050,b select split over M2 and R; one endpoint left
place-4,61c6d54,placement,0.0,0.0,,,,10052,clean make ci; reset registered once more
cts-1,61c6d54,clock tree,-132.1,-9931.3,+9.6,,,,scan_en paired with hclk registers under the crossing bound; clock slew 78.5 ps at TT
route-1,61c6d54,detailed route,0.0,0.0,+12.1,0,4,11083,M4 spacing where Gram macros abut; fill stopped on RVT rows; timing on global-route estimates
repair-eco-1,61c6d54,ECO,0.0,0.0,-23.9,0,0,11083,extraction never reached the timer; 5521 cells resized for nothing
signoff-1,61c6d54,sign-off,+39.6,0.0,-33.8,0,0,11083,whole run; structure; ir 4.24% at the NW SRAM; removal in shift; constrained; record
signoff-2,61c6d54,sign-off,+37.3,0.0,-3.1,0,0,11087,timing layout decks logic gatesim; ir 2.36%; one hold miss in shift (rst_n into the reset register)
signoff-3,61c6d54,sign-off,+37.3,0.0,+5.7,0,0,11087,same groups after the shift ECO pass (2 hold buffers); every check passes
signoff-4,61c6d54,sign-off,+37.3,0.0,+5.7,0,0,11087,make signoff from a clean tree on f26e841: SIGNOFF PASS, 29 checks, own checks pass
route-2,1d72866,detailed route,0.0,0.0,+7.6,0,0,11176,second RTL with the flow unchanged; the synchronizer's test multiplexer removed after crossings failed on the builds before
signoff-5,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,whole run on bf29931: gatesim (bench judged sym_valid before the power-up reset) and constrained (rst_n in shift) fail
signoff-6,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,whole run with --record on df48e3e after the bench and shift fixes: SIGNOFF PASS, figures written
signoff-7,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,make signoff from a clean tree on 0ead73f: SIGNOFF PASS, 29 checks, record compared, own checks pass
handoff-1,1d72866,hand-off views,,,,,,,models derated on their delay arcs: clock-to-output within 2.7 ps of flat (24.4 ps short before); abstract supply pins on M9 alone
signoff-8,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,whole run with --release on the layout of 3b34579 after the outline goal was copied in: SIGNOFF PASS, 29 checks, goal met
drc-seeds,1d72866,drc,,,,,0,,drc alone with seeds 21 to 24 on the layout of signoff-8: 36 of 180 windows each, no rule beyond stock
signoff-9,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,make release from a clean clone of 7edd195 with no lock beside it: SIGNOFF PASS, 28 checks, lock not compared
signoff-10,1d72866,sign-off,+35.0,0.0,+9.5,0,0,11096,release run: make release from a clean clone of 7edd195 beside the lock: SIGNOFF PASS, 29 checks, goal and record met, own checks pass
hold-1,1d72866,hold margins,,,,,,,flow's hold slack behind the tree against sign-off's by class on the release 1.0 layout: p99 4.7/4.5/7.2 ps at FF (scan/SRAM/other); margins set to 5/5/8 ps
lanes-1,1d72866,placement,-359.1,-13003.4,,3586,,,lane guide regions of three times the register area: lanes' logic shut out and congested at global route; columns to the edge did not fit; lanes gathered by query and incremental placement kept (attempt 3)
layout-1,1d72866,route,+27.4,0,+8.4,70,0,,rows one row inside N and S edges; chains by clock leaf; SRAM clocks two levels up at the pin; hold margins by class: 3271 hold buffers (479 scan only); 48159 placed cells; sign-off run stopped for layout-2
signoff-11,1d72866,sign-off,+41.1,0.0,+7.2,0,0,10626,whole run with --record on the layout of the flow of 468afe8 (lanes gathered; clean clones rebuilt the same DEF): SIGNOFF PASS 28 checks; 3338 hold buffers (391 scan only); 47371 placed cells; 64.45 mW
handoff-2,1d72866,hand-off views,,,,,,,hand-off set of ae559d0 in the release run: every GDS and LEF shape inside the outline; models within 1.6 ps of flat timing
signoff-12,1d72866,sign-off,+41.1,0.0,+7.2,0,0,10626,release run of release 1.1: make release from a clean clone of ae559d0 beside the lock: SIGNOFF PASS 29 checks; goal and record met; own checks pass
eco-1,1d72866 + ECO 1 patch,ECO,+30.1,0,+7.5,0,0,,make eco1: release 1.1 rebuilt byte for byte; cones of 17 changed registers and 1 new (90 cells; 30 found in the layout); 61 cells added; 25 removed; every start cell locked; 116 nets routed again; repair stages found timing met
signoff-13,1d72866 + ECO 1 patch,sign-off,+41.1,0.0,+7.2,0,0,,ECO 1 configuration without bench groups on the eco-1 layout: FAIL frozen (the exception FILLER_* matches no change; fill is left out of the comparison) and goals (no bench figure in a run without the bench); every layout check passed
signoff-14,1d72866,sign-off,+41.1,0.0,+7.2,0,0,,slack only on release 1.1 rebuilt from the ECO's tree: the per-corner figures before ECO 1
signoff-15,1d72866 + ECO 1 patch,sign-off,+41.1,0.0,+7.2,0,0,,ECO 1 configuration with --record on the eco-1 layout: SIGNOFF PASS 30 checks; frozen 61 added 25 removed 0 moved 166 nets rerouted; goals met; fault eco1_register_left_out caught; 64.45 mW
signoff-16,1d72866 + ECO 1 patch,sign-off,+41.1,0.0,+7.2,0,0,10629,release run of release 1.2: make release from a clean clone of 6ec28ba beside the lock: release 1.1 rebuilt byte for byte and SIGNOFF PASS 29 checks (record 17/17); ECO 1 configuration SIGNOFF PASS 31 checks (goals 9/9; fault caught; record 17/17); own checks pass on both layouts
signoff-17,1d72866 + ECO 1 patch,sign-off,+41.1,0.0,+7.2,0,0,10629,release run of release 1.2: make release from a clean clone of 8b6ed8b beside the lock: the same verdicts and figures as signoff-16 (izumo_mdet SIGNOFF PASS 29 checks; ECO 1 configuration SIGNOFF PASS 31 checks; own checks pass on both layouts); same final DEFs; hand-off GDS differs only in date stamps
place-800-1,c537330,placement,-100.7,-149470.8,,,,,first synthesis at 800 ps (make risks-place): M1 -93.9; M2 -64.4; R -87.5; SB -46.8; S1 -96.6 ps; scan_en to the b register file -96.9 ps at the functional period
place-800-speed,c537330,placement,+20.4,0,,,,10417,trial: synthesis with its speed goal; 15.8% SLVT; not kept
place-800-2,c537330,placement,+34.2,0,,,,10515,synthesis with 80 ps more setup uncertainty (757d7b8) and scan_en at the shift budget in the flow (e9e3ad8); every loop stage +35.7 ps or more
layout-800-1,c537330,route,+21.4,0,+7.4,,,,first routed layout at 800 ps (e9e3ad8); sign-off of slack and electrical alone: setup +9.9 ps at SS and hold +6.9 ps at FF; 4159 hold buffers (2100 added on global routes)
layout-800-2,c537330,route,+24.0,0,+0.2,,,,no hold repair on global routes: 2535 hold buffers; flow hold +0.2 ps routed
layout-800-3,c537330,route,+23.2,0,+5.0,,,,spares (507 cells) and the routed ECO repairing ends under its 5 ps margin (1b2c7ec): 3095 hold buffers; lanes 26.2 to 85.9 um; own checks pass once the skew check reads the grade's period
signoff-18,c537330,sign-off,+25.3,0,+5.0,,0,,izumo_mdet_1g25 whole run started on layout-800-3 whose build was replaced by layout-800-4 while it ran: every group passed but record (no row); decides nothing
layout-800-4,c537330,route,+28.9,0,+5.5,,0,10902,lanes held in the incremental placements (aaa6bf7); 128 gcell edges in the congestion report of the global route: lanes 16.5 to 41.7 um; worst loop stage +32.5 ps; 1826 hold buffers; clean clone rebuilt the same final DEF
signoff-19,c537330,sign-off,+35.5,0,+1.9,,0,,izumo_mdet_1g25 with --record on layout-800-4: SIGNOFF PASS 27 checks; 78.69 mW; hold +1.9 ps at FF on the ingest port inputs
signoff-20,c537330,sign-off,,,,,,,izumo_mdet with --record on layout-800-4: stopped before its end for the change of the ECO's hold margin
layout-800-5,c537330,route,+28.9,0,+9.1,,0,10902,routed ECO hold margin 9 ps (e512ff9): 1846 hold buffers; clean clone of e512ff9 rebuilt the same final DEF; own checks pass
signoff-21,c537330,sign-off,+35.5,0,+5.0,,0,10902,izumo_mdet_1g25 with --record on layout-800-5 in a clean clone of e512ff9 beside the lock: SIGNOFF PASS 28 checks; 78.69 mW; 75.45 M solves/s; IR 2.75% VDD; setup +109.1 TT +147.9 FF; hold +18.2 SS +11.9 TT +5.0 FF
signoff-22,c537330,sign-off,+176.5,0,+5.0,,0,10902,izumo_mdet with --record on layout-800-5 (the same clone): SIGNOFF PASS 28 checks; 67.25 mW; 64.14 M solves/s; IR 2.35% VDD; setup at 941 ps +250.1 TT +288.9 FF
signoff-23,c537330,sign-off,+35.5,0.0,+5.0,,0,10902,release run of release 2.0: make release from a clean clone of 67f4075 beside the lock: layout-800-5 rebuilt byte for byte; izumo_mdet SIGNOFF PASS 29 checks (record 17/17; setup +176.5 ps at 941 ps); izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 4/4; record 17/17; setup +35.5 ps at 800 ps; 78.69 mW); own checks pass
eco-2,c537330 + ECO 2 patch,ECO,+28.9,0,+5.7,0,0,,make eco2 (flow timing at 800 ps): release 2.0 rebuilt byte for byte; 11 spare cells and u_regs.hrdata[5] connected; 30 nets routed on M2-M5 with 52671 nets held (467 um; 0 violations); 7 nets trimmed; worst path through the new cells +61.8 SS setup and +21.4 FF hold; after first tries that failed frozen layers (M6/M7 vias of a clk stub) and left 19 then 2 router violations at cut stubs
frozen-eco2,c537330 + ECO 2 patch,sign-off,,,,,,,izumo_mdet_1g25_eco2 with --only on the first eco-2 layouts: equiv crossings and structure PASS (the spare flops paired with the RTL's registers by behaviour); frozen FAIL while nets that lost pins were routed again (clknet_leaf_32_clk lost VIA56 and VIA67 on M6/M7); frozen 16/16 once their stubs were cut instead
signoff-24,c537330 + ECO 2 patch,sign-off,+35.5,0.0,+5.3,0,0,10902,izumo_mdet_1g25_eco2 with --record on the eco-2 layout in a clean clone of e66076c beside the lock: SIGNOFF PASS 30 checks; frozen 0 added 0 removed 0 moved 0 resized 37 nets rerouted; goals 12/12; faults 2/2; 78.69 mW; hold +17.5 SS +11.5 TT +5.3 FF
signoff-25,c537330 + ECO 2 patch,sign-off,+176.5,0.0,+5.3,0,0,10902,izumo_mdet_eco2 with --record on the eco-2 layout (the same clone): SIGNOFF PASS 30 checks; goals 12/12; faults 2/2; 67.25 mW; mutants 26/30 and 20/20
signoff-26,c537330 + ECO 2 patch,sign-off,+35.5,0.0,+5.3,,0,10902,release run of release 2.1: make release from a clean clone of 17497f9 beside the lock: release 2.0 and ECO 2 rebuilt byte for byte; izumo_mdet and izumo_mdet_1g25 SIGNOFF PASS 29 checks (record 17/17); izumo_mdet_eco2 and izumo_mdet_1g25_eco2 SIGNOFF PASS 31 checks (frozen 16/16; goals 11/11 and 12/12; faults 2/2; record 17/17; setup +176.5 and +35.5 ps; hold +5.3 ps FF; 67.25 and 78.69 mW); own checks of both layouts pass; 83 min
merge-eco2,00118e0,rtl,,,,,,,ECO 2 merged into RTL model and bench: signoff --only lock design bench PASS at both grades (64.14 and 75.45 M solves/s); tb/ equals the lock; wrap run PASS at both grades and FAIL with the fault wrap_not_read
pe-1,89e2dc9,placement,,,,,,,sign-off power on the placed DEF behind the tree refused (extraction found no routed net); power is measured on routed layouts only
work-21,c537330 + ECO 2 patch,sign-off,,,,,,,our --only power run on release 2.1's build: 78.69 mW at 800 ps as in signoff-26 (SRAM macros 27.97 mW by Liberty)
idle-21,c537330 + ECO 2 patch,sign-off,,,,,,,idle power of release 2.1 (the workload run's last 400 cycles, our idle configurations on its build): 59.44 mW at 800 ps and 50.91 mW at 941 ps; SRAM macros 27.93 and 23.91 mW
gates-1,89e2dc9,route,,,,,,,SRAM gates one level above release 2.1's tap; gates over 25 ps late fed one level higher: clk registers -27.6 to +41.6 ps from the mean at SS (own check); SRAM gate enables +135 ps or more behind the tree; whole sign-off try30a stopped when make rebuilt the layout under it (not used)
gates-2,89e2dc9,route,,,,,,,late gates and late leaves in one round: -24.5 to +51.2 ps; three leaf buffers left driving nothing
gates-3,89e2dc9,route,,,,,,,two rounds with no limit: -37.3 to +24.2 ps but the Gram ingest leaves moved twice and stood 36.5 ps early (func port registers)
gates-4,89e2dc9,route,,,,,,,two rounds with moves that end over 20 ps early taken back: -27.7 to +47.4 ps (b register file slots 0 and 6 stayed late)
gates-5,89e2dc9,route,+27.5,0,+8.3,0,0,10968,two rounds and each head once (kept): -26.1 to +23.0 ps at SS; sign-off port skew 21.9 ps func and 25.5 ps shift; 1759 hold buffers (225 with an SRAM load)
try30b,89e2dc9,sign-off,+27.5,0.0,+8.3,,0,10968,whole sign-off of gates-5 (commit dacde58) at both grades: every check PASS but record (new layout); 63.01 and 53.94 mW; setup +168.5 ps at 941 ps; IR 2.07% and 1.77%; goals 8 of 8 and 6 of 6
mutants-30,89e2dc9,rtl,,,,,,,mutant check on release 3.0's RTL: default draw 26 of 30 with the release bench and 29 of 30 with the extra benches; seed 5 23 of 30 and 27 of 30 with the extra benches (bar 26); 20 of 20 in control logic throughout
readback-30,89e2dc9,sign-off,,,,,,,make handoff-readback on gates-5: the models within 0.5 ps of flat timing at every interface (2.7 ps in release 2.1 from hclk's unbuffered port wire); clock pins 2.9 fF
idle-30,89e2dc9,sign-off,,,,,,,idle power of gates-5 with the idle configurations: 32.43 mW at 800 ps and 27.92 mW at 941 ps (release 2.1: 59.44 and 50.91 mW); SRAM macros 1.03 mW (27.93 mW)
signoff-27,89e2dc9,sign-off,+27.5,0.0,+8.3,,0,10968,izumo_mdet_1g25 with --record on gates-5 (tree at 617b105): SIGNOFF PASS 28 checks; goals 8 of 8 (63.01 mW; setup +27.5 ps; hold +8.3 ps; port skew 25.5 ps); 15 figures written to runs/signoff.csv
signoff-28,89e2dc9,sign-off,+168.5,0.0,+8.3,,0,10968,izumo_mdet with --record on gates-5 (the same tree): SIGNOFF PASS 29 checks; goals 6 of 6 (53.94 mW); faults 1 of 1 (wrap_not_read); mutants 29 of 30 with the extra benches
signoff-29,89e2dc9,sign-off,+27.5,0.0,+8.3,,0,10968,release run of release 3.0: make release from a clean clone of 914ae01 beside the lock (39 min): final DEF as in signoff-27 byte for byte; izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 8 of 8; record 17 of 17); izumo_mdet SIGNOFF PASS 30 checks (goals 6 of 6; faults 1 of 1; record 17 of 17); own checks passed; 63.01 and 53.94 mW
longjob-1,89e2dc9,rtl,,,,,,,make sram-duty on the RTL at 941 ps (SRAM gate enables over a window of symbols): long-job case (16 RBs and 192 subcarriers a job) solving Gram set 98.41% and 98.06%; loading set 5.59%; matched-filter buffers 48.00%; workload rate window Gram sets 53.36% and 52.26%; buffers 47.05% and 44.70%; 4.08 against 4.09 macros clocked on average
rebuild-31,89e2dc9,layout,,,,,,,release 3.0's layout rebuilt with no part named after the flow took part settings (commit 9cfb33a; THREADS 8): final DEF 5d2f3fca...d9b3 as in signoff-29
compact-t1,89e2dc9,global route,+22.6,0.0,+4.3,0,0,10664,compact derivative k = 512 at 941 ps with release 3.0's floorplan rules (update square 49.2 um at 3x its registers; FIFO strip 5 um): placement +32.5 ps at 68.0%; 229 global-route edges over the adjusted capacity all with free tracks (release 3.0: 99); rows outside the regions 78.0% placed; routed with 0 violations at 70.1% after the ECO; final DEF 15099b93...8745
compact-t2,89e2dc9,global route,+22.9,0.0,,0,,10713,update region at 2x its registers (40.2 um): placement -35.3 ps (lane 2 product_imag to u_update.sum_imag); 534 edges over the adjusted capacity; not routed
compact-t3,89e2dc9,global route,+3.8,0.0,,0,,10726,update region a band across the field at 3x its registers: placement -5.7 ps; 2062 edges over the adjusted capacity; not routed
signoff-30,89e2dc9,sign-off,+44.4,0.0,+8.7,,0,10670,izumo_mdet_compact on compact-t1: every check passed but record (no row yet); goals 5 of 5 (15288 um2; 52.56 mW; hold +8.7 ps; port skew 38.6 ps); IR 1.65% and 1.44%; mutants 29 of 30
idle-31,89e2dc9,sign-off,,,,,,,idle power of compact-t1 with signoff/izumo_mdet_compact_idle.toml: 27.31 mW (release 3.0's layout at 941 ps: 27.92 mW)
signoff-31,89e2dc9,sign-off,+44.4,0.0,+8.7,,0,10670,izumo_mdet_compact with --record on compact-t1 (final DEF 15099b93...8745; tree at d689b5d): SIGNOFF PASS 28 checks; goals 5 of 5 (15288 um2; 52.56 mW; hold +8.7 ps; port skew 38.6 ps); 15 figures written to runs/signoff.csv; own checks passed on the same layout (hold buffers 2255; models within 0.7 ps)
signoff-32,89e2dc9,sign-off,+44.4,0.0,+8.7,,0,10670,release run of release 3.1: make release from a clean clone of 5cac7bc beside the lock (76 min): final DEFs as in signoff-29 and signoff-31 byte for byte; izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 8 of 8; record 17 of 17); izumo_mdet SIGNOFF PASS 30 checks (goals 6 of 6; faults 1 of 1; record 17 of 17); izumo_mdet_compact SIGNOFF PASS 29 checks (goals 5 of 5; record 17 of 17); own checks of both layouts passed; 63.01 / 53.94 / 52.56 mW
capture-1,89e2dc9,final netlist,,,,,,,make capture at 8d874f1 on release 3.0's final netlist (DEF 5d2f3fca...d9b3): CAPTURE PASS with 32 patterns at seeds 1 and 2; hclk then clk 10 ns later; 9749 of 9749 chained flops compared in every pattern and 0 wrong; 65984 macro bits compared each pattern; 39 spares left out; 416 flops follow the macro contents and 110 capture from the other clock; make capture-faults caught 3 of 3 (D tied; chain 3 SE tied high; Gram set 0 macro 0 gate ENA tied low); 30 s at 4 threads
capture-2,89e2dc9,final netlist,,,,,,,make capture PART=compact at 8d874f1 on the derivative's final netlist (DEF 15099b93...8745): CAPTURE PASS with 32 patterns at seeds 1 and 2; 9749 of 9749 chained flops compared in every pattern and 0 wrong; 32 spares left out; the same 416 and 110 flops to mask; make capture-faults PART=compact caught 3 of 3; 19 s at 4 threads
mutants-bench-default,89e2dc9,rtl,,,,,,,release bench alone (bench of c21def7; make mutants-bench on a copy of signoff/izumo_mdet.toml without extra benches): 27 of 30 and 20 of 20; survivors 10 (gate SE pin) 18 (refresh tag reset) 25 (lane stage-valid reset); release 3.1's bench 26 of 30
mutants-bench-2,89e2dc9,rtl,,,,,,,release bench alone at --seed 2 (bench of c21def7): 28 of 30 and 20 of 20; survivors 12 (idle counter restarts at 8) 21 (slot read twice in idle); release 3.1's bench 28 of 30
mutants-bench-3,89e2dc9,rtl,,,,,,,release bench alone at --seed 3 (bench of c21def7): 29 of 30 and 18 of 20; survivors 10 (test_mode for lane 0) 90 (stage-delay reset) 100 (bank load select); release 3.1's bench 29 of 30 and 16 of 20
mutants-bench-4,89e2dc9,rtl,,,,,,,release bench alone at --seed 4 (bench of c21def7): 27 of 30 and 18 of 20; survivors 0 (void flag reset) 7 (load_valid in idle) 10 (ready a cycle later) 99 (job flag at assembly) 105 (layer 0 initial guess); release 3.1's bench 26 of 30 and 16 of 20
mutants-bench-5,89e2dc9,rtl,,,,,,,release bench alone at --seed 5 (bench of c21def7): 27 of 30 and 20 of 20; survivors 10 (void flag reset) 12 (snapshot state compare) 19 (tag stage read twice); release 3.1's bench 23 of 30
mutants-combined,89e2dc9,rtl,,,,,,,signoff/izumo_mdet.toml with its extra benches (bench of c21def7) at the default draw: 29 of 30 and 20 of 20; survivor 18 (refresh tag reset)
coverage-bench,89e2dc9,rtl,,,,,,,coverage of the release bench alone (bench of c21def7; make coverage-bench): 100% of lines (568) and 99.59% of branches (245 of 246; the snapshot handshake's wait for a late acknowledge)
coverage-combined,89e2dc9,rtl,,,,,,,coverage with the extra benches (bench of c21def7): 100% of lines and 99.59% of branches as with the release bench alone
bench-time,89e2dc9,rtl,,,,,,,signoff --only design bench (bench of c21def7): twelve runs pass in 2.67 s together (release 3.1: 2.34 s); 64.14 M solves/s
gatesim-bench-1,89e2dc9,sign-off,,,,,,,signoff/izumo_mdet.toml --only gatesim (bench of c21def7) on release 3.1's synthesized netlist and final DEF (linked from its release build): 24 of 24 items pass; the scan episode with the chains stitched fires no check
gatesim-bench-2,89e2dc9,sign-off,,,,,,,signoff/izumo_mdet_compact.toml --only gatesim (bench of c21def7) on the derivative's synthesized netlist and final DEF of release 3.1: 24 of 24 items pass
scan-shift-bench,89e2dc9,netlist,,,,,,,make scan-shift on release 3.1's final netlist with the 128x64 model's Gram set check (c21def7): 8 chains of 1369 to 1370 and 163 flops; 1626 bits a chain checked with 0 wrong; make reset-x and make wrap (both grades) pass too
metastability-1,89e2dc9,cell simulation,,,,,,,SDFHx1_ASAP7_75t_L at SS (0.63 V; 100 C) from the kit's extracted netlist with 1.05 fF on QN: tau 12.41 ps and T_w 3.06 ps (make metastability); MTBF of the 15 synchronizers of eight instances from runs/risks-5.txt 4.6e4 years at 800 ps and 4.7e9 at 941 ps on release 3.0's layout and 4.3e11 at 941 ps on the compact derivative against 1000 years: PASS (make mtbf)
metastability-2,89e2dc9,cell simulation,,,,,,,as metastability-1 at 0.603 V (worst static droop of the final layout): tau 13.55 ps and T_w 3.14 ps; eight instances 1.1e3 years at 800 ps on release 3.0's layout with the slacks of 0.63 V; figures not committed
sync-t1,89e2dc9,global route,-28.4,,,,,,release 3.0's layout with the synchronizer step before the tree builder (pairs held through legalization): register tree one level shallower and 46 ps later on average at SS; sym_ready to the output gate's enable -28.4 ps at global route; stopped there (runs/sync-1.rst)
timing-32a,89e2dc9,sign-off,+22.0,0.0,+8.4,,,,signoff/izumo_mdet_1g25.toml --only slack on release 3.0's layout with the step after the tree builder and the join to the first stage's leaf (4 pairs moved) and release 3.1's ECO: sym_ready to sym_last at SS; own checks passed (15 pairs 0.27 to 1.89 um; core enable settling slack 645 ps against 550 ps)
timing-32b,89e2dc9,sign-off,,,,,,,the ECO's timing of timing-32a against sign-off's: the port budgets' reference register read 7 ps early before the extracted wires; the ECO saw the symbol stream's ready paths 8 ps better than sign-off
timing-32c,89e2dc9,sign-off,+24.6,0.0,+7.7,,,,as timing-32a with the ECO's setup bar at 30 ps and the constraints read again on the extracted wires: sym_ready to u_output.u_output_gate.u_cell/ENA at SS at 800 ps
timing-32d,89e2dc9,sign-off,+37.9,0.0,+8.2,,,,as timing-32c with the output gate clocked through one BUFx4 behind the tree (its enable read -22.5 ps there): lane 1 product_ri to product_imag at SS at 800 ps; final DEF d547a27e...fe87f (the layout of signoff-33 and signoff-34)
compact-s1,89e2dc9,sign-off,+39.8,0.0,+8.5,,,,the derivative laid out again with the synchronizer step at 941 ps: every pair within 3 um on one leaf; 52.59 mW; port skew 40.8 ps over the 40 ps goal; not adopted (the derivative keeps DEF 15099b93...8745)
signoff-33,89e2dc9,sign-off,+37.9,0.0,+8.2,,0,11043,izumo_mdet_1g25 with --record on the layout of timing-32d at 246c87d (final DEF d547a27e...fe87f): SIGNOFF PASS 28 checks; goals 8 of 8 (62.83 mW; setup +37.9 ps; hold +8.2 ps; port skew 26.3 ps; 75.45 M/s); IR 2.07% and 1.70%; mutants 27 of 30 and 20 of 20 (release bench alone); 11 figures renewed in runs/signoff.csv
signoff-34,89e2dc9,sign-off,+178.9,0.0,+8.2,,0,11043,izumo_mdet with --record on the same layout: SIGNOFF PASS 29 checks; goals 6 of 6 (53.79 mW; hold +8.2 ps; port skew 26.3 ps; 64.14 M/s); IR 1.77% and 1.45%; mutants 29 of 30 and 20 of 20 with the extra benches; coverage 100% lines and 99.59% branches
idle-32,89e2dc9,sign-off,,,,,,,idle power of the layout of signoff-33 with the idle configurations: 32.33 mW at 800 ps and 27.81 mW at 941 ps (release 3.1: 32.43 and 27.92 mW); SRAM macros 26.91 mW by the limits' allowance
hold-2,89e2dc9,final,,,,,,,make hold-report on the layout of signoff-33: 1794 hold buffers of 50709 placed cells (265 on scan inputs; 249 with an SRAM load; 1280 other); release 3.1: 1759
own-32,89e2dc9,final,,,,,,,make signoff-checks on the layout of signoff-33 (246c87d with the wrap run's random start): every own check passed; SLVT 16.9%; spares 507 (1.00%; 14.4 um); port skew 23.9/21.3/20.9 ps at SS/TT/FF; models within 0.7 ps; 15 synchronizer pairs 0.27 to 1.40 um each on one leaf; MTBF 4.9e7 years at 800 ps and 5.0e12 at 941 ps (eight instances); capture 32 patterns 9749 flops 3 faults caught
own-33,89e2dc9,final,,,,,,,make PART=compact signoff-checks on the derivative (DEF 15099b93...8745 rebuilt byte for byte): every own check passed but risks: 3 of 15 synchronizer pairs on two leaves (u_enable_sync; u_snapshot.u_acknowledge_sync; u_job_open_sync); MTBF 4.3e11 years at 941 ps (eight instances); capture 32 patterns 3 faults caught
signoff-35,89e2dc9,sign-off,+37.9,0.0,+8.2,,0,11043,release run of release 3.2: make release from a clean clone of bd6081b beside the lock (120 min; CI beside it for 24 min): final DEFs as in signoff-33/34 (d547a27e...fe87f) and release 3.1 (15099b93...8745) byte for byte; izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 8 of 8; record 17 of 17); izumo_mdet SIGNOFF PASS 30 (goals 6 of 6; faults 1 of 1; record 17 of 17); izumo_mdet_compact SIGNOFF PASS 29 (goals 5 of 5; record 17 of 17; 52.65 mW); own checks of release 3.0's layout passed; the derivative's failed in the risks report only (3 synchronizers on two leaves; listed); make release ended with release failed for the derivative
idle-33,89e2dc9,sign-off,,,,,,,idle power of the derivative's layout with signoff/izumo_mdet_compact_idle.toml and the release bench of release 3.2: 27.31 mW (as idle-31)
ci-32,89e2dc9,ci,,,,,,,.ci/run on a clean clone of 209eff6 with an empty HOME: passed in 611 s with the two layouts' flows side by side and beside the function and check tests (27.8 minutes one after the other at a2914df)
compact-j1,89e2dc9,sign-off,+40.5,0.0,+7.95,,,,the derivative laid out again at 941 ps with placement untouched and the split synchronizers joined to the first stage's leaf right after the tree builder (3 flops moved) and the ECO reading budgets on extracted wires with a 10 ps setup margin; signoff --only slack clocks electrical: port skew 39.99 ps func and 40.29 ps shift over the 40 ps goal; slew 38.1 ps; not kept
own-j1,89e2dc9,final,,,,,,,make PART=compact signoff-checks on compact-j1: every own check passed; 15 pairs 0.5 to 2.8 um apart each on one leaf; MTBF 4.9e12 years at 941 ps (eight instances)
leaves-31,89e2dc9,final,,,,,,,clk leaf arrivals at SS on release 3.1's derivative (DEF 15099b93...8745): clknet_leaf_39_clk and 41 to 47 at +40 to +41 ps from the register mean; b register file slot 1 leaves down to -41.9 ps
leaves-j1,89e2dc9,final,,,,,,,clk leaf arrivals at SS on compact-j1: the same eight leaves at +41 to +42 ps (+53 to +54 ps on the tree stage's estimate); their path passes clkbuf_3_0_0_clk a BUFx4 over six tree buffers (47 ps at SS); swapped for BUFx8 on the same wires they stood at +26 to +28 ps
leaves-r3,89e2dc9,cts,,,,,,,a third round of late branches on the derivative's tree stage (not routed): the eight leaves moved one level up and still stood +38 ps on the tree stage's estimate with leaf 40 at +47.8 ps; 21 moves in the round; not used
compact-j2,89e2dc9,final,,,,,,,compact-j1 with a tree buffer weaker than BUFx8 over three or more tree buffers or clock gates sized to BUFx8: two swapped (clkbuf_3_0_0_clk and a leaf buffer over seven gates); b register file slot 1 leaves at -38.8 ps from the mean (own leaf arrivals); stopped before sign-off's timing
compact-j3,89e2dc9,sign-off,+43.5,0.0,+5.7,,,,the rule counting tree buffers only: clkbuf_3_0_0_clk swapped; signoff --only slack clocks electrical: port skew 26.4 ps func and 27.9 ps shift; slew 37.5 ps; setup met at every corner; kept (final DEF a8ee5df4...0c74; rebuilt byte for byte at 8a4cbad)
own-34,89e2dc9,final,,,,,,,make PART=compact signoff-checks on compact-j3: every own check passed; 15 pairs 0.54 to 2.81 um apart each on one leaf with one reset gate between; MTBF 5.0e12 years at 941 ps (eight instances); capture 32 patterns 3 faults caught; models within 0.9 ps; spares 416; SLVT 11.0%
hold-3,89e2dc9,final,,,,,,,make hold-report PART=compact on compact-j3: 2254 hold buffers (361 on scan inputs; 182 with an SRAM load)
signoff-36,89e2dc9,sign-off,+43.5,0.0,+5.7,,0,10670,izumo_mdet_compact with --record on compact-j3 at 8a4cbad (final DEF a8ee5df4...0c74): SIGNOFF PASS 28 checks; goals 5 of 5 (15288 um2; 52.66 mW; hold +5.7 ps; port skew 27.9 ps; 64.14 M/s); IR 1.65% and 1.44%; 15 figures written to runs/signoff.csv
longjob-2,89e2dc9,sign-off,,,,,,,power of release 3.0's layout at 941 ps over the release bench's 16-RB job (jobs test; 2236.757 to 4870.616 ns; signoff/izumo_mdet_longjob.toml): 56.91 mW; SRAM macros 12.30 mW by Liberty
ratewin-1,89e2dc9,sign-off,,,,,,,power of release 3.0's layout at 941 ps over the workload's rate window (symbols 64 to 416; 1465.137 to 6952.108 ns; signoff/izumo_mdet_rate_window.toml): 56.88 mW; SRAM macros 12.75 mW by Liberty
idle-34,89e2dc9,sign-off,,,,,,,idle power of the derivative's layout of release 3.3 (compact-j3; DEF a8ee5df4...0c74) with signoff/izumo_mdet_compact_idle.toml: 27.29 mW (release 3.1's layout: 27.31 mW; idle-33)
ci-33,89e2dc9,ci,,,,,,,.ci/run on a clean clone of f37005f with an empty HOME: passed in 464 s beside the release run signoff-37
signoff-37,89e2dc9,sign-off,+37.9,0.0,+8.2,,0,11043,release run of release 3.3: make release from a clean clone of f37005f beside the lock (72 min; CI beside it for 8 min): final DEFs as in signoff-33/34 (d547a27e...fe87f) and signoff-36 (a8ee5df4...0c74) byte for byte; izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 8 of 8; record 17 of 17); izumo_mdet SIGNOFF PASS 30 (goals 6 of 6; faults 1 of 1; record 17 of 17); izumo_mdet_compact SIGNOFF PASS 29 (goals 5 of 5; record 17 of 17; 52.66 mW; port skew 27.9 ps; hold +5.7 ps); own checks of both layouts passed; release passed
ci-34,89e2dc9,ci,,,,,,,.ci/run on a clean clone of 19c5df4 with an empty HOME: passed in 405 s
bench-enable-1,aeec0d1,rtl,,,,,,,release bench enable run with the ENABLE and hresetn drops right after an idle close (bench of 6087367): fails on the RTL of aeec0d1 at 941 and 800 ps (C never solved: 342 of 343 symbols out); passes on dddda29 and 63e3ad7 with the other eleven runs
sweep-1,aeec0d1,rtl,,,,,,,make snapshot-sweep (rst_n low at the snapshot edge and the next; 100 hclk phases a grade): on aeec0d1 40 of 100 phases fail at 800 ps and 32 of 100 at 941 ps (snapshot register reloaded between the first acknowledge sample and the load); on dddda29 and 63e3ad7 every phase passes; SNAP_BUSY at most 9 hclk cycles
own-35,dddda29,final,,,,,,,make PART=compact signoff-checks on the derivative laid out from dddda29 with placement left as it fell: risks failed: 5 of 15 synchronizer pairs 3.19 to 4.21 um apart; every other own check passed
own-36,dddda29,final,,,,,,,make signoff-checks on release 3.0's layout laid out from dddda29: every own check passed; port skew 36.1 ps at SS in the skew check
signoff-38,dddda29,sign-off,,,,,,,izumo_mdet with --record on the layout of own-36: coverage failed (extra bench core_reset seed 3: the snapshot register's clock gate open at clk edge 75 of a core reset); stopped when the RTL changed
own-37,dddda29,final,,,,,,,make PART=compact signoff-checks with the pairs placed before the tree: every own check passed; 15 pairs within 3 um each on one leaf; MTBF 5.2e12 years (eight instances)
own-38,63e3ad7,final,,,,,,,make signoff-checks on release 3.0's layout laid out from 63e3ad7: skew failed at SS (42.2 ps of port skew at u_output.sym_data[2]; output registers 31 to 46 ps after the mean behind the extra BUFx4 and a gated tree whose BUFx24 root drives one BUFx16f)
skew-t1,63e3ad7,final,,,,,,,the output gate's gated-tree root buffer removed: 40.5 ps of port skew at SS in the skew check (the ICGx1 then drove the wire at 77 ps slew); not kept
own-39,63e3ad7,final,,,,,,,make PART=compact signoff-checks on the derivative laid out from 63e3ad7 (DEF 62a80f5b...1495): every own check passed; MTBF 5.04e12 years (eight instances); 416 spares
signoff-42,63e3ad7,sign-off,+51.9,0.0,+7.0,,0,,izumo_mdet_compact with --record on the layout of own-39: SIGNOFF FAIL on goals: power 53.953 mW (at most 53.9) and port skew 46.4 ps in shift at u_update.b_file[5][7][30] (17.1 ps in func); 27 checks passed; wire length 497435 um
own-40,63e3ad7,final,,,,,,,make signoff-checks on release 3.0's layout with the single buffer below the output gate's root removed (c051e06; DEF ced42fbe...0ff1): every own check passed; port skew 21.8/20.7/19.7 ps at SS/TT/FF in the skew check
signoff-43,63e3ad7,sign-off,+179.8,0.0,+6.3,,0,,izumo_mdet with --record on the layout of own-40: SIGNOFF FAIL on goals: port skew 58.8 ps in shift at u_update.b_file[3][5][29] (23.2 ps in func); 28 checks passed; 53.86 mW
late-t1,63e3ad7,cts,,,,,,,the derivative's late branches moved only where the skipped tree buffer takes less than twice the lateness (tree stage's estimate): no move was held back (b register file slot 5: 43.7 ps for 22.2 ps late); not kept
mutants-bench-34,63e3ad7,rtl,,,,,,,release bench alone (bench of 6087367) at the default draw and seeds 2 to 5: 27/30 and 20/20; 29/30 and 20/20; 29/30 and 18/20; 27/30 and 17/20; 27/30 and 20/20; survivors at the default draw 10 (gate SE pin) 18 (refresh tag) 25 (lane stage-valid reset) as before
own-41,63e3ad7,final,,,,,,,make signoff-checks on release 3.0's layout laid out from a0f8e36 (late branches never onto a net fewer than three buffers below the port; final DEF 55b72b88...9498): every own check passed; port skew 19.9/16.6/16.5 ps at SS/TT/FF in the skew check; 15 pairs 0.27 to 1.89 um apart each on one leaf; MTBF 5.52e7 years at 800 ps and 5.58e12 at 941 ps (eight instances); 507 spares (1.01%); SLVT 23.1%; models within 0.7 ps
own-42,63e3ad7,final,,,,,,,make PART=compact signoff-checks on the derivative laid out from a0f8e36 (final DEF d979f4c7...e2cb): every own check passed; 15 pairs 0.27 to 1.84 um apart each on one leaf; MTBF 4.96e12 years at 941 ps (eight instances); 416 spares (0.87%); SLVT 11.8%; models within 0.7 ps
signoff-45,63e3ad7,sign-off,+47.1,0.0,+7.35,,0,,izumo_mdet_compact with --record on the layout of own-42: every goal met (53.84 mW against 53.9; port skew 32.1 ps in shift and 20.6 ps in func; hold +7.35 ps); SIGNOFF FAIL only because its two pending rows (the power and port skew goals that signoff-42 missed) named goals that now passed; the rows were removed in 58f7c04; figures written to runs/signoff.csv
signoff-46,63e3ad7,sign-off,+178.1,0.0,+8.3,,0,,izumo_mdet with --record on the layout of own-41: SIGNOFF PASS 29 checks; goals met (54.15 mW; port skew 36.6 ps in shift at u_update.b_file[7][6][9] and 18.7 ps in func; hold +8.3 ps); IR 1.77% and 1.45%; figures written to runs/signoff.csv
signoff-47,63e3ad7,sign-off,+37.1,0.0,+8.3,,0,,izumo_mdet_1g25 with --record on the layout of own-41: SIGNOFF PASS 28 checks; goals met (63.23 mW; setup +37.1 ps; hold +8.3 ps; port skew 36.6 ps); figures written to runs/signoff.csv
hold-4,63e3ad7,final,,,,,,,make hold-report on the layout of own-41 (in the clone of the release run signoff-48): 1691 hold buffers (266 on scan inputs; 102 with an SRAM load)
hold-5,63e3ad7,final,,,,,,,make hold-report PART=compact on the layout of own-42 (in the clone of signoff-48): 1952 hold buffers (283 on scan inputs; 264 with an SRAM load)
signoff-48,63e3ad7,sign-off,+37.1,0.0,+8.3,,0,,release run of release 3.4: make release from a clean clone of 58f7c04 beside the lock (67 min): final DEFs as in own-41 (55b72b88...9498) and own-42 (d979f4c7...e2cb) byte for byte; izumo_mdet_1g25 SIGNOFF PASS 29 checks (goals 8 of 8; record 17 of 17); izumo_mdet SIGNOFF PASS 30 (goals 6 of 6; faults 1 of 1; record 17 of 17); izumo_mdet_compact SIGNOFF PASS 29 (goals 5 of 5; record 17 of 17; 53.84 mW; port skew 32.1 ps; hold +7.35 ps); own checks of both layouts passed; release passed
idle-35,63e3ad7,sign-off,,,,,,,idle power of release 3.4's izumo_mdet at 800 ps (layout of signoff-48) with signoff/izumo_mdet_1g25_idle.toml --only power: 32.51 mW (release 3.3: 32.33 mW; idle-32)
idle-36,63e3ad7,sign-off,,,,,,,idle power of release 3.4's izumo_mdet at 941 ps (layout of signoff-48) with signoff/izumo_mdet_idle.toml --only power: 28.01 mW (release 3.3: 27.81 mW; idle-32)
idle-37,63e3ad7,sign-off,,,,,,,idle power of release 3.4's derivative (layout of signoff-48) with signoff/izumo_mdet_compact_idle.toml --only power: 27.45 mW (release 3.3: 27.29 mW; idle-34)
longjob-3,63e3ad7,sign-off,,,,,,,power of release 3.4's izumo_mdet at 941 ps (layout of signoff-48) over the release bench's 16-RB job (signoff/izumo_mdet_longjob.toml --only power): 57.34 mW; SRAM macros 12.30 mW by Liberty (release 3.3: 56.91 mW; longjob-2)
ratewin-2,63e3ad7,sign-off,,,,,,,power of release 3.4's izumo_mdet at 941 ps (layout of signoff-48) over the workload's rate window (signoff/izumo_mdet_rate_window.toml --only power): 57.27 mW; SRAM macros 12.75 mW by Liberty (release 3.3: 56.88 mW; ratewin-1)
ci-35,63e3ad7,ci,,,,,,,.ci/run on a clean clone of 420b8c3 with an empty HOME: passed in 343 s; snapshot sweep 100 of 100 phases at each grade, SNAP_BUSY at most 9 hclk cycles
