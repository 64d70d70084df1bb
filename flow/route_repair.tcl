# Repair on the extracted parasitics of the routed block: late port-register clocks, clock
# pin slew, slew and hold, then routing of every signal net again
source flow/setup.tcl
source flow/reroute.tcl
source flow/port_registers.tcl
source flow/routed_design.tcl
set ::clock_tree_built 1

# Parasitics of the routed wires, extracted in a session of their own (flow/route_extract.tcl)
read_routed_design $build/6_3_route_named.odb $build/6_3_route.spef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set reports $build/reports
set clock_start [clock seconds]

proc step_done {name} {
  puts [format "step %s at %d s" $name [expr {[clock seconds] - $::clock_start}]]
}

report_worst_slack -max
report_worst_slack -min

proc masters {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set before [masters $block]

# Late port registers
# Registers on port paths must arrive within 5% of the period of the registers' mean clock
# arrival at every corner. A register behind a clock gate and two buffer levels of its
# gated tree can arrive over 50 ps after the mean at the slow corner (flow run 6: 52.7 ps,
# u_port0.u_prefetch.bank_a[179]_reg). Each such register's clock path, from its leaf
# buffer up to three cells, moves to the SLVT twin of each cell: the same footprint and
# pins, so the wires stay as routed, and the whole gated subtree arrives earlier.
set period [expr {$::env(PERIOD_PS) * 1e-12}]
set late_bar [expr {0.04 * $period}]
set port_registers [port_registers]

proc slvt_twin {master_name} {
  if {![string match *_ASAP7_75t_L $master_name]} {
    return ""
  }
  set twin [regsub {_L$} $master_name _SL]
  return [expr {[[ord::get_db] findMaster $twin] ne "NULL" ? $twin : ""}]
}

set swapped {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set times {}
  set port_times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set time [dict get $corners slow]
      lappend times $time
      set inst [sta::get_full_name [$pin instance]]
      if {[dict exists $port_registers $inst]} {
        lappend port_times [list [sta::sta_to_db_pin $pin] $time]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late {}
  foreach entry $port_times {
    lassign $entry iterm time
    if {$time - $mean > $late_bar} {
      lappend late $iterm
    }
  }
  puts [format "clock pass %d: mean %.1f ps, %d port registers more than %.0f ps late" \
    $pass [expr {$mean * 1e12}] [llength $late] [expr {$late_bar * 1e12}]]
  if {![llength $late]} {
    break
  }
  foreach iterm $late {
    puts "late port register clock pin: [$iterm getName]"
    for {set level 0} {$level < 3} {incr level} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set twin [slvt_twin [[$cell getMaster] getName]]
      if {$twin ne ""} {
        $cell swapMaster [[ord::get_db] findMaster $twin]
        lappend swapped [$cell getName]
      }
      set iterm ""
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set iterm $input
        }
      }
      if {$iterm eq ""} {
        break
      }
    }
  }
}

# Clock pin slew
# Sign-off holds register clock pins to 60 ps at TT. Routed leaf nets can pass that
# (flow run 7: job0[51]_reg/CLK at 61.4 ps at TT, 77.9 ps at SS), and the ratio was 0.79
# there, so each leaf whose sinks exceed 68 ps at SS gets the SLVT twin of its driver.
set clock_slew_bar 68e-12
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $slow_leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || [get_property $pin slew_max] * 1e-12 <= $clock_slew_bar} {
      continue
    }
    dict set slow_leaves [$net getName] [$driver getInst]
    break
  }
}
dict for {net cell} $slow_leaves {
  set twin [slvt_twin [[$cell getMaster] getName]]
  puts "clock leaf $net over [format %.0f [expr {$clock_slew_bar * 1e12}]] ps, driver [$cell getName] [expr {$twin eq "" ? "has no SLVT twin" : "to $twin"}]"
  if {$twin ne ""} {
    $cell swapMaster [[ord::get_db] findMaster $twin]
    lappend swapped [$cell getName]
  }
}
puts "clock cells moved to SLVT: [llength [lsort -unique $swapped]]"
step_done clock

# Slew, capacitance and hold: see the two sections below. Repair leaves the clock tree
# alone.

