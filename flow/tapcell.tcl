source [file dirname [info script]]/common.tcl

open_stage 2_4_pins

# Rows within the halo of a macro are cut, which keeps cells clear of its pins and edges.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

save_stage 2_5_taps
