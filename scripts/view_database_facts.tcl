# Outline and pins of a database, for check_views.py
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set facts [open $::env(FACTS_OUT) w]

puts $facts "design [$block getName]"
puts $facts "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $facts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $facts end
close $facts
