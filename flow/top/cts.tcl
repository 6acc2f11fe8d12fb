# mre_top clock tree

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/9_detail_place.odb
load_timing $sdc_func
set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -clock -layer M5
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Take the slices' clock pins off the core clock
# The tree builder would put them on a macro tree of its own and clock the slices' flops late against the spine.
set slice_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} continue
  set term [$inst findITerm $slice_clock_pin]
  set slice_source [[$term getNet] getName]
  lappend slice_terms $term
  $term disconnect
}
puts "cts: took [llength $slice_terms] slice clock pins off $slice_source"

# Build the trees of the spine's registers
set clock_cells [lmap size $clock_buffer_sizes { string cat BUFx$size _ASAP7_75t_$clock_vt }]
clock_tree_synthesis -root_buf [lindex $clock_cells end] -buf_list $clock_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$cts_tool_options

# Buffer every net that drives register clock pins from a gate rather than a tree buffer
# The tree builder leaves a clock of few registers without a tree (sns_clk, behind the mux and an inverter).
set bare_nets {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set term [$block findITerm [get_full_name $pin]]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] ne "OUTPUT"} continue
      if {![string match BUF* [[[$other getInst] getMaster] getName]]} { dict set bare_nets [$net getName] [get_name $clock] }
    }
  }
}
dict for {name clock} $bare_nets {
  insert_buffer -net [get_nets $name] -buffer_cell [lindex $clock_cells 1] -buffer_name ${clock}_buffer -net_name ${clock}_net
  puts "cts: buffered $clock net $name, driven by a gate"
}

# Read the slice's insertion delay behind its clock pin, the mean of early and late at the sharpest slew
proc slice_insertion {corner} {
  global build
  set in [open $build/views/mre_slice_$corner.lib]
  set text [read $in]
  close $in
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> time]} {
      error "cts: no ${kind}_clock_tree_path in the $corner slice view"
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}
set slice_delay_slow [slice_insertion slow]
set slice_delay_fast [slice_insertion fast]
puts [format "cts: slice insertion behind its clock pin %.1f ps at SS, %.1f ps at FF" $slice_delay_slow $slice_delay_fast]

