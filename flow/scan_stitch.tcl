source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

open_stage 3_1_global

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops under one clock gate are kept together, so that a link between neighbours on a chain
# stays inside one gated branch of the tree and needs no hold buffer in shift mode. The groups
# run up the west half of a stripe and down the east half, so that a chain starts and ends on
# the south edge where its pins are.
proc stripe_order {flops} {
  set members {}
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[location $flop]]
  }
  set groups {}
  dict for {clock placed} $members {
    set x 0
    set y 0
    foreach entry $placed {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    lappend groups [list $placed [expr {$x / [llength $placed]}] [expr {$y / [llength $placed]}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set half [expr {[llength $groups] / 2}]
  set west [lsort -integer -index 2 [lrange $groups 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $groups $half end]]
  set order {}
  foreach group $west {
    foreach entry [lsort -integer -index 2 [lindex $group 0]] {
      lappend order [lindex $entry 0]
    }
  }
  foreach group $east {
    foreach entry [lsort -integer -decreasing -index 2 [lindex $group 0]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

source [file dirname [info script]]/spare_cells.tcl

# CHAINS BY LOCATION
# The core-domain flops are cut into stripes of equal count from west to east, one chain each.
# The AXI-domain flops form the last chain, so no chain crosses a clock domain.
set domains [scan_domains]
set core_flops {}
foreach flop [dict get $domains clk] {
  lappend core_flops [list $flop [lindex [location $flop] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set report [open $flow_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe {}
  foreach entry [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lappend stripe [lindex $entry 0]
  }
  stitch_chain $chain [stripe_order $stripe]
  puts $report "chain $chain: clk, [llength $stripe] flops"
}
set axi_flops {}
if {[dict exists $domains s_axi_aclk]} {
  set axi_flops [dict get $domains s_axi_aclk]
}
stitch_chain $axi_scan_chain [stripe_order $axi_flops]
puts $report "chain $axi_scan_chain: s_axi_aclk, [llength $axi_flops] flops"
close $report

report_stage 3_2_stitch
check_constraints
save_stage 3_2_stitch
