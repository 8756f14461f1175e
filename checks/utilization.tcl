set spec_utilization 53.0              ;# percent of the core
set utilization_tolerance 1.0         ;# points
set spec_aspect 1.25                  ;# width over height
set aspect_tolerance 0.01             ;# relative

proc cannot_run {message} {
  puts "cannot run: $message"
  puts "CHECK FAIL"
  exit 2
}

# DATABASE
set database build/flow/2_5_taps.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  cannot_run "database $database does not exist"
}
if {[catch {read_db $database} message]} {
  cannot_run "reading $database failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  cannot_run "$database has no core area"
}
puts "database $database"

# UTILIZATION
# Standard cells, taps and macros over the core. Cells are counted whether or not they are
# placed yet, as the starting utilization is defined on the netlist that enters the floorplan.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $tap_area $macro_area]
if {$tap_area == 0} {
  cannot_run "$database has no taps, the starting utilization is taken with them"
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "FIGURE outline_aspect %.4f" $aspect]

set faults {}
if {$placed} {
  puts "utilization not judged: $placed standard cells are placed, and the limit is on the starting floorplan"
} elseif {abs($utilization - $spec_utilization) > $utilization_tolerance} {
  lappend faults [format "starting utilization %.2f%%, the specification's is %.0f%% within %.0f point" \
    $utilization $spec_utilization $utilization_tolerance]
}
if {abs($aspect / $spec_aspect - 1.0) > $aspect_tolerance} {
  lappend faults [format "outline width to height %.4f, the specification's is %.2f within 1%%" $aspect $spec_aspect]
}
foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
