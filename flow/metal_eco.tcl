set script [file normalize [info script]]
source [file dirname $script]/common.tcl

set base_db $::env(ECO_BASE)
set changes_file $::env(ECO_CHANGES)
set eco_name [file rootname [file tail $changes_file]]
set report_file $flow_dir/reports/$eco_name.txt
file mkdir $flow_dir/reports $flow_dir/logs
set ::clock_tree_built 1

proc slack_line {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF, slew violations %d, capacitance violations %d" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# EXTRACTED TIMING
# Extraction drops the router's patches from the session's database, so the written database is
# extracted in a session of its own: this script again, with ECO_TIMING set. The nets of the
# change are timed by name at both corners.
if {[info exists ::env(ECO_TIMING)]} {
  read_views $timing_corners
  read_db $::env(ECO_TIMING)
  read_constraints
  set_parasitics
  set spef $::env(ECO_SPEF)
  lassign [extract_for_timing $spef] missing drivers
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  set report [open $report_file a]
  puts $report "\n$::env(ECO_TIMING) extracted ($missing of $drivers drivers without parasitics):\n  [slack_line]"
  foreach net [split $::env(ECO_NETS)] {
    foreach {corner path_delay} {slow max fast min} {
      set paths [find_timing_paths -through [get_nets $net] -path_delay $path_delay -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        close $report
        utl::error FLW 170 "no timed path through $net at the $corner corner"
      }
      set path [lindex $paths 0]
      puts $report [format "  %-24s %s %-5s slack %7.1f ps  %s -> %s" $net $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report
  utl::info FLW 171 "[file tail $::env(ECO_TIMING)] extracted: [slack_line]"
  exit
}

# Opcodes and data of a wire, which change with any shape, via or connection
proc wire_shape {wire} {
  set shape {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend shape [$wire getOpcode $i] [$wire getData $i]
  }
  return $shape
}

# The decoder gives a patch's corners only through output arguments, which Tcl cannot take,
# so they are read from the wire's own steps: an opcode 14 with three operands after it.
proc wire_rects {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# ROUTING SESSION
# Every net with wires that the ECO does not route is made special, its wire rebuilt as special
# boxes of the same extent, so that both routers take it as a fixed obstacle and the detailed
# router works only where the ECO's nets run. Reading the database instead of a DEF crashed the
# router in this setup. Note that the detailed router does not check corner spacing against
# special wires, so a new wire can end too close to a held one on M1 to M3.
if {[info exists ::env(ECO_ROUTE)]} {
  set route_dir $::env(ECO_ROUTE)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $route_dir/edited.def
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set stream [open $route_dir/nets.txt]
  set routed [split [string trim [read $stream]] "\n"]
  close $stream

  set decoder [odb::dbWireDecoder]
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set rects [wire_rects $wire]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set previous {}
        continue
      }
      if {$op == $odb::dbWireDecoder_RULE} {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 ext0
          if {$y0 == $y} {
            odb::dbSBox_create $special $layer [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}] NONE
          } else {
            odb::dbSBox_create $special $layer [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}] NONE
          }
        }
        set previous [list $x $y $ext]
        continue
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        lassign $previous x y
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set previous [list $x $y $half]
        continue
      }
      if {$op == $odb::dbWireDecoder_RECT} {
        lassign $previous x y
        set rects [lassign $rects rect]
        lassign $rect x0 y0 x1 y1
        odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  utl::info FLW 187 "$held nets held as special wires, [llength $routed] nets to route"

  global_route -allow_congestion -congestion_report_file $route_dir/congestion.rpt
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $route_dir/drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -or_seed 7 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 188 "detailed routing of the ECO's nets failed: $message"
  }
  set violations ""
  foreach line [split $log "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} {
    utl::error FLW 189 "no violation count in the detailed router's log"
  }

  set stream [open $route_dir/wires.txt w]
  puts $stream "violations $violations"
  foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    puts $stream "net $name"
    set rects [wire_rects $wire]
    $decoder begin $wire
    # A path is written once its non-default rule, which the decoder gives as the next step, is
    # known.
    set path ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RULE} {
        append path " [[[$decoder getRule] getNonDefaultRule] getName]"
        continue
      }
      if {$path ne ""} {
        puts $stream $path
        set path ""
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        set path "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        puts $stream "point [$decoder getPoint]"
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        puts $stream "point [$decoder getPoint_ext]"
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        puts $stream "techvia [[$decoder getTechVia] getName]"
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        puts $stream "via [[$decoder getVia] getName]"
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set rects [lassign $rects rect]
        puts $stream "rect $rect"
      } elseif {$op == $odb::dbWireDecoder_ITERM} {
        set iterm [$decoder getITerm]
        puts $stream "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      } elseif {$op == $odb::dbWireDecoder_BTERM} {
        puts $stream "bterm [[$decoder getBTerm] getName]"
      } else {
        close $stream
        file delete $route_dir/wires.txt
        utl::error FLW 190 "$name: the router's wire holds a decoder step ($op) that the copy does not carry"
      }
    }
  }
  close $stream
  exit
}

