set reach_limit 30.0                  ;# um, Manhattan, from a logic cell to the nearest spare of each kind
set share_limit 2.0                   ;# percent of the standard-cell area
set spec_utilization 53.0             ;# percent of the core, at the start
set utilization_tolerance 1.0         ;# points
set bucket_size 5.0                   ;# um, side of a reach bucket
set clock_ports {clk s_axi_aclk}
set shown_faults 10                   ;# faults of one kind listed before a count
set reach_scope {axi_flop u_axi.*}     ;# kinds reached only from the cells of their own domain

proc cannot_run {message} {
  puts "cannot run: $message"
  puts "CHECK FAIL"
  exit 2
}

if {[catch {source $::env(PROJECT_DIR)/flow/settings.tcl} message]} {
  cannot_run "reading the flow settings failed: $message"
}

# DATABASES
# The latest database, normally 6_final, the placed one that the spares must match, and the
# database with taps on which the starting utilization is defined.
proc load_block {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    cannot_run "$variable names no database"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message]} {
    cannot_run "reading $::env($variable) failed: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_run "$::env($variable) holds no block"
  }
  puts "$variable $::env($variable)"
  return [$chip getBlock]
}

set latest [load_block CHECK_DB]
set placed [load_block CHECK_PLACED_DB]
set taps [load_block CHECK_TAPS_DB]
set dbu [$latest getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Fillers, decaps, taps, endcaps and antenna diodes. Ties are not physical here.
proc physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
    [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# SPARES BY NAME
# spare_<cluster>_tie and spare_<cluster>_<kind>_<copy>
set kit_master {}
foreach {kind cell count} [concat $spare_kit $spare_axi_kit] {
  dict set kit_master $kind $cell
}

proc spares_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_tie$} $name -> cluster]} {
      dict set found $name [list tie $cluster $inst]
    } elseif {[regexp {^spare_(\d+)_([a-z_]+)_\d+$} $name -> cluster kind]} {
      dict set found $name [list $kind $cluster $inst]
    }
  }
  return $found
}

set faults {}
set latest_spares [spares_of $latest]
set placed_spares [spares_of $placed]

# A metal-only fix lists the spares that it took. They must stay in place, but their
# connections and reach are the fix's.
set taken {}
if {[info exists ::env(CHECK_SPARES_TAKEN)] && $::env(CHECK_SPARES_TAKEN) ne ""} {
  if {[catch {open $::env(CHECK_SPARES_TAKEN)} channel]} {
    cannot_run "reading $::env(CHECK_SPARES_TAKEN) failed: $channel"
  }
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} continue
    if {![dict exists $latest_spares $name]} {
      cannot_run "$::env(CHECK_SPARES_TAKEN) names $name, which is no spare in $::env(CHECK_DB)"
    }
    dict set taken $name 1
  }
  close $channel
  puts "[dict size $taken] spares taken by a fix, from $::env(CHECK_SPARES_TAKEN)"
}

# COUNT AND AREA
# The standard-cell area holds every placed cell that is neither a macro nor physical, so
# spares, ties and tree cells are in it.
set cell_area 0.0
foreach inst [$latest getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [physical $master]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
}
if {$cell_area <= 0} {
  cannot_run "$::env(CHECK_DB) has no placed standard cells"
}

