# Top layout settings

set design mre_top
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mre_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set root [pwd]
set sdc_func $root/constraints/mre_top.func.sdc
set sdc_shift $root/constraints/mre_top.shift.sdc
set vts {R L SL}

# Libraries, with the slice and the sensor as macros
set slice_lef $build/views/mre_slice.lef
set slice_libs [glob -nocomplain $build/views/mre_slice_*.lib]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $root/views/tsensor.lef $slice_lef

proc corner_libraries {corner} {
  global platform vts
  set files {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]] 0]
    }
  }
  return $files
}

# Read both corners
proc load_libraries {} {
  global root slice_libs
  define_corners slow fast
  foreach file [corner_libraries SS] { read_liberty -corner slow $file }
  read_liberty -corner slow $root/views/tsensor_ss.lib
  foreach file [corner_libraries FF] { read_liberty -corner fast $file }
  read_liberty -corner fast $root/views/tsensor_ff.lib
  foreach file $slice_libs {
    if {[string match *_slow.lib $file]} { read_liberty -corner slow $file }
    if {[string match *_fast.lib $file]} { read_liberty -corner fast $file }
  }
}

proc load_timing {sdc} {
  global platform dont_use
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Read a database behind the tree, with the port budgets against the tree's mean arrival
# The scan enable stays at 0 as in the sign-off's func mode, because hold on the shift paths is repaired in shift mode.
proc load_built {odb} {
  global sdc_func signal_layers
  load_libraries
  read_db $odb
  set ::clock_tree_built 1
  load_timing $sdc_func
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Set the sensor clock's source latency by hand, from its arrival at the mux output at one corner
# The layout tool's timer finds the latency through the divider at the mux but leaves it out of the paths behind it,
# so the crossings between clk and sns_clk were timed 500 ps off. Repair setup with the slow figure and hold with the fast.
proc sensor_clock_latency {corner} {
  set clock [get_clocks -quiet sns_clk]
  if {$clock eq ""} return
  unset_clock_latency -source $clock
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins u_sensor_clock_mux.u_mux/Y] }
  if {![regexp {\(sns_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { error "no sns_clk arrival at the mux" }
  set_clock_latency -source -early $early $clock
  set_clock_latency -source -late $late $clock
  puts [format "sensor clock: source latency %.1f to %.1f ps at %s" $early $late $corner]
}

# Switch between the modes in one session, taking back what the other mode's constraints set
proc load_shift_timing {} {
  global sdc_shift
  delete_clock [get_clocks sns_clk]
  unset_disable_timing -from A2 -to Y [get_cells u_sensor_clock_mux.u_mux]
  read_sdc $sdc_shift
  set_propagated_clock [all_clocks]
}
proc load_func_timing {} {
  global sdc_func
  unset_disable_timing -from B2 -to Y [get_cells u_sensor_clock_mux.u_mux]
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and time with them, through a SPEF file as the sign-off does
proc time_extracted {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Report insertion delay and skew of every clock at each corner, over the register clock pins
proc report_clocks {stage} {
  foreach corner {slow fast} {
    sensor_clock_latency $corner
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set half [expr {[get_property $clock period] / 2}]
      set times {}
      foreach pin [all_registers -clock $name -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp [format {\(%s ([\^v])\) [rf] (-?[\d.]+):(-?[\d.]+)} $name] $text -> edge early late]} {
          lappend times [expr {($early + $late) / 2 - ($edge eq "v" ? $half : 0)}]
        }
      }
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%s: clock %-7s %-4s mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d registers" $stage $name $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] [llength $times]]
    }
  }
}

# Collect the register clock pins behind a net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[clock_sinks [$output getNet]] }
      }
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend pins [string map {\\ ""} [$inst getName]]/[[$term getMTerm] getName]
    }
  }
  return $pins
}

