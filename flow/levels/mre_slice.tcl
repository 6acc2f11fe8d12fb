# mre_slice outline and SRAM places

# Outline on the row (0.270 um) and M4 track (0.048 um) grids in y and on the site (0.054 um) and M5 track (0.048 um)
# grids in x
set die_width 150.336
set die_height 136.080
set walker_channel 16.200
set rewriter_channel 16.200
set pin_band 0.80

# Node banks, templates and tables side by side across the core, each column as tall as the core allows
proc place_srams {} {
  global core_llx core_lly core_height short tall sram_width bank_gap walker_channel rewriter_channel macro_halo
  global x_step y_step node_rams template_rams window_ram group_ram

  # Place the node banks in two columns facing the walker, centred in the core's height
  set bank_east [place_node_banks [snap [expr {$core_lly + $core_height / 2 - $short - $bank_gap / 2}] $y_step]]

  # Place the templates facing the rewriter, the first back to back with the east banks
  set template_low [snap [expr {$core_lly + ($core_height - $tall) / 2}] $y_step]
  set template_west [expr {$bank_east + $sram_width}]
  set template_east [snap [expr {$template_west + $sram_width + $rewriter_channel}] $x_step]
  place_macro -macro_name [lindex $template_rams 0] -location [list $template_west $template_low] -orientation MY
  place_macro -macro_name [lindex $template_rams 1] -location [list $template_east $template_low] -orientation R0

  # Place the window and group tables facing the ingress logic along the pin edge
  set lookup_west [expr {$template_east + $sram_width}]
  place_macro -macro_name $window_ram -location [list $lookup_west $core_lly] -orientation MY
  place_macro -macro_name $group_ram -location [list $lookup_west [snap [expr {$core_lly + $tall + 2 * $macro_halo}] $y_step]] -orientation MY
}
