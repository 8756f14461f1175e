source [file dirname [info script]]/common.tcl

open_stage 2_5_taps

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and the generated arrays leave 34, and M8 to M9
# arrays at the default pitch break the GDS wires, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs bring their supplies on M4, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells [list $regfile_master $databank_master] \
  -orient $macro_orients -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies
check_grid
check_macros 8
save_stage 2_6_pdn
