/^COMPONENTS [0-9]* ;/a\
    - eco_spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;\
    - u_lane0.loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
