# Scan chain stitch by location

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

proc scan_center {iterm_or_inst} {
  set box [$iterm_or_inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the clock port that reaches this pin, through buffers, clock gates, muxes and dividers;
# of several, the first one named in scan_clock_ports
proc scan_clock_port {iterm {depth 0}} {
  global scan_clock_ports
  if {$depth > 64} { return "" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set found {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set port [scan_clock_port $input [expr {$depth + 1}]]
    if {$port eq ""} continue
    if {![info exists scan_clock_ports] || $port in $scan_clock_ports} { return $port }
    lappend found $port
  }
  lindex $found 0
}

# Split items {name x y} into groups of about size, in strips by y and runs by x
proc scan_cluster {items size} {
  set count [expr {max(1, int(ceil([llength $items] / double($size))))}]
  set strips [expr {max(1, int(ceil(sqrt($count))))}]
  set per_strip [expr {int(ceil([llength $items] / double($strips)))}]
  set groups {}
  set sorted [lsort -integer -index 2 $items]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lsort -integer -index 1 [lrange $sorted [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]]
    if {![llength $strip]} continue
    set runs [expr {max(1, int(ceil([llength $strip] / double($size))))}]
    set per_run [expr {int(ceil([llength $strip] / double($runs)))}]
    for {set r 0} {$r < $runs} {incr r} {
      set run [lrange $strip [expr {$r * $per_run}] [expr {($r + 1) * $per_run - 1}]]
      if {[llength $run]} { lappend groups $run }
    }
  }
  return $groups
}

# Order a strip's flops away from the port edge in its lower half and back in its upper half,
# in columns of the given width, so that both ends of the chain lie near its ports
proc scan_loop {items column side} {
  set sorted [lsort -integer -index 2 $items]
  set middle [expr {[llength $sorted] / 2}]
  set ordered {}
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] outward {1 0} {
    set columns [dict create]
    foreach item $half { dict lappend columns [expr {[lindex $item 1] / $column}] $item }
    set keys [lsort -integer [dict keys $columns]]
    if {$outward == ($side eq "east")} { set keys [lreverse $keys] }
    set upward $outward
    foreach key $keys {
      set line [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} { set line [lreverse $line] }
      lappend ordered {*}$line
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

proc scan_new_inst {master name x y} {
  global scan_block scan_db
  set inst [odb::dbInst_create $scan_block [$scan_db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net of a port, making one if the port has none
proc scan_port_net {port} {
  global scan_block
  set bterm [$scan_block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_new_net {name} {
  global scan_block
  odb::dbNet_create $scan_block $name
}

# Return the clock gate whose output clocks this pin through buffers, or "" for a free-running pin
proc scan_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Sort items {inst x y} so that the registers of one clock gate follow each other, gates in order of their
# mean y, with the free-running registers in between by their own y
proc scan_gate_order {items} {
  set sums [dict create]
  set keyed {}
  foreach item $items {
    set gate [scan_clock_gate [[lindex $item 0] findITerm CLK]]
    lappend keyed [list $gate {*}$item]
    if {$gate ne ""} { dict lappend sums $gate [lindex $item 2] }
  }
  set sorted {}
  foreach entry $keyed {
    lassign $entry gate inst x y
    set at [expr {$gate eq "" ? $y : [tcl::mathop::+ {*}[dict get $sums $gate]] / double([llength [dict get $sums $gate]])}]
    lappend sorted [list $at $gate $y $inst $x]
  }
  lmap entry [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $sorted]]] {
    lassign $entry at gate y inst x
    list $inst $x $y $gate
  }
}

# Order a chain's members gate by gate, each run looping out from the ports and back
proc scan_gate_loop {members column side} {
  set ordered {}
  set run {}
  set current "-"
  foreach item $members {
    set gate [lindex $item 3]
    if {$gate ne $current && [llength $run]} {
      lappend ordered {*}[scan_loop $run $column $side]
      set run {}
    }
    set current $gate
    lappend run [lrange $item 0 2]
  }
  if {[llength $run]} { lappend ordered {*}[scan_loop $run $column $side] }
  return $ordered
}

# Collect the scan flops of each clock port
set flops [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_port [$inst findITerm CLK]]
  dict lappend flops $clock [list $inst {*}[scan_center $inst]]
}
dict for {clock items} $flops { puts "scan stitch: [llength $items] scan flops on clock '$clock'" }

# Stitch each group {chains scan_in scan_out clock first_index} into balanced chains,
# in strips from south to north, each looping from and back to the ports on scan_port_side
set dbu [$scan_block getDbUnitsPerMicron]
set buffers 0
foreach group $scan_groups {
  lassign $group chains in_prefix out_prefix clock first
  if {![dict exists $flops $clock]} { error "scan stitch: no scan flops on clock $clock" }
  set by_gate [expr {[info exists scan_order_by_gate] && $scan_order_by_gate}]
  if {$by_gate} {
    set items [scan_gate_order [dict get $flops $clock]]
  } else {
    set items [lsort -integer -index 2 [dict get $flops $clock]]
  }
  set base [expr {[llength $items] / $chains}]
  set extra [expr {[llength $items] % $chains}]
  set lengths {}
  set start 0
  for {set c 0} {$c < $chains} {incr c} {
    set index [expr {$first + $c}]
    set length [expr {$base + ($c < $extra ? 1 : 0)}]
    set members [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
    if {$by_gate} {
      set order [scan_gate_loop $members [expr {5 * $dbu}] $scan_port_side]
    } else {
      set order [scan_loop $members [expr {5 * $dbu}] $scan_port_side]
    }
    set previous [scan_port_net "${in_prefix}\[$index\]"]
    foreach item $order {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [scan_new_net "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Move the scan output from its tie to the net of the chain's last flop
    set bterm [$scan_block findBTerm "${out_prefix}\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous
    lappend lengths [llength $order]
  }
  puts "scan stitch: clock $clock, chains ${in_prefix}/${out_prefix} from $first, lengths $lengths"
}

# Collect the scan enable's sinks behind any buffers that placement put in
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_sinks $out]
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      continue
    }
    lappend found $iterm
  }
  return $found
}

# Build a buffer tree for the scan enable by location
set enable_net [scan_port_net $scan_enable]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [scan_sinks $enable_net] {
  $iterm disconnect
  $iterm connect $enable_net
  lappend sinks [list $iterm {*}[scan_center [$iterm getInst]]]
}
puts "scan stitch: [llength $sinks] scan enable sinks"
set expected 0
foreach inst [$scan_block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { incr expected }
}

# Count the gates that hold a block's chain ports at 0 outside shift mode as sinks too
set port_gates 0
foreach sink $sinks {
  set inst [[lindex $sink 0] getInst]
  if {![string match AND* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set to_port 0
  foreach bterm [$out getBTerms] { if {[string match scan_out* [$bterm getName]]} { set to_port 1 } }
  foreach iterm [$out getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { set to_port 1 }
  }
  incr port_gates $to_port
}
puts "scan stitch: $port_gates gates on the chain ports of hardened blocks"
incr expected $port_gates
if {$expected != [llength $sinks]} { error "scan stitch: $expected scan flops and clock gates, but [llength $sinks] reach the scan enable through buffers" }
set level 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  foreach cluster [scan_cluster $sinks $scan_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
    set name "scan_enable_buffer_${level}_$buffers"
    set buffer [scan_new_inst $scan_buffer $name $x $y]
    set net [scan_new_net "scan_enable_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $next
  incr level
}
puts "scan stitch: scan enable tree of $buffers buffers in $level levels"

# Check that every scan flop is in a chain
set open 0
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { error "scan stitch: $open scan flops are in no chain" }