# Place a clock buffer at a point, driving a net of its own
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Hang the four slices on a branch of their own, mirrored about the spine's axis
# The root stands below the sensor's keep-out, one buffer for each column beside the sensor and one at each pin.
proc micron_box {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
lassign [micron_box u_sensor] sensor_llx sensor_lly sensor_urx sensor_ury
set root_net [$block findNet $slice_source]
set root_x [expr {($sensor_llx + $sensor_urx) / 2}]
set root_y [expr {$sensor_lly - $sensor_keepout - 2.0}]
set branch [clock_buffer $slice_clock_cell slice_clock_root $root_x $root_y $root_net]
set columns [dict create]
foreach term $slice_terms {
  lassign [$term getAvgXY] - x y
  dict lappend columns [expr {$x < [ord::microns_to_dbu $root_x] ? "west" : "east"}] [list $term $x $y]
}
dict for {side pins} $columns {
  set pin_x [ord::dbu_to_microns [lindex $pins 0 1]]
  set edge [expr {$side eq "west" ? $sensor_llx - $sensor_keepout : $sensor_urx + $sensor_keepout}]
  set column_y [expr {([lindex $pins 0 2] + [lindex $pins 1 2]) / 2}]
  set column [clock_buffer $slice_clock_cell slice_clock_$side [expr {($pin_x + $edge) / 2}] \
    [ord::dbu_to_microns $column_y] $branch]
  foreach pin $pins {
    lassign $pin term x y
    set name slice_clock_[string map {u_slice ""} [[$term getInst] getName]]
    set leaf_x [expr {$side eq "west" ? $pin_x + 1.0 : $pin_x - 3.0}]
    $term connect [clock_buffer $slice_clock_cell $name $leaf_x [ord::dbu_to_microns $y] $column]
  }
}
detailed_placement
puts "cts: slice branch of [expr {3 + [llength $slice_terms]}] buffers from $slice_source"

# Give the mean of early and late clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "cts: no clock arrival at $pin" }
  expr {($early + $late) / 2}
}
proc slice_arrival {corner} {
  global slice_clock_pin
  set times [lmap pin [get_pins u_slice*/$slice_clock_pin] { clock_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Put a delay buffer between a net and all its loads
proc delay_stage {net master name} {
  set block [ord::get_db_block]
  set loads {}
  set driver ""
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} { lappend loads $term } else { set driver $term }
  }
  if {$driver eq ""} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] - x y
  } else {
    lassign [$driver getAvgXY] - x y
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Balance the slices' flops against the spine's at SS by delaying the earlier of the two
# The slices' flops sit behind their pins by the insertion delay of the slice's own tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spine_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
set slice_mean [expr {[slice_arrival slow] + $slice_delay_slow}]
puts [format "cts: before balance, spine flops %.1f ps, slice flops %.1f ps at SS" $spine_mean $slice_mean]
set spine_head $root_net
set stages 0
set step $clock_delay_step
while {abs($spine_mean - $slice_mean) > $step / 2 && $stages < $clock_delay_stages} {
  set gap [expr {$spine_mean - $slice_mean}]
  incr stages
  if {$spine_mean < $slice_mean} {
    # Delay the spine's tree: every load of the root net but the slice branch moves behind the new stage.
    set spine_head [delay_stage $spine_head $clock_delay_cell spine_clock_delay_$stages]
    set last_stage spine_clock_delay_$stages
    [[$block findInst slice_clock_root] findITerm A] disconnect
    [[$block findInst slice_clock_root] findITerm A] connect $root_net
  } else {
    delay_stage [$block findNet slice_clock_root_net] $clock_delay_cell slice_clock_delay_$stages
    set last_stage slice_clock_delay_$stages
  }
  estimate_parasitics -placement
  set spine_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set slice_mean [expr {[slice_arrival slow] + $slice_delay_slow}]
  puts [format "cts: delay stage %d, spine flops %.1f ps, slice flops %.1f ps at SS" $stages $spine_mean $slice_mean]

  # Add a stage only while the gap is over half of what the last one added, since a longer one would leave a wider
  # gap on the other side. A spine late on the slices costs hold on the 1,024 return registers behind every slice.
  set step [expr {abs($spine_mean - $slice_mean - $gap)}]
}

# Give the last stage the delay cell that leaves the smallest gap
# A stage adds 20 to 30 ps. A spine that ends early on the slices costs the flat run's input setup and output hold at
# the core ports, and one that ends late costs setup and hold between the slices and the return registers.
if {$stages > 0} {
  set last_inst [$block findInst $last_stage]
  set best_cell [[$last_inst getMaster] getName]
  set best_gap [expr {abs($spine_mean - $slice_mean)}]
  foreach cell $clock_trim_cells {
    $last_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial_gap [expr {[::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]] - [slice_arrival slow] - $slice_delay_slow}]
    if {abs($trial_gap) < $best_gap} {
      set best_gap [expr {abs($trial_gap)}]
      set best_cell $cell
    }
  }
  $last_inst swapMaster [[ord::get_db] findMaster $best_cell]
  estimate_parasitics -placement
  set spine_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set slice_mean [expr {[slice_arrival slow] + $slice_delay_slow}]
  puts [format "cts: last stage %s as %s, spine flops %.1f ps, slice flops %.1f ps at SS" $last_stage $best_cell $spine_mean $slice_mean]
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  set delay [expr {$corner eq "slow" ? $slice_delay_slow : $slice_delay_fast}]
  set spine_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] $corner]]
  puts [format "cts: balance %-4s spine flops %.1f ps, slice pins %.1f ps, slice flops %.1f ps" $corner \
    $spine_mean [slice_arrival $corner] [expr {[slice_arrival $corner] + $delay}]]
}
report_slice_clocks cts

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival at the flops
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners, then hold with a margin for the flat run, the slices' gate inputs bounded
report_slice_pin_share cts
bound_slice_pin_share
tighten_core_ports
sensor_clock_latency slow
repair_timing -setup -setup_margin $setup_margin
sensor_clock_latency fast
repair_hold $hold_margin
release_slice_pin_share
release_core_ports

# Repair hold in shift mode too, whose inputs have no minimum delay
load_shift_timing
estimate_parasitics -placement
puts [format "cts: shift mode, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Report the trees and timing in functional mode
load_func_timing
estimate_parasitics -placement
report_clocks cts
report_gate_clocks cts
report_slice_clocks cts
report_timing_at cts 10
report_slice_pin_share cts
# Connect the supplies of the new cells and save
global_connect
save_stage 10_cts
