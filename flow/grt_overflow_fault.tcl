# Fault case of flow/grt_overflow.tcl: reads the remap's database
# (KFIT_OVERFLOW_ODB), reads its overflow, then raises the usage of one M3
# GCell above its capacity and reads it again. Exits with FLW-0958 when
# the second reading finds the overflow, as the remap step would; fails
# otherwise.
source [file join [file dirname [info script]] grt_overflow.tcl]
read_db $::env(KFIT_OVERFLOW_ODB)
set block [ord::get_db_block]
set before [kfit_grt_overflow $block "the remap, as written"]
set grid [$block getGCellGrid]
set layer [[$block getTech] findLayer M3]
set i [expr {[llength [$grid getGridX]] / 2}]
set j [expr {[llength [$grid getGridY]] / 2}]
$grid setUsage $layer $i $j [expr {[$grid getCapacity $layer $i $j] + 3}]
set after [kfit_grt_overflow $block "one M3 GCell overfilled"]
if {$after > $before} {
  utl::error FLW 958 "The global route after the remap overflows; detailed routing is not started."
}
puts "KFIT OVERFLOW FAULT NOT SEEN"
