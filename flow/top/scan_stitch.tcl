# mre_top scan stitch

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/7_global_place.odb
set block [ord::get_db_block]

# Take the slices off the scan enable while the spine's tree is built, and put them back on the port after
# Each slice buffers its own scan enable behind its pin, so the spine's tree serves only its own flops and gates.
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set slice_enables {}
foreach iterm [$enable_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_enables $iterm
    $iterm disconnect
  }
}
puts "scan stitch: [llength $slice_enables] slice scan enables held apart"

# Stitch the spine's own chains, four on the core clock and one on the register port clock
# Slice chains run through their own ports and are wired in the netlist already.
set scan_enable scan_en
set scan_clock_ports {clk reg_clk}
set scan_groups {{4 scan_in scan_out clk 32} {1 scan_in scan_out reg_clk 36}}
set scan_port_side west
# Keep each clock gate's registers together in a chain, so that shift paths stay inside one branch of the tree
set scan_order_by_gate 1
source $root/flow/scan_stitch.tcl

# Reconnect the slices to the scan enable port
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm $slice_enables { $iterm connect $enable_net }

# Save
save_stage 8_scan_stitch
write_verilog $build/8_scan_stitch.v
