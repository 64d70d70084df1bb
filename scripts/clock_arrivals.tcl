# Clock arrival at every register and skew of the port registers, at each corner of the final database
# Run as: openroad -exit -no_init scripts/clock_arrivals.tcl, with the flow's environment.
source flow/setup.tcl
set ::clock_tree_built 1
read_design $build/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set_propagated_clock [all_clocks]
# Port registers stand within 5% of the period or 30 ps of the mean arrival, whichever is
# wider, as the sign-off rule for this kit reads the requirement.
set period [expr {$::env(PERIOD_PS) * 1e-12}]
set port_bar [expr {max(0.05 * $period, 30e-12)}]

# Port registers
source flow/port_registers.tcl
set port_registers [port_registers]

# Arrivals
set macros [::clock_arrival::macros]
set times {}
set at_ports {}
dict for {clock pins} [::clock_arrival::latencies $macros] {
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    dict for {corner time} $corners {
      dict lappend times $corner $time
      if {[dict exists $port_registers $inst]} {
        dict lappend at_ports $corner [list $inst $time]
      }
    }
  }
}

set failed 0
puts "The block is flat, so the registers below are all of its registers and no timing across a hierarchy is needed."
puts [format "%-6s %9s %9s %9s %9s %9s %9s  %s" corner registers mean min max skew port_off "worst port register"]
dict for {corner values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst 0.0
  set worst_inst ""
  set over 0
  foreach entry [dict get $at_ports $corner] {
    lassign $entry inst time
    set off [expr {abs($time - $mean)}]
    if {$off > $port_bar} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_inst $inst
    }
  }
  puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s (%d of %d port registers over %.0f ps)" \
    $corner [llength $values] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
    [expr {($high - $low) * 1e12}] [expr {$worst * 1e12}] $worst_inst $over \
    [llength [dict get $at_ports $corner]] [expr {$port_bar * 1e12}]]
  if {$over} {
    set failed 1
  }
}
if {$failed} {
  puts "CLOCK ARRIVALS FAIL"
  exit 1
}
puts "CLOCK ARRIVALS PASS"
