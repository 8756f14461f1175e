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
# Clustered by the builder's capacitance rule, release 1.0's leaf buffers drove 7 to 9 flip-flops
# each, and 890 dummy loads balanced the tree. Leaves are clustered by count and spread instead,
# and no dummy loads are used, because the tree is balanced below by the timer's arrivals.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span \
  -dont_use_dummy_load -repair_clock_nets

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

# DELAY BUFFERS
# The tree builder balances the subtrees behind the clock gates with delay buffers, sized by
# its own delay model. In run 09 that model put up to three of them (85 ps) on the way to a
# quarter of the flip-flops, which then arrived 40 ps after the rest: 418.5 ps of insertion and
# 153.0 ps of skew at SS with the SPEF read back. They are taken out here, and the subtrees are
# balanced below by the timer's arrivals instead.
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [driver_input_net $inst]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr delay_buffers
}
utl::info FLW 76 "$delay_buffers delay buffers of the tree builder taken out"

# SMALL LEAVES
# Behind a clock gate the builder splits a few dozen flip-flops over up to eight leaf buffers
# of its H-tree. Sibling leaves are merged while their flip-flops stay within the leaf count and
# spread, and each leaf is then sized by its load.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_only {inst} {
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [llength [flop_loads $net]]
}

# Half-perimeter of the pins, in um
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers > 1} {
    lappend parents $net
  }
}

# The closest pair of siblings that fits is merged first, until none fits.
set merged 0
foreach net $parents {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [leaf_only $inst]} {
      lappend leaves $inst
    }
  }
  while {[llength $leaves] > 1} {
    set best {}
    foreach first $leaves {
      foreach second $leaves {
        if {[$first getId] >= [$second getId]} continue
        set sinks [concat [flop_loads [output_net $first]] [flop_loads [output_net $second]]]
        if {[llength $sinks] > $clock_leaf_sinks} continue
        set span [pin_span $sinks]
        if {$span <= $clock_leaf_span && (![llength $best] || $span < [lindex $best 0])} {
          set best [list $span $first $second]
        }
      }
    }
    if {![llength $best]} break
    lassign $best span kept removed
    set kept_net [output_net $kept]
    set removed_net [output_net $removed]
    foreach iterm [flop_loads $removed_net] {
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $removed
    odb::dbNet_destroy $removed_net
    set loads [flop_loads $kept_net]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $kept setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    set leaves [lsearch -all -inline -not -exact $leaves $removed]
    incr merged
  }
}

# A clock gate drives only its subtree's root buffer. Where that root has few loads, it is
# taken out and a stronger gate drives them, which takes one buffer delay off the gated paths,
# the latest of the tree.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_roots 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [output_net $gate]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$root getMaster] getName]]} continue
  set root_net [output_net $root]
  set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $root_loads] > $clock_gate_fanout} continue
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $gated_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  $gate swapMaster $gate_master
  incr gate_roots
}
utl::info FLW 141 "clock gates: $gate_roots root buffers taken out, their gates made $clock_gate_cell"

set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set flops [leaf_only $inst]
  if {!$flops} continue
  foreach {limit master} $clock_leaf_buffers {
    if {$flops <= $limit} {
      if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
      }
      break
    }
  }
}
utl::info FLW 140 "small leaves: $merged leaf buffers merged into a sibling, $resized leaf buffers resized by load"

# TRUNK
# Every flip-flop's clock passes the trunk, so what it saves comes off the insertion without
# changing the skew. Tree buffers ahead of the clock gates that drive only other buffers and
# clock gates are made the strongest clock buffer, and the wire from the clock input buffer at
# the corner to the tree's roots gets a repeater halfway. Behind a gate the subtrees are small,
# and release 1.0's 114 strongest buffers there added power and no insertion margin.
proc behind_gate {inst} {
  while {[set driver [net_driver [driver_input_net $inst]]] ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
  return 0
}

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  if {[behind_gate $inst]} continue
  set leaf 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {$leaf} continue
  $inst swapMaster $trunk_master
  incr trunk_count
}
set input_net [$clock_net getName]
lassign [[$clock_net getFirstOutput] getAvgXY] found from_x from_y
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr loads
}
set mid_x [expr {($from_x + $sum_x / $loads) / 2.0 / $dbu}]
set mid_y [expr {($from_y + $sum_y / $loads) / 2.0 / $dbu}]
insert_buffer -net $input_net -buffer_cell $clock_trunk_buffer -buffer_name clk_trunk -net_name clk_trunk_net \
  -location [list $mid_x $mid_y]
utl::info FLW 79 [format "trunk: %d tree buffers made %s, a repeater at (%.1f, %.1f) um" $trunk_count $clock_trunk_buffer $mid_x $mid_y]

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

