source [file dirname [info script]]/common.tcl

# Worst margin of the paths through each group of ports: setup at the slow corner or hold at
# the fast one, one corner a session as signoff times them (PORTS_DB, PORTS_SPEF, PORTS_CORNER).
foreach name {PORTS_DB PORTS_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    utl::error FLW 135 "$name names no file"
  }
}
set corner $::env(PORTS_CORNER)
set kind [dict get {slow max fast min} $corner]
read_views [list $corner]
read_db $::env(PORTS_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(PORTS_SPEF)

set groups {
  west  {op_valid op_data[*] op_ready ret_ready ret_valid ret_thread[*] ret_data[*] rst_n}
  north {fill_valid fill_addr[*] fill_data[*] fill_ready drain_req_valid drain_req_addr[*] drain_ready drain_req_ready drain_valid drain_data[*]}
  axi   {s_axi_*}
}
foreach {group patterns} $groups {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]

  # The paths of one search are read before the next search frees them.
  set worst ""
  foreach side [list [list -from $inputs] [list -to $outputs]] {
    foreach path [find_timing_paths {*}$side -path_delay $kind] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 136 "no $kind path through the $group ports"
  }
  puts [format "FIGURE port_margin %s %s %s %.1f ps, %s" $group $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $where]
}
