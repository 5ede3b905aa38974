# Utilization of a placed database: standard cells (taps in, fill and decap
# out) plus macros, over the core area.
read_db $::env(KFIT_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macros %d" $macros]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "utilization_pct %.2f" $utilization]
