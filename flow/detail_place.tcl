source [file dirname [info script]]/common.tcl

open_stage 3_3_repair

# Cells are not mirrored here. From one input, optimize_mirroring flipped a different two to
# four cells in each run, so no stage after it repeated.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 50 "placement is not legal: $message"
}

report_stage 3_4_placed
check_constraints
check_macros 8
check_supplies
save_stage 3_4_placed
