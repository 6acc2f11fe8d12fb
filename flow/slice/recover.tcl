# Slice threshold recovery on the routed database

source [file dirname [info script]]/settings.tcl
source $root/flow/vt_recovery.tcl
load_built $build/11_eco.odb
set reports $build/reports

# Time the routed slice on extracted wires
time_extracted 12_recover
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "recover: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
threshold_counts "recover: before"

# Tighten the port budgets where the level keeps more margin on the port paths
if {$recovery_port_margin > 0} {
  slice_port_budgets $recovery_port_margin
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "recover: port budgets %d ps tighter, setup %.1f ps at SS" $recovery_port_margin $setup_before]
}

# Move logic up a threshold wherever the slack after the move stays above the margin
set recovery_moves [dict create]
recover_thresholds recover SL L $recovery_margin $hold_margin [dict create]
recover_thresholds recover L R $recovery_margin $hold_margin [dict create]

# Undo moves that together took a path below the margin, or a pin over its limits
recovery_settle recover [expr {min($recovery_margin, $setup_before)}] [expr {min($hold_margin, $hold_before)}]
recovery_electrical recover
threshold_counts "recover: after"
if {$recovery_port_margin > 0} { slice_port_budgets 0 }

# Save, with the wires as they are
write_db $build/12_recover.odb
write_def $build/12_recover.def
puts "recover: wrote $build/12_recover.odb"

# Report timing at both corners on the same wires
puts [format "recover: after, setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/12_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/12_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.rpt
