# mre_top global placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/6_scan_swap.odb
load_timing $sdc_func

# Hold the scan enable unbuffered, because its tree is built by location once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Place by timing, with ideal clocks ahead of the tree
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Save
save_stage 7_global_place
