/^  OBS$/,/^  END$/ {
  /LAYER M9 ;/ {
    N
    d
  }
}