# Hold by the capture clock
# A hold buffer here costs a second detailed route of every signal net, over two hours
# on this machine, so a small hold miss is mended first without new wires: the driver of
# the leaf that clocks the capturing register or SRAM moves to its SLVT twin, with the
# same footprint and pins, and that leaf's clock comes a few picoseconds earlier. A swap
# stays only if it lowers the sum of the endpoints' shortfalls under hold_floor at FF and
# leaves setup at SS no worse than zero or than it was.
set hold_floor 2.0
proc hold_shortfall {floor} {
  set sum 0.0
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $floor \
      -group_path_count 2000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    set sum [expr {$sum + $floor - $slack}]
    lappend ends [list [sta::sta_to_db_pin [$path pin]] $slack]
  }
  return [list $sum $ends]
}

# The driver of the clock net on the endpoint's own cell
proc capture_leaf_driver {endpoint} {
  foreach iterm [[$endpoint getInst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

set tried {}
set hold_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [hold_shortfall $hold_floor] shortfall ends
  puts [format "hold pass %d: %d endpoints under %.1f ps at FF, shortfall %.2f ps" $pass [llength $ends] $hold_floor $shortfall]
  if {![llength $ends]} {
    break
  }
  set progress 0
  foreach entry $ends {
    lassign $entry endpoint slack
    set pin_name [$endpoint getName]
    set cell [capture_leaf_driver $endpoint]
    if {$cell eq "NULL" || [dict exists $tried [$cell getName]]} {
      continue
    }
    dict set tried [$cell getName] 1
    set master [$cell getMaster]
    set twin [slvt_twin [$master getName]]
    if {$twin eq ""} {
      puts "hold: $pin_name ([format %.2f $slack] ps), leaf driver [$cell getName] has no SLVT twin"
      continue
    }
    set setup_before [sta::worst_slack -max]
    $cell swapMaster [[ord::get_db] findMaster $twin]
    lassign [hold_shortfall $hold_floor] after after_ends
    set setup_after [sta::worst_slack -max]
    if {$after < $shortfall && $setup_after >= min(0.0, $setup_before)} {
      puts [format "hold: %s (%.2f ps), leaf driver %s to %s: shortfall %.2f to %.2f ps, setup %.2f to %.2f ps" \
        $pin_name $slack [$cell getName] $twin $shortfall $after $setup_before $setup_after]
      lappend swapped [$cell getName]
      set shortfall $after
      incr hold_swaps
      incr progress
    } else {
      $cell swapMaster $master
      puts [format "hold: %s (%.2f ps), leaf driver %s to %s undone: shortfall %.2f ps, setup %.2f ps" \
        $pin_name $slack [$cell getName] $twin $after $setup_after]
    }
  }
  if {!$progress} {
    break
  }
}
puts "hold: $hold_swaps leaf drivers moved to SLVT"
step_done hold_clock

# Slew by the driver's threshold twin
# repair_design below works to 2% under each pin's limit (320 ps at the kit's cells, 227 ps
# at the macros' pins). Where a weak gate drives a long routed wire, a net can pass that bar
# by a few picoseconds (flow run 13: 317.4 ps at the D pin of
# u_port0.vertex_write_data[124]_reg, 73 um from its AO21x1 driver), and the repeater that
# repair_design then puts in costs a second detailed route of every signal net. So the
# driver of each such net first moves to its SLVT twin, with the same footprint and pins.
# The swap stays only if every load of the net then clears the bar and hold at FF stays
# at hold_floor or at what it was; repair_design still buffers whatever is left.
proc slew_bar {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? 0.98 * 227.0 : 0.98 * 320.0}]
}
# Loads of a net over their bar, as {pin slew bar}, in ps
proc slew_misses {net} {
  set misses {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > [slew_bar $iterm]} {
      lappend misses [list [$iterm getName] $slew [slew_bar $iterm]]
    }
  }
  return $misses
}
set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[llength [slew_misses $net]]} {
    lappend slew_nets $net
  }
}
set slew_swaps 0
foreach net $slew_nets {
  set cell [[$net getFirstOutput] getInst]
  set master [$cell getMaster]
  set twin [slvt_twin [$master getName]]
  set misses [slew_misses $net]
  set worst [tcl::mathfunc::max {*}[lmap miss $misses {lindex $miss 1}]]
  if {$twin eq ""} {
    puts [format "slew: net %s, %.1f ps at worst, driver %s (%s) has no SLVT twin" \
      [$net getName] $worst [$cell getName] [$master getName]]
    continue
  }
  set hold_before [sta::worst_slack -min]
  $cell swapMaster [[ord::get_db] findMaster $twin]
  set left [slew_misses $net]
  set hold_after [sta::worst_slack -min]
  set after [expr {[llength $left] ? [tcl::mathfunc::max {*}[lmap miss $left {lindex $miss 1}]] : 0}]
  if {![llength $left] && $hold_after >= min($hold_floor, $hold_before)} {
    puts [format "slew: net %s, %.1f ps at worst, driver %s to %s: cleared, hold %.2f to %.2f ps" \
      [$net getName] $worst [$cell getName] $twin $hold_before $hold_after]
    lappend swapped [$cell getName]
    incr slew_swaps
  } else {
    $cell swapMaster $master
    puts [format "slew: net %s, %.1f ps at worst, driver %s to %s undone: %.1f ps left, hold %.2f ps" \
      [$net getName] $worst [$cell getName] $twin $after $hold_after]
  }
}
puts "slew: [llength $slew_nets] nets over the bar, $slew_swaps drivers moved to SLVT"
step_done slew_twin

