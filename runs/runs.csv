run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_first_synthesis,2026-12-23,10307f8+rtl,synth,,,,,,532329
02_sram_max_capacitance,2026-12-23,10307f8+rtl,global placement (failed),,,,,,
03_channel_congestion,2026-12-23,10307f8+rtl,detailed placement,-0.33,-0.62,-0.73,2668,,704180
04_channel_fences,2026-12-24,f131c0c+rtl,detailed placement,-1.28,-131.6,-0.72,0,,702654
05_west_pin_corridor,2026-12-24,f131c0c+rtl,detailed placement,-0.32,-9.38,-0.72,0,,693866
06_registered_acknowledge,2026-12-24,91b08e5,detailed placement,-0.22,-1.35,-0.72,,,702567
08_core_from_placement,2026-12-24,91b08e5+core,detailed placement,-0.61,-11.63,-0.72,,,
09_placed_within_budget,2026-12-24,1662ea3,detailed placement,-0.12,-0.12,-0.73,22,,711778
10_alternating_straps,2026-12-24,24f74da+pdn,detailed placement,0.25,0,-0.72,0,,710806
11_clock_tree,2026-12-24,08baad8,clock tree and trial global route,0.11,0,-0.08,0,,2043402
12_routed_base,2026-12-24,6e15f2f,final (signoff),-0.378,-0.506,-0.056,0,460,2065140
13_first_repair,2026-12-24,d630b3c,final (signoff),-0.179,-0.494,-0.044,0,36311,2070602
14_repaired_base,2026-12-24,e4e6e67,final (signoff),-0.313,-0.507,0.058,0,0,2076555
16_incremental_repair,2026-12-24,3e3fe6f,repair stage on a copy of run 14 (signoff slack),0.054,0,0.067,0,0,
15_registered_address,2026-12-24,8bbf9bc+fb3db6f,final (signoff slack only),-0.758,,0.039,0,,
17_clean_base,2026-12-25,c2b189d,final (signoff),-0.182,-0.336,-0.047,0,0,762754
18_select_copies,2026-12-25,bf1279d,first repair pass (flow extraction),-0.441,,0.058,0,,
19_tree_stage_margin,2026-12-25,9127bb2,final (signoff slack only),0.041,0,0.004,0,,
20_stray_sinks,2026-12-25,9ba2744,final (signoff),-0.042,-0.042,0.068,0,,
21_repair_margins,2026-12-25,2da6d14,final (signoff),0.206,0,0.023,0,0,787811
22_eco_round_1,2026-12-25,1fc2efe,eco round 1 at 7.25 ns (signoff),0.163,0,0.023,0,0,787823
23_release,2026-12-25,992bb0f,release base (signoff --release),0.207,0,0.039,0,0,785940
23_release,2026-12-25,992bb0f,release eco round 1 at 7.25 ns (signoff --release),0.129,0,0.039,0,0,785964
24_routed_repair_check,2026-12-25,9fcffa5+repair,route repair on run 23's 5_3_fillcell.odb (signoff --only slack),0.313,0,0.039,,0,
25_clock_layers,2026-12-25,9fcffa5+clock,tree and route from run 23's 3_place.odb (route repair after),0.333,0,0.046,0,0,
26_first_build,2026-12-26,929481c,first build of release 1.1 base (signoff --record),0.217,0,0.051,0,0,795424
26_first_build,2026-12-26,929481c,first build of release 1.1 eco round 1 at 7.25 ns (signoff --record),0.151,0,0.051,0,0,795438
27_second_build,2026-12-26,929481c,repeat of run 26 (views only; databases and manifests equal to run 26),,,,,,
28_refused_start,2026-12-26,283d352+2e978f8,first build of the refused-start RTL: global route stopped twice (clock-net diodes) and the tree stage once,,,,,,
28_refused_start,2026-12-26,fd13081,base with guard buffers (signoff --record: FAIL on hold at chain_so and dft_scan_in ports),0.358,0,-0.013,0,0,
29_refused_start,2026-12-26,06dda2c,base with port references picked on routed wires (signoff --record: PASS; own clock-tree check FAIL axi_clk -0.174 ns),0.374,0,0.042,0,0,793590
29_refused_start,2026-12-26,06dda2c,eco round 1 at 7.25 ns (signoff --record: PASS; own clock-tree check FAIL),0.177,0,0.042,0,0,793595
30_refused_start,2026-12-26,68a0966,base with the axi_clk aim (fresh clone; signoff --record: PASS; own checks passed),0.327,0,0.042,0,0,793854
30_refused_start,2026-12-26,68a0966,eco round 1 at 7.25 ns (signoff --record: PASS),0.124,0,0.042,0,0,793871
