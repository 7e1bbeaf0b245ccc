# One tile flop of chain 0 takes its functional input in shift
/^ SDFHx[0-9]_ASAP7_75t_[A-Z]* \\u_mem.g_bank\[21\].u_sram.rdata\[7\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
