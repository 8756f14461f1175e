source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 4_1_cts $timing_corners

# LAYERS
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# ROUTE
set overflow [routed_overflow {global_route -congestion_report_file $flow_dir/reports/congestion_5_1.rpt -congestion_iterations 100 -allow_congestion -verbose}]
if {$overflow > 0} {
  write_db $flow_dir/5_1_grt_failed.odb
  utl::error FLW 72 "global routing leaves $overflow overflow; see congestion_5_1.rpt"
}
estimate_parasitics -global_routing

# REPAIR
# Slew and capacitance first, then setup at the slow corner and hold at both. Each repair
# moves cells, so the touched nets are routed again. The FIRM spares were legalized with a site
# free on each side and keep no padding of their own, or one beside a tap could never be legal.
set_placement_padding -global -left 1 -right 1
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_5_1_design.rpt
estimate_parasitics -global_routing

set buffers_before [dict get [cell_summary] buffers]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_5_1_timing.rpt
estimate_parasitics -global_routing
utl::info FLW 70 "buffers added by timing repair at global route: [expr {[dict get [cell_summary] buffers] - $buffers_before}]"

# FINAL ROUTE
# An incremental route prints no congestion report, so the repaired design is routed again
# in full, and its report decides the stage.
set overflow [routed_overflow {global_route -congestion_report_file $flow_dir/reports/congestion_5_1_final.rpt -congestion_iterations 100 -allow_congestion -verbose}]
if {$overflow > 0} {
  write_db $flow_dir/5_1_grt_failed.odb
  utl::error FLW 74 "global routing of the repaired design leaves $overflow overflow"
}
estimate_parasitics -global_routing

# CLOCK LATENCY
# The tree's latest arrivals are brought under the limit on this route (see the file).
source [file dirname [info script]]/clock_route.tcl

# REPAIR ON THE FINAL ROUTE
# Setup repair can undo slew repair (run 06 left 47 pins over the slew limit at this point),
# and the full route moves slack (run 06: hold from +5 to -36 ps at FF on 170 endpoints; run
# 07: setup to -38 ps on the long net from u_csr.run). So slew, capacitance, setup and hold are
# repaired once more on the final route, with margins for what detailed routing adds: run 06's
# routed hold misses were on clock pins 25 ps or more from their leaf buffer, which the clock
# tree stage now gives buffers of their own.
# The functional SDC holds scan_en at 0, and repair_design skips a constant net, so the case
# analysis is lifted while the scan-enable tree is repaired (a trial of this stage left 20 SE
# pins at up to 333 ps on run 06's placement).
set buffers_before [dict get [cell_summary] buffers]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_5_1_last.rpt
estimate_parasitics -global_routing
utl::info FLW 73 "buffers added by repair on the final route: [expr {[dict get [cell_summary] buffers] - $buffers_before}]"

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 71 "placement is not legal after global routing: $message"
}
connect_supplies

# REPORT
report_stage 5_1_grt global_routing
write_guides $flow_dir/5_1_grt.guide
check_constraints
check_macros 8
check_supplies
save_stage 5_1_grt
