read_db $::env(KFIT_ODB)
set block [ord::get_db_block]
set from ICGx1_ASAP7_75t_R
set to ICGx1_ASAP7_75t_SL

# Masters of the same footprint
set old_master [[ord::get_db] findMaster $from]
set new_master [[ord::get_db] findMaster $to]
if {$old_master eq "NULL" || $new_master eq "NULL"} {
  utl::error FLW 960 "The database lacks $from or $to."
}
if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
  utl::error FLW 961 "$from and $to differ in size."
}

# First clock gate by name, swapped in place
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $from} { lappend gates [$inst getName] }
}
if {[llength $gates] == 0} {
  utl::error FLW 962 "No instance of $from in $::env(KFIT_ODB)."
}
set target [$block findInst [lindex [lsort $gates] 0]]
$target swapMaster $new_master
puts "[$target getName] swapped from $from to $to"

write_db $::env(KFIT_BAD_ODB)