read_views $timing_corners
read_db $base_db
read_constraints
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE LIST
# gate NAME KIND PIN=NET ...   a spare of KIND whose output drives the new net NAME
# move INST/PIN FROM TO        an existing pin leaves net FROM for net TO
set gates {}
set moves {}
set stream [open $changes_file]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "gate" && [llength $words] >= 4} {
    set pins {}
    foreach word [lrange $words 3 end] {
      if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} {
        utl::error FLW 160 "$changes_file:$number: '$word' is not PIN=NET"
      }
      dict set pins $pin $net
    }
    dict set gates [lindex $words 1] [list [lindex $words 2] $pins]
  } elseif {[lindex $words 0] eq "move" && [llength $words] == 4} {
    lappend moves [lrange $words 1 3]
  } else {
    utl::error FLW 161 "$changes_file:$number: cannot read '$line'"
  }
}
close $stream
if {![dict size $gates] && ![llength $moves]} {
  utl::error FLW 162 "$changes_file holds no change"
}

# Names of the list resolve to a new gate's net or to a net of the base.
proc find_net {name} {
  global gates aliases block changes_file
  if {[info exists aliases] && [dict exists $aliases $name]} {
    return [dict get $aliases $name]
  }
  if {[dict exists $gates $name]} {
    return $name
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 163 "$changes_file names $name, which is neither a new gate nor a net of the base"
  }
  return $name
}

# BASE
# Places of every cell, fill included, and the shape of every signal wire, to prove afterwards
# that no cell changed and to list the nets that were routed again.
proc routed_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    dict set shapes [$net getName] [expr {$wire eq "NULL" ? "" : [wire_shape $wire]}]
  }
  return $shapes
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

set shapes_before [routed_shapes]
set places_before [cell_places]

# SPARES
# A spare is free while every input but a flip-flop's clock and scan pins is on its cluster's
# tie net and no other output drives a net. A flip-flop's QN stays on its scan chain.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The kind is read from the spare's name (spare_<cluster>_<kind>_<copy>).
set free {}
set free_count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind] || ![spare_free $inst]} continue
  dict lappend free $kind $inst
  dict incr free_count $kind
}
utl::info FLW 164 "free spares by kind: $free_count"

# Pins that a gate connects: the driver of each input net, an earlier new gate, and the pins that
# move onto its output.
set placed {}
proc anchor_points {name} {
  global gates moves placed block
  set points {}
  dict for {pin net} [lindex [dict get $gates $name] 1] {
    if {[dict exists $placed $net]} {
      lappend points [list {*}[center [dict get $placed $net]] input]
      continue
    }
    if {[dict exists $gates $net]} continue
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [list {*}[center [$driver getInst]] input]
    }
  }
  foreach move $moves {
    lassign $move pin from to
    if {$to eq $name} {
      lappend points [list {*}[center [$block findInst [lindex [split $pin /] 0]]] output]
    }
  }
  return $points
}

