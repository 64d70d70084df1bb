# Liberty models, netlist and parasitics of one view folder read back by OpenSTA, for check_views.py
set views $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)
set kit $::env(KIT_DIR)
set facts [open $::env(FACTS_OUT) w]

# The reads of the views are fenced in the log, so that warnings from the kit's own
# libraries are told apart from those of the views.
proc fenced_read {label command} {
  sta::report_line "VIEW READ BEGIN $label"
  if {[catch {uplevel 1 $command} message]} {
    sta::report_line "VIEW READ ERROR $label: $message"
  }
  sta::report_line "VIEW READ END $label"
}

# Timing models
# A view that is missing is skipped here, and check_views.py reports it.
define_corners slow fast
foreach corner {slow fast} {
  if {![file exists $views/${design}_$corner.lib]} {
    continue
  }
  fenced_read liberty_$corner {read_liberty -corner $corner $views/${design}_$corner.lib}
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    puts $facts "model $corner none"
    continue
  }
  puts $facts "model $corner ${design}_$corner/$design"

  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {![$port is_bus]} {
      puts $facts "port $corner [get_name $port] $direction"
      continue
    }
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      puts $facts "port $corner [get_name [$bits next]] $direction"
    }
    $bits finish
  }
  $ports finish

  # Clock tree path arcs have no from pin.
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    set role [string map {" " _} [$arc_set role]]
    puts $facts "arc $corner $from [get_name [$arc_set to]] $role"
  }
}

# Netlist and parasitics at each corner, with the kit's cells
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_${process}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $kit/lib/$macro.lib
  }
}
fenced_read netlist {
  read_verilog $views/$design.v
  link_design $design
}
foreach net [get_nets -quiet *] {
  set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  puts $facts "net [get_full_name $net] $terminals"
}
foreach corner {slow fast} {
  if {[file exists $views/${design}_$corner.spef]} {
    fenced_read spef_$corner {read_spef -corner $corner $views/${design}_$corner.spef}
  }
}
close $facts
sta::report_line "VIEW FACTS DONE"
