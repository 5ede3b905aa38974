# Usage: KFIT_ODB=DB openroad -exit -no_splash scripts/slvt_share.tcl
# Counts SLVT cells among the standard cells (taps, fill and macros aside)
# and fails above KFIT_SLVT_LIMIT percent (35 by default).
read_db $::env(KFIT_ODB)
set limit 35.0
if {[info exists ::env(KFIT_SLVT_LIMIT)]} {
  set limit $::env(KFIT_SLVT_LIMIT)
}

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$total == 0} {
  puts "SLVT FAIL: no standard cell in $::env(KFIT_ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
