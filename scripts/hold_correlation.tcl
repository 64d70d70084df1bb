# Hold and setup slack of every endpoint by class, and the hold buffers by the class they serve
# Run as: STAGE_DB=... STAGE_PARASITICS=global_route|placement|FILE.spef STAGE_OUT=FILE.csv
#   openroad -exit -no_init -threads 4 scripts/hold_correlation.tcl, with the flow's environment.
source flow/setup.tcl
set ::clock_tree_built 1
set start [clock milliseconds]

proc elapsed {step} {
  puts [format "time %s: %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

foreach name {STAGE_DB STAGE_PARASITICS STAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD CORRELATION FAIL: $name is not set"
    exit 1
  }
}
set database $::env(STAGE_DB)
set parasitics $::env(STAGE_PARASITICS)
set endpoint_file $::env(STAGE_OUT)
set buffer_file [file rootname $endpoint_file]_hold_buffers.csv
if {![file exists $database]} {
  puts "HOLD CORRELATION FAIL: no database $database"
  exit 1
}

# Both stages are timed under the same constraints, so the slack change is the parasitics'
# alone. Up to flow run 17 the global-route stage gave the SRAM clock pins 6 ps more hold
# uncertainty; it is left out for that reason, and the SRAM margin of those runs is read
# as 18 ps against these numbers.
read_design $database
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports test_mode]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
elapsed read

# Parasitics
switch -- $parasitics {
  global_route {
    if {![grt::have_routes]} {
      puts "HOLD CORRELATION FAIL: $database holds no global route"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    if {![file exists $parasitics]} {
      puts "HOLD CORRELATION FAIL: no parasitics file $parasitics"
      exit 1
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
    # A net named like an instance is read only in part (STA-1652), and its wire then goes
    # missing from the timing without an error, so any partly annotated driver stops the run.
    # Drivers with no parasitics at all are unloaded outputs.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    puts [string trim $annotation]
    if {![regexp {Found (\d+) partially unannotated} $annotation match partial] || $partial > 0} {
      puts "HOLD CORRELATION FAIL: $parasitics does not annotate every net of $database"
      exit 1
    }
  }
}
elapsed parasitics

# Worst path end of every endpoint
# An endpoint can end paths of more than one group, so each keeps its worst.
proc worst_path_ends {delay corner} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [[$path_end vertex] pin]
    set slack [$path_end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack [get_property $path_end startpoint]]
    }
  }
  return $found
}

set hold_ends [worst_path_ends min fast]
elapsed hold
set setup_ends [worst_path_ends max slow]
elapsed setup

# Classes
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match SDFH* $master] && [$pin port_name] eq "SI"} {
    return scan_shift
  }
  if {$master in $::macro_masters} {
    return sram
  }
  if {[dict exists $::hold_ends $pin]} {
    set startpoint [lindex [dict get $::hold_ends $pin] 1]
    if {$startpoint ne "NULL" && [$startpoint is_top_level_port]} {
      return port
    }
  }
  return functional
}

proc slack_ps {ends pin} {
  if {![dict exists $ends $pin]} {
    return ""
  }
  set slack [lindex [dict get $ends $pin] 0]
  if {abs($slack) > 1e-6} {
    return ""
  }
  return [format %.2f [expr {$slack * 1e12}]]
}

# Endpoint table
set pins [lsort -unique [concat [dict keys $hold_ends] [dict keys $setup_ends]]]
set classes {}
set class_counts {}
set lines {}
foreach pin $pins {
  set name [get_full_name $pin]
  set class [endpoint_class $pin]
  dict set classes $name $class
  dict incr class_counts $class
  lappend lines "$name,$class,[slack_ps $hold_ends $pin],[slack_ps $setup_ends $pin]"
}
set out [open $endpoint_file w]
puts $out "pin,class,hold_fast_ps,setup_slow_ps"
puts $out [join [lsort $lines] \n]
close $out
puts "endpoints: [llength $pins] ($class_counts)"
elapsed endpoints

# Hold buffers
# The resizer names each hold buffer holdN. A buffer is followed forward through any further
# hold buffers to the pins they feed. A pin that is not an endpoint itself, a gate between
# the buffer and the register, is followed through its fanout to the endpoints. A buffer
# that serves endpoints of several classes is counted under their joined names.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc buffer_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend loads [$load getName]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend loads [$port getName]
        }
      }
    }
  }
  return $loads
}

set buffers 0
set out [open $buffer_file w]
puts $out "buffer,master,area_um2,class,endpoints"
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set served {}
  set endpoints {}
  foreach load [buffer_loads $inst] {
    set pin [sta::find_pin $load]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "HOLD CORRELATION FAIL: $load of [$inst getName] is not in the timing graph"
      exit 1
    }
    set name [get_full_name $pin]
    if {[dict exists $classes $name]} {
      dict set endpoints $name 1
      continue
    }
    foreach endpoint [get_fanout -from $pin -flat -endpoints_only] {
      set name [get_full_name $endpoint]
      if {[dict exists $classes $name]} {
        dict set endpoints $name 1
      }
    }
  }
  foreach endpoint [dict keys $endpoints] {
    dict set served [dict get $classes $endpoint] 1
  }
  set class [join [lsort [dict keys $served]] +]
  if {$class eq ""} {
    set class none
  }
  puts $out [format "%s,%s,%.4f,%s,%d" [$inst getName] [$master getName] $area $class [dict size $endpoints]]
  incr buffers
}
close $out
elapsed buffers

# Standard-cell area, for the buffers' share
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "standard-cell area: %.2f um2" $cell_area]
puts "hold buffers: $buffers"
puts "wrote $endpoint_file and $buffer_file"
