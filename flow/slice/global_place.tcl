# mre_slice global placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/4_scan_swap.odb
load_timing $sdc_func
routing_layers

# Hold the scan enable unbuffered, because its tree is built by location once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Place by timing, with ideal clocks ahead of the tree
set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/5_global_place.odb
puts "global place: wrote $build/5_global_place.odb"
