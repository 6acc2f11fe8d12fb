# Threshold voltage recovery on a routed database
# Every threshold of a kit cell has the same footprint and pins, so a move changes no placement or wire.

# Find the same cell at another threshold, or nothing
proc threshold_twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base]} { return "" }
  set name ${base}_ASAP7_75t_$vt
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# Take the worst setup slack over an instance's pins and its drivers' outputs, in ps
# The drivers count because the new cell's input capacitance changes their delay on every path that they drive.
proc recovery_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Take the worst hold slack over a register's data pins, in ps
# A register at a higher threshold can need more hold time, while slower logic only adds hold slack.
proc recovery_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# List the cells that may change threshold
# The clock tree keeps its cells, because a slower tree branch moves skew, and so do held cells and the excluded ones.
proc recovery_candidates {from_vt excluded} {
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_$from_vt [$master getName]]} continue
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    set drives_clock 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue
    lappend names [list $name [$master isSequential]]
  }
  return $names
}

# Move cells one threshold up where the setup slack after the move stays at or above the margin
# Cells are tried from the most slack down, and each move is timed alone and taken back if it fails.
proc recover_thresholds {stage from_vt to_vt margin hold_margin excluded} {
  global recovery_moves
  set start [clock seconds]
  set candidates {}
  foreach item [recovery_candidates $from_vt $excluded] {
    lassign $item name sequential
    lappend candidates [list $name $sequential [recovery_setup_slack [get_cells $name]]]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  set moved 0
  set kept 0
  set low 0
  foreach item $candidates {
    lassign $item name sequential slack
    if {$slack < $margin} { incr low; continue }
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set twin [threshold_twin $master $to_vt]
    if {$twin eq ""} { incr kept; continue }
    if {$sequential} { set hold_before [recovery_hold_slack $inst] }
    replace_cell $inst $twin
    set failed [expr {[recovery_setup_slack $inst] < $margin}]
    if {!$failed && $sequential} {
      set hold_after [recovery_hold_slack $inst]
      set failed [expr {$hold_after < $hold_margin && $hold_after < $hold_before}]
    }
    if {$failed} {
      replace_cell $inst $master
      incr kept
    } else {
      if {![dict exists $recovery_moves $name]} { dict set recovery_moves $name $master }
      incr moved
    }
  }
  puts [format "%s: %s to %s, %d candidates, %d moved, %d kept by the margin of %.1f ps, %d below it before, %d s" \
    $stage $from_vt $to_vt [llength $candidates] $moved $kept $margin $low [expr {[clock seconds] - $start}]]
}

# Return moved cells on a path to the threshold they had before recovery
proc recovery_undo_path {end} {
  global recovery_moves
  set undone 0
  foreach pin [[$end path] pins] {
    set name [get_name [get_cells -of_objects $pin]]
    if {![dict exists $recovery_moves $name]} continue
    replace_cell [get_cells $name] [dict get $recovery_moves $name]
    dict unset recovery_moves $name
    incr undone
  }
  return $undone
}

# Undo moves on the worst paths until setup and hold are back at their floors
# The moves were timed one at a time, so moves that share a path can together take it below the margin. A level whose
# clocks need other settings for setup and hold gives them as scripts to run before each reading.
proc recovery_settle {stage setup_floor hold_floor {setup_view ""} {hold_view ""}} {
  set undone 0
  for {set round 0} {$round < 500} {incr round} {
    uplevel #0 $setup_view
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set kind max
    if {$setup >= $setup_floor} {
      uplevel #0 $hold_view
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$hold >= $hold_floor} break
      set kind min
    }
    set count 0
    foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
      incr count [recovery_undo_path $end]
    }
    if {$count == 0} {
      puts [format "%s: the worst %s path holds no moved cell" $stage [expr {$kind eq "max" ? "setup" : "hold"}]]
      break
    }
    incr undone $count
  }
  uplevel #0 $setup_view
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  uplevel #0 $hold_view
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: %d moves undone on shared paths, setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
    $stage $undone $setup $setup_floor $hold $hold_floor]
}

# Undo moves at and next to pins that break a slew or capacitance limit
proc recovery_electrical {stage} {
  global recovery_moves
  set total [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$total == 0} {
    puts "$stage: no slew or capacitance violations"
    return
  }
  set undone 0
  foreach kind {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$kind -violators }
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      set pins [get_pins $pin_name]
      if {$net ne ""} { set pins [get_pins -of_objects $net] }
      foreach pin $pins {
        set name [get_name [get_cells -of_objects $pin]]
        if {![dict exists $recovery_moves $name]} continue
        replace_cell [get_cells $name] [dict get $recovery_moves $name]
        dict unset recovery_moves $name
        incr undone
      }
    }
  }
  set total [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$stage: $undone moves undone for slew and capacitance, $total violations left"
  if {$total > 0} { error "$stage: recovery left $total slew or capacitance violations" }
}

# Count the cells at each threshold, leaving out taps and fill
proc threshold_counts {stage} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
  }
  puts [format "%s: cells RVT %d, LVT %d, SLVT %d" $stage [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# Leave out every cell on the paths from the given inputs and to the given outputs, with the registers at their ends
# The walk from the inputs crosses every delay arc, so that it also follows inputs that a mode holds constant.
proc recovery_exclusions {from_pins to_pins} {
  set excluded [dict create]
  set cells {}
  if {[llength $from_pins]} { lappend cells {*}[get_fanout -from $from_pins -flat -only_cells -trace_arcs all] }
  if {[llength $to_pins]} { lappend cells {*}[get_fanin -to $to_pins -flat -only_cells] }
  foreach cell $cells {
    set name [get_name $cell]
    if {$name ne ""} { dict set excluded $name 1 }
  }
  return $excluded
}
