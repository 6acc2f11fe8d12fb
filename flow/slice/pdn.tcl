# mre_slice power grid

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with M1 and M2 rails, M5 and M6 straps and pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the V5 cuts to 0.046 um, because pdngen's default arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $via56_cut_pitch

# Strap each SRAM's M4 supply bars on M5 and join them to the M6 straps
# Keep the grid's halo inside the cut rows, so that the core straps still reach the last rail beside a macro.
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch $via56_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $build/3_pdn.odb
write_def $build/3_pdn.def
puts "pdn: wrote $build/3_pdn.odb"
