# The first SRAM of the tile takes the ungated clock
/^ fakeram_256x128 \\u_mem.g_bank\[0\].u_sram.u_macro /,/;/ s/\.clk([^)]*)/.clk(clk)/
