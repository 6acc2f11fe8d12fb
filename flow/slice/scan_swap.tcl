# mre_slice scan swap

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/3_pdn.odb

# Swap the flops, leaving synchroniser first stages out of the chains
set scan_enable scan_en
set scan_exclude {*sync_stage1*}
set scan_wrappers {mre_sync mre_reset_sync}
set scan_sources [glob $root/rtl/lib/*.sv $root/rtl/slice/*.sv]
source $root/flow/scan_swap.tcl

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/4_scan_swap.odb
puts "scan swap: wrote $build/4_scan_swap.odb"
