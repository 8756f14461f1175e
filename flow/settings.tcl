# VIEWS
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(PROJECT_DIR)/constraints/func.sdc
set design_name vpu

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_libs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $::env(REGFILE_LIB) $platform_dir/lib/NLDM/fakeram_256x64.lib]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
set target_utilization 0.53
set die_aspect 1.25                     ;# width over height
set core_margin 1.08                    ;# um on every side, four rows
set frozen_die {163.688 130.950}        ;# um, fixed at the RTL freeze
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# MACROS
set regfile_master fakeregfile_64x64
set databank_master fakeram_256x64
set macro_orients {R0 MY}
set macro_halo_x 1.5                    ;# um of rows cut beside a macro
set macro_halo_y 1.35                   ;# um of rows cut above and below a macro
set databank_channel 15.0               ;# um between the banks of a data-bank pair
set regfile_channel 14.0                ;# um between the banks of a register-file pair, 12 at least
set lsu_strip 10.0                      ;# um between data banks and register-file banks
set channel_mouth 6.0                   ;# um left open at each end of a channel

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0              ;# um

# POWER GRID
set power_pin_layers {M8 M9}
set regfile_strap_pitch 1.08            ;# um, M5 strap pairs over the register-file banks

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 8
set axi_scan_chain 7
set scan_enable_levels {
  BUFx4_ASAP7_75t_R 24
  BUFx8_ASAP7_75t_R 8
  BUFx12f_ASAP7_75t_R 8
  BUFx16f_ASAP7_75t_R 4
}                                       ;# buffer and largest fanout, from the pins up
set scan_flop_of {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# SPARE CELLS
set spare_kit {
  inverter INVx2_ASAP7_75t_L 1
  driver INVx4_ASAP7_75t_L 1
  buffer BUFx4f_ASAP7_75t_L 1
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  xor XOR2x2_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}                                       ;# kind, cell and count in one cluster
set spare_axi_kit {axi_flop SDFHx1_ASAP7_75t_L 1}
set spare_axi_area control              ;# its clusters also hold a flip-flop on s_axi_aclk
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch {20.0 21.4}             ;# um between clusters in x and y
set spare_hot_units {
  issue {u_issue u_op_queue}
  control {u_csr u_axi}
  lsu {u_lsu}
}                                       ;# where a late fix is likeliest: clusters at twice the density
set spare_hot_share 0.8                 ;# middle share of a unit's cells in x and y that its dense area spans
set spare_macro_clearance 2.0           ;# um from a macro's edge to a cluster moved off it
set spare_min_distance 6.0              ;# um between two clusters at least

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set timing_corners {slow fast}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_sinks 24                 ;# flip-flops on one leaf buffer at most
set clock_leaf_span 30.0                ;# um, half-perimeter of one leaf buffer's flip-flops at most
set clock_leaf_buffers {
  8 BUFx4_ASAP7_75t_SL
  16 BUFx8_ASAP7_75t_SL
  24 BUFx12_ASAP7_75t_SL
}                                       ;# largest leaf load and its buffer
set clock_gate_cell ICGx4_ASAP7_75t_SL  ;# a clock gate that drives its subtree's loads itself
set clock_gate_fanout 6                 ;# loads of a gate's root buffer, at most, for the gate to take them
set clock_input_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_levels 3                ;# tree levels above the leaf buffer
set axi_delay_buffer BUFx4_ASAP7_75t_SL
set clock_leaf_reach 25.0               ;# um from a leaf driver beyond which a sink gets a copy of the driver
set clock_leaf_group 20.0               ;# um, largest spread of the sinks that one such copy drives
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set clock_balance_step 24.0             ;# ps assumed for a first balance buffer at the slow corner; later ones are measured
set clock_balance_trim 3.0             ;# ps past the target at which a node loses its last balance buffer
set clock_detour_buffer BUFx16f_ASAP7_75t_SL
set clock_detour_limit 25.0             ;# ps after the earliest tree load of its net at which a tree load gets a repeater
set clock_detour_passes 2               ;# rounds of detour repair
set clock_route_latest 335.0             ;# ps at the slow corner on the final global route, latest clk flip-flop at most
set clock_route_rounds 6                ;# rounds of the clock latency pass on the final route
set clock_route_sizes {
  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}                                       ;# sizes that the pass steps through, smallest first
set hold_margin 5                       ;# ps at every corner
set routed_hold_margin 12               ;# ps, on the final global route
set routed_slew_margin 20               ;# percent of the slew limit kept free at global route
set routed_cap_margin 10                ;# percent of the capacitance limit kept free at global route
set eco_setup_margin 35                 ;# ps of setup slack at SS that the routed-database repair aims for: the +25 ps target and 10 ps for the rerouted nets
set power_recovery_select 80.0          ;# ps of setup slack at SS on every pin of an SLVT cell, at least, for its swap to LVT
set power_recovery_floor 50.0           ;# ps of setup slack at SS that a swap may not take an endpoint under
set power_recovery_hold_floor 3.0       ;# ps of hold slack that a swap may not take an endpoint under
set power_recovery_slew 0.5             ;# share of the slew limit, at most, at a swapped cell's outputs
set power_recovery_slew_limit 320.0     ;# ps, the cells' Liberty slew limit
set power_recovery_rounds 12            ;# rounds of taking swaps back
set eco_free_margin 0.2                 ;# um beside a cell that the ECO adds or moves, where other nets' M1 and M2 wires are routed again

# GLOBAL ROUTING
# Each layer keeps a share of its tracks free for the detailed router. M2 also carries the
# cells' pin access, so it keeps more.
set routing_adjustments {M2 0.50 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
