source [file dirname [info script]]/common.tcl

open_stage 2_6_pdn

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
remove_buffers
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input
connect_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
connect_supplies

report_stage 3_1_global
check_constraints
check_macros 8
check_supplies
save_stage 3_1_global
