# Taps, with rows cut round the partitions and macros. The row pieces left in the channels
# beside the partitions go, so that no repeater crowds the channel mouths at the spine.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions' rails and straps continue in the spine and channels, and an M7, M8 and M9
# mesh joins them to the partitions' M6 pins. Cuts between M6 and M7 and between M8 and M9
# are spread, since pdngen's own pitch breaks the via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 1.08
# M8 and M9 carry no signals. The top is fed from the chip's bumps at feed points on M9, 44
# a rail on a 50 um grid (Sausalito-EMI specification, section Static IR drop), and the
# current of each spreads through M9 and M8 to the M7 straps. The straps are as wide as the
# layers allow (2 um), with the 1 um that wide straps need between them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.15 -pitch 6.3 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.15 -pitch 6.3 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions take the M7 straps on their M6 pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells emi_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# the register files' supply pins run east and west on M4, under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
