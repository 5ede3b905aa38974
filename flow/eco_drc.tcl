# The router's design-rule check over the whole die, with every net plain,
# for the ECO's route repair (flow/eco_route_fix.tcl). It reads
# KFIT_DRC_ODB and writes the router's violation report to KFIT_DRC_REPORT.
# The database is not written back.
#
# The check reads the die in strips of KFIT_DRC_STRIP um with
# KFIT_DRC_THREADS threads: on r15's ECO database a strip of 60 um took
# 34 s and 11.7 GB at 8 threads, and the whole die in strips 2 min 15 s and
# 15.4 GB at 14, where the whole die at once on the route's GCell grid and
# guides passed 47 GB and was stopped. The guides are
# removed and the GCell grid made even in this session only, so that the
# check does not rebuild the route's guides.
read_db $::env(KFIT_DRC_ODB)
set block [ord::get_db_block]
set_thread_count $::env(KFIT_DRC_THREADS)

foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set die [$block getDieArea]
set step [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {int($::env(KFIT_DRC_STRIP) * $dbu)}]
set report [open $::env(KFIT_DRC_REPORT) w]
set total 0
set index 0
for {set x0 [$die xMin]} {$x0 < [$die xMax]} {set x0 [expr {$x0 + $strip}]} {
  set x1 [expr {min($x0 + $strip, [$die xMax])}]
  set part $::env(KFIT_DRC_REPORT).$index
  drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $part -marker_name kfit_drc_$index
  set category [$block findMarkerCategory kfit_drc_$index]
  if {$category eq "NULL"} {
    utl::error FLW 970 "The check of strip $index wrote no markers category."
  }
  set count [$category getMarkerCount]
  set in [open $part]
  set text [read $in]
  close $in
  if {[regexp -all -line {^violation type:} $text] != $count} {
    utl::error FLW 971 "Strip $index: [file tail $part] does not list the $count markers."
  }
  puts -nonewline $report $text
  file delete $part
  utl::info FLW 972 "Strip $index ([expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] um): $count markers."
  incr total $count
  incr index
}
close $report
utl::info FLW 973 "$total markers in $index strips."
puts "KFIT DRC MARKERS $total"
