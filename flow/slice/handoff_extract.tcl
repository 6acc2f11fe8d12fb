# mre_slice parasitics and constraints for the top

source [file dirname [info script]]/settings.tcl
set views $build/handoff
set gate_libs $build/sta_libs
file mkdir $views

# Read the routed slice from its DEF, since OpenROAD can't read the layout tool's database
foreach lef $lefs { read_lef $lef }
read_def $build/final.def

# Read the slow corner, the kit's flops and clock gates from the copies whose gate arcs OpenSTA can follow
foreach file [corner_libraries SS] {
  if {[string match *_SEQ_* [file tail $file]]} { set file $gate_libs/[file tail $file] }
  read_liberty $file
}
foreach sram $srams { read_liberty $platform/lib/NLDM/$sram.lib }

# Write one mode's constraints in a session of their own
# Resolve the port budgets' reference pins on the extracted wires at SS, as the sign-off does in its slow session.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $views/mre_slice_slow.spef
  set ::clock_tree_built 1
  read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_sdc -no_timestamp -digits 3 $views/mre_slice.$mode.sdc
  puts "handoff: wrote the $mode constraints in $views"
  exit
}

# Extract with the kit's RC rules and via resistances
# ASAP7 has one set of rules, so the same extraction serves every corner.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $views/mre_slice_$corner.spef
}
puts "handoff: wrote the parasitics of every corner in $views"
