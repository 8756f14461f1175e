source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reroute.tcl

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

# POWER RECOVERY
# SLVT cells with slack become LVT, which keeps every wire (see the file).
source [file dirname [info script]]/power_recovery.tcl

# A clean routed database goes through unchanged, since every detailed route costs about as
# much as the first. Setup counts as missed under the repair's own aim (eco_setup_margin), not
# under 0, or a routed database with setup under the aim and no other miss would go through
# unrepaired (runs 17 to 19 went into the repair on hold misses).
set misses [list \
  setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin}] \
  hold [expr {[sta::worst_slack_cmd min] < 0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
utl::info FLW 109 "misses on the routed database: $misses"
if {[dict get $misses setup] == 0 && [dict get $misses hold] == 0 && [dict get $misses slew] == 0 \
    && [dict get $misses capacitance] == 0} {
  set report [open $flow_dir/reports/5_3_eco.txt w]
  puts $report $before_line
  puts $report $recovery_line
  puts $report "no setup (under $eco_setup_margin ps), hold, slew or capacitance misses, so the routed database keeps its wires as they are"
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
set shapes_before [routed_shapes]
set pins_before [net_pins]
set cells_before [dict get [cell_summary] cells]
set block [ord::get_db_block]
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# On the routed database the setup repair only sizes and swaps cells. Its buffer removal reads
# a tree from the incremental global route, which does not reach every load of a routed net:
# trials on run 20's database stopped there with RSZ-0074 (place2922, 6 loads), with buffering
# and cloning off as well, and passed with buffer removal off too (runs/20-release.rst).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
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
set touched {}
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
set split_nets {}
foreach name [split_pin_nets] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend split_nets $name
}

# Wires of other nets on M1 and M2 over a new, resized or moved cell, and their vias down from
# M2 and M3 there, are taken off as well. Kept fixed, they left the new pins no access on M2,
# and the route stuck at 3 M2 shorts (run 09, and run 07's database).
set free_margin [expr {round($eco_free_margin * [$block getDbUnitsPerMicron])}]
set boxes {}
set changed {new {} resized {} moved {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    dict lappend changed new $name
  } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    dict lappend changed resized $name
  } elseif {[dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict lappend changed moved $name
  } else {
    continue
  }
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $free_margin}] [$box yMin] [expr {[$box xMax] + $free_margin}] [$box yMax]]
  lappend boxes $rect
}

set neighbours [take_off_nets_over_boxes $boxes]
utl::info FLW 102 "ECO: [expr {[dict get [cell_summary] cells] - $cells_before}] cells added, [llength $touched] nets to route again"
utl::info FLW 116 "[llength $split_nets] untouched nets with a pin connection split on a gcell line are routed again too: $split_nets"
dict for {kind names} $changed {
  utl::info FLW 130 "[llength $names] $kind cells, first [lrange $names 0 5]"
}
utl::info FLW 129 "[llength $boxes] new, resized or moved cells; [llength $neighbours] nets with M1 or M2 wires over them are routed again too"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_5_3_eco.rpt

# The incremental global route may route other nets again where the changed cells crowd a
# gcell, and then takes their wires off. Those nets are listed apart and are timed with the
# rest in the extracted timing below; a net rerouted for no reason that the stage knows still
# stops it (FLW-0117). The trial on run 17's database stopped on 8 such nets, whose cause
# was not recorded.
set ripped [nets_taken_off $shapes_before [concat $touched $split_nets $neighbours]]
utl::info FLW 131 "[llength $ripped] other nets taken off by the incremental global route: [lrange $ripped 0 19]"

# ROUTE
# The router holds every kept wire FIXED and moves none of them (see hold_wires_fixed).
set kept [hold_wires_fixed]
if {[catch {detailed_route_counted $flow_dir/reports/5_3_eco_drc.rpt} violations]} {
  write_db $flow_dir/5_3_eco_failed.odb
  utl::error FLW 103 "ECO: $violations"
}
set moved [restore_held_wires $kept]
if {[llength $moved]} {
  utl::error FLW 110 "the router changed [llength $moved] fixed wires, first [lrange $moved 0 4]"
}

# Every net whose wire differs from the routed database, new nets included
set rerouted {}
dict for {name shape} [routed_shapes] {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    lappend rerouted $name
  }
}
set untouched 0
foreach name $rerouted {
  if {$name ni $touched && $name ni $split_nets && $name ni $neighbours && $name ni $ripped} {
    incr untouched
  }
}
utl::info FLW 128 "[llength $rerouted] nets rerouted: [llength $touched] touched by the ECO, [llength $split_nets] split pin connections, [llength $neighbours] over changed cells, [llength $ripped] taken off by the global route, $untouched others"

# REPORT
set summary [cell_summary]
set report [open $flow_dir/reports/5_3_eco.txt w]
puts $report $before_line
puts $report $recovery_line
puts $report [format "cells %d, buffers %d, SLVT %.1f%%, utilization %.2f%%, routing violations %d" \
  [dict get $summary cells] [dict get $summary buffers] [dict get $summary slvt_pct] \
  [dict get $summary utilization_pct] $violations]
puts $report "nets rerouted [llength $rerouted]: touched by the ECO [llength $touched], split pin connections [llength $split_nets], over changed cells [llength $neighbours], taken off by the global route [llength $ripped], others $untouched"
puts $report "nets taken off by the incremental global route: $ripped"
close $report
check_supplies
save_stage 5_3_eco
if {$violations > 0} {
  utl::error FLW 106 "$violations routing violations after the ECO; see 5_3_eco_drc.rpt"
}
if {$untouched > 0} {
  utl::error FLW 117 "$untouched nets that the ECO did not take off were rerouted"
}

# EXTRACTED TIMING
# The saved database is extracted in a session of its own, as the routed one was.
set env(EXTRACT_STAGE) 5_3_eco
set failed [catch {
  exec openroad -exit -no_init -threads [thread_count] [file dirname [info script]]/extract.tcl 2>@1
} log]
set stream [open $flow_dir/logs/5_3_eco_extract.log w]
puts $stream $log
close $stream
set after_line ""
foreach line [split $log "\n"] {
  regexp {FLW-0012\] (.*)$} $line -> after_line
}
if {$failed || ![regexp {setup WNS (\S+) ps.* hold WNS (\S+) ps.* slew violations (\d+), capacitance violations (\d+)} \
    $after_line -> setup hold slew capacitance]} {
  utl::error FLW 118 "extraction of the ECO database failed; see logs/5_3_eco_extract.log"
}
set report [open $flow_dir/reports/5_3_eco.txt a]
puts $report $after_line
close $report
utl::info FLW 119 $after_line
if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
  utl::error FLW 127 "misses remain after the ECO: $after_line"
}
