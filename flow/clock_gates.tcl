# CLOCK GATE SPLITTING
# Synthesis gives one clock gate to each enable, and some drive over a
# thousand flops spread across 70 um. The tree below such a gate is deep,
# so its flops are clocked well after the gate's own pin and the ungated
# flops. Each gate is copied here once for each compact group of at most
# `limit` flops, and every copy is placed at the centre of its group, so
# that the gates become leaves of the register tree.

# Splits a list of {x y iterm} at the median of its longer side, until each
# part holds at most limit sinks.
proc kfit_gate_clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [kfit_gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [kfit_gate_clusters [lrange $sorted $half end] $limit]]
}

proc kfit_split_clock_gates {limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    if {![llength $sinks]} continue
    set clusters [kfit_gate_clusters $sinks $limit]

    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }

      # Centre of the group, less half the gate's width.
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set width [[$gate getMaster] getWidth]
      set x [expr {$sum_x / [llength $cluster] - $width / 2}]
      set y [expr {$sum_y / [llength $cluster]}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 932 "Split [llength $gates] clock gates into [expr {[llength $gates] + $copies}], at most $limit flops each."
}
