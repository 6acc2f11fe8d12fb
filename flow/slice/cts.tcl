# mre_slice clock tree

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/7_detail_place.odb
load_timing $sdc_func
routing_layers
set_wire_rc -clock -layer M5
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Take the SRAM clock pins off the gated clock, because the tree builder would give them a macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Build the tree below the root gate
set clock_cells [lmap size $clock_buffer_sizes { string cat BUFx$size _ASAP7_75t_$clock_vt }]
clock_tree_synthesis -root_buf [lindex $clock_cells end] -buf_list $clock_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$cts_tool_options

# Find the nets of the tree above the clock gates, where the SRAMs may join it
proc ungated_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} continue
      if {![regexp {^BUF} [[[$term getInst] getMaster] getName]]} continue
      foreach out [[$term getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

# Give the distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] ok term_x term_y
    if {!$ok} continue
    set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Give the mean of early and late clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "cts: no clock arrival at $pin" }
  expr {($early + $late) / 2}
}

# Put a clock buffer in front of a pin, next to it
proc buffer_in_front {term master name} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $term disconnect
  $term connect $output
  lassign [$term getAvgXY] - x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Move the root gate beside the tree's first buffer
# Placement leaves the gate where its enable logic pulls it, while the tree builder puts its first buffer at the centre
# of the sinks. An ICGx1 driving the wire between them gives a slow edge that makes every register 30 to 40 ps later.
set root_gates {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend root_gates [$term getInst]
    }
  }
}
if {[llength $root_gates] != 1} { error "cts: [llength $root_gates] clock gates on the ungated clock, one expected" }
set root_gate [lindex $root_gates 0]
set root_loads {}
foreach term [[[$root_gate findITerm GCLK] getNet] getITerms] {
  if {[$term isInputSignal]} { lappend root_loads [$term getInst] }
}
if {[llength $root_loads] != 1} { error "cts: the root gate drives [llength $root_loads] cells, one buffer expected" }
set first [lindex $root_loads 0]
lassign [$root_gate getLocation] gate_x gate_y
lassign [$first getLocation] first_x first_y
set new_x [expr {$first_x - [[$root_gate getMaster] getWidth]}]
set moved [ord::dbu_to_microns [expr {abs($new_x - $gate_x) + abs($first_y - $gate_y)}]]
puts [format "cts: root gate %s moved %.1f um to the tree's first buffer %s" [$root_gate getName] $moved [$first getName]]
$root_gate setLocation $new_x $first_y
$root_gate setOrient [$first getOrient]
detailed_placement

# Hang each SRAM on the nearest net above the gates that is early enough, then pad it to the flops' mean
# arrival at SS. Most leaf nets lie behind the clock gates, and the few above them left the SRAMs up to 300 ps late.
set ::clock_tree_built 1
estimate_parasitics -placement
set flop_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
puts [format "cts: flops' mean clock arrival at SS %.1f ps" $flop_mean]
set candidates {}
foreach net [ungated_nets [lindex $sram_clocks 0 1]] {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "OUTPUT"} continue
    set at [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slow]
    if {$at < $flop_mean - $sram_clock_lead} { lappend candidates $net }
  }
}
puts "cts: [llength $candidates] nets above the gates arrive over $sram_clock_lead ps ahead of the flops"
foreach pair $sram_clocks {
  lassign $pair inst root_net
  set term [$inst findITerm $sram_clock_pin]
  lassign [$term getAvgXY] - pin_x pin_y
  set best ""
  foreach net $candidates {
    set distance [net_distance $net $pin_x $pin_y]
    if {$distance ne "" && ($best eq "" || $distance < $best_distance)} { set best $net; set best_distance $distance }
  }
  $term connect $best
  set name [string map {. _} [$inst getName]]
  set stages 0
  set head [buffer_in_front $term $sram_clock_driver ${name}_clock_$stages]
  set pin "[$inst getName]/$sram_clock_pin"
  while {1} {
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $pin] slow]
    if {$arrival > $flop_mean - $sram_clock_step / 2 || $stages >= $sram_clock_stages} break
    incr stages
    set head [buffer_in_front [$head findITerm A] $sram_clock_cell ${name}_clock_$stages]
  }
  puts [format "cts: %-24s joins %-28s %6.1f um away, %d buffers, arrival %.1f ps at SS" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance] [expr {$stages + 1}] $arrival]
}
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival at the flops
read_sdc $sdc_func
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners, then hold with a margin for the flat run
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the insertion delay from the clock pin at each corner
report_insertion cts

# Report timing at both corners
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/8_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/8_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/8_cts.odb
write_def $build/8_cts.def
puts "cts: wrote $build/8_cts.odb"
