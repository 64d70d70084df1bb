# Clock-net correction of the global-route parasitic estimate, one stage per session
# Run by scripts/clock_estimate_probe.sh, with the flow's environment and PROBE_STAGE
# (estimate, time or routed) and PROBE_DIR set.

proc probe_fail {message} {
  puts "CLOCK ESTIMATE PROBE FAIL: $message"
  exit 1
}

proc probe_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    probe_fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file exists $path]} {
    probe_fail "no input $path"
  }
  return $path
}

set stage [probe_env PROBE_STAGE]
set probe_dir [probe_env PROBE_DIR]
if {$stage ni {estimate time routed}} {
  probe_fail "PROBE_STAGE is $stage, not estimate, time or routed"
}
if {![file isdirectory $probe_dir]} {
  probe_fail "no directory $probe_dir"
}
set build_dir [probe_env BUILD_DIR]
set global_route_db [require_file $build_dir/6_1_global_route.odb]

# Net names
# Nets named like an instance get the suffix that flow/route_extract.tcl gives them after
# routing. Only the database in memory is renamed, because the SPEF reader takes such a
# name for the instance and annotates the net in part (STA-1652).
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
      probe_fail "cannot rename net $name, since ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
  if {$renamed == 0} {
    probe_fail "no net of [$block getName] is named like an instance, so this is not a global-route database"
  }
  puts "nets renamed: $renamed"
  return $renamed
}

# Clock sink arrivals
# Early rise arrival at every register, macro and clock-gate pin on a clock net, which is
# the fast corner's arrival as the hold check reads it. A register without exactly one such
# pin stops the run, since its clock would then escape the clock-net list.
proc clock_sink_kind {master} {
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return ""
}

proc write_clock_arrivals {path} {
  set rows {}
  set counts {}
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [clock_sink_kind [$inst getMaster]]
    if {$kind eq ""} {
      continue
    }
    set sinks 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      incr sinks
      set arrival [get_property [sta::find_pin [$iterm getName]] arrival_min_rise]
      if {![string is double -strict $arrival]} {
        incr missing
        continue
      }
      dict incr counts $kind
      lappend rows "[string map {\\ ""} [$iterm getName]],$kind,[format %.3f $arrival]"
    }
    if {$kind eq "register" && $sinks != 1} {
      probe_fail "register [$inst getName] has $sinks pins on clock nets"
    }
  }
  if {![dict exists $counts register]} {
    probe_fail "no clock arrival at any register"
  }
  set channel [open $path w]
  puts $channel "pin,kind,arrival_fast_ps"
  puts $channel [join [lsort $rows] \n]
  close $channel
  puts "clock sinks with an arrival: $counts, $missing without; wrote $path"
}

# A SPEF net that the database lacks is dropped by the reader with a warning, and the net
# of the old name is then timed as an unloaded driver, which hold_correlation.tcl accepts.
proc check_spef_nets {path} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    dict set names [string map {\\ ""} [$net getName]] 1
  }
  if {[catch {exec grep {^\*D_NET } $path} found]} {
    probe_fail "no net found in $path"
  }
  set absent {}
  foreach line [split $found \n] {
    set name [string map {\\ ""} [lindex [split $line " "] 1]]
    if {![dict exists $names $name]} {
      lappend absent $name
    }
  }
  if {[llength $absent]} {
    probe_fail "[llength $absent] nets of $path are not in the database, first [lindex $absent 0]"
  }
}

# Stage: estimates of the global-route database
# Two estimates in one session: the kit's setRC.tcl figures, then run 13's extracted layer
# figures (runs/hold_correlation_run13.rst, table "Which layer"), vias left at the kit's.
if {$stage eq "estimate"} {
  source flow/setup.tcl
  set ::clock_tree_built 1
  read_design $global_route_db
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports test_mode]
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {![grt::have_routes]} {
    probe_fail "$global_route_db holds no global route"
  }
  set renamed [rename_clashing_nets]
  set channel [open $probe_dir/renamed.txt w]
  puts $channel $renamed
  close $channel

  # Clock and rule nets
  set rows {}
  set clock_nets 0
  set rule_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    incr clock_nets
    if {$rule ne ""} {
      incr rule_nets
    }
    lappend rows "[string map {\\ ""} [$net getName]],$rule"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      probe_fail "signal net [$net getName] carries a non-default rule"
    }
  }
  if {$clock_nets == 0 || $rule_nets == 0} {
    probe_fail "$clock_nets clock nets and $rule_nets with a non-default rule"
  }
  set channel [open $probe_dir/clock_nets.csv w]
  puts $channel "net,rule"
  puts $channel [join [lsort $rows] \n]
  close $channel
  puts "clock nets: $clock_nets, $rule_nets of them with a non-default rule"

  # Kit estimate
  estimate_parasitics -global_routing -spef_file $probe_dir/kit.spef
  write_clock_arrivals $probe_dir/estimate_clock_arrivals.csv

  # Extracted layer figures, ohm/um and fF/um
  foreach {layer resistance capacitance} {
    M2 29.8 0.164
    M3 31.3 0.158
    M4 18.0 0.183
    M5 19.0 0.165
    M6 11.9 0.186
    M7 12.5 0.177
  } {
    set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] -capacitance $capacitance
  }
  estimate_parasitics -global_routing -spef_file $probe_dir/layers.spef
  foreach tag {kit layers} {
    foreach corner {slow fast} {
      require_file $probe_dir/${tag}_$corner.spef
    }
  }
  puts "wrote $probe_dir/kit_*.spef and $probe_dir/layers_*.spef"
}

# Stage: endpoint table on a written SPEF
# hold_correlation.tcl reads the database itself, so the renaming hangs on read_db as a
# trace and runs before the SPEF is read.
if {$stage eq "time"} {
  set tag [probe_env PROBE_TAG]
  set ::env(STAGE_DB) $global_route_db
  set ::env(STAGE_PARASITICS) [require_file [probe_env PROBE_SPEF]]
  set ::env(STAGE_OUT) $probe_dir/$tag.csv
  set channel [open [require_file $probe_dir/renamed.txt]]
  set expected [string trim [read $channel]]
  close $channel
  set ::probe_renamed 0
  proc rename_after_read {args} {
    set ::probe_renamed [rename_clashing_nets]
    check_spef_nets $::env(STAGE_PARASITICS)
  }
  trace add execution read_db leave rename_after_read
  source scripts/hold_correlation.tcl
  if {$::probe_renamed != $expected} {
    probe_fail "$::probe_renamed nets renamed here against $expected in the estimate"
  }
  write_clock_arrivals $probe_dir/${tag}_clock_arrivals.csv
}

# Stage: clock arrivals of the routed extraction
if {$stage eq "routed"} {
  set routed_db [require_file $build_dir/6_3_route_named.odb]
  set routed_spef [require_file $build_dir/6_3_route.spef]
  source flow/setup.tcl
  set ::clock_tree_built 1
  read_design $routed_db
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports test_mode]
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts [string trim $annotation]
  if {![regexp {Found (\d+) partially unannotated} $annotation match partial] || $partial > 0} {
    probe_fail "$routed_spef does not annotate every net of $routed_db"
  }
  write_clock_arrivals $probe_dir/routed_clock_arrivals.csv
}
