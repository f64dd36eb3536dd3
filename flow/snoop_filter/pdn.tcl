add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# band: rails and M5/M6 straps as in the kit's own grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# top mesh over the band and the slices
# Each net has a 1.6 um M9 strap every 10.8 um, so a 16 um bump pad covers at least one
# strap of its own net. The drop to M6 is made by narrow M7 straps rather than by stacked
# vias from M9, whose 1.6 um landings on every M6 strap would close three times as many
# of the M7 tracks that the top's signals use to cross the slices.
# M7 and M8 straps of each net stand every 5.4 um. The drop analysis takes a slice's
# current at the middle of each of its 0.288 um M6 supply pins, and at 10.8 um those
# middles lay up to 5 um from an M7 strap of their net, which gave most of the top's drop.
# M8 carries no signals, so its denser straps cost no tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's default via arrays break the cut spacing of V6 (45 nm) and the wire rules
# of V8: their cuts are held to pitches that keep it.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps land on each slice's M6 straps
define_pdn_grid -macro -cells filter_slice -name slices -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
