source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

read_views
read_verilog $flow_dir/1_synth.v
link_design $design_name
read_constraints

# SWAP FLOPS
# OpenROAD's scan replacement finds no scan cell on ASAP7, and the scan flop has two more
# pins than the flop, so each flop is rebuilt under its own name with the same nets.
set block [ord::get_db_block]
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> cell flavour] || ![dict exists $scan_flop_of $cell]} {
    utl::error FLW 21 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_of $cell]_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 22 "$swapped flops swapped for scan flops"

# PROVISIONAL CHAINS
# Chains are stitched by name here and again by location after global placement.
set domains [scan_domains]
if {[dict keys $domains] ni {{clk s_axi_aclk} {s_axi_aclk clk} clk}} {
  utl::error FLW 23 "scan flops on clocks [dict keys $domains], not only clk and s_axi_aclk"
}
set core_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  stitch_chain $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set axi_flops {}
if {[dict exists $domains s_axi_aclk]} {
  set axi_flops [dict get $domains s_axi_aclk]
}
stitch_chain $axi_scan_chain $axi_flops

# REPORT
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report "clk flops: [llength $core_flops] in chains 0 to [expr {$core_chains - 1}]"
puts $report "s_axi_aclk flops: [llength $axi_flops] in chain $axi_scan_chain"
close $report

check_constraints
save_stage 2_1_scan
