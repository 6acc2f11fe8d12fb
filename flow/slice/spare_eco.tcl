# mre_slice metal-only ECO

source [file dirname [info script]]/settings.tcl
set eco_fix $::env(ECO_FIX)
set eco_layers M2-M6
set spare_reach 30.0
load_built $::env(ECO_START)
source $root/flow/spare_eco.tcl

# Report timing at both corners on extracted wires
time_extracted spare_eco
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_insertion eco
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/spare_eco_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/spare_eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spare_eco_electrical.rpt