# PICK
# The distance to the inputs counts twice, and among spares within 2 um of the same cost the one
# nearest its inputs is taken. A gate that drives a long wire then stands at the wire's source.
# With equal weights every spare along the wire cost the same, and the first trial on the real
# base put both strong inverters 17 and 37 um away from their single-drive gates.
set taken {}
dict for {name entry} $gates {
  lassign $entry kind pins
  dict for {pin net} $pins {
    find_net $net
  }
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    utl::error FLW 165 "no free spare of kind $kind left for $name"
  }
  set points [anchor_points $name]
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [center $inst] x y
    set cost 0
    set input_cost 0
    foreach point $points {
      lassign $point px py side
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      incr cost $distance
      if {$side eq "input"} {
        incr cost $distance
        incr input_cost $distance
      }
    }
    if {$best eq "" || $cost < $best_cost - 2 * $dbu ||
        ($cost <= $best_cost + 2 * $dbu && $input_cost < $best_input_cost)} {
      set best $inst
      set best_cost $cost
      set best_input_cost $input_cost
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set placed $name $best
  lappend taken [list $name $kind $best [expr {$best_cost / double($dbu)}]]
}

# CONNECT
# Each gate's output gets a new net, and its listed inputs leave the tie net. The tie cell stays.
# Spares and tie nets are kept from change, which odb also applies to their connections, so the
# mark is lifted for the edit and set again. A spare flip-flop has only QN, which drives the next
# flip-flop's SI. QN stays on that scan net and the fix's loads join it, so the chain keeps its
# length and order, and the list's name for the flip-flop stands for the scan net.
set touched {}
set aliases {}
dict for {name inst} $placed {
  set scan_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set scan_net [[$iterm getNet] getName]
    }
  }
  if {$scan_net ne ""} {
    dict set aliases $name $scan_net
    lappend touched $scan_net
    utl::info FLW 184 "$name: [$inst getName] keeps QN on its scan net $scan_net, which takes the fix's loads"
    continue
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 166 "a net named $name is already in the base"
  }
  $net setSigType SIGNAL
  lappend touched $name
}
dict for {name inst} $placed {
  lassign [dict get $gates $name] kind pins
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set net_name [find_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SE SI}} {
      utl::error FLW 167 "[[$inst getMaster] getName] has no free input $pin for $name"
    }
    set tie [$iterm getNet]
    lappend touched [$tie getName] $net_name
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect [$block findNet $net_name]
  }
  if {![dict exists $aliases $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect [$block findNet $name]
      }
    }
  }
  $inst setDoNotTouch $dont_touch
}
foreach move $moves {
  lassign $move pin from to
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL"} {
    utl::error FLW 169 "$changes_file moves $pin, which is not in the base"
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    utl::error FLW 172 "$pin is on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}], not on $from"
  }
  $iterm disconnect
  $iterm connect [$block findNet [find_net $to]]
  lappend touched $from [find_net $to]
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Other nets' M1 and M2 wires over a taken spare or over a spare of its cluster, whose tie net
# is routed again, and their vias down from M2 and M3 there, are taken off as well, as in the
# routed-database repair, so that the router can reach the spares' pins.
set margin [expr {round($eco_free_margin * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set near [expr {$inst in [dict values $placed]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]] &&
        [[$iterm getNet] getName] in $touched} {
      set near 1
    }
  }
  if {!$near} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

proc over_spares {x0 y0 x1 y1} {
  global boxes
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

set neighbours {}
set decoder [odb::dbWireDecoder]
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
      if {[[[$decoder getTechVia] getBottomLayer] getName] in {M1 M2} && [llength $previous]} {
        lassign $previous x y
        set hit [over_spares [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
      }
      continue
    }
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
    set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
    if {[llength $previous] && [[$decoder getLayer] getName] in {M1 M2}} {
      lassign $previous x0 y0
      lassign $point x1 y1
      set hit [over_spares [expr {min($x0, $x1) - 9}] [expr {min($y0, $y1) - 9}] \
                           [expr {max($x0, $x1) + 9}] [expr {max($y0, $y1) + 9}]]
    }
    set previous $point
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    lappend neighbours [$net getName]
  }
}
utl::info FLW 173 "[llength $touched] touched nets, and [llength $neighbours] nets over [llength $boxes] spares of the clusters used, to route again"

# ROUTE
# A detailed route of the whole filled database takes every held wire through its first pass
# (5 minutes for a tenth of the die on two threads, at 11 GB), so the nets are routed in a
# session of their own instead: this script again, with ECO_ROUTE set, on a DEF of the edited
# database in which every held net is special. Their wiring is then copied into this database,
# where no other wire has been touched.
set routed [lsort -unique [concat $touched $neighbours]]
set route_dir $flow_dir/route
file mkdir $route_dir
write_def $route_dir/edited.def
set stream [open $route_dir/nets.txt w]
puts $stream [join $routed "\n"]
close $stream
set env(ECO_ROUTE) $route_dir
set failed [catch {
  exec openroad -exit -no_init -threads [thread_count] $script > $flow_dir/logs/${eco_name}_route.log 2>@1
} message]
if {$failed || ![file exists $route_dir/wires.txt]} {
  utl::error FLW 175 "routing the ECO's nets failed: $message; see logs/${eco_name}_route.log"
}
unset env(ECO_ROUTE)

# The dump holds the router's violation count and, for each net, its paths, points, vias,
# patches and pin ends in the wire decoder's order.
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set violations ""
set wired {}
set stream [open $route_dir/wires.txt]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set args [lrange $words 1 end]
  switch -- [lindex $words 0] {
    violations {
      set violations [lindex $args 0]
    }
    net {
      if {[info exists wire]} {
        $encoder end
      }
      set net [$block findNet [lindex $args 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      lappend wired [$net getName]
    }
    path {
      set layer [$tech findLayer [lindex $args 0]]
      if {[llength $args] == 2} {
        $encoder newPath $layer [lindex $args 1]
      } else {
        set rule [$block findNonDefaultRule [lindex $args 2]]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule [lindex $args 2]]
        }
        if {$rule eq "NULL"} {
          utl::error FLW 191 "no non-default rule [lindex $args 2] for [$net getName]"
        }
        $encoder newPath $layer [lindex $args 1] [$rule getLayerRule $layer]
      }
    }
    point {
      $encoder addPoint {*}$args
    }
    techvia {
      $encoder addTechVia [$tech findVia [lindex $args 0]]
    }
    via {
      set via [$block findVia [lindex $args 0]]
      if {$via eq "NULL"} {
        utl::error FLW 185 "the router made via [lindex $args 0], which this database does not hold"
      }
      $encoder addVia $via
    }
    rect {
      $encoder addRect {*}$args
    }
    iterm {
      $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $args 0]]
    }
    default {
      utl::error FLW 186 "cannot read '$line' in the routed wires"
    }
  }
}
if {[info exists wire]} {
  $encoder end
}
close $stream
if {$violations eq ""} {
  utl::error FLW 176 "no violation count from the ECO's route"
}
set unrouted {}
foreach name $routed {
  if {$name ni $wired && [[$block findNet $name] getITermCount] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 177 "[llength $unrouted] nets of the ECO came back without wires, first [lrange $unrouted 0 4]"
}
# CHECKS
# The cells of the base, fill and spares included, keep their masters, places and status.
set changed_cells {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed_cells $name
  }
}
if {[dict size [cell_places]] != [dict size $places_before]} {
  lappend changed_cells "cell count [dict size $places_before] -> [dict size [cell_places]]"
}
if {[llength $changed_cells]} {
  utl::error FLW 178 "[llength $changed_cells] cells differ from the base, first [lrange $changed_cells 0 4]"
}

