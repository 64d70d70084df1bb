# Routed database, its extraction, then the constraints

# The port budgets are set against the register nearest the mean clock arrival, and that
# register is chosen when the constraints are read, so the extraction must be in first.
# Read before it, the choice rested on timing without wires: flow run 19's finish stage
# read -7.40 ps of hold on a port path that sign-off, with its extraction in, read at
# +2.37 ps. read_layout is in flow/setup.tcl.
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