# A far group gets a copy of its net's driver, a buffer or a clock gate with the same inputs,
# so that it arrives at the same tree level as the rest of the net. A buffer of its own, as up to
# run 09, put it one buffer delay after its neighbours.
proc clone_driver {inst name output_name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  foreach term [$inst getITerms] {
    set pin [$clone findITerm [[$term getMTerm] getName]]
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      $pin connect [$term getNet]
    } elseif {[$term isOutputSignal]} {
      $pin connect $output
    }
  }
  return [list $clone $output]
}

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
    lassign [clone_driver [$driver getInst] clkleaf_$leaf_count clkleaf_net_$leaf_count] buffer leaf_net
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
utl::info FLW 75 "long leaf nets: $leaf_nets nets over $clock_leaf_reach um got $leaf_count copies of their drivers"
connect_supplies

set ::clock_tree_built 1
read_constraints

# GLOBAL-ROUTE PARASITICS
# Run 10's tree was balanced on the placement estimate, whose arrivals correlated 0.371 with
# the routed ones; the global router's correlated 0.977 (standard deviation 3.3 ps), as it sees
# the detours that the routes take. The tree is routed globally here, and each edit below is
# routed again incrementally before arrivals are read.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing

proc routed_edit {script} {
  global_route -start_incremental
  uplevel 1 $script
  connect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# DETOURED LOADS
# A tree net whose loads lie on both sides of a macro can be routed around it. In run 10 the
# net of clkbuf_2_3__f_clk reached three of its ten loads by a 45 um detour south of a register
# file, partly on M3: they had 170 ps of slew and arrived 46 ps after the rest, and the 458
# flip-flops behind them set the insertion delay. Loads that arrive later than their net's
# earliest load by more than the detour limit get a repeater of their own, placed halfway
# from the driver to them and outside the macros, which splits the wire.
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    lappend nets $net
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late tree loads (buffers and clock gates) of a net, as {iterm arrival} pairs, and the
# earliest arrival of its tree loads
proc late_loads {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads [list $iterm [get_property [get_pins [pin_name $iterm]] arrival_max_rise]]
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $loads {lindex $entry 1}]]
  set late {}
  foreach entry $loads {
    if {[lindex $entry 1] - $earliest > $limit} {
      lappend late $entry
    }
  }
  return [list $earliest $late]
}

# The point pushed out of any macro and its halo, to the nearest free side
proc outside_macros {x y} {
  global macro_halo_x macro_halo_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round(($macro_halo_x + 1.0) * $dbu)}]
    set x1 [expr {[$box xMax] + round(($macro_halo_x + 1.0) * $dbu)}]
    set y0 [expr {[$box yMin] - round(($macro_halo_y + 1.0) * $dbu)}]
    set y1 [expr {[$box yMax] + round(($macro_halo_y + 1.0) * $dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set detour_master [[ord::get_db] findMaster $clock_detour_buffer]
set detour_count 0
for {set pass 1} {$pass <= $clock_detour_passes} {incr pass} {
  set repairs {}
  foreach net [tree_nets] {
    lassign [late_loads $net $clock_detour_limit] earliest late
    if {[llength $late]} {
      lappend repairs [list $net $earliest $late]
    }
  }
  if {![llength $repairs]} break
  set moved {}
  routed_edit {
    foreach repair $repairs {
      lassign $repair net earliest late
      set driver [net_driver $net]
      lassign [$driver getLocation] driver_x driver_y
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $late {
        lassign [[lindex $entry 0] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round(($driver_x + $sum_x / [llength $late]) / 2.0)}]
      set y [expr {round(($driver_y + $sum_y / [llength $late]) / 2.0)}]
      lassign [outside_macros $x $y] x y
      lassign [clock_buffer $detour_master clkdetour_$detour_count $net clkdetour_net_$detour_count] buffer output
      foreach entry $late {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set worst [tcl::mathfunc::max {*}[lmap entry $late {lindex $entry 1}]]
      lappend moved [list [$net getName] [$buffer getName] [lmap entry $late {lindex $entry 0}] \
        [expr {$worst - $earliest}] $x $y]
      incr detour_count
    }
  }
  foreach entry $moved {
    lassign $entry net_name buffer_name iterms before x y
    set after [tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]]
    utl::info FLW 133 [format "detour pass %d: %s, %d late loads %.1f ps after its earliest, now on %s at (%.1f, %.1f) um, arriving at %.1f ps" \
      $pass $net_name [llength $iterms] $before $buffer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $after]
  }
}
utl::info FLW 134 "detoured loads: $detour_count repeaters"

# LATENCY BALANCE
# With the delay buffers out, every flip-flop arrives as early as its path allows, and the
# latest of them sets the target. From the root down, one tree level at a time, each buffer or
# clock gate whose latest flip-flop is earlier than the target by one balance step or more gets
# that many balance buffers in front of it. Each round's buffers are routed globally before the
# arrivals are taken again, so a step that came out shorter than assumed is made up further down.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend children [list $inst $iterm]
    }
  }
  return $children
}

