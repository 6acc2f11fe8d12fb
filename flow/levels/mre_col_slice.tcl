# mre_col_slice outline and SRAM places

# Outline of the column derivative, 1,030 sites (0.108 um mirror steps) wide and 85 row pairs of 2.160 um tall, so that
# the upper slices of the top keep their pins on the M4 tracks
set die_width 111.240
set die_height 183.600
set walker_channel 16.200
set rewriter_channel 16.200
set pin_band 0.80

# Two groups stacked along the pin edge, in the order of the data flow from the ingress pins in the south half to the
# copy pins in the north half: the node banks round the walker with the window and group tables beside them, then the
# templates round the rewriter
proc place_srams {} {
  global core_llx core_lly core_ury short tall sram_width bank_gap walker_channel rewriter_channel macro_halo
  global x_step y_step node_rams template_rams window_ram group_ram

  # Place the node banks in two columns facing the walker, stacked in the south group
  set bank_east [place_node_banks [snap [expr {$core_lly + $macro_halo}] $y_step]]

  # Place the window table back to back with the east banks and the group table above it, both facing the ingress logic
  set lookup_west [expr {$bank_east + $sram_width}]
  place_macro -macro_name $window_ram -location [list $lookup_west $core_lly] -orientation MY
  place_macro -macro_name $group_ram -location [list $lookup_west [snap [expr {$core_lly + $tall + 2 * $macro_halo}] $y_step]] -orientation MY

  # Place the templates facing the rewriter in the north group, against the core's top edge
  set template_low [snap [expr {$core_ury - $tall - $macro_halo}] $y_step]
  set template_east [snap [expr {$core_llx + $sram_width + $rewriter_channel}] $x_step]
  place_macro -macro_name [lindex $template_rams 0] -location [list $core_llx $template_low] -orientation MY
  place_macro -macro_name [lindex $template_rams 1] -location [list $template_east $template_low] -orientation R0
}

# Keep 30 ps more on the port paths in threshold recovery, 40 ps in all
# Recovery on the released slice used the slack that the port budgets leave there, which took the flat run's egress
# group from 72.7 to 14.5 ps (run r33).
set recovery_port_margin 30

# Pins in the order of the column's data flow, from the bottom of the band up: reset, wake and the descriptor nearest
# the ingress at the die's south end, the register port toward the register core at the die's middle, and the copy
# port's valid and credit at the top, nearest the egress at the north end
# With the released order, out_valid of a lower slice stood 283 um from the egress, 70 um farther than in release 1.5,
# on the paths into the egress arbiter that set the top's worst slack.
set south_pins {rst_n wake in_valid in_desc in_credit busy scan_en cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}
set north_pins {out_desc out_valid out_credit}
