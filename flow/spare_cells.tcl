# SPARE CELLS
# Clusters of spare gates and one flip-flop stand on a grid over the standard-cell area, with
# one more cluster between each four over the units where a late fix is likeliest. Every input
# is tied low by the cluster's own tie cell and every gate's output is left open. The flip-flop
# is a scan flip-flop on the core clock, inserted before the chains are stitched: the tree
# builder gives it a leaf and the stitch a place on a chain, so it is tested with the rest and a
# fix that takes it touches neither the tree nor the chains. Clusters in the control area hold
# a second flip-flop on s_axi_aclk, which the stitch puts on the AXI chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_macro_clearance}] \
    [expr {[$box yMin] / double($dbu) - $spare_macro_clearance}] \
    [expr {[$box xMax] / double($dbu) + $spare_macro_clearance}] \
    [expr {[$box yMax] / double($dbu) + $spare_macro_clearance}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# A point on a macro goes to the nearest edge of the macro's clearance, and is dropped if that
# lies on another macro or outside the core.
proc off_macros {x y} {
  global macro_boxes core_box
  foreach box $macro_boxes {
    if {![inside $x $y $box]} continue
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    break
  }
  foreach box $macro_boxes {
    if {[inside $x $y $box]} {
      return {}
    }
  }
  if {![inside $x $y $core_box]} {
    return {}
  }
  return [list $x $y]
}

# DENSE AREAS
# A unit's dense area spans the middle share of its cells' x and y, so that a few cells pulled
# far away by their nets do not stretch it.
proc middle_span {values} {
  global spare_hot_share
  set values [lsort -real $values]
  set count [llength $values]
  set low [expr {int(floor($count * (1.0 - $spare_hot_share) / 2.0))}]
  set high [expr {int(ceil($count * (1.0 + $spare_hot_share) / 2.0)) - 1}]
  return [list [lindex $values $low] [lindex $values $high]]
}

set hot_boxes {}
dict for {area prefixes} $spare_hot_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match $prefix.* $name]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    utl::error FLW 150 "spare cells: the $area area has [llength $xs] cells under $prefixes"
  }
  lassign [middle_span $xs] x0 x1
  lassign [middle_span $ys] y0 y1
  dict set hot_boxes $area [list $x0 $y0 $x1 $y1]
  utl::info FLW 151 [format "spare cells: %s area %.1f to %.1f um by %.1f to %.1f um" $area $x0 $x1 $y0 $y1]
}

# GRID
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(($core_x1 - $core_x0) / $pitch_x)}]
set rows [expr {int(($core_y1 - $core_y0) / $pitch_y)}]
set margin_x [expr {($core_x1 - $core_x0 - $columns * $pitch_x) / 2.0}]
set margin_y [expr {($core_y1 - $core_y0 - $rows * $pitch_y) / 2.0}]
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend candidates [list grid [expr {$core_x0 + $margin_x + ($column + 0.5) * $pitch_x}] \
      [expr {$core_y0 + $margin_y + ($row + 0.5) * $pitch_y}]]
  }
}
# Over the dense areas, widened by half a pitch, a second grid puts a cluster between each four.
for {set row 0} {$row <= $rows} {incr row} {
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {$core_x0 + $margin_x + $column * $pitch_x}]
    set y [expr {$core_y0 + $margin_y + $row * $pitch_y}]
    dict for {area box} $hot_boxes {
      lassign $box x0 y0 x1 y1
      set widened [list [expr {$x0 - $pitch_x / 2.0}] [expr {$y0 - $pitch_y / 2.0}] \
        [expr {$x1 + $pitch_x / 2.0}] [expr {$y1 + $pitch_y / 2.0}]]
      if {[inside $x $y $widened]} {
        lappend candidates [list $area $x $y]
        break
      }
    }
  }
}

set clusters {}
foreach candidate $candidates {
  lassign $candidate area x y
  set point [off_macros $x $y]
  if {![llength $point]} continue
  lassign $point x y
  set crowded 0
  foreach cluster $clusters {
    if {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y) < $spare_min_distance} {
      set crowded 1
      break
    }
  }
  if {!$crowded} {
    lappend clusters [list $area $x $y]
  }
}

# CELLS
# A cluster's cells go side by side in one row, centred on its point, and the detailed placer
# legalizes them with the rest. Every spare and tie is kept from sizing, buffering and removal.
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set kit_width 0.0
foreach {kind cell count} $spare_kit {
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 152 "spare cells: no master $cell"
  }
  set kit_width [expr {$kit_width + $count * [[$db findMaster $cell] getWidth] / double($dbu)}]
}
set kit_width [expr {$kit_width + [$tie_master getWidth] / double($dbu)}]
lassign $spare_axi_kit axi_kind axi_cell axi_count
set axi_master [$db findMaster $axi_cell]

# The flip-flops join the other scan flip-flops' scan enable net. Only the tree stage may
# connect their clock pins, so they are kept from the other stages there.
set spare_clock [[$block findBTerm clk] getNet]
set spare_axi_clock [[$block findBTerm s_axi_aclk] getNet]
set spare_scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set spare_scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$spare_scan_enable eq "" || $spare_scan_enable eq "NULL"} {
  utl::error FLW 154 "spare cells: no scan flip-flop with a scan enable net"
}

set spare_count 0
set spare_area 0.0
set index 0
foreach cluster $clusters {
  lassign $cluster area x y
  set low [odb::dbNet_create $block spare_${index}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set members [list $tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set kit $spare_kit
  if {$area eq $spare_axi_area} {
    lappend kit {*}$spare_axi_kit
  }
  foreach {kind cell count} $kit {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master spare_${index}_${kind}_${copy}]
      foreach iterm [$spare getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind in {flop axi_flop} && $pin in {CLK SE SI}} continue
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind eq "flop"} {
        [$spare findITerm CLK] connect $spare_clock
        [$spare findITerm SE] connect $spare_scan_enable
      } elseif {$kind eq "axi_flop"} {
        [$spare findITerm CLK] connect $spare_axi_clock
        [$spare findITerm SE] connect $spare_scan_enable
      }
      lappend members $spare
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set left [expr {round(($x - $kit_width / 2.0) * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  foreach inst $members {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  incr index
}

# global_connect passes over cells kept from change, so the supplies are joined first.
connect_supplies
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set dense 0
foreach cluster $clusters {
  if {[lindex $cluster 0] ne "grid"} {
    incr dense
  }
}
utl::info FLW 153 [format "spare cells: %d clusters, %d on the grid and %d in dense areas, %d spares of %.1f um2 and %d ties" \
  [llength $clusters] [expr {[llength $clusters] - $dense}] $dense $spare_count $spare_area [llength $clusters]]
