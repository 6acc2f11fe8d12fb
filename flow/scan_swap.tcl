# Scan flop swap

# Find the instance names of the wrapper modules in the sources
proc scan_wrapper_patterns {modules files} {
  set patterns {}
  foreach file $files {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {//[^\n]*} $text {} text
    foreach module $modules {
      set start 0
      while {[regexp -start $start -indices "\\m${module}\\M" $text at]} {
        set start [expr {[lindex $at 1] + 1}]
        set rest [string trimleft [string range $text $start end]]
        # Skip a parameter list with its nested parentheses
        if {[string index $rest 0] eq "#"} {
          set rest [string trimleft [string range $rest 1 end]]
          set depth 0
          for {set i 0} {$i < [string length $rest]} {incr i} {
            set char [string index $rest $i]
            if {$char eq "("} { incr depth }
            if {$char eq ")" && [incr depth -1] == 0} break
          }
          set rest [string trimleft [string range $rest [expr {$i + 1}] end]]
        }
        if {[regexp {^([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)?\(} $rest -> name]} {
          lappend patterns "$name.*" "*.$name.*" "$name/*" "*/$name/*"
        }
      }
    }
  }
  lsort -unique $patterns
}

proc scan_excluded {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} { return 1 }
  }
  return 0
}

# Return the net of a port, making one if the port has none
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Keep plain the registers named by scan_exclude and those inside instances of scan_wrappers
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_net [scan_port_net $scan_enable]
if {[info exists scan_wrappers] && [info exists scan_sources]} {
  lappend scan_exclude {*}[scan_wrapper_patterns $scan_wrappers $scan_sources]
}
puts "scan swap: [llength $scan_exclude] name patterns keep plain flops"

# Swap each DFFHQN for the SDFH of its size and threshold, under its own name
set swapped 0
set kept {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set name [$inst getName]
  if {[scan_excluded $name $scan_exclude]} {
    lappend kept $name
    continue
  }
  set scan_master [$scan_db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan swap: no SDFHx${size}_ASAP7_75t_$vt" }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept { puts "scan swap: kept $name" }

# Put the test enable of every clock gate on the scan enable
set gates 0
foreach inst [$scan_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable_net} continue
  $pin disconnect
  $pin connect $scan_enable_net
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $gates clock gates now take $scan_enable as test enable"
