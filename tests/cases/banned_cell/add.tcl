read_db $::env(KFIT_ODB)
set block [ord::get_db_block]
set name $::env(KFIT_MASTER)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  utl::error FLW 967 "The database lacks $name."
}

# Instances of the master before
set before 0
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] eq $name} { incr before }
}

# One more at the core origin, unconnected
set core [$block getCoreArea]
set inst [odb::dbInst_create $block $master banned_cell_fault]
if {$inst eq "NULL"} {
  utl::error FLW 968 "Cannot add an instance of $name."
}
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED

set after 0
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] eq $name} { incr after }
}
puts "$name added at the core origin, $before in the database and $after in the copy"

write_db $::env(KFIT_BAD_ODB)
