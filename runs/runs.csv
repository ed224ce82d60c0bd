run,date,commit,design,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
ssr_port_fifo_depth,2026-12-20 05:27,32c63f5,ssr_port,synthesis,,,,,,3026.4,"depth 5: 18241 cells, 6202 registers; one step of depth about 405 registers and 153 um2"
ssr_port_first_placement,2026-12-20 05:27,32c63f5,ssr_port,3_place (detailed placement),-35.2,-47.4,-10.8,,,3523.2,"full and half mode alike, ideal clocks; SLVT 3.9% of cells; 5818 scan flops in 2 chains"
ssr_port_depth8_placement,2026-12-20 05:50,4ef7638,ssr_port,synthesis,,,,,,3472.6,"depth 8 as the RTL sets it, no override: 20121 cells, 7399 registers"
ssr_port_depth8_placement,2026-12-20 05:50,4ef7638,ssr_port,3_place (detailed placement),23.1,0.0,-39.1,,,4070.1,full mode; half mode wns 25.5 ps; ideal clocks; SLVT 3.7% of cells; chains 3508 and 3507 flops; placed netlist proved equal to the RTL; check_setup finds the reset inputs untimed
top_first_placement,2026-12-20 06:04,6ff1e6b,dalkey_ssr,synthesis,,,,,,3203.2,"ports as black boxes: 21067 cells, 6188 registers, 36 clock gates; area without the 8 memories"
top_first_placement,2026-12-20 06:04,6ff1e6b,dalkey_ssr,3_place (detailed placement),52.1,0.0,9.1,2,,4487.5,"full and half mode alike, SS, ideal clocks; die 612.414 x 128.520 um; column 58.6% full; 6178 scan flops in chains 16 and 17; overflow from a global route of the placed design"
ssr_port_routed,2026-12-20 06:59,b423731,ssr_port,3_place (detailed placement),9.8,0.0,-40.6,,,4121.2,core 52.164 x 131.760 um (488 rows) for a 4:1 top; 60.0%; full mode SS ideal clocks (half 36.8); 292 scan enable buffers
ssr_port_routed,2026-12-20 06:59,b423731,ssr_port,4_cts (clock tree and repair),0.2,0.0,-28.8,,,4376.2,"full mode, placement estimates: setup at SS, hold at FF (SS hold -0.8); 63.7%; 640 clock buffers, 1979 hold buffers; repair at SS and FF, hold margin 10 ps"
ssr_port_routed,2026-12-20 06:59,b423731,ssr_port,6_final (routed with fill and GDS),7.2,0.0,-30.2,0,0,4420.8,"full mode, extracted: setup at SS, hold at FF (SS hold +1.6); 78 FF hold misses all on port paths; shift setup -248.9 ps at SS on scan_en; lane tree 185.6-223.5 ps skew 37.9 at SS; cclk 180.6-207.3 ps skew 26.7"
ssr_port_routed_skew25,2026-12-20 06:55,b423731,ssr_port,6_final (routed with fill and GDS),2.4,0.0,-35.8,0,0,,"clock tree skew bound 25 ps instead of 40: cclk skew 9.8 ps, 2290 hold buffers; not kept"
ssr_port_closure,2026-12-20 07:12,6b83a7f,ssr_port,4_cts (clock tree and repair),19.9,0.0,-83.7,,,,"previous flow (repair in full mode only) on the new constraints, placement estimates, all modes in one session: full SS setup; shift hold at SS (273 ends, TNS -10131), at FF -62.2 (429 ends); shift SS setup -2.7 on scan_en"
ssr_port_closure,2026-12-20 07:21,6b83a7f,ssr_port,4_cts (clock tree and repair),2.1,0.0,-29.4,,,4517.6,"repair in full, half and shift at SS and FF, placement estimates: full SS setup (shift 4.9); hold misses only at scan_in[0..1] in shift (FF -23.6), full and half hold 10.0 or more; 3597 hold buffers; chains begin and end in the lane tree"
ssr_port_closure,2026-12-20 07:27,6b83a7f,ssr_port,6_final (routed with fill and GDS),14.0,0.0,-22.6,0,0,4573.0,"extracted, one mode and corner a session: full SS setup (half 18.2, shift 20.6); hold worst over modes at FF, shift on scan_in[0..1] only (SS -13.7, TT -18.6); full and half hold 7.7 or more; 4309 hold buffers; 26229 cells"
ssr_port_closure,2026-12-20 07:44,6b83a7f,ssr_port,signoff (whole run),20.0,,-25.1,,0,4573.0,"SIGNOFF FAIL: bench coverage mutants gatesim structure crossings power ir slack exceptions record failed; slack misses only hold/shift on scan_in (SS -15.2, TT -20.9, FF -25.1); DRC LVS routing grid clocks electrical equiv rtl passed; clock pin slew 50.7 ps at TT"
own_clock_targets,2026-12-20 07:46,cecb010,ssr_port,6_final (routed; own clock check),,,,,,,"pass at SS TT FF, full and half: lane tree from the mux output 185.4 to 222.0 ps, skew 36.6 ps (SS); cclk inside 190.8 to 208.7 ps; detour of 12 buffers fails (skew 322.4 ps)"
own_clock_targets,2026-12-20 07:49,cecb010,dalkey_ssr,6_final (routed; own clock check),,,,,,,"pass at SS TT FF, full and half: cclk into the ports 351.0 to 438.6 ps, skew 87.5 ps (SS, view and port run); hclk 124.9 to 126.8 ps, skew 1.9 ps; port views of 07:04, port run of 07:26"
own_vt_share,2026-12-20 07:45,cecb010,dalkey_ssr,3_place (placed DEF; own SLVT check),,,,,,,pass: port 812 of 26229 cells SLVT (3.1%); top with 8 ports 7988 of 239384 (3.3%); all-SLVT netlist fails (91.3%)
own_four_state,2026-12-20 07:48,cecb010,dalkey_ssr,RTL (own four-state run),,,,,,,pass: no unknown output over 2470 cclk cycles after reset; hresp without reset fails; valid without reset is not found on RTL
own_rate_switch,2026-12-20 07:49,cecb010,dalkey_ssr,RTL (own rate-switch run),,,,,,,"pass in the simulator and Verilator: port 5 full-half-full, shortest phase 445.5 ps over 8898; 741 of 741 stubs of the other ports in packets; mux without break-before-make fails (222.7 ps)"
top_routed,2026-12-20 07:52,ef619b1,dalkey_ssr,3_place (detailed placement),77.1,0.0,25.2,,,4619.0,"full and half mode alike, SS, ideal clocks; die 566.838 x 141.480 um (4.01:1); soft blockages beside the column: 36.8 um2 of cells there (771.9 before); port views of 07:27"
top_routed,2026-12-20 07:52,ef619b1,dalkey_ssr,4_cts (clock tree and repair),43.4,,10.0,,,4715.8,"full mode, placement estimates, flow's repair at SS and FF (hold margin 10 ps) plus shift-mode hold; 1878 hold buffers; tclk pins -7.2 to +8.4 ps from cclk pins in shift mode"
top_routed,2026-12-20 08:00,ef619b1,dalkey_ssr,6_final (routed with fill and merged GDS),74.2,0.0,5.8,0,0,5039.8,"full mode, extracted: setup at SS, hold at FF (SS +23.7, TT +16.9); half +74.8, shift +210.5; cclk into the ports 370.5-414.7 ps at SS with their own trees (skew 44.1), column and ports 58.9; hclk 126.9-129.2 ps; 3437 hold buffers; routed again with 20% reserve on M2-M5"
top_routed_views0704,2026-12-20 07:44,ef619b1,dalkey_ssr,6_final (routed with fill and merged GDS),61.3,0.0,7.7,0,0,,"first routed layout on the port views of 07:04, superseded; with the views of 07:27 the same layout gave setup +55.5 ps at SS"
flat_timing,2026-12-20 08:19,f1be9dd,dalkey_ssr,6_final flat (ports as routed netlists),16.3,0.0,5.8,,,,"full mode, top of 08:01 and port of 07:26 with their SPEFs: setup at SS (inside the ports on lclk_full), hold worst at FF (SS +23.7, TT +16.9); pass; port edge setup +87.0 (scan) or more, hold +37.5 (stub words) or more; through the views setup +74.2"
flat_timing,2026-12-20 08:19,f1be9dd,dalkey_ssr,6_final flat (ports as routed netlists),18.2,0.0,5.8,,,,"half mode, same inputs: setup at SS (inside the ports, lane constants into the formatter, a cclk crossing bounded at 891 ps), hold worst at FF (SS +23.7, TT +16.9); pass; lanes setup +618.0; through the views setup +74.8"
flat_timing,2026-12-20 08:19,f1be9dd,dalkey_ssr,6_final flat (ports as routed netlists),266.6,0.0,-36.1,,,,"shift mode, same inputs: FAIL; hold at SS -26.7, TT -32.8, FF -36.1 on sector outputs, whose tclk reference takes in the ports' registers flat; capture hold cclk tree to lane tree -11.8 ps at FF (u_port3; all eight ports -3.1 to -11.8), -2.2 at TT, +17.8 at SS; lane tree to cclk tree +33.1 or more"
ssr_port_signoff,2026-12-20 08:07,2555ac1,ssr_port,6_final (routed with fill and GDS),17.1,0.0,8.1,0,0,4619.6,"new layout from synthesis on the lane-only scan constraints (20111 cells): extracted, one mode and corner a session: full SS setup (half 17.1, shift 10.0); hold worst at FF in every mode, SS +25.9, TT +15.9; scan_in hold in shift at FF +9.8 and +22.3; 4748 hold buffers; cclk tree 20 ps earlier at SS than in the views of 07:27"
ssr_port_signoff,2026-12-20 08:43,2555ac1,ssr_port,signoff (whole run),18.8,,7.8,,0,4619.6,"SIGNOFF FAIL: mutants:all 83.3% (25 of 30, at least 85); bench coverage gatesim structure crossings power ir slack exceptions failed only on stale pending rows; coverage 99.3% lines 97.7% branches; power 1.76 mW, IR drop 0.13%; clock pin slew 47.7 ps at TT"
ssr_port_signoff,2026-12-20 09:11,2555ac1,ssr_port,signoff (whole run with --record),18.8,,7.8,,0,4619.6,"SIGNOFF OPEN: 25 passed, mutants open on its pending row; 14 figures written to runs/signoff.csv, all equal to the run of 08:43"
top_signoff,2026-12-20 08:10,7f24bdf,dalkey_ssr,signoff (all groups in two parts),120.6,,6.9,,727,5039.8,"SIGNOFF FAIL: ir VDD 5.40% and VSS 6.74% (limit 2.5) at 68.29 mW, SRAMs 7.37 mW each (Liberty 6.17 plus the limits 1.2), ports 0; drc M6.W.2 678 and V7.M7.EN.1 49 markers in 171 of 855 windows (M5-to-M8 via stacks); levels: no passing port run on the GDS of 07:26; record: no row yet; crossings pass once listed; function group all pass (mutants 30 of 30 and 20 of 20, lines 99.5%, branches 98.9%); goal 48 stubs a crossing at its minimum"
hold_buffers,2026-12-20 10:47,718247c,ssr_port,6_final (routed),,,,,,,"hold buffers by class, before (45a8480 rebuilt) and after (closure_signoff): port 4748 to 1053 (between trees 2181 to 356, scan 1246 to 18, lane inputs 1112 to 491, register bus 162 to 84); top 3362 to 1771 (memory pins 1148 to 227, scan 953 to 217)"
top_grid,2026-12-20 12:05,718247c,dalkey_ssr,signoff power and ir alone,,,,,,,"new grid: M9 bands under the bump columns, M8 pairs every 5.4 um, six-row stacks, 16 um pads fed at 1725 points; drop VDD 1.48% VSS 1.60% (limit 2.75) at 72.97 mW with ports at 1.76 mW; was 5.40% and 6.74%"
verification_closure,2026-12-20 11:40,50e4a28,ssr_port,bench and mutants,,,,,,,"four-state run now fails on the stream valid without reset; port draw 26 of 30, survivors 12 14 17 28; mutant 28 proved equivalent by induction, control fails"
rate_switch,2026-12-20 12:20,62909ee,dalkey_ssr,routed netlists with SDF,,,,,,,"every SDF entry applied on nine files; steady full-rate low phase 429.2 ps at SS and 440.2 at FF at port 5's mux output; no stub lost; broken mux fails on RTL and netlist"
closure_signoff,2026-12-20 13:17,718247c,ssr_port,signoff (whole run with --record),25.1,,6.7,,0,4332.9,"SIGNOFF PASS ssr_port: 27 passed, make signoff from a clean checkout of 8333a9c; setup half 50.2 shift 18.3; IR 0.17%; power 1.73 mW; mutants 26 of 30; die 7072.9 um2"
closure_signoff,2026-12-20 14:02,718247c,dalkey_ssr,signoff (whole run with --record),67.2,,3.6,0,0,4807.1,"SIGNOFF PASS dalkey_ssr: 29 passed, checkout at 35531e1 on the port run of 8333a9c; setup half 107.2 shift 228.7; IR 1.56% at 72.41 mW; DRC no marker outside the stock rules; die 80196.2 um2; 181824 logic cells in all levels"
closure_signoff,2026-12-20 15:15,718247c,dalkey_ssr,own checks,21.6,,0.1,,,,"flat timing all modes and corners pass (hold +0.1 ps shift FF in u_port1); clock targets, SLVT 4.7%, four-state and broken inputs, mutant proof, floorplan, bumps, scan shift 18 chains pass; rate switch passes again at f4e896d"
flow_vs_signoff,2026-12-20 15:00,718247c,dalkey_ssr,6_final,52.5,,,,,,"flow's worst setup +52.5 (scan_out[0]) against sign-off's +67.2 (lane48_data[6] to u_port5); the same lane path +67.1 in the flow"
closure_signoff,2026-12-20 15:29,95f3866,ssr_port,signoff (whole run with --release),25.1,,6.7,,0,4332.9,"SIGNOFF PASS ssr_port: 28 passed, release bars, record 16 of 16 within runs/signoff.csv; clean checkout of 4b41704"
closure_signoff,2026-12-20 15:29,95f3866,dalkey_ssr,signoff (whole run with --release),,,,,,,"stopped at 16:06 unfinished: 24 checks passed, none failed, DRC at 34 of 171 windows; no release"
rate_switch_phase,2026-12-20 16:56,ba20ad2,dalkey_ssr,clock duty (flat timing of the routed levels),,,,,,,"low phase of lclk_full at the mux output 426.2 ps at SS (u_port3, tclk high), 436.0 TT, 440.1 FF, against the 445.5 ps bound, which stays unmet; lane flops 421.7 ps at SS against at most 97.1 ps of Liberty minimum pulse width; every port within 0.1 ps"
power_up_worst,2026-12-20 19:21,8b88c85,dalkey_ssr,RTL simulation (bench run resets from forced rate mux starts),,,,,,,"PASS: first full-rate edge at 10.4955 ns at the latest, first edge at 6.0415 ns, at least 4 lane clock edges with rst_lane_n low on every port; 100 random starts pass (latest 5.9467 and 10.0929 ns, fewest 4 edges), 142 of 800 port starts with runt phases at the mux output down to 1.5 ps, all before 6.7 ns; broken input (release at 4 ns) fails on ports 0 and 1"
release_1_0,2026-12-20 18:04,08c9d53,ssr_port,signoff (whole run with --release),18.3,,6.7,,0,4332.9,"SIGNOFF PASS ssr_port: 28 passed; release bars, record 16 of 16 within runs/signoff.csv; make signoff from a clean clone of 08c9d53; DEF and netlist equal to closure_signoff's; DRC 36 of 84 windows"
release_1_0,2026-12-20 18:35,08c9d53,dalkey_ssr,signoff (whole run with --release),67.2,,3.6,,0,4807.1,"SIGNOFF PASS dalkey_ssr: 30 passed; release bars, record 16 of 16, levels on the port run of 18:04; DRC 171 of 855 windows; merged GDS with every cell once"
release_1_0,2026-12-20 18:39,08c9d53,dalkey_ssr,own checks,21.6,,0.1,,,,"make signoff: every step passed (73 minutes); flat timing all modes and corners (hold +0.1 ps shift FF); clock targets SS TT FF; scan shift 18 chains; power-up from unknown and random starts; GDS merge; rate switch; clock duty 426.2 ps at SS (open row); hold buffers 1053 and 1771"
release_1_0,2026-12-20 18:52,cb2410d,dalkey_ssr,hand-off,,,,,,,"make handoff at cb2410d on the release build: 50 files; 9 derated models within 1 ps of flat timing (worst -0.03 ps); both -fails targets fail as expected"
release_1_0,2026-12-20 20:23,08c9d53,dalkey_ssr,DRC with further seeds,,,,,0,,"sign-off DRC alone, seeds 2 to 4 on the top and 2 to 8 on the port: no violation; at least 302 of 855 and 64 of 84 windows with the release run"
eco_port_mutants,2026-12-21 00:35,c4ec97c,ssr_port,mutant survivors of release 1.1,,,,,,,"draw 27 of 30, survivors 11 16 27; 27 proved equivalent as drawn (prove_held PASS at depth 6, control UNKNOWN); 11 not observable without delays; 16 unreachable in service, reachable in test mode, no test"
eco_rate_mux_duty,2026-12-20 22:50,04e5c26,ssr_port,ECO attempts (clock duty at the mux output),,,,,,,"flow extraction, shortest phase at SS: aoi_test_mux 438.0 ps (tclk high; port setup -0.9 ps), nand_test_mux 440.7 ps (setup +7.3, tclk hold -2.0), nand_fast 441.5 ps (setup -12.1), nand_tuned first pass 444.2 ps; release 1.0 426.2 ps"
eco_rate_mux_duty,2026-12-20 23:20,39edecd,ssr_port,ECO released table (clock duty and flat timing),20.1,,3.5,,,,"flow extraction: shortest phase 444.9 / 445.5 / 445.1 ps at SS TT FF in both tclk states; port setup and tclk hold of the flow's timing; flat setup +17.5 ps full SS, hold +1.2 ps shift FF; the review's -2.5 ps flat shift hold of the first pass is gone"
release_1_1,2026-12-21 01:23,2c01fd0,ssr_port,signoff (whole run with --release),18.2,,3.0,,0,4333.0,"SIGNOFF PASS ssr_port_eco: 29 passed; release bars, record 16 of 16; frozen 17 of 17 (2 cells added, 7 resized, none moved, 14 nets rerouted); mutants 27 of 30; DRC 36 of 84 windows; release 1.0's layouts rebuilt with the same SHA-256"
release_1_1,2026-12-21 01:57,2c01fd0,dalkey_ssr,signoff (whole run with --release),63.7,,3.6,,0,4807.1,"SIGNOFF PASS dalkey_ssr_eco: 31 passed; release bars, record 16 of 16; frozen 4 of 4 against release 1.0's netlist; levels on the ECO port's run; DRC 171 of 855 windows"
release_1_1,2026-12-21 02:01,2c01fd0,dalkey_ssr,own checks,19.0,,1.8,,,,"make signoff: every step passed (90 minutes); flat timing all modes and corners (hold +1.8 ps shift FF); clock duty 444.8 / 445.4 / 445.1 ps at SS TT FF (open row); rate switch with SDF, steady 439.6 and 445.1 ps; scan shift 18 chains; power-up on the patched RTL; hold buffers 1053 and 1771"
release_1_1,2026-12-21 02:12,2c01fd0,dalkey_ssr,hand-off,,,,,,,"make handoff on the release build: 50 files of the ECO's levels; 9 derated models within 1 ps of flat timing (worst -0.03 ps); both -fails targets fail as expected; the port's LEF equals release 1.0's"
power_release_1_1,2026-12-21 05:06,fd36125,dalkey_ssr,power breakdown of the release_1_1 sign-off runs,,,,,,,"72.41 mW at TT on the workload: SRAM clock pins 48.30 mW (66.7%), ports 13.82, top cells 9.25, SRAM other pins and leakage 1.04; the SRAM clocks only in cycles with their enable high would save 46.05 mW; 340 clock loads used in under 10% of cycles; make power-breakdown-fails fails on both broken inputs"
power_recovery,2026-12-21 04:58,525c503,dalkey_ssr,routed (first layout with the SRAM clock gates),64.0,0.0,7.4,,,,"flow as landed in 0eb67e7 but with each memory's feed four levels above its nearest leaf (not landed); memory clock pins 283.0 to 423.0 ps at SS against registers at 399.9 ps; 1736 hold buffers; sign-off power (partial run) 26.31 mW of Liberty power"
power_recovery,2026-12-21 05:04,0eb67e7,dalkey_ssr,routed (memory taps by arrival target),63.6,0.0,6.8,,,,"SRAM gates only (RTL 525c503); memory pins 317.0 to 335.6 ps at SS against registers at 404.1 ps; 1816 hold buffers; every layout check passed on it; review findings 27 and 28"
power_recovery,2026-12-21 05:23,856a9ad,dalkey_ssr,routed (fill count and answer gates),24.9,0.0,7.8,,,,"flow of 0eb67e7; worst setup at scan_out[0]; memory pins 296.5 to 333.6 ps at SS; 2968 hold buffers, 869 of them at the single answer gate's registers (findings 30 and 33)"
power_recovery,2026-12-21 05:28,46c6ace,dalkey_ssr,routed (taps chosen twice off the root's nets),31.2,0.0,7.9,,,,"RTL 856a9ad; column skew at FF 36.6 ps; every memory on one fourth-level net, 41 ps ahead at SS (finding 31); 2051 hold buffers; sign-off power 24.33 mW of Liberty power"
power_recovery,2026-12-21 06:14,b2c5f88,dalkey_ssr,routed (memory gates ICGx4 LVT in the flow),58.1,0.0,9.3,,,,"RTL 91d1dc4 (one answer gate a port); memory pins 311.0 to 333.4 ps at SS against registers at 393.5 ps; 1423 hold buffers; sign-off rtl check could not read the answer array (fixed in dc47a31)"
power_recovery,2026-12-21 06:41,56e3361,dalkey_ssr,routed (three root nets left out),58.3,0.0,8.0,,,,"RTL dc47a31, 8 threads as the release; memory pins 319.9 to 336.4 ps at SS against registers at 386.0 ps; column skew at FF 40.7 ps; 1764 hold buffers"
release_1_2,2026-12-21 09:20,b0e39f1,ssr_port,signoff (whole run with --release),18.2,,3.0,,0,4333.0,"SIGNOFF PASS ssr_port_eco: 29 passed; release 1.1's port rebuilt with the same SHA-256; release bars, record 16 of 16; frozen 17 of 17; mutants 27 of 30; DRC 36 of 84 windows"
release_1_2,2026-12-21 09:53,b0e39f1,dalkey_ssr,signoff (whole run with --release),58.5,,7.9,,0,4824.3,"SIGNOFF PASS dalkey_ssr: 31 passed; top laid out anew, DEF 1c7e7936c4721a3f as layout r7 of run power_recovery; frozen 4 of 4 against release 1.1's die, rows, macros and pins; power 30.72 mW (goal at most 32.0) with each SRAM counted at 1.2 mW, 24.40 mW of Liberty power; IR drop 0.69%; mutants 29 of 30; record 16 of 16; DRC 171 of 855 windows"
release_1_2,2026-12-21 09:58,b0e39f1,dalkey_ssr,own checks,13.9,,7.9,,,,"make signoff: every step passed (80 minutes); clock gate checks against ungated copies and their broken inputs; flat timing all modes and corners; clock duty 444.8 / 445.4 / 445.1 ps (open row); rate switch with SDF, steady 439.6 and 445.1 ps; scan shift 18 chains; four-state and power-up; hold buffers 1053 and 1764; power breakdown sums to 30.723 mW"
release_1_2,2026-12-21 10:12,b0e39f1,dalkey_ssr,hand-off,,,,,,,"make handoff on the release build: 50 files; 9 derated models within 1 ps of flat timing (worst -0.01 ps); the top's LEF is byte for byte release 1.1's; the port's LEF and Liberty equal release 1.1's"
power_window_release_1_2,2026-12-21 12:30,b0e39f1,ssr_port,power and ir (window 5400 to 6100 ns),,,,,,,"release 1.2's port on the sustained workload: 6.797 mW (whole run 1.727); drop 0.331% VDD and 0.342% VSS over the 0.25% share, worst 2.40 mV at clkbuf_0__07400_"
power_window_release_1_2,2026-12-21 12:45,b0e39f1,dalkey_ssr,power and ir (window 5400 to 6100 ns),,,,,,,"release 1.2's top on the sustained workload: 40.23 mW without the ports, 94.60 mW with them at 6.7967 mW each (whole run 30.72); each SRAM 2.74 mW of Liberty power; drop 0.946% VDD and 1.027% VSS with the ports' current"
clock_slews,2026-12-21 12:55,36ac5e3,dalkey_ssr,routed (builder limited to 100 um between cells; not kept),-9.6,-9.6,8.1,,,,"the flow of 36ac5e3 with -distance_between_buffers 100 added to the builder's options, never committed; gate-timing 0 tree nets over 70 ps, worst 54.3 ps at SS; column mean 424.8 ps at SS, 39 ps later than release 1.2; scan_out[9] from port 4 fails setup with eight hold buffers on its path"
clock_slews,2026-12-21 13:02,36ac5e3,dalkey_ssr,routed (every tree net bounded by the 60 ps aim; not kept),29.0,0.0,9.2,,,,"the flow of 36ac5e3 with the repair bounding every net by the aim, never committed; gate-timing 0 tree nets over 70 ps, worst 62.6 ps at SS; column skew 84.7 ps at SS"
clock_slews,2026-12-21 13:15,36ac5e3,dalkey_ssr,4_cts (clock tree and repair),36.1,0.0,7.5,,,,"placement estimates, 4 threads; the builder made 374 buffers for cclk at a 60 ps aim; 12 tree nets over 70 ps mended to none in four rounds (20 copies, 3 buffers half way); memory pins 329.5 to 345.6 ps against a column mean of 389.9 ps"
clock_slews,2026-12-21 13:19,36ac5e3,dalkey_ssr,routed (flow's routed timing),58.1,0.0,6.8,,,,"make gate-timing passes at SS and FF: 0 of 476 tree nets over 70 ps, worst 64.8 ps at SS and 61.3 ps at FF (release 1.2: 10 and 2 nets, worst 148.5 ps); column 332.0 to 396.4 ps, mean 372.2, skew 64.4 at SS; memory pins 313.5 to 332.6 ps; 464 clock buffers, 2211 hold buffers"
power_window_release_1_3,2026-12-21 14:49,342f5fd,ssr_port,signoff (full run with --record; window 5400 to 6100 ns),24.0,0.0,7.7,,0,4347.4,"release 1.3 port with M3 straps and the rate mux ECO: SIGNOFF PASS 28 checks; 5.706 mW on the window (release 1.2: 6.797); drop 0.137% VDD and 0.126% VSS (first port of the release without M3 straps 0.297% and 0.272%); mutants 28 of 30; LEF equal to release 1.2's"
power_window_release_1_3,2026-12-21 15:15,342f5fd,dalkey_ssr,signoff (full run with --record; window 5400 to 6100 ns),58.9,0.0,7.0,,0,4874.1,"top on the release 1.3 port with the clock tree of 36ac5e3: SIGNOFF PASS 30 checks; 86.35 mW with the ports at 5.706 mW (release 1.2: 94.60), 40.70 mW without them; drop 1.294% VDD and 1.302% VSS; cclk into the ports 55.9 ps skew at SS; gate-timing 0 tree nets over 70 ps; flat hold +1.2 ps in shift at FF; shortest full-rate mux phase 444.6 / 445.3 / 445.1 ps"
release_1_3,2026-12-21 16:24,f3eed4b,ssr_port,make signoff --release (fresh clone; layouts equal power_window_release_1_3),24.0,0.0,7.7,,0,4347.4,"SIGNOFF PASS ssr_port_eco 29 checks with record 16 of 16; 5.706 mW on the window, drop 0.137% / 0.126%; mutants 28 of 30; every own check passed; 58 minutes for the whole make signoff"
release_1_3,2026-12-21 16:24,f3eed4b,dalkey_ssr,make signoff --release (fresh clone; layouts equal power_window_release_1_3),58.9,0.0,7.0,,0,4874.1,"SIGNOFF PASS dalkey_ssr 31 checks with record 16 of 16; 86.35 mW on the window, drop 1.294% / 1.302%; flat setup +17.9 ps, hold +1.2 ps (shift FF); shortest full-rate mux phase 444.6 / 445.3 / 445.1 ps; make handoff 9 models within 1 ps"
setup_paths,2026-12-21 18:11,b0e39f1,ssr_port_eco,signoff --only slack on release 1.1/1.2's ECO port (DEF ac0f7ad3; own output folder),18.2,,3.0,,,,"slack 51 of 51 items passed; setup SS full/half/shift +24.2 / +50.2 / +18.2 ps: half at the output stub_word[6] (worst register path +54.9), shift at the input scan_en; hold FF shift +3.0 at the input scan_in[0]; equal to the recorded figures"
setup_paths,2026-12-21 18:11,08c9d53,ssr_port,signoff --only slack on release 1.0's port (DEF 620235da; own output folder),18.3,,6.7,,,,"slack 51 of 51 items passed; setup SS full/half/shift +25.1 / +50.2 / +18.3 ps: half at the output stub_word[6] (worst register path +54.9), shift at the input scan_en; hold FF shift +6.7 at the input scan_in[0]; equal to the recorded figures"
release_1_3_1,2026-12-21 20:49,bd17ef2,ssr_port,make signoff --release (fresh clone; layouts equal release_1_3),24.0,0.0,7.7,,0,4347.4,"SIGNOFF PASS ssr_port_eco 29 checks with lock 2 of 2 and record 16 of 16; DEFs and netlist equal release 1.3's, GDS equal with the dates zeroed; report.json equal apart from times, folders and the GDS hash; 49 minutes for the whole make signoff"
release_1_3_1,2026-12-21 20:49,bd17ef2,dalkey_ssr,make signoff --release (fresh clone; layouts equal release_1_3),58.9,0.0,7.0,,0,4874.1,"SIGNOFF PASS dalkey_ssr 31 checks with lock 3 of 3 and record 16 of 16; make check-test-clock passes stopped low, stopped high and running (2 s), and check-test-clock-fails fails on both muxes' select input held at 0 (top survivor 23 and its hclk twin); every other own check passed"
release_1_4_development,2026-12-22 07:47,3b92a26,ssr_port_eco,make signoff (development build; signoff --record after),8.3,0.0,4.2,,0,4393.7,"SIGNOFF FAIL on record alone (excepted_endpoints 10901 vs 10900), then recorded; flat timing full SS -2.5 ps at the lane inputs of ports 3 to 7"
release_1_4_development,2026-12-22 16:16,1d7f7cd,ssr_port_eco,make signoff (development build with the lane-input ECO and the bridge's final form),25.6,0.0,4.2,,0,4393.7,"SIGNOFF PASS 29 checks with record 16 of 16; hold +7.3 full and half at reg_wdata[1], +4.2 shift at scan_in[0]; make handoff and its three broken inputs as expected"
release_1_4_development,2026-12-22 16:16,1d7f7cd,dalkey_ssr,make signoff (development build with the lane-input ECO and the bridge's final form),72.4,0.0,8.8,,0,4914.5,"SIGNOFF PASS 31 checks with rtl 7 of 7 and record 16 of 16; flat timing passes, setup +25.1 ps at full SS, hold +8.8 ps at FF in every mode; every own check passed"
release_1_4,2026-12-22 17:31,2f2a7fb,ssr_port_eco,make signoff --release (fresh clone; layouts equal the development build of 1d7f7cd),25.6,0.0,4.2,,0,4393.7,"SIGNOFF PASS ssr_port_eco 29 checks with lock 2 of 2 and record 16 of 16; 5.720 mW, drop 0.170%, setup +25.6 / +57.0 / +38.0 ps; 39 minutes for the whole make signoff"
release_1_4,2026-12-22 17:31,2f2a7fb,dalkey_ssr,make signoff --release (fresh clone; layouts equal the development build of 1d7f7cd),72.4,0.0,8.8,,0,4914.5,"SIGNOFF PASS dalkey_ssr 31 checks with lock 3 of 3 and record 16 of 16; 86.445 mW, drop 1.127%, setup +72.4 / +113.0 / +189.3 ps; make check-bridge-reset and every other own check passed; make handoff wrote 50 files, the port's shift SDCs with each corner's tclk lead, and handoff-latency-fails failed as expected"
release_1_5,2026-12-22 22:31,4924592,ssr_port_eco,make signoff --release (fresh clone; layouts equal the development build),17.1,0.0,0.4,,0,4380.0,"SIGNOFF PASS ssr_port_eco 29 checks with lock 2 of 2 and record 16 of 16; 5.629 mW, drop 0.167%, setup +22.5 / +37.5 / +17.1 ps; rate mux select held while a switch is in progress; make check-rate-reversal and check-rate-select-proof pass and their broken inputs fail"
release_1_5,2026-12-22 22:31,4924592,dalkey_ssr,make signoff --release (fresh clone; layouts equal the development build),62.1,0.0,8.0,,0,4956.7,"SIGNOFF PASS dalkey_ssr 31 checks with lock 3 of 3 and record 16 of 16; 85.918 mW, drop 1.304%, setup +62.1 / +79.6 / +193.1 ps; clock nets of the largest buffers repaired to 64 ps by the estimate, worst routed 62.4 ps at SS; every own check passed in 41 minutes for the whole make signoff"
release_1_6_development,2026-12-23 00:54,02afcf8,dalkey_ssr,make signoff (development; release 1.5's rate mux table),,,,,,,"both levels failed only record (and the top levels) against release 1.4's recorded figures; every own check passed; shortest full-rate phase at a mux output 443.8 / 444.6 / 445.4 ps at SS / TT / FF with release 1.5's table"
release_1_6_development,2026-12-23 01:36,70f8900,dalkey_ssr,make signoff --record (development; table nand_retuned),,,,,,,"SIGNOFF PASS at both levels; flat timing failed at SS in full rate, -3.2 ps on lane27_data[1] into port 3's capture register; phase 444.8 / 445.4 / 445.3 ps"
release_1_6_development,2026-12-23 02:14,591ae5c,dalkey_ssr,make signoff --record (development; third LVT lane input buffer),60.5,0.0,7.9,,0,4807.0,"every step passed; flat setup +16.1 ps at SS, lane inputs' hold at FF 36.8 ps; figures recorded in runs/signoff.csv"
release_1_6,2026-12-23 03:10,3b6782e,ssr_port_eco,make signoff --release (fresh clone; layouts equal the development build of 591ae5c),19.2,0.0,0.1,,0,4390.6,"SIGNOFF PASS ssr_port_eco 29 checks with lock 2 of 2 and record 16 of 16; 5.845 mW, drop 0.140%, setup +23.7 / +23.7 / +19.2 ps, shift hold +0.085 ps; core reset holds the rate mux select until the mux settles or its 15th cycle; rate reversal bench and two-part proof pass, their broken inputs fail"
release_1_6,2026-12-23 03:10,3b6782e,dalkey_ssr,make signoff --release (fresh clone; layouts equal the development build of 591ae5c),60.5,0.0,7.9,,0,4807.0,"SIGNOFF PASS dalkey_ssr 31 checks with lock 3 of 3 and record 16 of 16; 87.057 mW, drop 1.117%, setup +60.5 / +63.8 / +190.1 ps; mux phase 444.8 / 445.4 / 445.3 ps; flat setup +16.1 ps, hold +0.8 ps (shift FF); every own check passed in 35 minutes for the whole make signoff"
