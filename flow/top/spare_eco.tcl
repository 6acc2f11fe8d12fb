# mre_top metal-only ECO

source [file dirname [info script]]/settings.tcl
set eco_fix $::env(ECO_FIX)
set eco_layers $signal_layers
set spare_reach 30.0
load_built $::env(ECO_START)
source $root/flow/spare_eco.tcl

# Report timing at both corners on extracted wires
time_extracted spare_eco
report_timing_at "eco: after" spare_eco
report_slice_clocks eco
