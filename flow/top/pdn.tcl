# mre_top power grid

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/4_pins.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
lassign [box_of u_sensor] sensor_llx sensor_lly sensor_urx sensor_ury
set sensor_x [expr {($sensor_llx + $sensor_urx) / 2}]
set sensor_y [expr {($sensor_lly + $sensor_ury) / 2}]
set spine_llx [lindex [box_of u_slice0] 2]
set spine_urx [lindex [box_of u_slice2] 0]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Put the spine's M7 straps beside the sensor, never over it, two of each rail
# The bus crosses the sensor on M7 alone, so its columns stay free of supply straps and of their vias.
set m7_width 0.544
set m7_gap 1.200
set m7_pitch 32.400
set m7_vdd [expr {$sensor_llx - $m7_gap}]
set m7_vss [expr {$sensor_urx + $m7_gap - $m7_pitch}]
foreach net {VDD VSS} center [list $m7_vdd $m7_vss] {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch $m7_pitch \
    -offset [expr {$center - $m7_width / 2 - $core_llx}] -number_of_straps 2
}

# Lay the M8 mesh over the whole core
# The sign-off's solver draws each slice's current at the middle of its M6 pins, up to 16 um from the nearest pad
# of a rail. M8 is the only layer above M6 that carries it sideways, so the mesh is as dense as its vias allow.
set mesh_width 1.600
set m8_offset [expr {fmod($sensor_y - $mesh_pitch / 4 - $core_lly, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $m8_offset

# Fill every bump pad with M9 straps of its net, VDD pads west and VSS pads east of a column
# The bump grid is centred on the sensor, so that one VDD and one VSS pad sit over it.
set pad_offset [expr {$bump_pitch / 4}]
set strap_span [expr {$bump_pad - $mesh_width}]
for {set index 0} {$index < $pad_straps} {incr index} {
  set shift [expr {$index * $strap_span / ($pad_straps - 1) - $strap_span / 2}]
  set vdd [expr {$sensor_x - $pad_offset + $shift}]
  set offset [expr {fmod($vdd - $core_llx + 10 * $bump_pitch, $bump_pitch)}]
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset $offset
}

# Give the westmost VSS pads straps of their own where they stand west of the first VDD strap, because every strap
# pair above starts with VDD
set vss_west [expr {$sensor_x + $pad_offset - floor(($sensor_x + $pad_offset - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
set vdd_west [expr {$core_llx + fmod($sensor_x - $pad_offset - $core_llx + 10 * $bump_pitch, $bump_pitch)}]
if {$vss_west < $vdd_west + $bump_pitch / 2 - $bump_pad / 2} {
  for {set index 0} {$index < $pad_straps} {incr index} {
    set shift [expr {$index * $strap_span / ($pad_straps - 1) - $strap_span / 2}]
    add_pdn_stripe -grid core -layer M9 -nets VSS -width $mesh_width -pitch $bump_pitch \
      -offset [expr {$vss_west + $shift - $core_llx}] -number_of_straps 1
  }
  puts [format "pdn: VSS pads at %.2f um get M9 straps of their own" $vss_west]
}

# Add a VDD and VSS M9 strap over the sensor, between its two pads
set m9_center_offset [expr {$sensor_x - 2.5 - $core_llx}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] \
  -pitch $bump_pitch -offset $m9_center_offset -number_of_straps 1

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts, because pdngen's default arrays break the cut spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via89_cut_pitch

# Cross every slice M6 supply pin with VDD and VSS M7 strap pairs, one pair astride the pins' middle
# The sign-off solver draws a block's current at the middle of each pin, so a pair there keeps that current off M6.
set slice [$block findInst u_slice0]
set pin_box [[$slice findITerm VDD] getBBox]
set pin_middle [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$slice getBBox] xMin]}]]
set slice_offset [expr {fmod($pin_middle - ($m7_width + $slice_strap_spacing) / 2, $slice_strap_pitch)}]
define_pdn_grid -name slice -macro -cells mre_slice -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $slice_strap_spacing -pitch $slice_strap_pitch \
  -offset $slice_offset
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid slice -layers {M7 M8}

# Join the M6 straps over the sensor to its M5 supply pins
define_pdn_grid -name sensor -macro -cells tsensor -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen

# Drop strap pieces outside the spine, left floating over the channel and the die margins
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M5 M6}} continue
      set xhigh [ord::dbu_to_microns [$shape xMax]]
      set xlow [ord::dbu_to_microns [$shape xMin]]
      if {$xhigh <= $spine_llx || $xlow >= $spine_urx} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "pdn: removed $removed strap pieces outside the spine"

check_power_grid -net VDD
check_power_grid -net VSS

# Save
save_stage 5_pdn
