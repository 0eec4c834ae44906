run,rtl,flow,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,die_um,utilization_pct,record
r1,first complete RTL,medium effort,synth,-415.3,-1542310,,,,101812,13870.5,,,r1_first_placement.rst
r1,first complete RTL,medium effort,place,-313.9,-424433,not repaired,not routed,not routed,112040,16231,237.6 x 190.08,61.4 start / 63.5 placed,r1_first_placement.rst
r2a,29325db,medium effort,place,-460.5,-705042,not repaired,not routed,not routed,113414,16420,237.6 x 190.08,61.8 start / 64.0 placed,r2_synthesis_effort.rst
r2b,29325db,FAx1 barred,place,-448.5,-648688,not repaired,not routed,not routed,123875,17663,243.0 x 194.4,61.7 start / 63.8 placed,r2_synthesis_effort.rst
r2c,29325db,high effort,place,-409.6,-713191,not repaired,not routed,not routed,110353,16153,237.6 x 190.08,61.1 start / 63.3 placed,r2_synthesis_effort.rst
r3,29325db,high effort and setup repair after placement,place,-258.5,-475787,not repaired,not routed,not routed,110599,15891,237.6 x 190.08,61.1 start / 62.7 placed,r3_placement_repair.rst
r4a,be21742,high effort and setup repair after placement,place,-105.4,-135170,not repaired,not routed,not routed,116542,16389,240.3 x 192.24,60.7 start / 62.4 placed,r4_unused_cells.rst
r4b,be21742,as r4a with the unused small cells barred in every repair,place,-89.4,-126844,not repaired,not routed,not routed,116318,16845,240.3 x 192.24,60.7 start / 63.4 placed,r4_unused_cells.rst
r5a,5fdfc71,as r4b,place,-31.4,-1070,not repaired,not routed,not routed,,,240.3 x 192.24,,r5_engine_rounds.rst
r5b,a1f0a43,as r4b,place,2.8,0,not repaired,not routed,not routed,115131,,240.3 x 192.24,62 placed,r5_engine_rounds.rst
r6a,5901341,clock tree with SRAM buffers at the pins fed from the nearest leaf's input,route,-43.5,-37867,0 or more at SS and FF,1 edge over derated capacity,0,,,240.3 x 192.24,,r6_first_route.rst
r6b,5901341,as r6a with each SRAM buffer's input chosen by trial for the mean arrival,route,-46.5,-35782,0 or more at SS and FF,0,0,128719,18386,240.3 x 192.24,65 routed,r6_first_route.rst
r7a,a1f0a43,tree of BUFx8 to BUFx24 and repair at both corners,route,-34.5,-2862,9.1 (FF),0,0,122749,17636,240.3 x 192.24,65 routed,r7_timing_closed_route.rst
r7b,a1f0a43,as r7a with the repairs priced for period,route,-17.3,-267,10.2 (FF),0,0,124067,17818,240.3 x 192.24,65 routed,r7_timing_closed_route.rst
r7c,a1f0a43,as r7b with 15 ps of setup margin in every repair,route,-17.3,-178,7.8 (FF),0,0,,,240.3 x 192.24,,r7_timing_closed_route.rst
s1,a1f0a43,whole sign-off of r7b,signoff,-11.6,-47,9.8,,418 M7.W.5 markers,124067,,240.3 x 192.24,,s1_first_signoff.rst
r8a,148cfe9,as r7b,route,-22.7,-567,9.9 (FF),0,0,123043,17876,240.3 x 192.24,,r8_signoff_and_grid.rst
r8b,148cfe9,as r8a with the repairs priced for period at placement too,route,-41.8,,2.7 (FF),0,0,,,240.3 x 192.24,,r8_signoff_and_grid.rst
r8c,148cfe9,as r8a with the plain V6 via in the grid,route,-23.0,-988,10.4 (FF),2 edges over derated capacity,0,122375,17755,240.3 x 192.24,,r8_signoff_and_grid.rst
r8d,148cfe9,as r8c with placement seed 2,route,-28.6,-304,10.2 (FF),1 edge over derated capacity,0,,,240.3 x 192.24,,r8_signoff_and_grid.rst
r8e,148cfe9,as r8c with placement seed 3,route,-54.2,-18021,9.5 (FF),2 edges over derated capacity,0,,,240.3 x 192.24,,r8_signoff_and_grid.rst
r9,148cfe9,as r8c for the second whole sign-off,route,-23.0,-990,10.4 (FF),2 edges over derated capacity,0,,,240.3 x 192.24,,r11_slvt_swap_and_grid.rst
r10,148cfe9,ECO stage of r9 with the SLVT libraries loaded,eco,-23.1,-1037,10.4 (FF),,,,,240.3 x 192.24,,r10_slvt_eco.rst
s2,148cfe9,whole sign-off of r9,signoff,-18.2,-380,8.0,,0,122369,17754.9,240.3 x 192.24,,s2_second_signoff.rst
r11,148cfe9,as r9 with the SLVT swap after the repair rounds and supply vias every 1.08 um,route,3.0,0,9.7 (FF),2 edges over derated capacity,0,122259,17697,240.3 x 192.24,,r11_slvt_swap_and_grid.rst
s3,148cfe9,whole sign-off of r11,signoff,5.2,0,9.7,,0,122253,17697.1,240.3 x 192.24,,s3_third_signoff.rst
r12,148cfe9,as r11 with the clock tree in SLVT and the setup swap to 15 ps,route,9.8,0,10.1 (FF),2 edges over derated capacity,0,122127,,240.3 x 192.24,65 routed,r12_clock_tree_slvt.rst
r13,148cfe9,as r12 with the output port buffers at their pins and the scan pins clear of the window SRAMs,route,15.2,0,9.8 (FF),3 edges over derated capacity,0,123654,,240.3 x 192.24,65 routed,r13_port_buffers_at_pins.rst
s4,148cfe9,whole sign-off of r13 from a clean checkout of ae304c4,signoff,16.0,0,9.8,,0,123654,17873.6,240.3 x 192.24,,s4_fourth_signoff.rst
s5,148cfe9,whole sign-off of r13 from a clean checkout of 4084c07,signoff,16.0,0,9.8,,0,123654,17873.6,240.3 x 192.24,,s5_fifth_signoff.rst
s6,148cfe9,release run of the sign-off command on r13 from a clean clone of 2a2b995,signoff,16.0,0,9.8,,0,123654,,240.3 x 192.24,,s6_release_run.rst
e1,148cfe9 with the VERSION patch,functional ECO of the VERSION register on r13,eco,15.2,0,9.8 (FF),,0,123673,,240.3 x 192.24,,e1_version_eco.rst
s7,148cfe9 with the VERSION patch,whole sign-off of e1 in the working checkout of the ECO commit 6b5f6d7,signoff,16.0,0,9.8,,0,123673,17875.3,240.3 x 192.24,,s7_release_1_1_first_signoff.rst
s8,148cfe9,whole sign-off of r13 with the release bars from a clean clone of 5a0968c,signoff,16.0,0,9.8,,0,123654,17873.6,240.3 x 192.24,,s8_release_1_0_signoff.rst
s9,148cfe9 with the VERSION patch,whole sign-off of e1 with the release bars from a clean clone of 5a0968c,signoff,16.0,0,9.8,,0,123673,17875.3,240.3 x 192.24,,s9_release_1_1_release_run.rst
a1,148cfe9,r13 timed at 625 ps with the grade's constraints and sign-off's SS parasitics (analysis only),analysis,-25.05,-12169,,,,123654,,240.3 x 192.24,,a1_r13_at_625.rst
t1,148cfe9 with the VERSION patch,trial synthesis at 625 ps (no layout),synth,,,,,,110119,26429.5,,,t1_trial_synthesis_625.rst
g1,148cfe9 with the VERSION patch,release 1.2: SLVT swap on e1 at 625 ps (sign-off timing),eco,8.8,0,9.8 (FF),,,123673,,240.3 x 192.24,65,g1_grade_slvt_on_e1.rst
s10,148cfe9 with the VERSION patch,whole sign-off of g1 (release 1.2) at 625 ps in the working checkout at 0197329,signoff,8.8,0,9.8,,0,123673,17875.3,240.3 x 192.24,65,s10_release_1_2_signoff.rst
s11,148cfe9 with the VERSION patch,whole sign-off of g1 (release 1.2) with the release bars from a clean clone of 142df20,signoff,8.8,0,9.8,,0,123673,17875.3,240.3 x 192.24,65,s11_release_1_2_release_run.rst
s12,148cfe9,make signoff part 1 of 3: r13 (release 1.0) with the release bars from a clean clone of 129141d,signoff,16.0,0,9.8,,0,123654,17873.6,240.3 x 192.24,65.4,s12_whole_signoff_three_releases.rst
s13,148cfe9 with the VERSION patch,make signoff part 2 of 3: e1 (release 1.1) with the release bars from a clean clone of 129141d,signoff,16.0,0,9.8,,0,123673,17875.3,240.3 x 192.24,65.4,s12_whole_signoff_three_releases.rst
s14,148cfe9 with the VERSION patch,make signoff part 3 of 3: g1 (release 1.2) at 625 ps with the release bars from a clean clone of 129141d,signoff,8.8,0,9.8,,0,123673,17875.3,240.3 x 192.24,65.4,s12_whole_signoff_three_releases.rst
t2,148cfe9 with the VERSION and power patches,release 1.3: release synthesis at 666 ps,synth,,,,,,107759,26153.0,,,t2_lp_synthesis.rst
l1,148cfe9 with the VERSION and power patches,release 1.3: release 1.0's flow on r13's footprint with SRAM gates hung on the register tree,place,-7.5,-27.8,,,,,,240.3 x 192.24,61.9 start / 64.0 placed,l1_lp_first_layout.rst
l1,148cfe9 with the VERSION and power patches,release 1.3: as above,cts,-28.3,-1348.2,10.0,,,,,240.3 x 192.24,,l1_lp_first_layout.rst
l1,148cfe9 with the VERSION and power patches,release 1.3: as above,grt,-35.3,,,2 edges over derated capacity,,,,240.3 x 192.24,,l1_lp_first_layout.rst
l1,148cfe9 with the VERSION and power patches,release 1.3: as above,eco,15.1,0,10.6,,0,,,240.3 x 192.24,,l1_lp_first_layout.rst
s15,148cfe9 with the VERSION and power patches,whole sign-off of l1 with --record in the working checkout at 8a1420e (frozen not run: no r13 build),signoff,18.7,0,10.3,,0,123127,17810.7,240.3 x 192.24,65.2,l1_lp_first_layout.rst
l2,148cfe9 with the VERSION and power patches,release 1.3: l1 with downsizing after the flavor swap,eco,11.5,0,10.7,,0,,,240.3 x 192.24,,l2_lp_downsizing.rst
s16,148cfe9 with the VERSION and power patches,whole sign-off of l2 (release 1.3) with --record in the working checkout at 2ffe962,signoff,16.9,0,10.2,,0,123127,17680.6,240.3 x 192.24,64.9,s16_release_1_3_signoff.rst
s17,148cfe9 with the VERSION and power patches,make signoff-1.3 with the release bars from a clean clone of e947a5a,signoff,16.9,0,10.2,,0,123127,17680.6,240.3 x 192.24,64.9,s17_release_1_3_release_run.rst
s18,148cfe9,make signoff-1.0: r13 (release 1.0) with the release bars from a clean clone of e947a5a,signoff,16.0,0,9.8,,0,123654,17873.6,240.3 x 192.24,65.4,s18_release_targets_from_e947a5a.rst
s19,148cfe9 with the VERSION patch,make signoff-1.1: e1 (release 1.1) with the release bars from a clean clone of e947a5a,signoff,16.0,0,9.8,,0,123673,17875.3,240.3 x 192.24,65.4,s18_release_targets_from_e947a5a.rst
s20,148cfe9 with the VERSION patch,make signoff-1.2: g1 (release 1.2) at 625 ps with the release bars from a clean clone of e947a5a,signoff,8.8,0,9.8,,0,123673,17875.3,240.3 x 192.24,65.4,s18_release_targets_from_e947a5a.rst
r14,8ad5498,release 1.0's flow on the mended RTL,synth,,,,,,105768,25961.2,,,r14_mended_rtl.rst
r14,8ad5498,release 1.0's flow on the mended RTL,eco,15.1,0,9.7,2 edges over derated capacity after the first global route,0,,,240.3 x 192.24,61.5 start,r14_mended_rtl.rst
e2,8ad5498 with the VERSION patch,release 1.1: functional ECO on r14 with the repair beside held wires,eco,,,,,0,,,240.3 x 192.24,,r14_mended_rtl.rst
g2,8ad5498 with the VERSION patch,release 1.2: flavor swap on e2 at 625 ps and the repair under 6 ps,eco,3.5,0,9.7,,0,,,240.3 x 192.24,,r14_mended_rtl.rst
l3,8ad5498 with the VERSION and power patches,release 1.3: release 1.0's flow with the grade's settings and downsizing,eco,15.1,0,10.1,,0,,,240.3 x 192.24,,r14_mended_rtl.rst
s21,8ad5498,make signoff-1.0: r14 (release 1.0) with --record from a clean clone of debb7e9,signoff,18.0,0,9.7,,0,123180,17772.9,240.3 x 192.24,65.1,s21_mended_releases.rst
s22,8ad5498 with the VERSION patch,make signoff-1.1: e2 (release 1.1) with --record from a clean clone of d7769aa,signoff,18.0,0,9.7,,0,123207,17775,240.3 x 192.24,65.1,s21_mended_releases.rst
s23,8ad5498 with the VERSION patch,make signoff-1.2: g2 (release 1.2) at 625 ps with --record from a clean clone of a138e46,signoff,0.7,0,9.7,,0,123272,17778,240.3 x 192.24,65.1,s21_mended_releases.rst
s24,8ad5498 with the VERSION and power patches,make signoff-1.3: l3 (release 1.3) with --record from a clean clone of c1a4883,signoff,19.4,0,10.0,,0,123786,17978.3,240.3 x 192.24,65.6,s21_mended_releases.rst
s25,8ad5498,make signoff-1.0 with --release: r14 (release 1.0) from a clean clone of 05c8cff; bench with resets in chroma line loads,signoff,18.0,0,9.7,,0,123180,17772.9,240.3 x 192.24,65.1,s25_core_reset_chroma_loads.rst
s26,8ad5498 with the VERSION and power patches,make signoff-1.3 with --release: l3 (release 1.3) from a clean clone of 05c8cff; bench with resets in chroma line loads,signoff,19.4,0,10.0,,0,123786,17978.3,240.3 x 192.24,65.6,s25_core_reset_chroma_loads.rst
s27,8ad5498 with the VERSION patch,make signoff-1.1 with --release: e2 (release 1.1) from a clean clone of 45efb30; bench with resets in chroma line loads,signoff,18.0,0,9.7,,0,123207,17775.4,240.3 x 192.24,65.1,s25_core_reset_chroma_loads.rst
