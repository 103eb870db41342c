s/\brst_n\b/rst_x/g
