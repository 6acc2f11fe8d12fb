# Clock insertion at the top on the sign-off's extraction

set corner $::env(INSERTION_CORNER)
set out_file $::env(INSERTION_OUT)
set run [expr {[info exists ::env(INSERTION_RUN)] ? $::env(INSERTION_RUN) : "build/signoff/mre_top"}]
set slice_views [expr {[info exists ::env(INSERTION_SLICE_VIEWS)] ? $::env(INSERTION_SLICE_VIEWS) : "build/mre_slice/handoff"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# Read the corner's cells, the sensor and the slices' timing views, then the layout and parasitics of the top's sign-off
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty views/tsensor_[string tolower $corner].lib
read_liberty $slice_views/mre_slice_[dict get {SS slow FF fast} $corner].lib
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
puts "clock insertion: read $run/layout/final.odb and $run/parasitics/$corner.spef"

# Time the functional mode behind the built tree, as the sign-off does
set ::clock_tree_built 1
read_sdc constraints/mre_top.func.sdc
set_propagated_clock [all_clocks]

# Give the mean of early and late arrival of the rising edge at a pin, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2}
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

# Find each clock gate's registers by query
set block [ord::get_db_block]
set gate_of [dict create]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [string map {\\ ""} [$inst getName]]
  lappend gates $gate
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach pin [clock_sinks $net] { dict set gate_of $pin $gate }
}
if {![llength $gates]} {
  lappend failures "the top holds no clock gate"
}

# Group every register of each clock by its gate, and time each
set times [dict create]
set unclocked 0
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set name [string map {\\ ""} [get_full_name $pin]]
    set group [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "free-running"}]
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict lappend times [list $clock $group] $time
  }
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins have no arrival"
}

# Write a row of count, least, mean and latest arrival for a group
set handle [open $out_file w]
proc row {handle clock kind name values {behind ""}} {
  global corner
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [join [list $corner $clock $kind $name [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] $behind] \t]
  puts [format "clock insertion: %s %-7s %-12s %-52s %5d pins, %.1f / %.1f / %.1f ps%s" $corner $clock $kind $name \
          [llength $values] $low $mean $high [expr {$behind eq "" ? "" : ", $behind ps behind the gate"}]]
}

# Report the free-running registers of each clock and each gate's bank, with the part behind the gate's own clock pin
foreach clock {clk reg_clk} {
  if {![dict exists $times [list $clock free-running]]} {
    lappend failures "no free-running register on $clock has an arrival"
    continue
  }
  row $handle $clock free-running registers [dict get $times [list $clock free-running]]
}
foreach gate [lsort -dictionary $gates] {
  set clock ""
  foreach candidate {clk reg_clk} {
    if {[dict exists $times [list $candidate $gate]]} { set clock $candidate }
  }
  if {$clock eq ""} {
    puts "clock insertion: $corner gate $gate clocks no register"
    puts $handle [join [list $corner - gate $gate 0 - - - -] \t]
    continue
  }
  set values [dict get $times [list $clock $gate]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set at_gate [arrival [get_pins -of_objects [get_cells $gate] -filter "name == CLK"]]
  if {$at_gate eq ""} {
    lappend failures "no arrival at $gate/CLK"
    continue
  }
  row $handle $clock gate $gate $values [format %.1f [expr {$mean - $at_gate}]]
}

# Report clk at each slice's clock pin
set slices [lsort [lmap cell [get_cells -filter "ref_name == mre_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  lappend failures "the top holds [llength $slices] slices"
}
foreach slice $slices {
  set time [arrival [get_pins $slice/clk]]
  if {$time eq ""} {
    lappend failures "no clk arrival at $slice/clk"
    continue
  }
  row $handle clk slice-pin $slice/clk [list $time]
}
close $handle

# Compare the session's worst slack with the sign-off's, so that the arrivals are those the sign-off timed
package require json
set report_handle [open $run/report.json]
set figures [dict get [json::json2dict [read $report_handle]] figures]
close $report_handle
set check [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $check]
set name ${kind}_slack_func_${corner}_ns
set slack [sta::worst_slack -$check]
if {![dict exists $figures $name]} {
  lappend failures "the top's sign-off run gives no $name"
} else {
  set signed [expr {[dict get $figures $name] * 1000}]
  puts [format "clock insertion: worst %s slack at %s %+.1f ps, sign-off %+.1f ps" $kind $corner $slack $signed]
  if {abs($slack - $signed) > 0.5} {
    lappend failures [format "worst %s slack %+.1f ps is not the sign-off's %+.1f ps" $kind $slack $signed]
  }
}

foreach failure $failures {
  puts "clock insertion: $failure"
}
if {[llength $failures]} {
  puts "CLOCK INSERTION FAIL: $corner"
  exit 1
}
puts "CLOCK INSERTION PASS: $corner"
