# Routed database, its extraction, then the constraints

# The port budgets are set against the register nearest the mean clock arrival, and that
# register is chosen when the constraints are read, so the extraction must be in first.
# Read before it, the choice rested on timing without wires: flow run 19's finish stage
# read -7.40 ps of hold on a port path that sign-off, with its extraction in, read at
# +2.37 ps.
proc read_layout {database} {
  read_db $database
  source $::platform/setRC.tcl
  # The kit gives the top two layers no resistance, which stops power-grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
}

proc read_routed_timing {parasitics} {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports test_mode]
}

proc read_routed_design {database parasitics} {
  read_layout $database
  read_routed_timing $parasitics
}
