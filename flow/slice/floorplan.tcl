# Slice floorplan

source [file dirname [info script]]/settings.tcl

# Read the netlist
foreach lef $lefs { read_lef $lef }
load_libraries
read_verilog $build/synth.v
link_design $design
load_timing $sdc_func

# Make the die and rows
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, core [expr {$core_urx - $core_llx}] x [expr {$core_ury - $core_lly}] um"

# Find the SRAMs by their masters and names
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set group_ram [macros_of fakeram7_256x32]
set node_rams [macros_of fakeram_256x64]
set window_ram [macros_of fakeram_256x128 $window_pattern]
set template_rams [macros_of fakeram_256x128 $template_pattern]
if {[llength $group_ram] != 1 || [llength $node_rams] != 4 || [llength $window_ram] != 1 || [llength $template_rams] != 2} {
  error "floorplan: expected 1 group, 4 node, 1 window and 2 template SRAMs, found $group_ram | $node_rams | $window_ram | $template_rams"
}

# Read the macro sizes from their masters
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [macro_size [lindex $node_rams 0]] sram_width short
lassign [macro_size [lindex $template_rams 0]] - tall
set core_height [expr {$core_ury - $core_lly}]

# Snap a macro corner to the row and M4 track grids
proc snap {value step} { expr {round($value / $step) * $step} }
set x_step 0.432
set y_step 2.160

# Place the four node banks in two columns from the core's west edge, facing the walker between them, the lower pair
# at the given height, and return the east column's edge
# A gap parts the stacked banks, because the lowest pin of the upper bank sits 48 nm above its edge and can't be
# reached with the lower bank's obstruction abutting it.
proc place_node_banks {bank_low} {
  global core_llx short sram_width bank_gap walker_channel x_step node_rams
  set bank_high [expr {$bank_low + $short + $bank_gap}]
  set bank_west $core_llx
  set bank_east [snap [expr {$bank_west + $sram_width + $walker_channel}] $x_step]
  place_macro -macro_name [lindex $node_rams 0] -location [list $bank_west $bank_low] -orientation MY
  place_macro -macro_name [lindex $node_rams 1] -location [list $bank_west $bank_high] -orientation MY
  place_macro -macro_name [lindex $node_rams 2] -location [list $bank_east $bank_low] -orientation R0
  place_macro -macro_name [lindex $node_rams 3] -location [list $bank_east $bank_high] -orientation R0
  return $bank_east
}

# Place the SRAMs as the level lays them out
place_srams

# Fix the SRAMs and report where they stand
foreach name [concat $node_rams $template_rams $window_ram $group_ram] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s %7.3f %7.3f %7.3f %7.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Order the pins by the logic behind them, inputs to the ingress and lookup in the south half
proc bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$term getName] -> - index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$term getName]]
    }
  }
  if {![llength $found]} { error "floorplan: no port $name" }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set south {}
foreach name $south_pins { lappend south {*}[bits $name] }
set north {}
foreach name $north_pins { lappend north {*}[bits $name] }

# Spread the scan port pairs evenly, the southern chains among the southern pins
lassign $scan_ports scan_input scan_output
set chain_count [llength [bits $scan_input]]
set half [expr {$chain_count / 2}]
for {set c [expr {$chain_count - 1}]} {$c >= 0} {incr c -1} {
  set pair [list "$scan_input\[$c\]" "$scan_output\[$c\]"]
  if {$c < $half} {
    set at [expr {int(($c + 0.5) * [llength $south] / $half)}]
    set south [linsert $south $at {*}$pair]
  } else {
    set at [expr {int(($c - $half + 0.5) * [llength $north] / ($chain_count - $half))}]
    set north [linsert $north $at {*}$pair]
  }
}

# Spread them on M4 tracks over the middle of the east edge, with the clock at its centre
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.240
set pin_x [expr {$die_width - $pin_length / 2}]
set band_low [expr {$die_height * (1 - $pin_band) / 2}]
set band_high [expr {$die_height * (1 + $pin_band) / 2}]
set middle [expr {$die_height / 2}]
proc on_track {y} {
  global track_pitch track_offset
  expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}
}
proc spread {pins low high} {
  global pin_x pin_layer pin_length
  set step [expr {($high - $low) / [llength $pins]}]
  set y [expr {$low + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $pin_x [on_track $y]] -pin_size [list $pin_length 0.024]
    set y [expr {$y + $step}]
  }
}
place_pin -pin_name clk -layer $pin_layer -location [list $pin_x [on_track $middle]] -pin_size [list $pin_length 0.024]
spread $south $band_low [expr {$middle - 0.5}]
spread $north [expr {$middle + 0.5}] $band_high
puts "floorplan: [llength $south] pins south and [llength $north] north of the clock, between [format %.2f $band_low] and [format %.2f $band_high] um"

# Cut the rows around the macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Save
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
puts "floorplan: wrote $build/2_floorplan.odb"