# Report the mean clock arrival of the registers behind each clock gate against the free-running ones, at each corner
proc report_gate_clocks {stage} {
  set block [ord::get_db_block]
  set group_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin [clock_sinks [[$inst findITerm GCLK] getNet]] { dict set group_of $pin [$inst getName] }
  }
  foreach corner {slow fast} {
    sensor_clock_latency $corner
    set times [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      set name [string map {\\ ""} [get_full_name $pin]]
      set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "free-running"}]
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { dict lappend times $group [expr {($early + $late) / 2}] }
    }
    foreach group [lsort [dict keys $times]] {
      set list [dict get $times $group]
      set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      set behind ""
      if {$group ne "free-running"} {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins -of_objects [get_cells $group] -filter "name == CLK"] }
        if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
          set behind [format ", %.1f ps behind the gate's clock pin" [expr {$mean - ($early + $late) / 2}]]
        }
      }
      puts [format "%s: gate %-40s %-4s mean %.1f ps, %.1f to %.1f ps over %d registers%s" $stage $group $corner \
        $mean [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [llength $list] $behind]
    }
  }
}

# Report the clock arrival at each slice's clock pin and the spread between them
proc report_slice_clocks {stage} {
  global slice_clock_pin
  foreach corner {slow fast} {
    set times {}
    foreach pin [get_pins -quiet u_slice*/$slice_clock_pin] {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
        puts [format "%s: %-16s %-4s %.1f ps" $stage [get_full_name $pin] $corner [lindex $times end]]
      }
    }
    if {[llength $times]} {
      puts [format "%s: slice clock pins %-4s spread %.1f ps" $stage $corner \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
}

# Report setup at SS and hold at FF, each with the sensor clock's latency of its corner
proc report_timing_at {stage number} {
  global build
  set reports $build/reports
  sensor_clock_latency slow
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  report_tns -digits 1
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 > $reports/${number}_setup_slow.rpt
  sensor_clock_latency fast
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/${number}_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${number}_electrical.rpt
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $stage $setup $hold]
  return [list $setup $hold]
}

# Repair hold with the delay cells allowed, and bar them again for every other repair
proc repair_hold {margin} {
  global hold_delay_cells hold_repair_options
  set cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use $cells
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "[string map {_ " "} [join [lrange [split $name _] 1 end] _]]: wrote $build/$name.odb"
}

# Cells the flow leaves alone
set dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Floorplan: edges on the row (0.270) and M4 track (0.048) grids in y, sites (0.054) and M5 tracks (0.048) in x
set x_step 0.432
set y_step 2.160
set edge_margin 2.160
set spine_width 64.800
set slice_channel 6.000
set sensor_keepout 4.000
set slice_halo 1.080
set tap_distance 25

# Pins
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set edge_layers {M5 M7}
set west_layers {M4 M6}
set pin_length 0.240
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# Power grid
set strap_pitch 5.400
set slice_strap_pitch 10.800
set slice_strap_spacing 0.096
set mesh_pitch 6.250
set via67_cut_pitch {0.078 0.078}
set via89_cut_pitch {0.114 0.114}
set bump_pitch 50.000
set bump_pad 16.000
set pad_straps 4

# Placement
set signal_layers M2-M7

# Regions that hold groups of the spine's cells during placement, none unless the level sets them: for each, a name,
# a box in um, the cell name patterns that it holds and those that it leaves out
set spine_regions {}
proc make_spine_regions {} {
  global spine_regions
  set block [ord::get_db_block]
  foreach {name box patterns left_out} $spine_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set count 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      set held 0
      foreach pattern $patterns { if {[string match $pattern $inst_name]} { set held 1 } }
      foreach pattern $left_out { if {[string match $pattern $inst_name]} { set held 0 } }
      if {!$held} continue
      $region addInst $inst
      incr count
    }
    puts "global place: region $name holds $count cells in $box"
  }
}
set place_density 0.45
set port_buffer BUFx4_ASAP7_75t_R
set channel_port_buffer BUFx6f_ASAP7_75t_R
# Outputs there take a stronger buffer, because the wire from the spine's edge to a west port cost scan_out[34] 81 ps
# and the flat run its margin, while a stronger input buffer loads the port's own driver past its slew limit
set channel_output_buffer BUFx12f_ASAP7_75t_R
# Give the descriptor's data inputs a delay cell as their port buffer, because with no minimum input delay they need
# about 45 ps of path at FF to meet hold at the skid registers, and one cell at the port serves both registers behind it.
# The group bits (in_desc[9:0]) feed the slice hash and the wake flags, and keep the plain buffer.
set port_delay_buffer HB4xp67_ASAP7_75t_R
set port_delay_ports {}
for {set bit 10} {$bit < 130} {incr bit} { lappend port_delay_ports "in_desc\[$bit\]" }

