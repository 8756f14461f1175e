source [file dirname [info script]]/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# SPECIFICATION TARGETS
set spec_utilization 0.53
set spec_utilization_tolerance 0.005
set spec_aspect 1.25
set spec_die {163.688 130.950}             ;# um, fixed at RTL freeze
set spec_top_signal_layer M7
set spec_power_layers {M8 M9}
set spec_orients {R0 MY}
set spec_regfile_channel 12.0
set spec_chains 8
set spec_axi_chain 7
set spec_flush 0.048                    ;# um, one M4 track, between a data bank's top and the core's
set spec_corner_reach 12.0             ;# um from the southwest corner for clk, s_axi_aclk and rst_n

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc layer_number {name} {
  if {![regexp {^M(\d)$} $name -> number]} {
    error "$name is no routing layer"
  }
  return $number
}

# FLOW SETTINGS
if {abs($target_utilization - $spec_utilization) > 1e-6} {
  fault "target_utilization is $target_utilization, the specification's is $spec_utilization"
}
if {abs($die_aspect - $spec_aspect) > 1e-6} {
  fault "die_aspect is $die_aspect, the specification's is $spec_aspect"
}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[layer_number [lindex $layers 1]] > [layer_number $spec_top_signal_layer]} {
    fault "$name reach [lindex $layers 1], above $spec_top_signal_layer"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {[layer_number $layer] > [layer_number $spec_top_signal_layer]} {
    fault "signal pins on $layer, above $spec_top_signal_layer"
  }
}
if {[lsort $power_pin_layers] ne [lsort $spec_power_layers]} {
  fault "supply pins on $power_pin_layers, not $spec_power_layers"
}
foreach orient $macro_orients {
  if {$orient ni $spec_orients} {
    fault "macros may turn to $orient"
  }
}
if {$regfile_channel < $spec_regfile_channel} {
  fault "register-file channels of $regfile_channel um, under $spec_regfile_channel"
}
if {$scan_chains != $spec_chains || $axi_scan_chain != $spec_axi_chain} {
  fault "$scan_chains chains with the AXI domain in chain $axi_scan_chain"
}
foreach {kind cell count} [concat $spare_kit $spare_axi_kit] {
  foreach pattern $dont_use_cells {
    if {[string match $pattern $cell]} {
      fault "the $kind spare $cell is a cell that the flow bars ($pattern)"
    }
  }
}

# DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "checking %s: die %.3f x %.3f um" $::env(CHECK_DB) [um [$die dx]] [um [$die dy]]]

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $spec_aspect) > 0.001} {
  fault [format "die width to height is %.4f" $aspect]
}
lassign $spec_die spec_width spec_height
if {abs([um [$die dx]] - $spec_width) > 0.001 || abs([um [$die dy]] - $spec_height) > 0.001} {
  fault [format "die %.3f x %.3f um, the frozen outline is %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $spec_width $spec_height]
}
set area 0.0
set placed 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced] && ![string match TAPCELL* [$master getName]]} {
    incr placed
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%%" [expr {100 * $utilization}]]
if {!$placed && abs($utilization - $spec_utilization) > $spec_utilization_tolerance} {
  fault [format "starting utilization %.2f%%, the specification's is %.0f%%" [expr {100 * $utilization}] [expr {100 * $spec_utilization}]]
}

# MACROS AND KEEP-OUTS
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, eight expected"
}
set rows [$block getRows]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $spec_orients} {
    fault "[$inst getName] is turned to [$inst getOrient]"
  }
  set left [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set right [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set bottom [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set top [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
      fault "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}

# Facing pairs: a mirrored bank with its pins on the east edge, then a channel, then an
# upright bank with its pins on the west edge, on one row.
set pairs {}
foreach master [list $databank_master $regfile_master] {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend banks [list $inst [[$inst getBBox] xMin]]
    }
  }
  set banks [lsort -integer -index 1 $banks]
  foreach {first second} $banks {
    set first [lindex $first 0]
    set second [lindex $second 0]
    if {$second eq ""} {
      fault "$master has an unpaired bank"
      continue
    }
    set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
    puts [format "%s pair %s, %s: channel %.3f um" $master [$first getName] [$second getName] $channel]
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
      fault "[$first getName] and [$second getName] do not face each other"
    }
    if {[[$first getBBox] yMin] != [[$second getBBox] yMin]} {
      fault "[$first getName] and [$second getName] are not on one row"
    }
    if {$master eq $regfile_master && $channel < $spec_regfile_channel} {
      fault [format "register-file channel of %.3f um" $channel]
    }
    if {$master eq $databank_master && abs([um [expr {[[$first getBBox] yMax] - [$core yMax]}]]) > $spec_flush} {
      fault "[$first getName] is not flush with the core's top edge"
    }
    lappend pairs [list [[$first getBBox] xMax] [[$second getBBox] xMin] [[$first getBBox] yMin] [[$first getBBox] yMax]]
  }
}

# Every channel has a soft blockage that leaves its mouths open.
foreach pair $pairs {
  lassign $pair left right bottom top
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] < $top && [$box yMax] > $bottom} {
      set covered 1
      if {[$box yMin] <= $bottom} {
        fault [format "the channel at x %.3f um has no open mouth at its south end" [um $left]]
      }
    }
  }
  if {!$covered} {
    fault [format "the channel at x %.3f um has no soft blockage" [um $left]]
  }
}

# PINS
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set sides {
  op_* west ret_* west rst_n west
  fill_* north drain_* north
  s_axi_aclk south s_axi_* east
  clk south scan_* south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  if {$type in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $spec_power_layers} {
          fault "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $spec_top_signal_layer]} {
        fault "$name has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fault "no edge is given for port $name"
    continue
  }
  if {[edge_of $bterm] ne $wanted} {
    fault "$name is on the [edge_of $bterm] edge, not the $wanted"
  }
  if {$name in {clk s_axi_aclk rst_n} && hypot([um [$box xMin]], [um [$box yMin]]) > $spec_corner_reach} {
    fault [format "%s is %.1f um from the southwest corner" $name [expr {hypot([um [$box xMin]], [um [$box yMin]])}]]
  }
}

# SCAN CHAINS
# Each chain is followed from scan_in through the scan flops to scan_out, across the buffers
# that port buffering and repair put on its nets. A flop's functional loads are passed by.
proc chain_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ports]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

set flops 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    set scan_enable [[$inst findITerm SE] getNet]
    if {$scan_enable eq "NULL"} {
      fault "[$inst getName] has no scan enable"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr unscanned
  }
}
if {$unscanned} {
  fault "$unscanned registers are not scan flops"
}
set chained 0
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set visited {}
  while {1} {
    lassign [chain_step $net] next ports
    if {[llength $next] > 1} {
      fault "chain $chain forks after $length flops"
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      fault "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited $inst 1
    incr length
    dict set clocks [clock_port $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [dict keys $clocks]
  puts "chain $chain: $length flops on $clocks"
  if {"scan_out\[$chain\]" ni $ports} {
    fault "chain $chain does not end at scan_out\[$chain\]"
  }
  set wanted [expr {$chain == $spec_axi_chain ? "s_axi_aclk" : "clk"}]
  if {$length && $clocks ne $wanted} {
    fault "chain $chain holds flops on $clocks, not only $wanted"
  }
  incr chained $length
}
if {$chained != $flops} {
  fault "$chained of $flops scan flops are on a chain"
}

if {[llength $faults]} {
  utl::error FLW 60 "[llength $faults] floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
