set block [ord::get_db_block]

# TABLE CLOCKS
# Each table gets a leaf buffer of its own, of the same cell as the leaf
# buffer nearest to it and driven from the same tree net, so that the table
# is clocked with its logic.
proc kfit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A leaf is ungated when its net reaches the clock port through buffers and
# inverters alone. In r06 the nearest flop of one seed table sat behind a
# lane's clock gate, which gated the table's clock.
proc kfit_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [kfit_driver $net]
    if {$driver eq ""} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Leaf buffers of the clk tree, with their places.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [kfit_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[dict exists $leaves [$driver getName]]} continue
  if {![kfit_ungated $net]} continue
  lassign [$driver getLocation] x y
  dict set leaves [$driver getName] [list $driver $x $y]
}
utl::info FLW 933 "[dict size $leaves] leaf buffers on ungated nets."

proc kfit_nearest_leaf {leaves x y} {
  set best ""
  set distance 0
  dict for {name item} $leaves {
    lassign $item driver lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $driver
      set distance $d
    }
  }
  return $best
}

dict for {name root} $::kfit_table_clocks {
  set table [$block findInst $name]
  set pin [$table findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best [kfit_nearest_leaf $leaves $x $y]
  if {$best eq ""} {
    utl::error FLW 931 "No clock tree leaf for $name."
  }
  set upper [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clkbuf"]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
}

global_connect

# REPAIR
# Port budgets follow the built tree, so the constraints are read again now
# that register clock arrivals exist.
set ::clock_tree_built 1
source $::env(KFIT_SDC_FUNC)
estimate_parasitics -placement
# The split clock gates share their enable, whose nets now reach up to 80
# gates, so slew and load are repaired ahead of timing.
repair_design_helper
repair_timing_helper -setup
# One hold repair ended with the pclk scan paths (300 ps uncertainty) still
# 230 ps short (RSZ-0064), and a second round closed them, so repair runs
# again while hold is missed.
for {set round 0} {$round < 3} {incr round} {
  repair_timing_helper -hold
  if {[sta::worst_slack_cmd min] >= 0} break
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