# Put a kept buffer at every port that meets logic directly, beside the port at the spine's edge, because repair
# leaves some ports wired straight to gates. A port that already drives or takes a kept port buffer is left alone.
# Ports on the west edge reach the spine through the channel between the slices, which has no rows, so each of
# them gets a stronger buffer at the spine's edge, whatever repair has put behind it, to drive or take that wire.
proc buffer_ports {} {
  global channel_port_buffer channel_output_buffer port_buffer port_delay_ports port_delay_buffer
  set block [ord::get_db_block]
  set spine_llx [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
  set spine_urx [ord::dbu_to_microns [[[$block findInst u_slice2] getBBox] xMin]]
  set core [$block getCoreArea]
  set core_lly [ord::dbu_to_microns [$core yMin]]
  set core_ury [ord::dbu_to_microns [$core yMax]]
  set port_buffers 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$name in {clk reg_clk scan_en} || [$net getSigType] in {POWER GROUND}} continue
    # Move loads that repair has hung on a port's net behind the port's kept buffer, which carries the same signal
    set kept ""
    foreach term [$net getITerms] {
      if {[string match port_buffer_* [[$term getInst] getName]]} { set kept [$term getInst] }
    }
    if {$kept ne ""} {
      set inner [[$kept findITerm [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
      set moved 0
      foreach term [$net getITerms] {
        if {[$term getInst] eq $kept} continue
        if {![$term isInputSignal]} { error "buffer ports: [[$term getInst] getName] drives the net of port $name" }
        $term disconnect
        $term connect $inner
        incr moved
      }
      if {$moved} { incr port_buffers }
      continue
    }
    set box [$port getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set channel [expr {$port_x < $spine_llx}]
    # Count hold repair's delay cells as buffers, because a second delay cell at a descriptor port behind them cost
    # the column top 100 ps of setup at its first global route
    set logic 0
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic && !$channel} continue
    set label [string map {[ _ ] {}} $name]
    # Leave a port whose kept buffer repair has moved behind buffers of its own, and name a second kept buffer apart
    if {[$block findInst port_buffer_$label] ne "NULL"} {
      if {!$logic} continue
      set label ${label}_again
    }
    set master [expr {$channel ? $channel_port_buffer : $port_buffer}]
    if {$channel && [$port getIoType] eq "OUTPUT"} { set master $channel_output_buffer }
    if {$name in $port_delay_ports} { set master $port_delay_buffer }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$label]
    set inner [odb::dbNet_create $block ${label}_port]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set x [expr {min(max($port_x, $spine_llx + 2), $spine_urx - 2)}]
    set y [expr {min(max($port_y, $core_lly + 1), $core_ury - 1)}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells port_buffer_$label]
    incr port_buffers
  }
  return $port_buffers
}

# Slice gate inputs
# A slice's root clock gate takes rst_n and wake within 250 ps of the slice's mean register clock arrival. The flow
# holds the spine to 225 ps of it at every slice, so that a tenth of that budget stays with the slice.
set slice_gate_pins {rst_n wake}
set slice_gate_bound 225
set slice_gate_margin 10
set slice_gate_inset 1.080

# Find the registers that launch a net, looking back through the gates in front of it
proc launch_registers {net {depth 0}} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || $depth > 8 || [[$driver getMaster] isBlock]} { return {} }
  if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} { return [list $driver] }
  set found {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[launch_registers [$term getNet] [expr {$depth + 1}]]
    }
  }
  lsort -unique $found
}

