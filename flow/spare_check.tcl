# Spare cells on the final layout

set block [ord::get_db_block]
set listing [open $build/reports/spare_cells.rpt]
set expected [dict create]
while {[gets $listing line] >= 0} { dict set expected [lindex $line 0] [lrange $line 1 end] }
close $listing

# Compare every spare with its place, tie nets and protection at detailed placement
set faults 0
dict for {name record} $expected {
  lassign $record master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "spare check: $name is gone"; incr faults; continue }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend inputs [[$term getMTerm] getName]=[expr {[$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}] }
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}$inputs]
  if {$now ne $record} { puts "spare check: $name is now $now, was $record"; incr faults }
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    puts "spare check: $name is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
    incr faults
  }
}
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr count
  if {![dict exists $expected [$inst getName]]} { puts "spare check: [$inst getName] was not placed as a spare"; incr faults }
}
puts "spare check: $count spares, [dict size $expected] placed at detailed placement, $faults faults"
if {$faults} { error "spare check: $faults spares changed since detailed placement" }
