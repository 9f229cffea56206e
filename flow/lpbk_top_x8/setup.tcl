set design lpbk_top_x8

# floorplan
set partition_master lpbk_quad
set partitions {u_quad0 R0 u_quad1 MY}
# Core in sites and rows, lower-left corners of the partitions and log macros, and the central region's
# span, in um. The strip has the x16 top's height and its east half's margins, and the central region holds
# the two log macros at their outer edges, pin edges facing the logic between them.
set core_sites 7699
set core_rows 460
set partition_origins {u_quad0 {0.864 6.480} u_quad1 {272.178 6.480}}
set log_places {u_log.u_mem0.u_ram {154.224 10.800 MY} u_log.u_mem1.u_ram {227.664 10.800 R0}}
set centre_span {154.224 260.914}
set buffer_strip 5.0
set core_margin 0.54
set log_master fakeram7_256x256
set macro_halo 2.0
set tap_distance 25

# pins and layers
set pin_layer_north M5
set pin_layer_south M5
set signal_layers M2-M7
set partition_layers M6-M7
set supply_pin_layer M9

# scan
set scan_chains 4
set scan_port_base 12
set scan_edge top
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The top's reset copies assert asynchronously, and no scan flop of the kit has an asynchronous set, so
# they stay off the chains like the synchronizer stages.
set scan_exempt {*_reset_sync.stage* *_ready_sync.stage* core_rst$_* quad_rst_n$_*}
set sync_first_stages {*_sync.stage\[0\]*}
set scan_enable_fanout 24
set scan_enable_cells {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set place_density 0.55
