source [file dirname [info script]]/common.tcl

open_stage 3_3_repair

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 50 "placement is not legal: $message"
}

report_stage 3_4_placed
check_constraints
check_macros 8
check_supplies
save_stage 3_4_placed
