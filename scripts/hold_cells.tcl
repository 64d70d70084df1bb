# Counts the hold cells (HB*) of one database and the area they take.
# Usage: openroad -exit -no_init scripts/hold_cells.tcl, with HOLD_CELLS_DB set to the .odb.
read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "hold_cells: no block in $::env(HOLD_CELLS_DB)"
  exit 1
}
set count 0
set area 0.0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr total
  if {[string match HB* [$master getName]]} {
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
puts [format "hold_cells %s: instances %d, hold cells %d, area %.1f um2" \
  $::env(HOLD_CELLS_DB) $total $count $area]
