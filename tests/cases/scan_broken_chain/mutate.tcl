read_db $::env(KFIT_ODB)
set block [ord::get_db_block]

# Flops of chain 3 in the listing's order.
set listing [open $::env(KFIT_CHAINS)]
set flops {}
set chain ""
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "3" && $line ne ""} { lappend flops $line }
}
close $listing
if {[llength $flops] < 3} {
  utl::error FLW 930 "Chain 3 has [llength $flops] flops in the listing."
}

# Feed the middle flop's SI from the net that feeds its predecessor, so that the predecessor
# drops out of the chain.
set middle [expr {[llength $flops] / 2}]
set skipped [$block findInst [lindex $flops [expr {$middle - 1}]]]
set target [$block findInst [lindex $flops $middle]]
set net [[$skipped findITerm SI] getNet]
[$target findITerm SI] disconnect
[$target findITerm SI] connect $net
puts "SI of [$target getName] now on [$net getName], [$skipped getName] left out"

write_db $::env(KFIT_BAD_ODB)
