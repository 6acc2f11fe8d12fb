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

  # Place the node banks in two columns facing the walker between them
  # A gap parts the stacked banks, because the lowest pin of the upper bank sits 48 nm above its edge and can't
  # be reached with the lower bank's obstruction abutting it.
  set bank_low [snap [expr {$core_lly + $core_height / 2 - $short - $bank_gap / 2}] $y_step]
  set bank_high [expr {$bank_low + $short + $bank_gap}]
  set bank_west $core_llx
  set bank_east [snap [expr {$bank_west + $sram_width + $walker_channel}] $x_step]
  place_macro -macro_name [lindex $node_rams 0] -location [list $bank_west $bank_low] -orientation MY
  place_macro -macro_name [lindex $node_rams 1] -location [list $bank_west $bank_high] -orientation MY
  place_macro -macro_name [lindex $node_rams 2] -location [list $bank_east $bank_low] -orientation R0
  place_macro -macro_name [lindex $node_rams 3] -location [list $bank_east $bank_high] -orientation R0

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