set counts [dict create tie 0]
foreach kind [dict keys $kit_master] {
  dict set counts $kind 0
}
set spare_area 0.0
set tie_area 0.0
set clusters {}
dict for {name spare} $latest_spares {
  lassign $spare kind cluster inst
  if {![dict exists $counts $kind]} {
    lappend faults "$name is of no spare kind in the flow settings"
    continue
  }
  set master [[$inst getMaster] getName]
  set expected [expr {$kind eq "tie" ? $spare_tie : [dict get $kit_master $kind]}]
  if {$master ne $expected} {
    lappend faults "$name is a $master, the flow settings give $expected"
  }
  dict incr counts $kind
  dict set clusters $cluster 1
  if {$kind eq "tie"} {
    set tie_area [expr {$tie_area + [area_of [$inst getMaster]]}]
  } else {
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
}
set share [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]

puts [format "%d clusters, %d spares of %.1f um2, %d ties of %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [dict size $clusters] [expr {[dict size $latest_spares] - [dict get $counts tie]}] $spare_area \
  [dict get $counts tie] $tie_area $share $cell_area]
dict for {kind count} $counts {
  puts "FIGURE spare_count_$kind $count"
  if {$count == 0} {
    lappend faults "no spare $kind in $::env(CHECK_DB)"
  }
}
puts [format "FIGURE spare_area_um2 %.1f" [expr {$spare_area + $tie_area}]]
puts [format "FIGURE spare_share_pct %.2f" $share]
if {$share > $share_limit} {
  lappend faults [format "spares and ties take %.2f%% of the standard-cell area, above %.1f%%" $share $share_limit]
}

# STARTING UTILIZATION
# As the utilization check takes it on the database with taps, every instance over the core,
# with the spares and ties added.
set core [$taps getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  cannot_run "$::env(CHECK_TAPS_DB) has no core area"
}
set start_area 0.0
set tap_count 0
foreach inst [$taps getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
if {$tap_count == 0} {
  cannot_run "$::env(CHECK_TAPS_DB) has no taps, the starting utilization is taken with them"
}
set before [expr {100.0 * $start_area / $core_area}]
set utilization [expr {100.0 * ($start_area + $spare_area + $tie_area) / $core_area}]
puts [format "starting utilization %.2f%% without spares, %.2f%% with them, over %.1f um2 of core" \
  $before $utilization $core_area]
puts [format "FIGURE spare_start_utilization_pct %.2f" $utilization]
if {abs($utilization - $spec_utilization) > $utilization_tolerance} {
  lappend faults [format "starting utilization with spares %.2f%%, the specification's is %.0f%% within %.0f point" \
    $utilization $spec_utilization $utilization_tolerance]
}

# CLOCK TREE CELLS
# Tree buffers and dummy loads are found from the clock ports through buffers, inverters and
# clock gates. They are left out of the reach, since a fix connects to logic and clock gates
# but never to the tree itself.
set tree_cells {}
set queue {}
foreach port $clock_ports {
  set bterm [$latest findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
if {![llength $queue]} {
  cannot_run "$::env(CHECK_DB) has none of the clock ports $clock_ports"
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set tree_cells [$inst getName] 1
    } elseif {![string match ICG* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# REACH
# Logic cells are the placed standard cells that a fix could connect to: no spare, tie,
# physical cell or tree cell.
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

set logic {}
foreach inst [$latest getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [physical $master]} continue
  if {[string match CORE_TIE* [$master getType]] || [string match spare_* [$inst getName]]} continue
  if {[dict exists $tree_cells [$inst getName]]} continue
  lappend logic [concat [$inst getName] [centre $inst]]
}
if {![llength $logic]} {
  cannot_run "$::env(CHECK_DB) has no placed logic cells"
}
set die [$latest getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set columns [expr {int(ceil([$die dx] / double($dbu) / $bucket_size))}]
set rows [expr {int(ceil([$die dy] / double($dbu) / $bucket_size))}]
puts [format "%d logic cells, %d tree cells left out, buckets of %.1f um" [llength $logic] [dict size $tree_cells] $bucket_size]

# Each bucket keeps only the spares that can be nearest to some point in it: those whose least
# distance to the bucket is within the smallest greatest distance of any spare.
proc candidates {points column row} {
  global x0 y0 bucket_size
  set left [expr {$x0 + $column * $bucket_size}]
  set bottom [expr {$y0 + $row * $bucket_size}]
  set right [expr {$left + $bucket_size}]
  set top [expr {$bottom + $bucket_size}]
  set bound 1e30
  set distances {}
  foreach point $points {
    lassign $point x y
    set near [expr {max($left - $x, 0.0, $x - $right) + max($bottom - $y, 0.0, $y - $top)}]
    set far [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
    lappend distances $near
    set bound [expr {min($bound, $far)}]
  }
  set kept {}
  foreach point $points near $distances {
    if {$near <= $bound} {
      lappend kept $point
    }
  }
  return $kept
}

dict for {kind cell} $kit_master {
  set points {}
  dict for {name spare} $latest_spares {
    if {[lindex $spare 0] eq $kind && ![dict exists $taken $name]} {
      lappend points [concat [centre [lindex $spare 2]] $name]
    }
  }
  if {![llength $points]} continue
  set cells $logic
  if {[dict exists $reach_scope $kind]} {
    set pattern [dict get $reach_scope $kind]
    set cells [lmap cell $logic {expr {[string match $pattern [lindex $cell 0]] ? $cell : [continue]}}]
    if {![llength $cells]} {
      cannot_run "no logic cell matches $pattern, the reach of the $kind spares"
    }
  }
  array unset near_spares
  set reach 0.0
  set worst {}
  foreach cell $cells {
    lassign $cell name x y
    set column [expr {min(max(int(($x - $x0) / $bucket_size), 0), $columns - 1)}]
    set row [expr {min(max(int(($y - $y0) / $bucket_size), 0), $rows - 1)}]
    if {![info exists near_spares($column,$row)]} {
      set near_spares($column,$row) [candidates $points $column $row]
    }
    set nearest 1e30
    foreach point $near_spares($column,$row) {
      lassign $point spare_x spare_y spare
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_spare $spare
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set worst [list $name $x $y $nearest_spare]
    }
  }
  lassign $worst name x y spare
  puts [format "%s: %d spares, reach %.1f um over %d cells from %s at (%.1f, %.1f) to %s" \
    $kind [llength $points] $reach [llength $cells] [string map {\\ {}} $name] $x $y $spare]
  puts [format "FIGURE spare_reach_%s_um %.1f" $kind $reach]
  if {$reach > $reach_limit} {
    lappend faults [format "%s at (%.1f, %.1f) is %.1f um from the nearest spare %s, above %.0f um" \
      [string map {\\ {}} $name] $x $y $reach $kind $reach_limit]
  }
}

# KEPT FROM PLACEMENT
set moved {}
if {![dict size $placed_spares]} {
  lappend faults "no spare cells in $::env(CHECK_PLACED_DB)"
}
dict for {name spare} $placed_spares {
  set inst [lindex $spare 2]
  set master [[$inst getMaster] getName]
  set place "[$inst getLocation] [$inst getOrient]"
  set other [$latest findInst $name]
  if {$other eq "NULL"} {
    lappend moved "$name is missing"
  } elseif {[[$other getMaster] getName] ne $master} {
    lappend moved "$name is a [[$other getMaster] getName], it was placed as a $master"
  } elseif {"[$other getLocation] [$other getOrient]" ne $place} {
    lappend moved "$name is at [$other getLocation] [$other getOrient], it was placed at $place (dbu)"
  }
}
puts "[llength $moved] of [dict size $placed_spares] spares and ties changed since placement"
puts "FIGURE spare_changed_since_placement [llength $moved]"
foreach fault [lrange $moved 0 [expr {$shown_faults - 1}]] {
  lappend faults $fault
}
if {[llength $moved] > $shown_faults} {
  lappend faults "[expr {[llength $moved] - $shown_faults}] more spares or ties changed since placement"
}

# CONNECTIONS
# Gate inputs and the flip-flop's D stay on the cluster's tie net, gate outputs stay open, and
# the tie net holds nothing but its own cluster. The flip-flop's clock and scan pins belong to
# the tree and the chains.
proc connection_faults {block spares} {
  global taken
  set found {}
  dict for {name spare} $spares {
    if {[dict exists $taken $name]} continue
    lassign $spare kind cluster inst
    set tie_net spare_${cluster}_low
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$kind eq "tie"} {
        if {[$iterm isOutputSignal] && $net_name ne $tie_net} {
          lappend found "$name/$pin drives $net_name, not $tie_net"
        }
      } elseif {$kind in {flop axi_flop}} {
        if {$pin eq "D" && $net_name ne $tie_net} {
          lappend found "$name/D is on $net_name, not $tie_net"
        } elseif {$pin in {CLK SE SI} && ($net eq "NULL" || $net_name eq $tie_net)} {
          lappend found "$name/$pin is on $net_name"
        }
      } elseif {[$iterm isInputSignal] && $net_name ne $tie_net} {
        lappend found "$name/$pin is on $net_name, not $tie_net"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend found "$name/$pin drives $net_name"
      }
    }
    if {$kind ne "tie"} continue
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend found "$tie_net reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        lappend found "$tie_net reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

foreach {variable block spares} [list CHECK_PLACED_DB $placed $placed_spares CHECK_DB $latest $latest_spares] {
  set wrong [connection_faults $block $spares]
  puts "[llength $wrong] wrong spare connections in $::env($variable)"
  foreach fault [lrange $wrong 0 [expr {$shown_faults - 1}]] {
    lappend faults "$fault in $::env($variable)"
  }
  if {[llength $wrong] > $shown_faults} {
    lappend faults "[expr {[llength $wrong] - $shown_faults}] more wrong spare connections in $::env($variable)"
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
