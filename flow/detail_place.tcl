source [file dirname [info script]]/common.tcl

open_stage 3_3_repair

# The spares are legalized with a site free on each side. They are FIRM from here on, and the
# global-route stage pads every other cell by a site, which a tap that a FIRM spare abuts could
# never meet.
set_placement_padding -instances [get_cells spare_*] -left 1 -right 1

# Cells are not mirrored here. From one input, optimize_mirroring flipped a different two to
# four cells in each run, so no stage after it repeated.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 50 "placement is not legal: $message"
}

# SPARE CELLS
# Legalized once, the spares stay where they are: the later stages place around them.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 155 "spare cells: $spares cells and ties fixed in place"

report_stage 3_4_placed
check_constraints
check_macros 8
check_supplies
save_stage 3_4_placed
