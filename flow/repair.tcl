source [file dirname [info script]]/common.tcl

open_stage 3_2_stitch
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design

# SETUP
repair_timing -setup -repair_tns 100
connect_supplies

report_stage 3_3_repair
check_constraints
check_supplies
save_stage 3_3_repair
