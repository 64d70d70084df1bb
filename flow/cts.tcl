# Clock tree: tree from the west-edge clock pin, leaves balanced to the register mean, repair
source flow/setup.tcl
read_design $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# test_mode is as static as scan_en, and its path to the gated scan outputs only
# matters in the shift mode, which sign-off times at 10 ns.
set_false_path -setup -from [get_ports test_mode]

# Cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf balancing
# The tree builder leaves each SRAM clock pin one gate below the root and many leaves a
# stage or more ahead of the rest. We add a buffer right after the driver of every leaf
# net whose sinks arrive early, one a pass, until each leaf lies within half a stage of a
# target at the slow corner. The target is fixed at the first pass, a little above the
# registers' median, since a target that follows the mean would climb with every buffer.
set balance_slack 12e-12
set balance_passes 8
set balance_quantile 0.75

# Sinks by leaf net as {net {pin seconds ...}}, with the registers' mean at the slow corner.
# Write clocks of the register files launch nothing, so the register list misses them.
proc sink_arrivals {} {
  set block [ord::get_db_block]
  set by_net {}
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set time [dict get $corners slow]
      dict lappend by_net [$pin net] $pin $time
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend registers $time
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm wclk] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/wclk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict lappend by_net [$pin net] $pin [dict get [lindex [dict values $arrivals] 0] slow]
  }
  return [list [lsort -real $registers] $by_net]
}

proc quantile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  lassign [sink_arrivals] registers by_net
  if {$pass == 1} {
    set target [quantile $registers $balance_quantile]
  }
  set spread {}
  foreach fraction {0 0.1 0.25 0.5 0.75 0.9 1} {
    lappend spread [format %.0f [expr {[quantile $registers $fraction] * 1e12}]]
  }
  puts "balance pass $pass: register arrivals at 0, 10, 25, 50, 75, 90 and 100% [join $spread {, }] ps"
  set inserted 0
  dict for {net sinks} $by_net {
    set loads [dict keys $sinks]
    set times [dict values $sinks]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $leaf_mean < $balance_slack} {
      continue
    }
    set x 0
    set y 0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set count [llength $loads]
    set buffer BUFx4_ASAP7_75t_L
    if {$count > 12} {
      set buffer BUFx8_ASAP7_75t_L
    }
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    insert_buffer -net $net -load_pins $loads -buffer_cell $buffer -location $location \
      -buffer_name clock_balance -net_name clock_balance
    incr inserted
  }
  puts [format "balance pass %d: target %.1f ps, %d leaf nets delayed" $pass [expr {$target * 1e12}] $inserted]
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [sink_arrivals] registers by_net
set spread {}
foreach fraction {0 0.1 0.25 0.5 0.75 0.9 1} {
  lappend spread [format %.0f [expr {[quantile $registers $fraction] * 1e12}]]
}
puts "balanced: register arrivals at 0, 10, 25, 50, 75, 90 and 100% [join $spread {, }] ps"

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again on the balanced tree.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# The kit's hold cells fall under the *xp* pattern, so they are freed by name for hold
# repair alone.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $reports/5_cts_hold.rpt
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

global_connect
write_db $build/5_cts.odb
