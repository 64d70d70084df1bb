# Scan enable buffer tree from the west pin
# The enable reaches every scan flop and clock gate. Left to repair_design it became a chain
# of 25 buffers. Here the sinks are cut into groups by halving at the median of the longer
# side, each group gets a buffer at its mean, and the buffers are grouped again the same way
# until few enough remain for the port buffer to drive.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_enable_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $ordered] / 2}]
  return [concat [scan_enable_groups [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [scan_enable_groups [lrange $ordered $half end] $size]]
}

# The port buffer's net
set scan_enable_port [$block findBTerm scan_en]
set port_net [$scan_enable_port getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_en does not drive a single port buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]
$port_buffer swapMaster [$db findMaster BUFx12_ASAP7_75t_L]

# Buffers that earlier repair left on the enable are removed, and their loads join the root.
set pending [list $root_net]
set sinks {}
set removed 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    lappend sinks $iterm
  }
  if {$net ne $root_net} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
set sinks [lmap iterm $sinks {
  $iterm connect $root_net
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}]
set sink_count [llength $sinks]
puts "scan enable: $removed buffers removed, $sink_count loads"

# Levels as {group size, buffer}
set levels {
  30 BUFx4_ASAP7_75t_L
  10 BUFx8_ASAP7_75t_L
  10 BUFx12_ASAP7_75t_L
}
set level 0
set buffer_count 0
foreach {size master_name} $levels {
  if {[llength $sinks] <= $size} {
    break
  }
  incr level
  set master [$db findMaster $master_name]
  set inputs {}
  set index 0
  foreach group [scan_enable_groups $sinks $size] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $root_net
    lappend inputs [list $input $x $y]
    incr index
    incr buffer_count
  }
  puts "scan enable level $level: [llength $inputs] x $master_name for [llength $sinks] loads"
  set sinks $inputs
}
# One root buffer at the mean of the top level, so that the port buffer drives a single wire
set master [$db findMaster BUFx16f_ASAP7_75t_L]
set root [odb::dbInst_create $block $master scan_enable_root]
set net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm Y] connect $net
set x 0
set y 0
foreach item $sinks {
  lassign $item iterm item_x item_y
  $iterm disconnect
  $iterm connect $net
  incr x $item_x
  incr y $item_y
}
set x [expr {$x / [llength $sinks]}]
set y [expr {$y / [llength $sinks]}]
$root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $root_net
incr level
incr buffer_count

puts "scan enable tree: $sink_count sinks, $level levels, $buffer_count buffers, root at ([format %.1f [expr {double($x) / [$block getDbUnitsPerMicron]}]], [format %.1f [expr {double($y) / [$block getDbUnitsPerMicron]}]]) um"
