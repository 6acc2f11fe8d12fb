# Slack of low-threshold cells at other thresholds

# The settings set level to the level's name, so the slice or top part is kept apart
set part $::env(CAUSE_LEVEL)
set out $::env(CAUSE_OUT)
source flow/$part/settings.tcl
file mkdir $out

# Time the routed database as the flow does, on its own extraction at both corners
load_built $::env(CAUSE_ODB)
time_extracted causes_$part
if {$part eq "top"} { sensor_clock_latency slow }
puts [format "threshold slack: %s read, setup %.1f ps" $design [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Walk each clock from its source through buffers, inverters, gates and muxes to the register pins
set block [ord::get_db_block]
set clock_depth [dict create]
set clock_gate [dict create]
set clock_root [dict create]
set clock_branch [dict create]
proc walk_clock {net depth gate root branch} {
  global clock_depth clock_gate clock_root clock_branch
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} continue
    if {[string match ICG* $name] && [[$term getMTerm] getName] ne "CLK"} continue
    set label [$inst getName]
    if {[dict exists $clock_depth $label]} continue
    dict set clock_depth $label $depth
    dict set clock_gate $label $gate
    dict set clock_root $label $root
    if {[regexp {^(slice_clock|u_sensor_clock_mux)} $label]} { set branch [lindex [split $label .] 0] }
    dict set clock_branch $label $branch
    set below $gate
    if {[string match ICG* $name]} { set below $label }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_clock [$output getNet] [expr {$depth + 1}] $below $root $branch
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} { walk_clock [$port getNet] 1 - [get_full_name $source] - }
  }
}

# Write the clock cells
set handle [open $out/clock_cells.tsv w]
puts $handle "instance\tmaster\tdepth\tgate\troot\tbranch"
dict for {label depth} $clock_depth {
  set master [[[$block findInst $label] getMaster] getName]
  puts $handle "$label\t$master\t$depth\t[dict get $clock_gate $label]\t[dict get $clock_root $label]\t[dict get $clock_branch $label]"
}
close $handle
puts "threshold slack: [dict size $clock_depth] clock cells"

# Pick the SLVT cells and the LVT cells off the clock
set chosen {}
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[string match *_SL $master]} {
    lappend chosen [$inst getName] $master
    incr slvt
  } elseif {[string match *_L $master] && ![dict exists $clock_depth [$inst getName]]} {
    lappend chosen [$inst getName] $master
    incr lvt
  }
}
puts "threshold slack: $slvt SLVT cells and $lvt LVT cells off the clock"

proc worst_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc slack_text {slack} {
  if {$slack > 1e20} { return "inf" }
  return [format %.2f $slack]
}

# Swap each cell alone to each higher threshold, read its slack and swap it back
set margin $::env(CAUSE_MARGIN)
set movable {}
set alone [dict create]
set handle [open $out/threshold_slack.tsv w]
puts $handle "instance\tmaster\tclock\tslack_ps\tas_lvt_ps\tas_rvt_ps\tstartpoint\tendpoint"
set done 0
set restored_wrong 0
set total [expr {[llength $chosen] / 2}]
foreach {label master} $chosen {
  set cell [sta::find_instance $label]
  set before [worst_slack $cell]
  set start "-"
  set end "-"
  set paths [find_timing_paths -through [get_pins -of_objects $cell] -path_delay max]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  regsub {_S?L$} $master "" stem
  set as_lvt $before
  if {[string match *_SL $master]} {
    replace_cell $cell ${stem}_L
    set as_lvt [worst_slack $cell]
  }
  replace_cell $cell ${stem}_R
  set as_rvt [worst_slack $cell]
  replace_cell $cell $master
  if {abs([worst_slack $cell] - $before) > 0.01} { incr restored_wrong }
  puts $handle [join [list $label $master [dict exists $clock_depth $label] [slack_text $before] [slack_text $as_lvt] [slack_text $as_rvt] $start $end] \t]
  if {$as_rvt >= $margin} {
    lappend movable $label $master
    dict set alone $label $as_rvt
  }
  incr done
  if {$done % 250 == 0} { puts "threshold slack: $done of $total cells" }
}
close $handle
puts [format "threshold slack: %d cells, setup %.1f ps after the swaps" $done [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Move every cell that kept the margin alone to RVT at once, read the level's setup and move them back
proc move_all {cells kind} {
  foreach {label master} $cells {
    if {![string match *_$kind $master]} continue
    regsub {_S?L$} $master _R rvt
    replace_cell [sta::find_instance $label] $rvt
  }
}
move_all $movable SL
set worst [lindex [find_timing_paths -path_delay max] 0]
puts [format "threshold slack: SLVT cells that kept %s ps alone moved to RVT together, setup %.1f ps at %s" $margin \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [get_full_name [get_property $worst endpoint]]]
foreach {label master} $movable { replace_cell [sta::find_instance $label] $master }
puts [format "threshold slack: moved back, setup %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Move cells one after another, SLVT before LVT and most slack first, keeping each move whose cell keeps the margin
# Each cell is read with the moves before it in place, as a recovery pass would see it.
set order {}
foreach kind {SL L} {
  set group {}
  foreach {label master} $movable {
    if {[string match *_$kind $master]} { lappend group [list $label $master [dict get $alone $label]] }
  }
  lappend order {*}[lsort -real -decreasing -index 2 $group]
}
set kept [dict create SL,R 0 SL,L 0 SL,- 0 L,R 0 L,- 0]
set tried 0
set handle [open $out/recovery.tsv w]
puts $handle "instance\tmaster\tmoved_to"
foreach entry $order {
  lassign $entry label master
  set cell [sta::find_instance $label]
  set kind [expr {[string match *_SL $master] ? "SL" : "L"}]
  regsub {_S?L$} $master "" stem
  set result -
  foreach vt [expr {$kind eq "SL" ? {R L} : {R}}] {
    replace_cell $cell ${stem}_$vt
    if {[worst_slack $cell] >= $margin} {
      set result $vt
      break
    }
  }
  if {$result eq "-"} { replace_cell $cell $master }
  puts $handle "$label\t$master\t$result"
  dict incr kept $kind,$result
  incr tried
  if {$tried % 500 == 0} { puts "threshold slack: recovery $tried of [llength $order] cells" }
}
close $handle
set worst [lindex [find_timing_paths -path_delay max] 0]
puts [format "threshold slack: recovery at %s ps: SLVT %d to RVT, %d to LVT, %d kept; LVT %d to RVT, %d kept; setup %.1f ps at %s" \
  $margin [dict get $kept SL,R] [dict get $kept SL,L] [dict get $kept SL,-] [dict get $kept L,R] [dict get $kept L,-] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [get_full_name [get_property $worst endpoint]]]

if {$restored_wrong} {
  puts "THRESHOLD SLACK FAIL: $restored_wrong cells did not return to their slack when swapped back"
  exit 1
}
puts "THRESHOLD SLACK DONE: wrote threshold_slack.tsv, clock_cells.tsv and recovery.tsv in $out"
