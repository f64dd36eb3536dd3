/^  PIN reg_req$/,/^  END reg_req$/ s/RECT  0 [0-9.]* 0.084 [0-9.]* ;/RECT  0 10.008 0.084 10.032 ;/
