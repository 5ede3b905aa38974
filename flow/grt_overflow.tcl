# Overflow of the global route, read from the database's GCell grid, where
# the global router leaves each GCell's capacity and usage by layer; the
# incremental route of the ECO's remap (flow/eco_remap.tcl) updates them
# (in run r16's build the remap's database holds other usage than the one
# before it: 1,422,154 tracks on M2 against 1,306,407). Overflow is usage
# above capacity, summed over the GCells of each routing layer. Logs each
# layer and returns the total; a grid without capacities stops the caller,
# since overflow cannot then be read.
proc kfit_grt_overflow {block label} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 959 "The database has no GCell grid, so the overflow after $label cannot be read."
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set total_capacity 0
  set total_overflow 0
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set capacity 0
    set usage 0
    set overflow 0
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set c [$grid getCapacity $layer $i $j]
        set u [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $c}]
        set usage [expr {$usage + $u}]
        if {$u > $c} {
          set overflow [expr {$overflow + $u - $c}]
        }
      }
    }
    if {$capacity == 0 && $usage == 0} continue
    utl::info FLW 960 [format "Global route after %s, %s: usage %.0f of capacity %.0f, overflow %.0f." \
      $label [$layer getName] $usage $capacity $overflow]
    set total_capacity [expr {$total_capacity + $capacity}]
    set total_overflow [expr {$total_overflow + $overflow}]
  }
  if {$total_capacity == 0} {
    utl::error FLW 959 "The GCell grid holds no routing capacity, so the overflow after $label cannot be read."
  }
  utl::info FLW 957 [format "Global route after %s: overflow %.0f over %d x %d GCells." \
    $label $total_overflow $columns $rows]
  return $total_overflow
}
