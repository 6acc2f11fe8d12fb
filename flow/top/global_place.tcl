# mre_top global placement

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/6_scan_swap.odb
load_timing $sdc_func

# Hold the scan enable unbuffered, because its tree is built by location once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Hold each slice's gate input registers beside its pins
set held [hold_slice_gate_registers]

# Hold the level's groups of spine cells in their regions
make_spine_regions

# Place by timing, with ideal clocks ahead of the tree
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Free the held registers for legalisation
foreach register $held { $register setPlacementStatus PLACED }

# Report setup and the slices' gate inputs
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_slice_pin_share "global place"

# Save
save_stage 7_global_place
