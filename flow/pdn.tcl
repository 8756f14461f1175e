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

# MACRO GRIDS
# The SRAMs bring their supplies on M4, which the M5 straps cross.
set macro_halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
define_pdn_grid -name databanks -macro -cells $databank_master -orient $macro_orients -halo $macro_halo \
  -voltage_domains CORE
add_pdn_connect -grid databanks -layers {M4 M5}

# A register-file bank draws about 9 mA (6.4 mW in run 06's power figures) through a footprint
# 8.36 um wide, which the core grid crosses with one or two M5 straps of 0.12 um; run 06's worst
# static drop, 2.74% on VDD, lay on bank 1. Over the banks, M5 straps at a fifth of the core
# pitch give the current more vias to the M4 pins and shorter M5 paths to the M6 straps.
define_pdn_grid -name regfiles -macro -cells $regfile_master -orient $macro_orients -halo $macro_halo \
  -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

check_supplies
check_grid
check_macros 8
save_stage 2_6_pdn
