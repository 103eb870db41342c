s/\.rst_n(/.rst_x(/g
