/\\u_regs\.dropped\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(g11_dropped_open)/
