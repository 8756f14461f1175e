source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, the fast model would take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out_dir $flow_dir/handoff
file mkdir $out_dir

# The SDC's driving cell would be counted into every arc of the model, the clock port's too,
# which makes hold at the modem's level read better than flat timing would. The model is written
# from a run-time copy of the SDC without it.
set stream [open $sdc_file]
set text [read $stream]
close $stream
set model_text [regsub -all -line {^set_driving_cell .*$} $text "# set_driving_cell is left out for the timing model"]
if {$model_text eq $text} {
  utl::error FLW 92 "$sdc_file has no set_driving_cell line to leave out"
}
set sdc_file $flow_dir/handoff_model_$corner.sdc
set stream [open $sdc_file w]
puts -nonewline $stream $model_text
close $stream

set ::clock_tree_built 1
open_stage 6_final [list $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# TIMING MODEL
# The ports are made ideal, so that the modem's own drivers and loads apply at its level.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
write_timing_model -library_name vpu_$corner -cell_name vpu $out_dir/vpu_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/vpu.lef
  write_spef $out_dir/vpu.spef
  set fill_cells {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${master}_ASAP7_75t_$vt
    }
  }
  write_verilog -remove_cells [concat $tap_master $fill_cells] $out_dir/vpu.v
}
