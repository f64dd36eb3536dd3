source [file join [file dirname [info script]] layout.tcl]

lassign [band_box] band_lx band_ly band_ux band_uy
set inset 2.0

# root ports on the south edge, each over the slice column whose FIFO it feeds
foreach port {0 1 2 3} {
  lassign [column_span $port] x1 x2
  set_io_pin_constraint -region bottom:[expr {$x1 + 8}]-[expr {$x2 - 8}] \
    -pin_names [get_ports rc${port}_*]
}

# fabric on the north edge, over the middle of the band
lassign [column_span 1] west_x1 west_x2
lassign [column_span 2] east_x1 east_x2
set_io_pin_constraint -region top:[expr {$west_x1 + 40}]-[expr {$east_x2 - 40}] \
  -pin_names [get_ports fab_*]

# I/O cache on the east edge, within the band's height
set_io_pin_constraint -region right:[expr {$band_ly + $inset}]-[expr {$band_uy - $inset}] \
  -pin_names [get_ports ioc_*]

# register port, resets, test and scan on the west edge, within the band's height
set west_ports [get_ports {reg_* core_rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region left:[expr {$band_ly + $inset}]-[expr {$band_uy - $inset}] \
  -pin_names $west_ports

# core clock at the middle of the band, where the trunk starts
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {($band_ly + $band_uy) / 2}]] \
  -force_to_die_boundary
