# Registers on port paths, by instance name: those that a data input reaches and those that
# reach an output. Test inputs are held by case analysis in functional mode, and scan_in
# only reaches registers through it, so neither counts. The repair stage balances these
# registers' clocks and scripts/clock_arrivals.tcl measures them, from this one list.
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk scan_en test_mode} && ![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}
