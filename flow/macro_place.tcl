source [file dirname [info script]]/common.tcl

open_stage 2_2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

proc masters_named {name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 30 "[llength $found] instances of $name, four expected"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro puts the pins on their tracks by rounding the location, which can lift a bank
# above the core's top edge: such a bank is lowered by the excess.
proc place_bank {inst left bottom orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double($dbu)}]
  set again {}
  for {set round 0} {$round < 4} {incr round} {
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient {*}$again
    set excess [expr {[[$inst getBBox] yMax] / double($dbu) - $top}]
    if {$excess <= 0} {
      return
    }
    set bottom [expr {$bottom - $excess - 0.001}]
    $inst setPlacementStatus PLACED

    # place_macro takes the bank's own old place for an overlap; check_macros judges overlaps.
    set again -allow_overlap
  }
}

# Two mirrored pairs from west to east. The first bank of a pair is mirrored so that its pins
# face those of the second across the channel. Returns the channels as {left right}.
proc place_pairs {banks lefts bottom channel} {
  set channels {}
  foreach left $lefts pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
    lassign $pair pair_left pair_right
    lassign [size_of $pair_left] width height
    place_bank $pair_left $left $bottom MY
    set right [expr {$left + $width + $channel}]
    place_bank $pair_right $right $bottom R0
    lappend channels [list [expr {$left + $width}] $right]
  }
  return $channels
}

# DATA BANKS
# Flush with the core's top edge, two pairs spread evenly across it, pin edges facing the
# channels below the fill and drain pins.
set databanks [masters_named $databank_master]
lassign [size_of [lindex $databanks 0]] databank_width databank_height
set pair_width [expr {2 * $databank_width + $databank_channel}]
set gap [expr {($core_width - 2 * $pair_width) / 3.0}]
set databank_bottom [expr {$core_top - $databank_height}]
set databank_lefts [list [expr {$core_left + $gap}] [expr {$core_left + 2 * $gap + $pair_width}]]
set databank_channels [place_pairs $databanks $databank_lefts $databank_bottom $databank_channel]

# REGISTER-FILE BANKS
# A row across the middle, below the LSU strip, with the two pairs back to back around the
# core's centre so that the crossbar sits at the four channel mouths.
set regfiles [masters_named $regfile_master]
lassign [size_of [lindex $regfiles 0]] regfile_width regfile_height
set pair_width [expr {2 * $regfile_width + $regfile_channel}]
set back_gap [expr {2 * $macro_halo_x}]
set row_left [expr {$core_left + ($core_width - 2 * $pair_width - $back_gap) / 2.0}]
set regfile_bottom [expr {$databank_bottom - $lsu_strip - $regfile_height}]
set regfile_lefts [list $row_left [expr {$row_left + $pair_width + $back_gap}]]
set regfile_channels [place_pairs $regfiles $regfile_lefts $regfile_bottom $regfile_channel]

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Soft blockages keep ordinary cells out of the channels, except at the mouths where the bank
# port registers sit. Data-bank channels open to the south and register-file channels at
# both ends.
proc soft_blockage {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

foreach channel $databank_channels {
  lassign $channel left right
  soft_blockage $left [expr {$databank_bottom + $channel_mouth}] $right $core_top
}
foreach channel $regfile_channels {
  lassign $channel left right
  soft_blockage $left [expr {$regfile_bottom + $channel_mouth}] $right [expr {$regfile_bottom + $regfile_height - $channel_mouth}]
}

# REPORT
set report [open $flow_dir/reports/macros.txt w]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach channel [concat $databank_channels $regfile_channels] {
  puts $report [format "channel %8.3f to %8.3f, %.3f um wide" {*}$channel [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}
close $report

check_macros 8
save_stage 2_3_macros
