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

# Opcodes and data of a wire, which change with any shape, via or connection
proc wire_shape {wire} {
  set shape {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend shape [$wire getOpcode $i] [$wire getData $i]
  }
  return $shape
}

proc routed_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    dict set shapes [$net getName] [expr {$wire eq "NULL" ? "" : [wire_shape $wire]}]
  }
  return $shapes
}

# Nets with a planar pin connection that ends on a gcell line. The first route split such a
# net between two of its workers there, and a second route that reads the wire back looks for
# the pin's access point in the worker that holds the wire's end, finds none and stops
# (DRT-1231 on u_issue.g_can[2].reads[36]$_DFF_P_/SE in run 07).
proc split_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines {}
  foreach x [$grid getGridX] {
    dict set lines x$x 1
  }
  foreach y [$grid getGridY] {
    dict set lines y$y 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set previous {}
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] -1]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint_ext]
      } else {
        continue
      }
      if {[llength $previous]} {
        lassign $previous x0 y0 ext0
        lassign $point x1 y1 ext1
        set axis [expr {$y0 == $y1 ? "x" : "y"}]
        foreach {coord ext} [list [expr {$axis eq "x" ? $x0 : $y0}] $ext0 [expr {$axis eq "x" ? $x1 : $y1}] $ext1] {
          if {$ext == 0 && [dict exists $lines $axis$coord]} {
            lappend found [$net getName]
          }
        }
      }
      set previous $point
    }
  }
  return [lsort -unique $found]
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
set decoder [odb::dbWireDecoder]
set split_nets {}
foreach name [split_pin_nets] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend split_nets $name
}

# Wires of other nets on M1 and M2 over a new, resized or moved cell, and their vias down from
# M2 and M3 there, are taken off as well. Kept fixed, they left the new pins no access on M2,
# and the route stuck at 3 M2 shorts (run 09, and run 07's database).
set free_margin [expr {round($eco_free_margin * [$block getDbUnitsPerMicron])}]
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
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
  for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
      dict lappend bins $bx,$by $rect
    }
  }
}

# True when the rectangle overlaps a changed cell's box by more than an edge
proc over_changed {x0 y0 x1 y1} {
  upvar bins bins bin bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach rect [dict get $bins $bx,$by] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours {}
if {[llength $boxes]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    set hit 0
    while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set previous {}
        continue
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        # a via from M2 or M3 down lands on M1 or M2 at the previous point
        set bottom [[[$decoder getTechVia] getBottomLayer] getName]
        if {$bottom in {M1 M2} && [llength $previous]} {
          lassign $previous x y
          set hit [over_changed [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
        }
        continue
      }
      if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] && $layer in {M1 M2}} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set hit [over_changed [expr {min($x0, $x1) - 9}] [expr {min($y0, $y1) - 9}] \
                              [expr {max($x0, $x1) + 9}] [expr {max($y0, $y1) + 9}]]
      }
      set previous $point
    }
    if {$hit && [$net getName] ni $touched && [$net getName] ni $split_nets} {
      odb::dbWire_destroy $wire
      lappend neighbours [$net getName]
    }
  }
}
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
set ripped {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  set name [$net getName]
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] eq ""} continue
  if {$name ni $touched && $name ni $split_nets && $name ni $neighbours} {
    lappend ripped $name
  }
}
utl::info FLW 131 "[llength $ripped] other nets taken off by the incremental global route: [lrange $ripped 0 19]"

# ROUTE
# The detailed router takes a net with wires as its own to check and rip up, and it reads an
# existing wire without its TAPER marks, so the pin connections of the clock nets with a
# non-default rule come back under the doubled spacing (run 07: 892 violations against the
# rails, none of them in the first route). Every wire that the ECO keeps is therefore handed
# to the router as FIXED, by a one-point path in front of it, because the router takes the
# type of a net's first path. The original wires are put back after the route.
set kept {}
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    }
  }
  lassign [$decoder getPoint] x y
  set marked [odb::dbWire_create $block 0]
  $encoder begin $marked
  $encoder newPath $layer FIXED
  $encoder addPoint $x $y
  $encoder end
  $marked append $wire
  $wire detach
  $marked attach $net
  dict set kept [$net getName] [list $wire [wire_shape $marked]]
}

# A failed route leaves the router's own copy of the design half changed, and a second
# detailed_route in the same session starts from that copy, so the stage stops instead.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -or_seed 7 -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  write_db $flow_dir/5_3_eco_failed.odb
  utl::error FLW 103 "detailed routing of the ECO failed: $message"
}
set violations ""
foreach line [split $log "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  utl::error FLW 104 "no violation count in the detailed router's log"
}

set moved {}
dict for {name entry} $kept {
  lassign $entry original shape
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_shape $wire] ne $shape} {
    lappend moved $name
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $original attach $net
}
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
