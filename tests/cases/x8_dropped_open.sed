/\\u_regs\.dropped\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(x8_dropped_open)/
