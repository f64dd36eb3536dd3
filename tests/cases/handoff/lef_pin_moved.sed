/^  PIN reg_req$/,/^  END reg_req$/ s/RECT  0 155.232 0.084 155.256/RECT  0 155.376 0.084 155.4/
