name,figure,value
lpbk_quad,bench_line_gbps,512
lpbk_quad,bench_mbist_cycles,10371
lpbk_quad,cell_area_um2,6003.04
lpbk_quad,core_area_um2,15651.7
lpbk_quad,die_area_um2,16200.2
lpbk_quad,excepted_endpoints,0
lpbk_quad,exceptions,2
lpbk_quad,hold_slack_ns,0.007159
lpbk_quad,period_ns,1
lpbk_quad,power_mw,35.8646
lpbk_quad,setup_slack_ns,0.02698
lpbk_quad,synth_cells,27499
lpbk_quad,timed_endpoints,77492
lpbk_quad,wire_length_um,189899
lpbk_quad_g11,bench_line_gbps,563.3
lpbk_quad_g11,bench_mbist_cycles,10371
lpbk_quad_g11,cell_area_um2,6039.65
lpbk_quad_g11,core_area_um2,15651.7
lpbk_quad_g11,die_area_um2,16200.2
lpbk_quad_g11,excepted_endpoints,0
lpbk_quad_g11,exceptions,2
lpbk_quad_g11,hold_slack_ns,0.00851
lpbk_quad_g11,period_ns,0.909
lpbk_quad_g11,power_mw,38.0716
lpbk_quad_g11,setup_slack_ns,0.021158
lpbk_quad_g11,synth_cells,27369
lpbk_quad_g11,timed_endpoints,77492
lpbk_quad_g11,wire_length_um,195593
lpbk_top,bench_line_gbps,512
lpbk_top,bench_mbist_cycles,10371
lpbk_top,cell_area_um2,4507.47
lpbk_top,core_area_um2,96007.8
lpbk_top,die_area_um2,96978
lpbk_top,excepted_endpoints,632
lpbk_top,exceptions,9
lpbk_top,hold_slack_ns,0.01055
lpbk_top,max_delays_ns,1
lpbk_top,period_ns,1
lpbk_top,power_mw,183.104
lpbk_top,setup_slack_ns,0.014341
lpbk_top,synth_cells,15841
lpbk_top,timed_endpoints,54322
lpbk_top,wire_length_um,493784
lpbk_top_eco1,bench_line_gbps,512
lpbk_top_eco1,bench_mbist_cycles,10371
lpbk_top_eco1,cell_area_um2,4507.47
lpbk_top_eco1,core_area_um2,96007.8
lpbk_top_eco1,die_area_um2,96978
lpbk_top_eco1,excepted_endpoints,632
lpbk_top_eco1,exceptions,9
lpbk_top_eco1,hold_slack_ns,0.01055
lpbk_top_eco1,max_delays_ns,1
lpbk_top_eco1,period_ns,1
lpbk_top_eco1,power_mw,183.105
lpbk_top_eco1,setup_slack_ns,0.015187
lpbk_top_eco1,synth_cells,15864
lpbk_top_eco1,timed_endpoints,54326
lpbk_top_eco1,wire_length_um,494192
lpbk_top_g11,bench_line_gbps,563.3
lpbk_top_g11,bench_mbist_cycles,10371
lpbk_top_g11,cell_area_um2,4244.97
lpbk_top_g11,core_area_um2,96007.8
lpbk_top_g11,die_area_um2,96978
lpbk_top_g11,excepted_endpoints,528
lpbk_top_g11,exceptions,9
lpbk_top_g11,hold_slack_ns,0.010929
lpbk_top_g11,max_delays_ns,0.909
lpbk_top_g11,period_ns,0.909
lpbk_top_g11,power_mw,193.439
lpbk_top_g11,setup_slack_ns,0.110418
lpbk_top_g11,synth_cells,15810
lpbk_top_g11,timed_endpoints,54330
lpbk_top_g11,wire_length_um,491146
lpbk_top_x8,bench_line_gbps,256
lpbk_top_x8,bench_mbist_cycles,10323
lpbk_top_x8,cell_area_um2,2566.3
lpbk_top_x8,core_area_um2,51635.7
lpbk_top_x8,die_area_um2,52220
lpbk_top_x8,excepted_endpoints,564
lpbk_top_x8,exceptions,9
lpbk_top_x8,hold_slack_ns,0.011455
lpbk_top_x8,max_delays_ns,1
lpbk_top_x8,period_ns,1
lpbk_top_x8,power_mw,98.2591
lpbk_top_x8,setup_slack_ns,0.137277
lpbk_top_x8,synth_cells,10669
lpbk_top_x8,timed_endpoints,35636
lpbk_top_x8,wire_length_um,158936
