read_db $::env(KFIT_ODB)
set block [ord::get_db_block]

# Turn the cos table so that its controls face north, away from the pair logic.
foreach inst [$block getInsts] {
  if {[string match u_pair*u_ram_cos.* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Drop the pin channel of the first table.
set first [lindex [$block getBlockages] 0]
odb::dbBlockage_destroy $first

write_db $::env(KFIT_BAD_ODB)
