read_db $::env(DATABASE)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} { return load }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} { return flop }
  if {[regexp {^ICG} $master]} { return gate }
  if {[regexp {^(BUF|CKINV|INV|HB)} $master]} { return buffer }
  if {[[$inst getMaster] getType] eq "BLOCK"} { return macro }
  return other
}

# WALK FROM THE PORTS
# A cell's level is the number of buffers and gates between it and the port. Its sinks are
# the flip-flops and macros that it drives.
set census {}
foreach port {clk s_axi_aclk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [sink_kind $inst]
      if {$kind ni {buffer gate load}} continue
      set counts [dict create flop 0 gate 0 buffer 0 load 0 macro 0 other 0]
      set next [output_net $inst]
      if {$next ne "NULL"} {
        foreach sink [$next getITerms] {
          if {[$sink isInputSignal]} {
            dict incr counts [sink_kind [$sink getInst]]
          }
        }
        lappend queue [list $next [expr {$level + 1}]]
      }
      set role [expr {$kind eq "load" ? "dummy load" : [dict get $counts flop] ? "leaf" : "inner"}]
      set key [list $port $level $role [[$inst getMaster] getName]]
      dict lappend census $key [expr {[dict get $counts flop] + [dict get $counts macro]}]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-11s %5s %-10s %-28s %6s %8s %8s" clock level role cell cells sinks "per cell"]
set total 0
foreach key [lsort -dictionary [dict keys $census]] {
  lassign $key port level role master
  set fanouts [dict get $census $key]
  set sinks [tcl::mathop::+ 0 {*}$fanouts]
  set cells [llength $fanouts]
  incr total $cells
  puts $report [format "%-11s %5d %-10s %-28s %6d %8d %8.1f" $port $level $role $master $cells $sinks [expr {double($sinks) / $cells}]]
}
puts $report "tree cells: $total"
close $report