# Tell whether a net is fed from a top port through gates alone
proc fed_by_port {net {depth 0}} {
  if {[llength [$net getBTerms]]} { return 1 }
  if {$depth > 12} { return 0 }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [fed_by_port [$input getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# Hold each slice's gate input registers in the spine beside the slice's pins, for global placement to build around
# A register whose input comes from a top port stays where placement puts it, because the port's 425 ps input delay
# leaves that side no room for the wire (the ingress wake flags, about 40 ps to spare in the flat run of r27).
proc hold_slice_gate_registers {} {
  global slice_gate_pins slice_gate_inset slice_halo
  set block [ord::get_db_block]
  set core_lly [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set held {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "mre_slice"} continue
    set box [$slice getBBox]
    set west [expr {[$slice getOrient] eq "R0"}]
    set step 0
    foreach name $slice_gate_pins {
      set term [$slice findITerm $name]
      lassign [$term getAvgXY] - - pin_y
      foreach register [launch_registers [$term getNet]] {
        set name_of [$register getName]
        if {[fed_by_port [[$register findITerm D] getNet]]} {
          puts "global place: [$slice getName]/$name from $name_of, left to placement"
          continue
        }
        set width [[$register getMaster] getWidth]
        set offset [expr {[ord::microns_to_dbu [expr {$slice_halo + $slice_gate_inset}]] + $step}]
        set x [expr {$west ? [$box xMax] + $offset : [$box xMin] - $offset - $width}]
        set x [expr {($x / $site_width) * $site_width}]
        set y [expr {$core_lly + round(double($pin_y - $core_lly) / $row_height) * $row_height}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend held $register
        incr step [expr {$width + 2 * $site_width}]
        puts [format "global place: [$slice getName]/$name from %s, held at %.3f %.3f" $name_of \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  return $held
}

# List the slices' gate input pins
proc slice_gate_terms {} {
  global slice_gate_pins
  set pins {}
  foreach slice [lsort [lmap inst [get_cells -quiet u_slice*] { get_full_name $inst }]] {
    foreach name $slice_gate_pins { lappend pins [get_pins $slice/$name] }
  }
  return $pins
}

# Give the latest clock arrival at a slice's registers at SS, from its clock pin and the slice view's insertion delay
# Ahead of the tree the clocks are ideal, and the timer puts the slice's registers at the edge.
proc slice_register_arrival {slice} {
  global build slice_clock_pin
  if {![info exists ::clock_tree_built]} { return 0.0 }
  set arrival [get_property [get_pins $slice/$slice_clock_pin] arrival_max_rise]
  set in [open $build/views/mre_slice_slow.lib]
  set text [read $in]
  close $in
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "no max_clock_tree_path in the slow slice view"
  }
  expr {$arrival + $insertion}
}

# Report the spine's share of each gate input, its latest arrival after the slice's registers' clock, at SS
proc report_slice_pin_share {stage} {
  global slice_gate_bound
  set worst -1e9
  foreach pin [slice_gate_terms] {
    set slice [get_full_name [get_cells -of_objects $pin]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set share [expr {$arrival - [slice_register_arrival $slice]}]
    set worst [expr {max($worst, $share)}]
    puts [format "%s: slice pin share %s %.1f ps of %s ps" $stage [get_full_name $pin] $share $slice_gate_bound]
  }
  puts [format "%s: slice pin share at most %.1f ps of %s ps" $stage $worst $slice_gate_bound]
  return $worst
}

# Bound each gate input's arrival for repair at the spine's share less the margin
# The slice view's own check on these pins left 92 ps of slack on u_slice3's wake in this level's timer (run r27),
# so repair had no reason to shorten them. The bound lives in the flow only and is taken back before every report.
proc bound_slice_pin_share {} {
  global slice_gate_bound slice_gate_margin
  set pins [slice_gate_terms]
  unset_path_exceptions -setup -to $pins
  set period [get_property [get_clocks clk] period]
  foreach pin $pins {
    set slice [get_full_name [get_cells -of_objects $pin]]
    set target [expr {[slice_register_arrival $slice] + $slice_gate_bound - $slice_gate_margin}]
    set required [expr {max([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
    set_max_delay [expr {$period + $target - $required}] -to $pin -comment "spine's share of a slice gate input"
  }
}
proc release_slice_pin_share {} {
  unset_path_exceptions -setup -to [slice_gate_terms]
}

# Core clock ports as the flat run reads them
# The flat run counts the top's port budgets from the whole engine's mean clock arrival, which lies about 45 to 60 ps
# before the spine's registers. It read release 1.4's egress outputs 51 ps and release 1.5's ready inputs 20 ps below
# this timer, and scan_out[33] of the group-hold layout 3.1 ps short after the routed repair had met 50 ps more output
# delay by 5.7 ps (run r37). Repair takes the core clock's ports with these extra delays, and the reports see the
# released ones.
set flat_input_margin 25
set flat_output_margin 80
proc core_port_budgets {input_extra output_extra} {
  set edge [at_mean_arrival clk]
  set inputs [get_ports {in_valid in_desc[*] eg0_ready eg1_ready}]
  set outputs [get_ports {in_ready eg0_valid eg0_desc[*] eg1_valid eg1_desc[*]}]
  for {set chain 0} {$chain < 36} {incr chain} {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$edge -max [expr {425 + $input_extra}] $inputs
  set_output_delay {*}$edge -max [expr {470 + $output_extra}] $outputs
}
proc tighten_core_ports {} {
  global flat_input_margin flat_output_margin
  core_port_budgets $flat_input_margin $flat_output_margin
}
proc release_core_ports {} {
  core_port_budgets 0 0
}

set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

# Spare cells, placed after the scan chains are stitched
# Clusters are placed to a radius below the stated distance, because legalisation and repair move cells later.
set spare_vt R
set spare_mix {
  inv INVx2 2  buf BUFx4 2  nand2 NAND2x2 2  nor2 NOR2x2 2  and2 AND2x4 2  or2 OR2x4 2
  aoi21 AOI21x1 1  oai21 OAI21x1 1  ao22 AO22x2 3  aoi22 AOI22x1 1  oai22 OAI22x1 1  xor2 XOR2x2 1  xnor2 XNOR2x1 1
  dff DFFHQNx2 5
}
set spare_tie_high {nand2 and2 aoi21 oai21 ao22 aoi22 oai22}
set spare_radius 24
set spare_distance 28
set spare_row_width 4.32
set spare_rows 4
set spare_bin 1.08
set spare_halo $slice_halo
set spare_search 8
set spare_window {6.48 3.24}
set spare_cover_gaps {u_slice0 u_slice2}
set spare_units {
  registers {u_reg_core.* u_reg_front.*}
  ingress {u_ingress.*}
  arbiter {u_egress.pointer*}
  port0 {u_egress.u_port0.*}
  port1 {u_egress.u_port1.*}
  sensor_interface {u_sensor_control.*}
}
# Keep cluster centres 3 um beyond the sensor's keep-out, so that a whole cluster stays outside it
set spare_keepouts [list u_sensor [expr {$sensor_keepout + 3}]]

# Clock tree in LVT buffers, with the slices hung on a branch of their own
set clock_vt L
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 16
set clock_cluster_diameter 30
set slice_clock_pin clk
set slice_clock_cell BUFx12_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 20
set clock_delay_stages 16
set small_clock_registers 10

# Buffers that the last balance stage may take, for a finer step than the delay cell's
set clock_trim_cells {}
foreach vt {R L} {
  foreach size {2 3 4 5 8 12 16f} { lappend clock_trim_cells BUFx${size}_ASAP7_75t_$vt }
}

# Timing repair after the tree, with margins for the flat run across both levels
# The flat run counts the port budgets from the whole engine's mean clock arrival, which lies behind the slices'
# deeper trees, and read the egress outputs 40 to 70 ps lower than this level's own timer at 833 ps (run r27).
set setup_margin 25
set hold_margin 10

# Routing on M2 to M7, started in detail only from a global route without overflow and within this slack at SS
set route_adjustment 0.25
set route_iterations 50
set route_gate_slack -15
set detail_route_iterations 64

# Delay cells for hold repair alone, where one cell covers what takes several buffers
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair on the routed top
# The sign-off reads hold on the descriptor inputs about 3 ps below the layout's own extraction, so the routed top keeps 12 ps.
set eco_setup_margin 5
set eco_hold_margin 12


# Threshold recovery on the routed top, with the paths that need more kept out of it
set recovery_margin 10
set recovery_slice_pins {rst_n wake}

# Setup uncertainty at the slices' clock pins while recovery runs, none unless the level asks for more margin on the
# paths into the slices than on the rest
set recovery_slice_uncertainty 0

# Fill with plain fillers, because decap cells placed after routing can break spacing to the wires
set fill_cells {}
foreach vt $vts { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# Level's outline, macro places, pins and the settings that it sets apart from these
set level_settings $root/flow/levels/$level.tcl
source $level_settings

# Options that only the present place-and-route tool takes
set cts_tool_options {}
set hold_repair_options {}
set tool_settings $root/tools/hooks/top_settings.tcl
if {[file exists $tool_settings]} { source $tool_settings }
