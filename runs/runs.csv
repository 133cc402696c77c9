run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis_c12,45bae56,synthesis,-0.78,,,,,1893649,46489
first_placement_c12,45bae56,detailed placement,0.964,0.000,-0.540,,,2097008,53296
synthesis_c8,3005bf2,synthesis,-0.81,,,,,1796074,41208
placement_c8,5161ea8,detailed placement,1.013,0.000,-0.250,,,1965896,46698
placement_c8_unit_areas,bfd14f9,detailed placement,1.015,0.000,-0.293,,,1984129,48217
mutants_first,7f545e8,RTL (coverage and mutants),,,,,,,
grid_metal5,f1db497,detailed placement,1.015,0.000,-0.293,,,1984105,
clock_trees_tool,657f89b,clock trees (tool's builder),0.110,,-0.350,,,,
first_route,657f89b,global route,,,,10585,,,
route_ties_corridor,d63b88d,global route,0.822,0.000,0.088,30,,,
layout_d63b88d,d63b88d,final (extracted),0.790,0.000,0.073,30,0,2077111,54868
signoff_run1,657f89b,sign-off (layout before d63b88d),0.667,0.000,0.051,,0,,
signoff_run2,d63b88d,sign-off,0.791,0.000,0.058,30,0,2077111,54868
signoff_e42e5a1,e42e5a1,sign-off (new RTL; stopped after the IR check),,,-0.028,,,,
eco_slew_margin,e42e5a1,routed ECO (20% slew margin on every net; not kept),-4.952,-10.498,0.071,,,,
layout_061d6ee,061d6ee,final (extracted by corner),0.215,0.000,0.056,5,0,2086591,55537
signoff_061d6ee,061d6ee,sign-off (SIGNOFF PASS),0.244,0.000,0.061,5,0,2086591,55537
own_checks_final,061d6ee,own checks on the final layout,,,,,,,
layout_53085ea,53085ea,final (extracted by corner; unit areas and capture bands dropped),0.875,0.000,0.109,2,0,2059308,53251
signoff_53085ea,53085ea,sign-off (all but record passed; figures moved),0.853,0.000,0.071,2,0,2059308,53243
layout_0ba5368,0ba5368,final (extracted by corner; capture bands kept),0.397,0.000,0.104,1,0,2055382,52305
signoff_record_0ba5368,0ba5368,sign-off with --record (SIGNOFF PASS; own checks pass),0.386,0.000,0.089,1,0,2055382,52297
mutants_139dcdb,139dcdb,RTL (mutants 28 of 30 and 19 of 20 after a stronger test_mode run),,,,,,,
release_make_signoff_v1.0,2eacbe5,clean checkout: make signoff (SIGNOFF PASS; own checks pass),0.386,0.000,0.089,1,0,2055382,52297
release_run_v1.0,2eacbe5,clean checkout: signoff run --release (SIGNOFF PASS),0.386,0.000,0.089,1,0,2055382,52297
signoff_eco_first_d7d5f04,d7d5f04,release 1.1 ECO first whole sign-off (FAIL: release 1.0's overrun run; fanout 10 on state[1]),0.386,0.000,0.089,,0,2055201,52286
signoff_record_eco_2ef6b9b,2ef6b9b,release 1.1 ECO: make signoff with --record (SIGNOFF PASS; own checks pass; 11 cells added),0.203,0.000,0.089,,0,2055478,52308
release_make_signoff_v1.1,ee8e781,clean checkout: make signoff of release 1.1 (SIGNOFF PASS; own checks pass),0.203,0.000,0.089,,0,2055478,52308
release_run_v1.1,ee8e781,clean checkout: signoff run --release of release 1.1 (SIGNOFF PASS),0.203,0.000,0.089,,0,2055478,52308
signoff_1_0_after_eco,04d454e,make signoff-1.0: release 1.0's configuration after the ECO work (SIGNOFF PASS; own checks pass),0.386,0.000,0.089,1,0,2055382,52297
capture_first_read_v1.1,b7036a2,release 1.2: capture mode read on release 1.1's layout (timing group; hresetn with a 20 ns budget failed output setup by 9.86 ns),-9.857,,0.089,,,2055478,52308
capture_timing_classes,b7036a2,release 1.2: make capture-timing by path class on release 1.1's layout (flow SPEF; every class met),10.136,0.000,0.104,,,2055478,52308
signoff_1_1_after_capture,b7036a2,make signoff-1.1: release 1.1's configuration with release 1.2's Makefile (SIGNOFF PASS; own checks pass),0.203,0.000,0.089,,0,2055478,52308
signoff_1_0_after_capture,b7036a2,make signoff-1.0: release 1.0's configuration with release 1.2's Makefile (SIGNOFF PASS; own checks pass),0.386,0.000,0.089,,0,2055382,52297
signoff_record_r12,e4aa844,release 1.2: make signoff with --record (SIGNOFF PASS; func shift capture; own checks pass),0.203,0.000,0.089,,0,2055478,52308
release_make_signoff_v1.2,a7145f7,clean checkout: make signoff of release 1.2 (SIGNOFF PASS; record 16/16; own checks pass),0.203,0.000,0.089,,0,2055478,52308
release_run_v1.2,a7145f7,clean checkout: signoff run --release of release 1.2 (SIGNOFF PASS),0.203,0.000,0.089,,0,2055478,52308
signoff_r12_rebuilt,24764a6,release 1.2 rebuilt from scratch: make signoff (SIGNOFF PASS; own checks pass; power 58.69 mW),0.203,0.000,0.089,,0,2055478,52308
r20_synthesis_view,157b461,release 2.0 synthesis of the gating view (339 gates over 1580 bits; estimate misses clk_core by 1.45 ns),,,,,,1776658,38764
r20_first_tree,157b461+,release 2.0 clock trees as release 1.0's (gates three levels up): clk_core latest 2.890 ns and clk_scan 3.060 ns at the tree stage,,,,,,,
r20_first_power,157b461+,release 2.0 first final layout (buf_8 leaves; 1314 buf_4 pads): power 54.03 mW,0.883,0.000,-0.160,,,,
r20_buf2_leaves,157b461+,release 2.0 with buf_2 leaves: power 46.95 mW; clk_scan 2.738 ns over 2.7 once extracted,,,,,,,
r20_route_targets,157b461+,release 2.0 buf_4 leaves and balancing to set targets: power 47.36 mW; clk_core port mean 0.093 ns early,0.740,0.000,0.075,,,,
r20_whole_run_pins,157b461+,release 2.0 whole sign-off (buf_2 pads; later clk_core targets): all pass but frozen pins and power 47.49 mW,0.421,0.000,0.082,,0,2033241,51136
r20_pins_rootpad,1e02731,release 2.0 with release 1.2's pins and a pad ahead of clk_core's mux: power 45.68 mW; one SRAM clock pin over its slew limit,0.622,0.000,0.081,,,,
r20_final,4d39774,release 2.0 final layout (leaf-sized pads at SRAM pins): power 45.50 mW; electrical clocks frozen pass,0.794,0.000,0.095,,,,
signoff_record_r20,4d39774,release 2.0: make signoff with --record (SIGNOFF PASS; 30 passed; own checks pass; power 45.50 mW),0.810,0.000,0.084,,0,2025878,50422
release_make_signoff_v2.0,69eb9a6,clean checkout: make signoff of release 2.0 (SIGNOFF PASS; record 16/16; own checks check tests and two-step proof pass),0.810,0.000,0.084,,0,2025878,50422
release_run_v2.0,69eb9a6,clean checkout: signoff run --release of release 2.0 (SIGNOFF PASS; record 16/16; extra DRC rules left out by its own note),0.810,0.000,0.084,,0,2025878,50422
signoff_1_2_after_gating,843c4b4,make signoff-1.2: release 1.2's configuration with release 2.0's Makefile (SIGNOFF PASS; record 16/16; own checks pass),0.203,0.000,0.089,,0,2055478,52308
signoff_1_1_after_gating,843c4b4,make signoff-1.1: release 1.1's configuration with release 2.0's Makefile (SIGNOFF PASS; 31 passed; own checks pass),0.203,0.000,0.089,,0,2055478,52308
capture_reset_read_r21,503c200,make r21-capture: release 2.1's capture constraints on release 2.0's final database; reset-to-output paths with clear arcs traced and the cut taken away (worst -9.284 ns slow; -4.228 ns fast),,,,,,,
signoff_1_0_r21,503c200,make signoff-1.0: release 1.0's configuration with release 2.1's Makefile (SIGNOFF PASS; record 16/16; own checks pass),0.386,0.000,0.089,,0,2055382,52297
signoff_2_0_r21,51e4fd8,make signoff-2.0: release 2.0's configuration with release 2.1's Makefile (SIGNOFF PASS; record 16/16; own checks and check tests pass; two-step proof passes),0.810,0.000,0.084,,0,2025878,50422
capture_simulation_r21,767ef5c,scan capture check on release 2.0's routed netlist: 1000 patterns; 8643000 bits and 1500 strobes equal to the RTL's; 344 of 344 gate enables both ways,,,,,,,
release_signoff_v2.1,767ef5c,clean checkout: make signoff of release 2.1 with --record (SIGNOFF PASS; 30 passed; every own check; check tests; two-step proof),0.810,0.000,0.067,,0,2025878,50422
release_run_v2.1,62cb8dd,clean checkout: signoff run --release of release 2.1 (SIGNOFF PASS; 31 passed; record 16/16; extra DRC rules left out by its own note),0.810,0.000,0.067,,0,2025878,50422
synthesis_r22_view_as_r20,d5c03d6+,release 2.2 synthesis on release 2.0's view and list with the datapath gate: 343 gates over 1596 bits,,,,,,,
synthesis_r22_timed_crossings,d5c03d6+,release 2.2 synthesis with clocks at multiples of clk_core's period and the crossing exceptions off: 343 gates over 1596 bits (unchanged),,,,,,,
synthesis_r22_crossing_resets,d5c03d6+,release 2.2 synthesis with crossing reset placeholders and the hclk halves' own: 570 gates over 2687 bits,,,,,,1762242,36369
layout_r22_trees_r20,d5c03d6+,release 2.2 final with release 2.0's trees: port means -0.127 / +0.062 / +0.131 ns (missed); power 40.36 mW,0.662,0.000,0.097,,,,
layout_r22_root_pads,d5c03d6+,two pads ahead of clk_core's mux and hclk targets 0.1 ns earlier: means -0.034 / +0.079 / +0.035 ns; power 40.42 mW,0.28,0.000,0.08,,,,
layout_r22_hclk_ungated,d5c03d6+,hclk groups ungated: clk_fe mean +0.129 ns (missed),0.665,0.000,0.065,,,,
layout_r22_config_storage,d5c03d6+,configuration queue's storage gated: hclk mean +0.138 ns and clk_scan skew 0.673 ns (missed),0.808,0.000,0.109,,,,
layout_r22_branch_buf8,d5c03d6+,buf_8 branch buffers: means -0.016 / +0.090 / +0.030 ns,0.514,0.000,0.096,,,,
layout_r22_release,b35456b,release 2.2 final (flow's SPEF): means -0.046 / +0.086 / +0.035 ns; power 38.87 mW; byte for byte as its trial,0.521,0.000,0.109,,,,
signoff_1_1_r22,d5c03d6+,make signoff-1.1 with the first release 2.2 Makefile (SIGNOFF PASS; 31 passed; record 16/16; own checks pass),0.203,0.000,0.089,,0,,
signoff_1_2_r22,d5c03d6+,make signoff-1.2 with the first release 2.2 Makefile (SIGNOFF PASS; 30 passed; record 16/16; own checks pass),0.203,0.000,0.089,,0,,
release_signoff_v2.2,d090e7e,clean checkout: make signoff of release 2.2 with --record (SIGNOFF PASS; 30 passed; every own check but the power report's 4.6 mW bound; check tests; two-step proof),0.543,0.000,0.105,,0,2007248,47824
ci_r22,d090e7e,CI in a fresh clone (make ci): passed in 14 min 23 s,,,,,,,
release_run_v2.2,d090e7e,clean checkout: signoff run --release of release 2.2 (SIGNOFF PASS; 31 passed; record 16/16; extra DRC rules left out by its own note),0.543,0.000,0.105,,0,2007248,47824
signoff_2_1_r22,425bf1b,make signoff-2.1: release 2.1's configuration with release 2.2's Makefile (SIGNOFF PASS; 31 passed; record 16/16; own checks and check tests pass; two-step proof passes),0.810,0.000,0.067,,0,2025878,50422
signoff_2_0_r22,6d667e5,make signoff-2.0: release 2.0's configuration with release 2.2's Makefile (SIGNOFF PASS; 31 passed; record 16/16; own checks and check tests pass; two-step proof passes),0.810,0.000,0.084,,0,2025878,50422
signoff_1_0_r22,7b61cd8,make signoff-1.0: release 1.0's configuration with release 2.2's Makefile (SIGNOFF PASS; 30 passed; record 16/16; own checks pass),0.386,0.000,0.089,,0,2055382,52297
ci_r22_b,7b61cd8,CI in a fresh clone (make ci): passed in 17 min 21 s beside make signoff-1.0,,,,,,,
r22_at_7_5,d090e7e,release 2.2's routed database timed with func.sdc at 7.5 ns: four failing classes (SRAM reads; configuration copy; header request; rotate_first),-0.49,-27.2,,,,,
synthesis_r30,49fa010+,release 3.0 synthesis of release 2.2's sources at 7.5 ns: 570 gates over 2687 bits; estimate misses 7.5 ns by 0.02 ns at the carrier loop,,,,,,1761770,36410
layout_r30_1,49fa010+,release 3.0 first layout (SRAM pins 0.33 ns short of the target): only the SRAM reads fail (29 endpoints); clock tree fails (skew 0.792; insertion 2.730; clk_fe mean +0.137),-0.086,-1.143,0.092,,,,
layout_r30_2,49fa010+,one pad at each SRAM pin with a pad added every balancing round (bug): clk_core latest 3.42 ns,-1.073,-237.83,0.108,,,,
layout_r30_2b,49fa010+,one buf_16 pad at each SRAM pin 0.2 ns short; clk_fe branches buf_16: clock tree fails (clk_scan skew 0.673 in shift; clk_fe mean +0.145),0.084,0.000,0.058,,,2007932,
layout_r30_3,67575a4,clk_fe port-register gates one level higher; hclk shift pads 0.15 ns short: clock tree passes (skew 0.531; insertion 2.551; means +0.025 / -0.016 / +0.080 ns),0.080,0.000,0.054,,,2006384,
signoff_r30_first,67575a4,make signoff on layout 3 without --record: 30 passed; record failed (no row yet); own checks pass but bench-851 (script not yet complete) and the power report's accumulator bound (4.941 mW); power 41.536 mW,0.052,0.000,0.060,,0,2006384,47480
ci_r30,dc720e3,CI in a fresh clone (make ci): passed in 18 min 46 s beside make signoff --record in another clone,,,,,,,
signoff_r30_clean_diskfull,dc720e3,make signoff --record in a clean clone: SIGNOFF PASS (30 passed); own checks and bench-851 pass; check tests and proof stopped on a full disk,0.052,0.000,0.060,,0,2006384,47480
signoff_r30_clean,dc720e3,make signoff --record in a clean clone (again on the same build): SIGNOFF PASS (30 passed); every own check passes but the power report's listed accumulator bound (4.941 mW); power 41.536 mW; check tests and two-step proof pass,0.052,0.000,0.060,,0,2006384,47480
release_r30_clean,dc720e3,signoff run --release on that build: SIGNOFF PASS (31 passed; record 16/16),0.052,0.000,0.060,,0,2006384,47480
signoff_2_2_r30,d4f4e9f,make signoff-2.2: release 2.2's configuration with release 3.0's Makefile (SIGNOFF PASS; 31 passed; record 16/16; every own check but the listed accumulator bound 4.885 mW; check tests and two-step proof pass),0.543,0.000,0.105,,0,,47824
power_split_test,d4f4e9f,make power-split-test on release 2.2's layout and that run: 18 passed (five bad inputs fail),,,,,,,
spares_r31,b904aea,spare stage on release 3.0's final database (36 clusters; 756 cells added; 0 moved/resized/removed; flow's final report),0.080,0.000,0.054,5 edges,0,,48236
metal_eco_r32,5b181d5,metal-only ECO on release 3.1 (first: cluster c17 by nearness; 0 cells added/moved; 25 pins rewired; flow's stage report),0.049,0.000,0.064,0,0,,48236
metal_eco_r32_seeded,db592dd,metal-only ECO on release 3.1 with the front end's cluster c22 (22 pins rewired; 217 nets rewritten; 18 with other wires; flow's final report),0.080,0.000,0.054,0,0,,48236
signoff_3_1_clean,db592dd,make signoff-3.1 --record from a clean checkout (SIGNOFF PASS; 30 passed; own checks pass but the listed accumulator bound 4.941 mW),0.050,0.000,0.060,,0,,48236
ci_r32,2c30d0d,bash .ci/run in a fresh clone with an empty HOME (passed in 17 min 35 s beside a sign-off run),,,,,,,
faults_r32,2c30d0d,tests/bench/run_faults.sh on release 3.2's copy (5 of 5 fault copies fail as expected; clean copy passes; 439 s),,,,,,,
time_851_r30,2c30d0d,make time-851: release 3.0's final database at 8.51 ns on sign-off's parasitics (0 violating endpoints),1.061,0.000,0.060,,,,47480
signoff_3_2_clean,1653d64,make signoff --record from a clean checkout (SIGNOFF PASS; 30 passed; own checks pass but the listed accumulator bound 4.941 mW; fault copies 5 of 5; proof in two steps),0.050,0.000,0.060,,0,,48236
release_r31_clean,1653d64,signoff run --release for merak_demod_spares on the clean build (SIGNOFF PASS; 31 passed; record 16/16),0.050,0.000,0.060,,0,,48236
release_r32_clean,1653d64,signoff run --release for merak_demod_metal on the clean build (SIGNOFF PASS; 31 passed; record 16/16),0.050,0.000,0.060,,0,,48236
ci_r32_final,310089a,bash .ci/run in a fresh clone with an empty HOME (passed in 18 min 13 s),,,,,,,
r40_layout1_foot,baec135+,release 4.0 final layout 1: bank 2 at the foot of the north arm; its B_CLK pad beside the far edge (2.70 ns); clk_core skew 0.832 ns,-0.307,-2.344,0.102,,,,
r40_layout2_pins,baec135+,release 4.0 final layout 2: macro pins at their own place; level-two buffer above bank 2; clk_core skew 0.807 ns,-0.286,-2.177,0.108,,,,
r40_layout3_off_macros,baec135+,release 4.0 final layout 3: tree cells off the macros; SRAM pins at level three with a 0.3 ns advance; clk_core skew 0.796 ns,0.103,0.000,0.052,,,,
r40_layout4_north_edge,baec135+,release 4.0 final layout 4: bank 2 on the north edge; reset trees through repair's buffers; clk_core skew 0.537 ns; one congested gcell,0.292,0.000,0.100,1,,,
r40_layout5,66a6def,release 4.0 final layout 5 with the spares: rows between the east bands kept empty; clk_core skew 0.442 ns; 32 clusters at 190.2 um,0.293,0.000,0.061,,0,1883295,46400
r32_signoff_empty_folder,baec135,make signoff-3.2 --record as the first target in an empty build folder (SIGNOFF PASS; 30 passed; own checks pass but the listed accumulator bound 4.941 mW; 54 min),0.050,0.000,0.060,,0,,48236
r40_signoff_first,bb5a14b,make signoff --record in an empty build folder (SIGNOFF FAIL; 29 passed; frozen could not read release 1.2's DEF with release 4.0's views; power 38.123 mW),0.289,0.000,0.078,,0,,46400
ci_r40_first,8735462,bash .ci/run in a fresh clone with an empty HOME (passed in 18 min 28 s beside a sign-off run),,,,,,,
ci_r40,efe1634,bash .ci/run in a fresh clone with an empty HOME (passed in 19 min 26 s beside a sign-off run),,,,,,,
r40_signoff,5156fcc,make signoff --record as the first target in an empty build folder (SIGNOFF PASS; 30 passed; power 38.123 mW; every own check but the listed accumulator bound 4.900 mW; 52 min),0.289,0.000,0.078,,0,931353,46400
r40_release,5156fcc,signoff run --release for merak_demod_ring1k on the same build (SIGNOFF PASS; 31 passed; record 16/16),0.289,0.000,0.078,,0,931353,46400
ci_r40_final,21f8df0,bash .ci/run in a fresh clone with an empty HOME (passed in 16 min 37 s),,,,,,,
ci_r41_first,23499b1,bash .ci/run in a fresh clone with an empty HOME (passed in 25 min 47 s beside a sign-off run),,,,,,,
r41_first_signoff,23499b1,make signoff --record as the first target in an empty build folder (SIGNOFF PASS; 30 passed; scan capture skipped after the clock-tree miss; fault copies could not read the copy's cases; 53 min),0.231,0.000,0.081,,0,961071,48017
r41_signoff,ba8f4c4,make signoff --record as the first target in an empty build folder (SIGNOFF PASS; 30 passed; power 40.11 mW; every own check but the listed accumulator bound 4.913 mW and the clock tree's hclk port mean +0.163 ns and clk_scan skew 0.696 ns; 68 min),0.231,0.000,0.081,,0,961071,48017
ci_r41,ba8f4c4,bash .ci/run in a fresh clone with an empty HOME (passed in 29 min 23 s beside a sign-off run),,,,,,,
r41_release,ba8f4c4,signoff run --release for merak_demod_mend on the same build (SIGNOFF PASS; 31 passed; record 16/16),0.231,0.000,0.081,,0,961071,48017
ci_r41_final,53a583e,bash .ci/run in a fresh clone with an empty HOME (passed in 28 min 35 s),,,,,,,
r42_layout_41_settings,7a984c7,release 4.2 final layout with release 4.1's flow settings (clock-tree check FAIL: hclk port mean +0.129 ns; clk_scan skew in shift 0.730 ns),0.321,0.000,0.069,,,,
r42_layout,db5f948,release 4.2 final layout with its clock-tree settings (clock-tree check PASS: hclk +0.100 ns; clk_core -0.090 ns; skew 0.587 ns; reset spread 0.679 ns per domain),0.320,0.000,0.097,,,,
r42_first_signoff,db5f948,make signoff --record in an empty build folder (run stopped by hand after the rtl group; FAIL structure; equiv; rtl; gatesim 12 of 24 on hrdata[22]: repair left the port's name on its buffer's inner net; lvs; slack; clocks; coverage; mutants passed),0.320,0.000,0.097,,,,
r42_layout_rename,6de43e2,release 4.2 final layout with port_buffer_rename (signoff --only structure; equiv; rtl; gatesim: 4 passed; clock-tree check and timing as before; release 4.1's repair to final byte for byte),0.320,0.000,0.097,,,,
ci_r42_first,6de43e2,bash .ci/run in a fresh clone with an empty HOME (passed in 28 min 20 s beside a sign-off run),,,,,,,
r42_signoff,6de43e2,make signoff --record as the first target in an empty build folder (SIGNOFF PASS; 30 passed; power 39.33 mW; every own check but the listed accumulator bound 4.931 mW; clock tree PASS with hclk port mean +0.100 ns and skew 0.587 ns; 60 min),0.329,0.000,0.082,,0,957751,47487
r42_release,6de43e2,signoff run --release for merak_demod_loops on the same build (SIGNOFF PASS; 31 passed; record 16/16),0.329,0.000,0.082,,0,957751,47487
r42_frozen_retry,3898722+,signoff run --only frozen with release 1.2's final DEF as the start (ERROR: ODB-0092 unknown library cell RM_IHPSG13_2P_512x32_c2_bm_bist; the tool: row stays),,,,,,,
ci_r42_final,91764aa,bash .ci/run in a fresh clone with an empty HOME (passed in 29 min 29 s),,,,,,,
