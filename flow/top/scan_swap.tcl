# mre_top scan swap

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/5_pdn.odb

# Return the instance that drives a clock pin, looking through buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Leave the sensor side out of the chains, because it runs on the divided clock and half of it on the falling edge
set scan_exclude {*sync_stage1*}
set sensor_side 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne "" && [string match *sensor_clock_mux* [$source getName]]} {
    lappend scan_exclude [$inst getName]
    incr sensor_side
  }
}
puts "scan swap: $sensor_side flops on the sensor clock keep plain flops"

# Swap the flops, leaving synchroniser first stages out of the chains
set scan_enable scan_en
set scan_wrappers {mre_sync mre_reset_sync}
set scan_sources [concat [glob $root/rtl/lib/*.sv $root/rtl/spine/*.sv] $root/rtl/mre_top.sv]
source $root/flow/scan_swap.tcl

# Save
save_stage 6_scan_swap
