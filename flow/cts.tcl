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

# Clock pin buffer
# The tree's root buffer stands near the middle of the die, so the pin's own driver would
# carry 120 um of wire (174 ps at the root's input at SS on this stage's estimate). A
# BUFx16f next to the pin takes that wire.
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {double([$core xMin]) / $dbu + 1.0}] [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]] \
  -buffer_name clock_pin_buffer -net_name clock_pin
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf spread
# The global router keeps the clock layers (M4 to M7) for nets that drive only buffers. A
# leaf net, which drives register clock pins, is routed on M2 and M3 like a signal, so a
# leaf with sinks far apart routes long on thin layers: in flow run 9 the leaf
# clknet_3_5__leaf_u_pipes.g_pipe[0].u_packer.patch_clk (a BUFx12, nine registers in
# three groups up to 43.7 um from it) routed 62 um on M3 and 12 um on M2 and reached
# 102.6 ps of slew at TT, where this stage estimated 45.2 ps at SS. The routed leaves'
# slews follow the driver's distance to its farthest sink, not this stage's estimate, so
# each leaf whose farthest sink lies over leaf_reach from its driver is split: its sinks
# are cut in two at the median of the box's longer side, and a twin of the driver, fed
# from the same net, takes the second half. Each driver then stands at the mean of its
# own sinks, so both halves keep the tree level, and thus the arrival, of the first.
set leaf_reach 30.0
set leaf_split_passes 3
set leaf_split_count 0

proc leaf_sink_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Leaf nets with the driver's reach in micrometres, as {net reach ...}
proc leaf_reaches {block dbu} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set leaf 0
    set reach 0
    lassign [$driver getAvgXY] found_xy dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[leaf_sink_is_register $iterm]} {
        set leaf 1
      }
      lassign [$iterm getAvgXY] found_xy x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$leaf} {
      dict set found $net [expr {double($reach) / $dbu}]
    }
  }
  return $found
}

# Moves an instance so that its centre stands at (x, y) in database units.
proc leaf_place {inst x y} {
  set box [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $box / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
}

proc leaf_mean {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found_xy load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc split_leaves {block dbu} {
  global leaf_reach leaf_split_passes leaf_split_count
  for {set pass 1} {$pass <= $leaf_split_passes} {incr pass} {
    set split 0
    dict for {net reach} [leaf_reaches $block $dbu] {
      if {$reach <= $leaf_reach} {
        continue
      }
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] < 2} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found_xy x y
        lappend xs [list $iterm $x]
        lappend ys [list $iterm $y]
      }
      set width [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
      set height [expr {[lindex [lsort -integer -index 1 $ys] end 1] - [lindex [lsort -integer -index 1 $ys] 0 1]}]
      set ordered [lsort -integer -index 1 [expr {$width >= $height ? $xs : $ys}]]
      set half [expr {[llength $ordered] / 2}]
      set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
      set second [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      incr leaf_split_count
      set name clock_split_$leaf_split_count
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      set twin_net [odb::dbNet_create $block ${name}_net]
      $twin_net setSigType CLOCK
      [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $twin_net
      }
      leaf_place $inst {*}[leaf_mean $first]
      leaf_place $twin {*}[leaf_mean $second]
      puts [format "leaf split: %s, farthest sink %.1f um, %d and %d sinks" [$net getName] $reach [llength $first] [llength $second]]
      incr split
    }
    puts "leaf split pass $pass: $split leaf nets split"
    if {!$split} {
      break
    }
    detailed_placement
  }
  set worst 0
  dict for {net reach} [leaf_reaches $block $dbu] {
    set worst [expr {max($worst, $reach)}]
  }
  puts [format "leaf reach after splitting: %.1f um at most" $worst]
}

split_leaves $block $dbu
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
    # Routed leaves behind a BUFx4 reached 55 ps at TT with four sinks 25 um apart (flow
    # run 9), so a balance buffer is a BUFx8 at least.
    set buffer BUFx8_ASAP7_75t_L
    if {$count > 12} {
      set buffer BUFx12_ASAP7_75t_L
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
# Balance buffers drive leaves of their own, which are split as well.
split_leaves $block $dbu
estimate_parasitics -placement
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

# Clock transition target
# The constraints hold every clock net to 100 ps. Routed clock nets read slower than this
# stage's estimate (in flow runs 10 and 11 five of them passed 68 ps at SS after routing),
# so a driver whose loads exceed 70 ps here takes the next size up, leaving 30 ps for the
# routes.
set clock_slew_target 70.0
set clock_upsize {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx4DC_ASAP7_75t_L
  ICGx4DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}

proc clock_network_nets {block} {
  set pending [list [[$block findBTerm clk] getNet]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]
          && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set upsized 0
  set worst 0.0
  foreach net [clock_network_nets $block] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set net_worst [expr {max($net_worst, $slew)}]
      }
    }
    set worst [expr {max($worst, $net_worst)}]
    set master [[$driver getInst] getMaster]
    if {$net_worst > $clock_slew_target && [dict exists $clock_upsize [$master getName]]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $clock_upsize [$master getName]]]
      incr upsized
    }
  }
  puts [format "clock transition pass %d: worst %.1f ps at SS, %d drivers upsized" $pass $worst $upsized]
  if {!$upsized} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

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