# Slew, capacitance and hold with new cells
# Routed wires are longer than the global router's estimate, so wide nets can break the
# kit's 320 ps slew limit (flow run 6: 39 pins, a fanout-64 net behind a BUFx5). Hold
# repair keeps hold_floor (2 ps): sign-off read run 9's worst hold path as this session
# did (-3.52 ps) and run 6's 1.1 ps worse; a margin of 8 ps took over 1,400 buffers.
set clock_cells [reroute::hold_clock_cells $block]
set_dont_use {ICG*}
global_route -start_incremental
# Sign-off passed slew and capacitance on run 9's routed block without this stage's three
# slew buffers, which a 10% margin had asked for, and any new cell costs a second detailed
# route, so the margins are 2%.
repair_design -slew_margin 2 -cap_margin 2
step_done repair_design

# The kit's hold cells fall under the *xp* pattern and are freed for hold repair alone.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold buffers only where a path still misses, since each costs the second route
set worst_hold [sta::worst_slack -min]
if {$worst_hold < 0} {
  repair_timing -hold -hold_margin $hold_floor -setup_margin 2 -max_buffer_percent 3
} else {
  puts [format "hold met after the clock step (worst %.2f ps): no hold buffer" $worst_hold]
}
step_done repair_hold

# Legalisation
# Unchanged cells are locked, so that only new and resized cells move. New cells keep a
# site free on each side: a hold buffer that abutted a flop left the flop's pins with no
# access point, and the router stopped on them with DRT-1231 (flow run 7, twice).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [get_cells [$inst getName]]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
set locked {}
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex $place 0] || $name in $swapped} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done placement

# Counts, and the nets whose pins changed
# A new cell's nets and those of a resized or moved cell need new wires. An SLVT twin
# keeps the footprint and pins, so its nets keep theirs.
set added 0
set resized 0
set moved 0
set changed_nets {}
dict for {name now} [masters $block] {
  set touched 0
  if {![dict exists $before $name]} {
    incr added
    set touched 1
  } else {
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      incr resized
      if {$name ni $swapped} {
        set touched 1
      }
    }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
      incr moved
      set touched 1
    }
  }
  if {$touched} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set changed_nets [dict keys $changed_nets]
puts "repair: $added added, $resized resized (of them [llength [lsort -unique $swapped]] threshold swaps of clock, hold and slew drivers), $moved moved, [llength $changed_nets] nets changed"

# Routing
# The global router routes the changed nets and writes their guides. Then every signal
# net loses its wires and is routed again from its guides; the clock nets keep theirs, so
# that the tree's arrivals stay as built. Routing only the changed nets again stopped on
# DRT-1231 in flow run 7 (flow/reroute.tcl), and in flow run 8, with 36 changed nets, it
# did not converge: 1,454, 1,457 and 1,290 markers after three passes, 525 of them M1 and
# 752 M2 spacing in every pass. Routing every net took 100 minutes in run 7.
global_route -end_incremental -congestion_report_file $reports/6_4_congestion.rpt
step_done global_route
if {![llength $changed_nets]} {
  puts "no net changed, so no wire is routed again"
} else {
  set nets [reroute::all_signal_nets $block]
  puts "signal nets to route again: [llength $nets], wires destroyed: [reroute::destroy_wires $block $nets]"
  # The router runs on more threads than the other stages, fixed as well, since it takes
  # most of the stage's time and nothing else runs beside it.
  set_thread_count $::env(ROUTE_THREADS)
  set attempts [reroute::detailed_route $block $build/logs/6_4_route_repair.log $reports/6_4_route_drc.rpt]
  step_done "detailed_route (attempt $attempts)"
}
check_antennas -report_file $reports/6_4_route_antenna.rpt
reroute::release $clock_cells
write_db $build/6_4_route_repair.odb
step_done write
