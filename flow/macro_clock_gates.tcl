# SRAM clock gates sized for the macro pin and placed beside it
# Each wrapper's gate drives one macro clock pin of 25 fF, which the RTL's ICGx1 takes to
# 235 ps at SS, past the 227 ps at which the macros' clock-slew tables end. An ICGx8DC
# drives it in about 40 ps at SS. The gate is moved next to the pin that it drives, outside
# the macro's halo, so that the gated branch is a short local net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_gap [expr {round(2.5 * $dbu)}]
set moved_gates 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin_name {clk rclk wclk} {
    set pin [$macro findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$macro getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [[$pin getNet] getITerms]] != 2} {
      error "the gate [$gate getName] drives more than the macro pin [$macro getName]/$pin_name"
    }
    $gate swapMaster $gate_master

    lassign [$pin getAvgXY] found pin_x pin_y
    set width [$gate_master getWidth]
    set height [$gate_master getHeight]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $gate_gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gate_gap}]
    }
    $gate setLocation $x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED
    puts [format "macro clock gate: %s to %s/%s at (%.2f, %.2f)" [$gate getName] [$macro getName] $pin_name \
      [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    incr moved_gates
  }
}
puts "macro clock gates sized and placed: $moved_gates"
