s/^  PIN fab_in_valid$/  PIN fab_in_valid_n/
s/^  END fab_in_valid$/  END fab_in_valid_n/
