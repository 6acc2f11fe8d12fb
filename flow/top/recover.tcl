# mre_top threshold recovery on the routed top

source [file dirname [info script]]/settings.tcl
source $root/flow/vt_recovery.tcl
load_built $build/13_eco.odb
set reports $build/reports

# Time the routed top on extracted wires
time_extracted 14_recover
lassign [report_timing_at "recover: before" 14] setup_before hold_before
threshold_counts "recover: before"

# Recover the core clock's port paths under the budgets that the flat run reads
# The flat run counts the port budgets from the engine's mean clock arrival, behind the slices' trees, and finds less
# slack there than this timer does. The register port's input paths stay whole, since the sign-off reads them about
# 10 ps below this timer.
tighten_core_ports
lassign [report_timing_at "recover: with the flat run's port budgets" 14] setup_before hold_before
set kept_pins {}
set kept_inputs [get_ports -filter "direction == input" {reg_*}]

# Keep the paths into the slices' rst_n and wake too, whose share of the slice's root gate budget is bounded apart,
# and into the other slice pins that the level names
lappend kept_pins {*}[get_pins [lmap pin $recovery_slice_pins { string cat u_slice*/ $pin }]]
set excluded [recovery_exclusions $kept_inputs $kept_pins]

# Keep the trees of the scan enable and test mode, which func holds at 0, so that the timer judges neither their slack
# nor their slew there while the sign-off still checks their slew
dict for {name value} [recovery_exclusions [get_ports {scan_en test_mode}] {}] { dict set excluded $name 1 }

# Keep the sensor interface, whose clock takes its latency by hand for each corner
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_sensor* [$inst getName]]} { dict set excluded [$inst getName] 1 }
}
puts "recover: [dict size $excluded] cells kept on the excluded paths"

# Keep more setup margin on the paths into the slices where the level asks for it, as uncertainty at their clock pins
if {$recovery_slice_uncertainty > 0} {
  set_clock_uncertainty -setup $recovery_slice_uncertainty [get_pins u_slice*/clk]
  lassign [report_timing_at [format "recover: with %.0f ps of setup uncertainty at the slices' clock pins" \
    $recovery_slice_uncertainty] 14] setup_before hold_before
}

# Move logic up a threshold wherever the slack after the move stays above the margin
sensor_clock_latency slow
set recovery_moves [dict create]
recover_thresholds recover SL L $recovery_margin $hold_margin $excluded
recover_thresholds recover L R $recovery_margin $hold_margin $excluded

# Undo moves that together took a path below the margin, or a pin over its limits
recovery_settle recover [expr {min($recovery_margin, $setup_before)}] [expr {min($hold_margin, $hold_before)}] \
  {sensor_clock_latency slow} {sensor_clock_latency fast}
recovery_electrical recover
threshold_counts "recover: after"
if {$recovery_slice_uncertainty > 0} { unset_clock_uncertainty -setup [get_pins u_slice*/clk] }
release_core_ports

# Save, with the wires as they are
save_stage 14_recover

# Report timing at both corners on the same wires
report_timing_at "recover: after" 14
