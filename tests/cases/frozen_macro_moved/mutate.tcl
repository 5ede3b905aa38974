# Deliberate test bug: the first table is moved one row up in a copy.
read_db $::env(KFIT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 270}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] from $x $y"
    write_db $::env(KFIT_BAD_ODB)
    exit
  }
}
error "no macro found"
