source [file join [file dirname [info script]] layout.tcl]

lassign [band_box] band_lx band_ly band_ux band_uy
set inset 2.0

# root ports on the south edge, under the middle of the band
# Each root port's FIFO feeds all eight slices and the memory port, so the placer puts it in the
# middle half of the band. Its pins lie below it, a quarter of that span each in port order, so
# that a request input crosses only the slice below.
lassign [column_span 1] middle_x1
lassign [column_span 2] - middle_x2
set quarter [expr {($middle_x2 - $middle_x1) / 4.0}]
foreach port {0 1 2 3} {
  set x1 [expr {$middle_x1 + $port * $quarter}]
  set_io_pin_constraint -region bottom:[expr {$x1 + 2}]-[expr {$x1 + $quarter - 2}] \
    -pin_names [get_ports rc${port}_*]
}

# fabric on the north edge, over the middle of the band
lassign [column_span 1] west_x1 west_x2
lassign [column_span 2] east_x1 east_x2
set_io_pin_constraint -region top:[expr {$west_x1 + 40}]-[expr {$east_x2 - 40}] \
  -pin_names [get_ports fab_*]

# I/O cache on the east edge, within the band's height, with the scan chains of the east
# half's slices (4 to 7), whose wires to the west edge were as long as the period's share
set east_chains {}
for {set chain 16} {$chain < 32} {incr chain} {
  lappend east_chains [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -region right:[expr {$band_ly + $inset}]-[expr {$band_uy - $inset}] \
  -pin_names [concat [get_ports ioc_*] $east_chains]

# register port, resets, test and the other scan chains on the west edge, within the band's height
set west_ports [get_ports {reg_* core_rst_n scan_en test_mode}]
for {set chain 0} {$chain < 40} {incr chain} {
  if { $chain < 16 || $chain >= 32 } {
    lappend west_ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
  }
}
set_io_pin_constraint -region left:[expr {$band_ly + $inset}]-[expr {$band_uy - $inset}] \
  -pin_names $west_ports

# core clock at the middle of the band, where the trunk starts
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {($band_ly + $band_uy) / 2}]] \
  -force_to_die_boundary
