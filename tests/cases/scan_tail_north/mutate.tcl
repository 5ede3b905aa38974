read_db $::env(KFIT_ODB)
set block [ord::get_db_block]

# Move the last flop of chain 3 to the north edge of the core.
set tail ""
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_tail\..*\[3\\?\]} [$inst getName]]} {
    set tail $inst
  }
}
if {$tail eq ""} {
  error "no scan tail buffer of chain 3"
}
set net [[$tail findITerm A] getNet]
set last ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
if {$last eq "" || ![string match SDFH* [[$last getMaster] getName]]} {
  error "chain 3 does not end on a scan flop next to its tail buffer"
}
set core [$block getCoreArea]
lassign [$last getLocation] x y
$last setLocation $x [expr {[$core yMax] - 10000}]

write_db $::env(KFIT_BAD_ODB)
