s/assign hold_rst_n = 1.b1;/assign hold_rst_n = rst_n;/
