source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_2_route $timing_corners

# EXTRACTED PARASITICS
# The SPEF comes from a session of its own, because extraction drops the router's patches and
# the detailed route below then starts from a damaged database. It is read for each corner,
# because a single read leaves the fast corner's hold a few ps off.
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/5_2_route.spef
}

proc slack_line {when} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

set before_line [slack_line "routed"]
utl::info FLW 100 $before_line

# A clean routed database goes through unchanged, since every detailed route costs about as
# much as the first.
set misses [list \
  setup [expr {[sta::worst_slack_cmd max] < 0}] \
  hold [expr {[sta::worst_slack_cmd min] < 0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
utl::info FLW 109 "misses on the routed database: $misses"
if {[dict get $misses setup] == 0 && [dict get $misses hold] == 0 && [dict get $misses slew] == 0 \
    && [dict get $misses capacitance] == 0} {
  set report [open $flow_dir/reports/5_3_eco.txt w]
  puts $report $before_line
  puts $report "no setup, hold, slew or capacitance misses, so the routed database is kept as it is"
  close $report
  save_stage 5_3_eco
  exit
}

# Pins and places of every signal net, to find the nets that the repair touches.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
# Cells that the repair leaves alone are locked while placement is legalized, so that only new
# and resized cells move and the wires of the rest stay valid.
set pins_before [net_pins]
set cells_before [dict get [cell_summary] cells]
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set fixed {}
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 101 "placement is not legal after the ECO: $message"
}
connect_supplies

# The wires of every net whose pins changed or moved are taken off, so that both routers
# route those nets again.
set touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 102 "ECO: [expr {[dict get [cell_summary] cells] - $cells_before}] cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_5_3_eco.rpt

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did
# not touch. That net's wires are taken off too, and the route is run again.
set violations ""
for {set attempt 1} {$attempt <= 4 && $violations eq ""} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 7 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    foreach line [split $log "\n"] {
      regexp {Number of violations = (\d+)} $line -> violations
    }
    if {$violations eq ""} {
      utl::error FLW 104 "no violation count in the detailed router's log"
    }
    break
  }
  set stuck {}
  foreach line [split $log "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend stuck [$net getName]
      }
    }
  }
  if {![llength $stuck]} {
    write_db $flow_dir/5_3_eco_failed.odb
    utl::error FLW 103 "detailed routing of the ECO failed: $message"
  }
  utl::info FLW 107 "attempt $attempt stopped on pins without access; routing again after taking off [llength $stuck] nets: [lrange $stuck 0 4]"
  global_route -start_incremental
  global_route -end_incremental
}
if {$violations eq ""} {
  write_db $flow_dir/5_3_eco_failed.odb
  utl::error FLW 108 "detailed routing of the ECO did not finish in four attempts"
}

# REPORT
# Timing after the ECO is judged by signoff, which extracts the final database afresh.
set summary [cell_summary]
set report [open $flow_dir/reports/5_3_eco.txt w]
puts $report $before_line
puts $report [format "cells %d, buffers %d, SLVT %.1f%%, utilization %.2f%%, routing violations %d" \
  [dict get $summary cells] [dict get $summary buffers] [dict get $summary slvt_pct] \
  [dict get $summary utilization_pct] $violations]
close $report
check_supplies
save_stage 5_3_eco
if {$violations > 0} {
  utl::error FLW 106 "$violations routing violations after the ECO; see 5_3_eco_drc.rpt"
}
