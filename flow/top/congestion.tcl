# mre_top routing check

source [file dirname [info script]]/settings.tcl
load_libraries
read_db $build/9_detail_place.odb
load_timing $sdc_func
set reports $build/reports
file mkdir $reports

# Route globally on the top's layers to see whether the bus passes the sensor
set_routing_layers -signal $signal_layers
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Count the nets whose vertical guides cross the sensor's middle, over it and in the strips beside it
set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
set middle [expr {([$sensor yMin] + [$sensor yMax]) / 2}]
set west [$sensor xMin]
set east [$sensor xMax]
set spine_west [[[$block findInst u_slice0] getBBox] xMax]
set spine_east [[[$block findInst u_slice2] getBBox] xMin]
set over {}
set beside {}
set guides [open $reports/route.guide]
set net ""
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2 layer
  if {$y1 >= $middle || $y2 <= $middle || $y2 - $y1 < 2 * ($x2 - $x1)} continue
  if {$x2 <= $spine_west || $x1 >= $spine_east} continue
  if {$x1 >= $west && $x2 <= $east} {
    dict lappend over $layer $net
  } else {
    dict lappend beside $layer $net
  }
}
close $guides
foreach {name table} [list "over the sensor" $over "beside the sensor" $beside] {
  dict for {layer nets} $table {
    puts "congestion: [llength [lsort -unique $nets]] nets cross the sensor's middle $name on $layer"
  }
}
