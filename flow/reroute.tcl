# ROUTING A ROUTED DATABASE AGAIN
# Procedures of the ECO stage's repair on the routed database (flow/eco.tcl) and of the
# metal-only ECO on a base's final database (flow/metal_eco.tcl). Both route a few nets again
# and keep every other wire as it was.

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
# (DRT-1231 in the ECO stage of run 07).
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

# Nets with an M1 or M2 wire over one of the boxes (x0 y0 x1 y1 in database units), or a via
# down from M2 or M3 onto one, lose their wires, and their names are returned. Kept fixed, such
# wires left new pins no access on M2 in the ECO stage (run 09: 3 M2 shorts). The boxes are
# binned by 2 um.
proc take_off_nets_over_boxes {boxes} {
  set block [ord::get_db_block]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach rect $boxes {
    for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
        dict lappend bins $bx,$by $rect
      }
    }
  }
  set found {}
  if {![llength $boxes]} {
    return $found
  }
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
        # a via from M2 or M3 down lands on M1 or M2 at the previous point
        if {[[[$decoder getTechVia] getBottomLayer] getName] in {M1 M2} && [llength $previous]} {
          lassign $previous x y
          set hit [in_bins $bins $bin [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
        }
        continue
      }
      if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous] && [[$decoder getLayer] getName] in {M1 M2}} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set hit [in_bins $bins $bin [expr {min($x0, $x1) - 9}] [expr {min($y0, $y1) - 9}] \
                                    [expr {max($x0, $x1) + 9}] [expr {max($y0, $y1) + 9}]]
      }
      set previous $point
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend found [$net getName]
    }
  }
  return $found
}

# True when the rectangle overlaps a binned box by more than an edge
proc in_bins {bins bin x0 y0 x1 y1} {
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

# Nets that had wires in the shapes taken before the change and have none now, other than the
# nets named in known: an incremental global route takes off the wires of nets that it routes
# again where a change crowds a gcell.
proc nets_taken_off {shapes_before known} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    set name [$net getName]
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] eq ""} continue
    if {$name ni $known} {
      lappend found $name
    }
  }
  return $found
}

# The detailed router takes a net with wires as its own to check and rip up, and it reads an
# existing wire without its TAPER marks, so the pin connections of the clock nets with a
# non-default rule come back under the doubled spacing (ECO stage of run 07: 892 violations
# against the rails). Every wire that is kept is therefore handed to the router as FIXED, by a
# one-point path in front of it, because the router takes the type of a net's first path.
# The result maps each such net to its original wire and the shape of the marked one.
proc hold_wires_fixed {} {
  set block [ord::get_db_block]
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
  return $kept
}

# The original wires go back after the route. The result lists the held nets whose marked wire
# the router changed.
proc restore_held_wires {kept} {
  set block [ord::get_db_block]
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
  return $moved
}

# Detailed route with the flow's options; the result is the violation count of its log, or an
# error. A failed route leaves the router's own copy of the design half changed, and a second
# detailed_route in the same session starts from that copy, so a caller stops instead.
proc detailed_route_counted {drc_report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 -or_seed 7 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -code error "detailed routing failed: $message"
  }
  set violations ""
  foreach line [split $log "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} {
    return -code error "no violation count in the detailed router's log"
  }
  return $violations
}
