/\\u_regs\.answer\[0\]\$_DFFE_PP_ /,/;/s/\.D([^)]*)/.D(1'b0)/