set rerouted {}
dict for {name shape} [routed_shapes] {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    lappend rerouted $name
  }
}
set others {}
foreach name $rerouted {
  if {$name ni $routed} {
    lappend others $name
  }
}
check_antennas -report_file $flow_dir/reports/${eco_name}_antennas.txt
connect_supplies
check_supplies

# VIEWS
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
set eco_db $flow_dir/6_eco.odb
write_db $eco_db
write_def $flow_dir/6_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $flow_dir/6_eco.v

# The stream-out's technology file finds the LEFs relative to the DEF's folder, so it is written
# beside the DEF.
set flow_home [file dirname [file dirname $platform_dir]]
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef {*}[lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
  $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram_256x64.lef]
set failed [catch {
  exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $flow_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $flow_dir 2>@1
  exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$design_name -rd in_def=$flow_dir/6_eco.def \
    -rd in_files=[join [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]] -rd seal_file= \
    -rd out_file=$flow_dir/6_eco_partial.gds -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py > $flow_dir/logs/${eco_name}_gds.log 2>@1
} message]
if {$failed} {
  utl::error FLW 179 "streaming out the GDS failed: $message; see logs/${eco_name}_gds.log"
}
file rename -force $flow_dir/6_eco_partial.gds $flow_dir/6_eco.gds

