# Spine's share of the slice inputs that feed the root clock gate

set platform $::env(FLOW_HOME)/platforms/asap7
set budget $::env(SHARE_BUDGET_PS)
set bound $::env(SHARE_BOUND_PS)
if {$bound > $budget} { error "slice pin share: bound of $bound ps above the budget of $budget ps" }
set runs [dict create]
foreach level {mre_slice mre_top} {
  dict set runs $level [expr {[info exists ::env(SHARE_RUN_$level)] ? $::env(SHARE_RUN_$level) : "build/signoff/$level"}]
}

# Read the kit's cells, the SRAMs and the sensor at SS
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty views/tsensor_ss.lib

# Link both levels' sign-off netlists and read their sign-off parasitics, the constraints between two reads
read_verilog [dict get $runs mre_slice]/layout/final.v
read_verilog [dict get $runs mre_top]/layout/final.v
link_design mre_top
proc read_parasitics {} {
  global runs
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance [dict get $runs mre_slice]/parasitics/SS.spef
  }
  read_spef [dict get $runs mre_top]/parasitics/SS.spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/mre_top.func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Compare each pin's latest arrival at the slice's port buffer with that slice's mean register clock arrival
set over 0
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  set arrivals {}
  foreach pin [get_pins $instance/*/CLK] {
    if {[regexp {spare|clock_gate|clockgate} [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { error "slice pin share: no clocked registers under $instance" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach port {rst_n wake} {
    set pin [get_pins -quiet $instance/port_buffer_$port/A]
    if {$pin eq ""} { error "slice pin share: no port buffer for $port in $instance" }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { error "slice pin share: no arrival at $instance/$port" }
    set share [expr {max($rise, $fall) - $mean}]
    puts [format "slice pin share: %s %-5s %6.1f ps, bound %s ps of the %s ps budget (register mean %.1f ps)" \
      $instance $port $share $bound $budget $mean]
    if {$share > $bound} { incr over }
  }
}
if {$over} {
  puts "SLICE PIN SHARE FAIL: $over pins over the bound of $bound ps"
  exit 1
}
puts "SLICE PIN SHARE PASS: every pin within $bound ps"
