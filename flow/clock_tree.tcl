source [file dirname [info script]]/common.tcl

open_stage 3_4_placed $timing_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 60 "the design has no net on port $name"
  }
  return [$bterm getNet]
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the flip-flops.
# Their clock pins are taken off the clock net before the tree is built and get buffers of
# their own on the register tree afterwards.
set clock_net [port_net clk]
set macro_clock_iterms {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 61 "[$inst getName]/[[$iterm getMTerm] getName] is not on the clk net"
    }
    $iterm disconnect
    lappend macro_clock_iterms $iterm
  }
}
if {[llength $macro_clock_iterms] != 12} {
  utl::error FLW 62 "[llength $macro_clock_iterms] SRAM clock pins found, 12 expected"
}

# TREE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which
# have 19 ohm/um or less.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# CLOCK INPUT BUFFER
# The port's driver, a BUFx4 by the SDC, would drive the wire from the corner to the tree's
# root alone. A strong buffer at the pin takes that wire over.
set clock_port_box [[$block findBTerm clk] getBBox]
insert_buffer -net [$clock_net getName] -buffer_cell $clock_input_buffer -buffer_name clk_input \
  -net_name clk_root -location [list [expr {[$clock_port_box xMax] / double($dbu) + 1.0}] \
  [expr {[$clock_port_box yMax] / double($dbu) + 1.0}]]

# SRAM CLOCK BUFFERS
# Each macro hangs on its own buffer, driven from the net some levels above the flip-flop leaf
# buffer nearest to its clock pins, so that it is clocked about two buffer delays ahead of the
# flip-flops around it. That gives the macro's read path the time its clock-to-output takes and eases
# its 50 ps hold at the inputs.
proc clock_buffer {master name input_net output_name} {
  set block [ord::get_db_block]
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input_net
    } elseif {[$term isOutputSignal]} {
      $term connect $output_net
    }
  }
  return [list $buffer $output_net]
}

proc leaf_buffers {clock_net} {
  set leaves {}
  set queue [list $clock_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV)} $master]} continue

      # The tree builder's dummy loads have no output.
      if {[string match clkload* [$inst getName]]} continue
      set next [output_net $inst]
      set drives_flops 0
      foreach sink [$next getITerms] {
        if {[$sink isInputSignal] && [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend leaves $inst
      }
      lappend queue $next
    }
  }
  return $leaves
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 69 "clock buffer [$inst getName] has no output net"
}

proc driver_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 63 "clock buffer [$inst getName] has no input net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves [leaf_buffers [port_net clk]]
if {![llength $leaves]} {
  utl::error FLW 64 "the clk tree has no leaf buffer"
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_groups {}
foreach iterm $macro_clock_iterms {
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
foreach {name iterms} $macro_groups {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set source [driver_input_net $nearest]
  for {set level 1} {$level < $macro_clock_levels} {incr level} {
    set upper [net_driver $source]
    if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} break
    set source [driver_input_net $upper]
  }

  set base [string map {/ _ . _} $name]
  lassign [clock_buffer $macro_buffer_master clkbuf_${base} $source clknet_${base}] buffer net
  foreach pin $iterms {
    $pin connect $net
  }

  # Beside the pins, outside the macro's halo; detailed placement legalizes it.
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - round(($macro_halo_x + 1.0) * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(($macro_halo_x + 0.5) * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 65 "$name: clock from [$source getName] through [$buffer getName]"
}
connect_supplies

# LONG LEAF NETS
# The tree builder's leaf clusters behind a clock gate can hold flip-flops far from their
# buffer: in run 06 a leaf net reached 110 um, its farthest pins had 72 ps of slew at TT, and
# routing added 22 ps of wire delay there that the global route's estimate had not shown, which
# left hold misses after routing. Flip-flops and clock gates farther than the reach from their
# driver get a buffer of their own, placed among them, one for each group of such sinks.
proc clock_leaf_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set inst [$iterm getInst]
  if {[string match clkload* [$inst getName]]} {
    return 0
  }
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_nets 0
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![clock_leaf_sink $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $clock_leaf_reach} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  if {![llength $far]} continue
  incr leaf_nets

  # The farthest sink left starts a group, which takes every far sink within the group size.
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry distance x y iterm
      if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $clock_leaf_group} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    lassign [clock_buffer $leaf_master clkleaf_$leaf_count $net clkleaf_net_$leaf_count] buffer leaf_net
    foreach entry $group {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
utl::info FLW 75 "long leaf nets: $leaf_nets nets over $clock_leaf_reach um got $leaf_count buffers"
connect_supplies

# AXI TREE
# The AXI tree is much smaller than the core tree, so its insertion is raised by buffers at
# its root until the two trees' mean flip-flop arrivals at the slow corner agree within one
# buffer delay. The crossings between the two clocks then see matched trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc mean_flop_arrival {port} {
  set pins [clock_flop_pins $port]
  if {![llength $pins]} {
    utl::error FLW 66 "no flip-flop is clocked from $port"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set axi_port_box [[$block findBTerm s_axi_aclk] getBBox]
for {set added 0} {$added < 12} {incr added} {
  set core_mean [mean_flop_arrival clk]
  set axi_mean [mean_flop_arrival s_axi_aclk]
  utl::info FLW 67 [format "mean flip-flop arrival at the slow corner: clk %.1f ps, s_axi_aclk %.1f ps" $core_mean $axi_mean]
  if {$core_mean - $axi_mean < 15.0} break
  set location [list [expr {[$axi_port_box xMin] / double($dbu) + 2.0 * $added}] [expr {[$axi_port_box yMax] / double($dbu) + 1.0}]]
  insert_buffer -net [[port_net s_axi_aclk] getName] -buffer_cell $axi_delay_buffer -buffer_name axi_clock_delay_$added \
    -net_name axi_clock_delay_net_$added -location $location
  estimate_parasitics -placement
}
connect_supplies
write_db $flow_dir/4_0_tree.odb

# TIMING REPAIR
# The SDC was read again with the clocks propagated, so port budgets count from the tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 68 "placement is not legal after the clock tree: $message"
}
connect_supplies

report_stage 4_1_cts
report_clock_skew
check_constraints
check_macros 8
check_supplies
save_stage 4_1_cts