# REPORT
set report [open $report_file w]
puts $report "base [file normalize $base_db], change list [file normalize $changes_file]"
puts $report "\nspares taken (gate, kind, spare, master, place um, pin distance um):"
foreach entry $taken {
  lassign $entry name kind inst distance
  lassign [$inst getLocation] x y
  puts $report [format "  %-16s %-9s %-22s %-22s (%.3f %.3f) %.1f" $name $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    puts $report "      [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
  }
}
puts $report "\npins moved (pin, from, to):"
foreach move $moves {
  puts $report "  [join $move {  }]"
}
puts $report "\nnets rerouted [llength $rerouted]: touched by the change [llength $touched], over spares of the clusters used [llength $neighbours], others [llength $others]"
foreach name [lsort $rerouted] {
  set why [expr {$name in $touched ? "touched" : ($name in $neighbours ? "over a spare" : "other")}]
  puts $report "  $name ($why)"
}
puts $report "\ncells changed from the base 0, detailed routing violations $violations"
close $report

# The project's spare check judges every spare but these for connections and reach.
set stream [open $flow_dir/reports/${eco_name}_spares.txt w]
foreach entry $taken {
  puts $stream [[lindex $entry 2] getName]
}
close $stream

if {$violations > 0} {
  utl::error FLW 180 "$violations routing violations after the ECO; see ${eco_name}_drc.rpt"
}
if {[llength $others]} {
  utl::error FLW 181 "[llength $others] nets that the ECO did not take off were rerouted, first [lrange $others 0 4]"
}

# The base is timed the same way, for comparison, with no net of the change to follow.
file delete $flow_dir/logs/${eco_name}_timing.log
foreach {database spef nets} [list $base_db $flow_dir/base.spef {} $eco_db $flow_dir/6_eco.spef [lmap name [dict keys $placed] {find_net $name}]] {
  set env(ECO_TIMING) $database
  set env(ECO_SPEF) $spef
  set env(ECO_NETS) $nets
  set failed [catch {
    exec openroad -exit -no_init -threads [thread_count] $script 2>@1
  } log]
  set stream [open $flow_dir/logs/${eco_name}_timing.log a]
  puts $stream $log
  close $stream
  if {$failed || ![regexp {FLW-0171\] (.*)$} $log -> timing_line]} {
    utl::error FLW 182 "extracted timing of [file tail $database] failed; see logs/${eco_name}_timing.log"
  }
  utl::info FLW 183 $timing_line
}
