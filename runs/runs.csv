run,date,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001_quad_place_24,2026-12-22 05:05,lpbk_quad,place,func,0,0,4.3,,,,8234,SIG_ENTRIES 24; worst slack 22.8 ps; scan_en 10 levels from repair
001_quad_place_24,2026-12-22 05:05,lpbk_quad,place,mbist,0,0,4.3,,,,8234,same constraints as func
002_top_place_views,2026-12-22 05:07,lpbk_top,place,func,0,0,8.6,0.098,,,75937,on the SS view; worst slack 17.4 ps at u_quad0/rst_n; channels 15.07 and 14.72 um
002_top_place_views,2026-12-22 05:07,lpbk_top,place,mbist,0,0,8.6,0.098,,,75937,same paths as func
003_quad_place_enable_tree,2026-12-22 05:12,lpbk_quad,place,func,0,0,4.5,0.099,,28778,8252,worst slack 38.9 ps; scan_en 3 levels 399 buffers slew 93.5 ps; global route 103% worst gcell
003_quad_place_enable_tree,2026-12-22 05:12,lpbk_quad,place,mbist,0,0,4.5,0.099,,28778,8252,same constraints as func
004_top_place_channels,2026-12-22 05:13,lpbk_top,place,func,0,0,10.1,0.099,,23072,75969,worst slack 89.9 ps; channels 11.18 and 11.26 um; scan_en 3 levels 229 buffers; global route 113% worst gcell
004_top_place_channels,2026-12-22 05:13,lpbk_top,place,mbist,0,0,10.1,0.099,,23072,75969,same paths as func
005_place_both_0519,2026-12-22 05:19,lpbk_quad,place,func,0,0,4.3,0.099,,28438,8236,worst slack 15.8 ps LFSR advance; global routes 10.4 ps; scan_en 3 levels slew 94.5 ps
005_place_both_0519,2026-12-22 05:19,lpbk_quad,place,mbist,0,0,4.3,0.099,,28438,8236,same constraints as func
005_place_both_0519,2026-12-22 05:19,lpbk_top,place,func,0,0,7.7,0.099,,23256,75985,worst slack 19.1 ps u_mbist.mbist_run to u_quad3; global routes 68.1 ps; channels 11.18 and 11.26 um
005_place_both_0519,2026-12-22 05:19,lpbk_top,place,mbist,0,0,7.7,0.099,,23256,75985,same paths as func
008_top_clock,2026-12-22 06:16,lpbk_top,clock,func,0,0,10.2,,,,76012,worst setup 61.7 ps SS; crossing skew -21.4 to 10.9 ps estimated; 11 delay buffers ahead of the register tree; routed partition views
008_top_clock,2026-12-22 06:16,lpbk_top,clock,shift,0,0,10.0,,,,76012,test modes held in the same repair; capture as shift
009_top_route,2026-12-22 06:20,lpbk_top,route,func,0,0,11.3,0,1172,24808,76145,extracted; worst setup 112.4 ps SS; crossing skew -1.2 to 17.5 ps; 1124 markers at the turned u_mem1 pin edge and 48 at partition south edges
009_top_route,2026-12-22 06:20,lpbk_top,route,shift,0,0,11.3,0,1172,24808,76145,extracted on the routed views; capture as shift
010_top_signoff,2026-12-22 06:55,lpbk_top,signoff,func,,,,0,1635,24808,76145,stopped in drc; routing 1635 markers and 1 short; lvs failed on the mirrored partitions of the first GDS; timing not judged without a typical partition view
006_quad_clock,2026-12-22 06:20,lpbk_quad,clock,func,0,0,10.1,,,32160,8699,LVT BUF tree 563 buffers; insertion 252-270 ps SS; skew 17.3 ps builder 60.6 ps derated; setup 35.5 ps SS; hold 20.8 SS 10.1 FF; 2191 hold buffers
007_quad_route,2026-12-22 06:20,lpbk_quad,route,func,0,0,4.6,0,0,32812,8760,extracted; setup 32.4 ps SS; hold 20.4 SS 4.6 FF; M4 cut 0.2 after one overflowing edge at 0.25; scan enable top net split by repair
011_quad_signoff,2026-12-22 06:22,lpbk_quad,signoff,func,0,0,4.7,0,0,32812,8760,SIGNOFF FAIL on gatesim and record; all layout and timing checks pass; setup 37.7 ps; power 35.8 mW; IR 0.27%
012_top_upright_logs,2026-12-22 07:24,lpbk_top,clock,func,0,0,10.1,,,,,routed partition views by default; log macros upright; setup 25.3 ps SS; hold 39.0 SS 10.1 FF; 14 delay buffers and 6 at partition pins
012_top_upright_logs,2026-12-22 07:24,lpbk_top,route,func,0,0,5.3,0,0,26605,77432,extracted; setup 33.6 ps SS scan_in[24] to ring_out; hold 30.5 SS 5.3 FF; M2 cut 0.1; strip straps end 2.1 um below the partitions; crossing skew -14.1 to 2.4 ps
012_top_upright_logs,2026-12-22 07:24,lpbk_top,route,shift,0,0,12.1,0,0,26605,77432,on global routes after repair; capture as shift
013_quad_signoff_pass,2026-12-22 07:40,lpbk_quad,signoff,all,0,0,4.7,0,0,27388,16200,SIGNOFF PASS at commit c6328ee; 27 checks pass; power 35.8 mW
014_top_signoff,2026-12-22 07:34,lpbk_top,signoff,func,0,0,7.6,0,0,26605,77432,SIGNOFF FAIL on gatesim crossings drc electrical levels; routing lvs slack pass; setup 34.1 ps; test_mode slew 770.7 ps; M6 width and V7 enclosure at M5-M8 via stacks; power 39.8 mW; IR 0.55%
015_quad_signoff_pass,2026-12-22 16:13,lpbk_quad,route,func,0,0,7.0,0,0,,,rebuilt with rst off the chains; M2 0.4 M4 0.1; extracted setup 27.3 ps SS hold 16.6 SS 7.0 FF
015_quad_signoff_pass,2026-12-22 16:13,lpbk_quad,signoff,all,0,0,7.3,0,0,27291,16200,SIGNOFF PASS at 9427678; 27 checks; setup 33.7 ps; power 36.1 mW; IR 0.20/0.22%
016_top_signoff,2026-12-22 16:00,lpbk_top,signoff,all,0,0,9.8,0,0,15763,96978,SIGNOFF FAIL on gatesim crossings ir levels; electrical and drc pass; setup 27.3 ps; IR 3.81% at u_quad3
017_top_signoff_open,2026-12-22 16:50,lpbk_top,route,func,0,0,10.1,0,0,,,bump-fed grid; M9 pitch 10.8; extracted setup 26.4 ps SS hold 29.2 SS 10.1 FF
017_top_signoff_open,2026-12-22 16:50,lpbk_top,signoff,all,0,0,8.8,0,0,15763,96978,SIGNOFF OPEN at 3dec0f6; 28 pass; ir open (tool); setup 27.7 ps; power 184 mW; own drop 1.76/2.14%
017_top_signoff_open,2026-12-22 16:33,both,flat,all,0,0,7.4,,,,,flat timing all modes: setup 27.3 ps SS; hold 20.7 ps SS 7.4 ps FF
018_make_signoff,2026-12-22 19:26,both,signoff,all,0,0,7.3,0,0,,,make signoff at 6ceddc1: quad SIGNOFF PASS 28; top SIGNOFF OPEN 29 pass ir open (tool); 15 of 16 steps; mutants top 30/30 19/20 quad 29/30 19/20
021_mbist_results,2026-12-22 20:46,both,sim,mbist,,,,,,,,memory test bench on the RTL and the routed netlists of run 018: 19 of 19 pass; ring of lane 11 row 173 and log macro 2 row 58 read as planted; 10367 cycles
024_top_grid_landings,2026-12-22 21:23,lpbk_top,signoff,all,0,0,10.2,0,0,15763,96978,M8 and M9 straps every 5.4 um; SIGNOFF OPEN at 52530ce; 29 pass; ir VDD 2.25% pass VSS 2.90% (tool row); landings 1.36/1.83%; sum 2.05%; setup 39.1 ps
020_handoff_views,2026-12-22 22:10,both,handoff,all,,,,,,,,make handoff on run 018 with per-corner Liberty; sign-off SPEF and resolved SDC; 24 SDC read back within 0.001 ps of sign-off; quad view arc +4.7 ps on sign-off SPEF at SS
022_timing_classes,2026-12-22 22:20,both,timing,all,0,0,7.3,,,,,timing classes on run 018 layouts at aad51ca: least slack of the classes equals sign-off in all 24 checks; top func setup 27.7 ps is scan_in[24] to a ring-domain SI; worst functional 61.3 ps
023_flat_timing_classes,2026-12-22 22:38,both,flat,all,0,0,7.3,,,,,flat classes at the partition edge at aad51ca: least 156.8 ps setup SS (schedule_config) and 27.3 ps hold FF (scan_in in shift); top alone within 6.5 ps at SS
019_mutant_survivors,2026-12-23 00:19,both,mutants,,,,,,,,,survivors 6 and 92 (partition) and 93 (top) proved silent at the top's ports; mutants top 30/30 19/20 quad 29/30 19/20; top coverage 98.5% lines 97.6% branches; resync run adds long SKP ordered sets
025_make_signoff_release,2026-12-23 01:25,both,signoff,all,0,0,9.1,0,0,,,clean-checkout make signoff at 315071a (94 min): quad SIGNOFF PASS 29 and release PASS; top SIGNOFF OPEN 28 pass ir VSS 2.89% (tool) and release FAIL on ir; 20 of 21 steps; flat setup 30.7 ps hold 9.1 ps
026_bumps_and_supply_pins,2026-12-23 04:39,both,signoff,ir,,,,0,842,,,bump map alone 2.55%/2.61% (VDD/VSS); 0.408 um pins alone 0.82%/1.37%; both 1.07%/1.07%; partition electrical failed (scan enable driver sized down) and top drc M4.W.3 842 (ring via pads); both fixed
027_levels_signed_off,2026-12-23 05:17,both,signoff,all,0,0,8.9,0,0,,,working tree on 45718a6: quad SIGNOFF PASS 29 setup 30.2 ps; top SIGNOFF PASS 29 setup 132.8 ps hold 10.0 ps ir 1.07%/1.07%; pending row removed
028_make_signoff_release,2026-12-23 07:09,both,signoff,all,0,0,8.9,0,0,,,clean-checkout make signoff at e177c43 (111 min): 21 of 21 steps; quad and top SIGNOFF PASS and release PASS; flat setup 29.8 ps hold 9.0 ps; release 1.1
029_timing_classes_corners,2026-12-23 07:12,both,classes,all,0,0,8.9,,,,,timing classes at SS TT FF setup and hold on run 027's files (layout of release 1.1): 48 level checks within 0.01 ps of sign-off; flat TT setup 310.3 ps hold 15.7 ps
030_eco_stage_spares,2026-12-23 10:23,both,eco,all,29.8,0,6.6,0,0,,,working build with the ECO stage: spares 970 (partition) and 1067 (top) cells added 0 moved; quad SIGNOFF PASS 30 (frozen pass); top all checks pass but record (figures moved); top FF hold 6.6 ps (top rebuilt on the ECO views); own checks pass
031_make_signoff_release,2026-12-23 12:53,both,signoff,all,29.8,0,6.6,0,0,,,clean-checkout make signoff at 5b275d8 (103 min): 22 of 22 steps; quad SIGNOFF PASS 29 and release PASS 30; top SIGNOFF PASS 30 and release PASS 31; frozen 950/1045 cells added 0 moved; flat TT setup 289.2 ps; release 1.2
032_eco1_status_dropped,2026-12-23 19:46,lpbk_top_eco1,signoff,all,118.4,0,6.7,0,0,26661,4182,working build: ECO 1 on release 1.2's top: 15 spares rewired, 0 cells added/moved/resized, 41 nets rerouted; all 30 checks pass but record (no row yet); new paths +26.3 ps hold FF
033_make_signoff_release,2026-12-24 00:10,all,signoff,all,29.8,0,6.6,0,0,,,clean-checkout make signoff at e09d423 (207 min): 39 of 39 steps; quad PASS 29, top PASS 30, lpbk_top_eco1 PASS 30 and release PASS 31; frozen eco1 0 cells added/removed/moved/resized 41 nets; base inputs unchanged since 5b275d8; release 1.3
034_speed_grade_g11,2026-12-24 04:08,lpbk_quad_g11,route,func,0,0,8.7,0,0,34199,6065.5,1.1 GHz grade on the released flow: extracted setup 25.6 ps SS hold 8.7 ps FF; worst rst_n into synchronous resets
034_speed_grade_g11,2026-12-24 04:18,lpbk_top_g11,route,func,0,0,11.3,0,0,28311,4331.0,first route stage stopped on one M2 overflow above the middle log macro; M2 cut 0.05: no overflow; 0 violations; setup 88.1 ps
034_speed_grade_g11,2026-12-24 04:56,lpbk_quad_g11,signoff,all,23.9,0,8.5,0,0,34199,6065.5,SIGNOFF PASS 29 checks; power 38.3 mW; IR 0.27%; 563.3 Gb/s
034_speed_grade_g11,2026-12-24 04:56,lpbk_top_g11,signoff,all,107.3,0,11.1,0,0,28311,4331.0,SIGNOFF PASS 30 checks; power 194.6 mW; IR 1.14%; SLVT 3.9% / 1.5%
035_make_signoff_race,2026-12-24 07:19,all,signoff,all,23.9,0,6.6,0,0,,,clean-checkout make signoff at dbc241c (116 min): 61 of 63 steps; five levels SIGNOFF PASS; hand-off and flat classes failed on a stamp race between make calls side by side; fixed in fd8be00
036_make_signoff_release,2026-12-24 08:32,all,signoff,all,23.9,0,6.6,0,0,,,clean-checkout make signoff at fd8be00 (111 min): 63 of 63 steps; five levels SIGNOFF PASS; grade release bars PASS 29 and 30; grade setup 23.9/107.3 ps hold 8.5/11.1 ps flat 33.2/8.0 ps
037_x8_derivative,2026-12-24 16:38,lpbk_top_x8,signoff,all,131.2,0,9.4,0,0,15678,2537.8,SIGNOFF PASS 30 checks and release bars 31; first layout closed; bench fixed for import order and twelve runs; 256.0 Gb/s; power 98.6 mW; IR 1.14%; die 52220 um2
039_x8_mutants,2026-12-24 18:20,lpbk_top_x8,signoff,bench,,,,,,,,design bench mutants only; mutants all 30/30 control 18/20; survivors 93 and 112 proved silent at the top's ports
038_make_signoff_release,2026-12-24 19:05,all,signoff,all,23.9,0,6.6,0,0,,,clean-checkout make signoff at 526a626 with the lock beside it (114 min): 85 of 85 steps; six levels SIGNOFF PASS; lpbk_top_x8 release bars PASS 31; x8 setup 131.2 ps hold 9.4 ps flat 29.8/9.0 ps
040_scrambler_relayout,2026-12-25 05:55,all,layout,all,,,,,,,,pattern 1 as the PCIe 128b/130b scrambler and lane assertions narrowed; every level laid out again; grade partition M2 cut 0.3; pins moved and were held at release 1.5 positions by tables
041_make_signoff_release,2026-12-25 08:49,all,signoff,all,21.2,0,7.0,0,0,,,clean-checkout make signoff at 6a54368 (173 min): 82 of 86 steps; six levels signed off after the derivative's crossing entry was mended and its sign-off rerun; release bars PASS at all six levels; grade top timing classes at FF in shift and capture did not finish (pending)
042_g11_test_mode_reference,2026-12-25 10:40,lpbk_top_g11,signoff,all,103.3,0,10.1,0,,,,shift and capture measure the mean arrival without the ring registers; timing classes at FF in both modes pass in 86 s (were stopped after 82 min); layout unchanged; sign-off timing group PASS
043_make_signoff_release,2026-12-25 13:31,all,signoff,all,21.2,0,7.0,0,0,,,clean-checkout make signoff at 1ea64dc (159 min): 86 of 86 steps; six levels SIGNOFF PASS; g11 timing classes and flat classes pass; layouts as release 1.6
044_g11_test_pins_unreferenced,2026-12-26 08:40,lpbk_top_g11,signoff,all,103.3,0,10.1,0,,,,shift and capture give test_mode and ring_clk no input delay and cut no arc; filtered query at FF with a ring register reference ends in 2 s (no answer in 10 to 15 min with either delay kept); layout unchanged; sign-off timing group PASS with 9 exceptions
045_make_signoff_release,2026-12-26 10:24,all,signoff,all,21.2,0,7.0,0,0,,,clean-checkout make signoff at 6d63530 (103 min): 86 of 86 steps; six levels SIGNOFF PASS; g11 timing classes and flat classes pass; layouts and figures as release 1.6
046_ring_short_core_reset,2026-12-26 15:15,lpbk_top,signoff,all,14.3,0,10.6,0,0,32252,4507.5,ring endpoint core half waits for the core-ready flag to clear and set after a core reset; reset_short 7 of 201 writes performed after 8'hC0 on release 1.8 RTL and 0 after; every top laid out again with north ports from tables; working-build sign-off of the four tops passes all but record and levels (and the derivative's stale crossing entry); eco1 and g11 equivalence need two jobs and hints
047_make_signoff_release,2026-12-26 18:00,all,signoff,all,14.3,0,7.2,0,0,,,clean-checkout make signoff at 6312539 (127 min): 85 of 86 steps; six levels SIGNOFF PASS; eco1_bad_cases failed on a stale flop name in its bad case (mended in 145f5f1 and passed when rerun in the clone)
