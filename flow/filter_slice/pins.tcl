set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set top [ord::dbu_to_microns [$die yMax]]

proc north_span { from to } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  return "top:[expr { $from * $width }]-[expr { $to * $width }]"
}

# clock at the middle of the band edge
place_pin -pin_name core_clk -layer $::env(SLICE_PIN_LAYER_V) \
  -location [list [expr { $width / 2 }] $top] -pin_size {0.024 0.084} -force_to_die_boundary

# each chain's ends above its quarter of the slice
for { set chain 0 } { $chain < $::env(SLICE_SCAN_CHAINS) } { incr chain } {
  set middle [expr { ($chain + 0.5) * $width / $::env(SLICE_SCAN_CHAINS) }]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(SLICE_PIN_LAYER_V) \
    -location [list [expr { $middle - 1.0 }] $top] -pin_size {0.024 0.084} \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(SLICE_PIN_LAYER_V) \
    -location [list [expr { $middle + 1.0 }] $top] -pin_size {0.024 0.084} \
    -force_to_die_boundary
}

# interfaces west to east: registers and test, crossbar inputs, clock,
# updates, fabric outputs, completions, I/O cache
set_io_pin_constraint -group -order -region [north_span 0.00 0.10] \
  -pin_names [get_ports {core_rst_n test_mode scan_en cfg_* err_inject_used init_done perr_*}]
set_io_pin_constraint -group -order -region [north_span 0.10 0.33] -pin_names [get_ports req_*]
set_io_pin_constraint -group -order -region [north_span 0.33 0.48] -pin_names [get_ports fsnp_*]
set_io_pin_constraint -group -order -region [north_span 0.52 0.58] \
  -pin_names [get_ports {sdone_* idone_*}]
set_io_pin_constraint -group -order -region [north_span 0.58 0.78] \
  -pin_names [get_ports {snp_* ans_*}]
set_io_pin_constraint -group -order -region [north_span 0.78 0.87] -pin_names [get_ports cpl_*]
set_io_pin_constraint -group -order -region [north_span 0.87 1.00] -pin_names [get_ports binv_*]

place_pins -hor_layers $::env(SLICE_PIN_LAYER_H) -ver_layers $::env(SLICE_PIN_LAYER_V) \
  -exclude left:* -exclude right:* -exclude bottom:*

# the placement stage would place them again
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
