# mre_slice scan stitch

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/5_global_place.odb

# Stitch eight chains on the core clock and buffer the scan enable
set scan_enable scan_en
set scan_clock_ports {clk}
set scan_port_side east
set scan_groups [list [list $scan_chains scan_in scan_out clk 0]]
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 32
source $root/flow/scan_stitch.tcl

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
write_verilog $build/6_scan_stitch.v
puts "scan stitch: wrote $build/6_scan_stitch.odb"
