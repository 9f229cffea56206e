set design lpbk_quad

# floorplan
# The outline was frozen at RTL freeze from 52% utilization (specification, section Floorplan), so
# the core is given in sites and rows and no later netlist moves it.
set utilization 0.52
set core_sites 2593
set core_rows 414
set lane_pitch 35.0
set core_margin 1.08
set ring_master fakeram_256x64
set ring_orientation MY
set ring_lift 15.0
set macro_halo 2.0
set tap_distance 25

# pins and layers
set pin_layer_south M5
set pin_layer_side M4
set top_facing_edge right
set signal_layers M2-M5
set supply_pin_layer M5

# scan
set scan_chains 6
set scan_port_base 0
set scan_edge $top_facing_edge
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The reset register asserts with its pin, and no scan flop of the kit has an asynchronous set, so
# it stays off the chains.
set scan_exempt {rst$_*}
set sync_first_stages {}
set scan_enable_fanout 24
set scan_enable_cells {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set place_density 0.62
