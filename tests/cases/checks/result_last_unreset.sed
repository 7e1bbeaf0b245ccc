# The result port's last flag keeps its power-up value through reset
/^      out_last   <= 1'b0;$/d
