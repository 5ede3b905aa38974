set classes {slvt_sequential xp33 aoi_oai_3stack}
set listing build/kit/banned_cells.txt
if {[info exists ::env(KFIT_BANNED)]} {
  set listing $::env(KFIT_BANNED)
}

# BANNED LIST
if {![file readable $listing]} {
  puts "BANNED-CELLS FAIL: no banned list at $listing"
  exit 1
}
set file [open $listing]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {$number == 1 && [string match "#*" $line]} continue
  if {[llength $line] != 2} {
    puts "BANNED-CELLS FAIL: $listing line $number cannot be read: $line"
    exit 1
  }
  lassign $line master kinds
  foreach kind [split $kinds ,] {
    if {[lsearch -exact $classes $kind] < 0} {
      puts "BANNED-CELLS FAIL: $listing line $number names an unknown class $kind"
      exit 1
    }
  }
  set banned($master) [split $kinds ,]
}
close $file
if {[array size banned] == 0} {
  puts "BANNED-CELLS FAIL: $listing lists no master"
  exit 1
}

# COUNT
read_db $::env(KFIT_ODB)
set insts [[ord::get_db_block] getInsts]
if {[llength $insts] == 0} {
  puts "BANNED-CELLS FAIL: $::env(KFIT_ODB) has no instance"
  exit 1
}
foreach kind $classes {
  set count($kind) 0
}
set total 0
foreach inst $insts {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AO[0-9]|OA[0-9]|NAND3|NOR3)} $master]} {
    incr family($master)
  }
  if {![info exists banned($master)]} continue
  incr total
  incr by_master($master)
  foreach kind $banned($master) {
    incr count($kind)
  }
}

# REPORT
puts "[array size banned] banned masters from $listing, [llength $insts] instances in $::env(KFIT_ODB)"
foreach kind $classes {
  puts [format "  %-16s %6d" $kind $count($kind)]
}
foreach master [lsort [array names by_master]] {
  puts [format "    %-28s %6d  %s" $master $by_master($master) [join $banned($master) ,]]
}

# Some AO, OA, NAND3 and NOR3 cells hold stacks of three as well, but the rule
# names only AOI and OAI cells, so these are listed for information and never fail.
puts "  AO, OA, NAND3 and NOR3 instances"
foreach master [lsort [array names family]] {
  set kinds allowed
  if {[info exists banned($master)]} {
    set kinds [join $banned($master) ,]
  }
  puts [format "    %-28s %6d  %s" $master $family($master) $kinds]
}

# A master can be in two classes (AOI33xp33), so the total counts instances once.
set summary [join [lmap kind $classes {format "%s %d" $kind $count($kind)}] ", "]
if {$total != 0} {
  puts "BANNED-CELLS FAIL: $total banned instances ($summary)"
  exit 1
}
puts "BANNED-CELLS PASS: 0 banned instances"
