s/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)[RL] /\1SL /
