# Deliberate test bug: one M6 strap piece of VDD is removed from a copy.
read_db $::env(KFIT_ODB)
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      puts "removing [$box xMin] [$box yMin] [$box xMax] [$box yMax] on M6"
      odb::dbSBox_destroy $box
      write_db $::env(KFIT_BAD_ODB)
      exit
    }
  }
}
error "no M6 shape of VDD found"
