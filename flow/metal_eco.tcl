set script [file normalize [info script]]
source [file dirname $script]/common.tcl
source [file dirname $script]/reroute.tcl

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

# The global router follows the edits from here, so that it routes the changed nets again.
global_route -start_incremental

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
# routed-database repair, so that the router can reach the spares' pins. So are the wires of
# nets with a pin connection split on a gcell line, which a second detailed route cannot read.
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
set split_nets [split_pin_nets]
foreach name $split_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set neighbours [take_off_nets_over_boxes $boxes]
utl::info FLW 173 "[llength $touched] touched nets, [llength $neighbours] nets over [llength $boxes] spares of the clusters used and [llength $split_nets] nets with a split pin connection, to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${eco_name}_congestion.rpt

# The incremental global route may take other nets' wires off where the change crowds a gcell.
# They are listed apart and routed with the rest.
set ripped [nets_taken_off $shapes_before [concat $touched $split_nets $neighbours]]
utl::info FLW 174 "[llength $ripped] other nets taken off by the incremental global route: [lrange $ripped 0 19]"
set routed [lsort -unique [concat $touched $neighbours $split_nets $ripped]]

# ROUTE
# The route runs in the base's own database, fill included, with every kept wire held FIXED, so
# that the router checks the new wires against the kept ones by every rule and moves none of
# them. An earlier form routed the nets in a session of their own with the kept nets turned into
# special wires, which the router does not check for corner spacing: it left 20 corner-spacing
# misses on a stand-in base and did not converge on release 1.2's base (runs/25-eco-trial.rst).
set kept [hold_wires_fixed]
if {[catch {detailed_route_counted $flow_dir/reports/${eco_name}_drc.rpt} violations]} {
  utl::error FLW 175 "routing the ECO's nets: $violations"
}
set moved [restore_held_wires $kept]
if {[llength $moved]} {
  utl::error FLW 176 "the router changed [llength $moved] held wires, first [lrange $moved 0 4]"
}
set unrouted {}
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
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
puts $report "\nnets rerouted [llength $rerouted]: touched by the change [llength $touched], over spares of the clusters used [llength $neighbours], split pin connections [llength $split_nets], taken off by the global route [llength $ripped], others [llength $others]"
foreach name [lsort $rerouted] {
  set why [expr {$name in $touched ? "touched" : ($name in $neighbours ? "over a spare" :
    ($name in $split_nets ? "split pin connection" : ($name in $ripped ? "global route" : "other")))}]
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