proc flop_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Earliest and latest arrival over clock pins
proc arrival_range {pins} {
  set earliest 1e30
  set latest -1e30
  foreach pin $pins {
    set arrival [flop_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Flip-flop clock pins under each node, from the leaves up
proc collect_flops {inst} {
  upvar flops_under flops_under
  set pins {}
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach child [tree_children $net] {
    lappend pins {*}[collect_flops [lindex $child 0]]
  }
  dict set flops_under [$inst getName] $pins
  return $pins
}

set flops_under {}
set level [tree_children $clock_net]
foreach child $level {
  collect_flops [lindex $child 0]
}
set clock_pins [clock_flop_pins clk]
lassign [arrival_range $clock_pins] earliest target
set target_pin ""
foreach pin $clock_pins {
  if {[flop_arrival $pin] == $target} {
    set target_pin $pin
    break
  }
}
utl::info FLW 77 [format "clk arrivals at the slow corner before balancing: %.1f to %.1f ps, the latest at %s" $earliest $target $target_pin]

set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
set chains {}
set balance_count 0
set depth 0
set rounds 0
while {[llength $level]} {
  set next {}
  set pending {}
  foreach child $level {
    lassign $child inst iterm
    foreach grandchild [tree_children [output_net $inst]] {
      lappend next $grandchild
    }
    if {[llength [dict get $flops_under [$inst getName]]]} {
      lappend pending [list $inst $iterm $clock_balance_step]
    }
  }
  # One buffer a node a round; a node's next buffer is assumed as slow as its last one.
  set before {}
  while {[llength $pending]} {
    # Every arrival of the round is read before the first edit, which takes the parasitics
    # off the nets that it touches until they are routed and estimated again.
    set chosen {}
    foreach entry $pending {
      lassign $entry inst iterm step
      set latest [lindex [arrival_range [dict get $flops_under [$inst getName]]] 1]
      if {$latest + $step > $target} continue
      dict set before [$inst getName] $latest
      lappend chosen [list $inst $iterm]
    }
    set added {}
    global_route -start_incremental
    foreach entry $chosen {
      lassign $entry inst iterm
      lassign [$inst getLocation] x y
      lassign [clock_buffer $balance_master clkbal_$balance_count [$iterm getNet] clkbal_net_$balance_count] buffer net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $net
      lappend added [list $inst $iterm $buffer]
      dict lappend chains [$inst getName] [list $inst $iterm $buffer]
      incr balance_count
    }
    set pending {}
    connect_supplies
    global_route -end_incremental
    if {![llength $added]} break
    estimate_parasitics -global_routing
    incr rounds
    # The step is what the node's latest flip-flop moved, the buffer's own delay and the
    # slower edge that it hands to the node together.
    foreach entry $added {
      lassign $entry inst iterm buffer
      set latest [lindex [arrival_range [dict get $flops_under [$inst getName]]] 1]
      set step [expr {$latest - [dict get $before [$inst getName]]}]
      lappend pending [list $inst $iterm [expr {max($step, 1.0)}]]
    }
  }
  incr depth
  set level $next
}
# A first buffer can move a node further than the step assumed for it. Where a node's latest
# flip-flop now passes the target by more than the trim tolerance, its last buffer comes out.
set trimmed {}
dict for {name chain} $chains {
  lassign [lindex $chain end] inst iterm buffer
  set latest [lindex [arrival_range [dict get $flops_under $name]] 1]
  if {$latest > $target + $clock_balance_trim} {
    lappend trimmed [list $iterm $buffer]
  }
}
global_route -start_incremental
foreach entry $trimmed {
  lassign $entry iterm buffer
  set net [$iterm getNet]
  set input_net [driver_input_net $buffer]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr balance_count -1
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 80 "[llength $trimmed] balance buffers taken out again where a node passed the target"

lassign [arrival_range $clock_pins] earliest latest
utl::info FLW 78 [format "clk arrivals at the slow corner after %d balance buffers over %d levels and %d rounds: %.1f to %.1f ps" \
  $balance_count $depth $rounds $earliest $latest]

# AXI TREE
# The AXI tree is much smaller than the core tree, so its insertion is raised by buffers at
# its root until the two trees' mean flip-flop arrivals at the slow corner agree within one
# buffer delay. The crossings between the two clocks then see matched trees.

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
set axi_master [[ord::get_db] findMaster $axi_delay_buffer]
for {set added 0} {$added < 12} {incr added} {
  set core_mean [mean_flop_arrival clk]
  set axi_mean [mean_flop_arrival s_axi_aclk]
  utl::info FLW 67 [format "mean flip-flop arrival at the slow corner: clk %.1f ps, s_axi_aclk %.1f ps" $core_mean $axi_mean]
  if {$core_mean - $axi_mean < 15.0} break
  # The new buffer takes over every load of the port's net. insert_buffer is not used here: in
  # the router's incremental mode it leaves the parasitics inconsistent (EST-0104).
  routed_edit {
    set port_clock_net [port_net s_axi_aclk]
    set loads [lmap iterm [$port_clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [clock_buffer $axi_master axi_clock_delay_$added $port_clock_net axi_clock_delay_net_$added] buffer net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {[$axi_port_box xMin] + round(2.0 * $added * $dbu)}] [expr {[$axi_port_box yMax] + $dbu}]
    $buffer setPlacementStatus PLACED
  }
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
