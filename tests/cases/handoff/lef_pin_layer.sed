/^  PIN fab_in_valid$/,/^  END fab_in_valid$/ s/LAYER M7 ;/LAYER M5 ;/
