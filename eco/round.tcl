# Timing ECO round at 962 ps on the routed database
source flow/setup.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out
set clock_start [clock seconds]
set times {}

# Limits of a round, in percent of the base instance count
set added_resized_limit 3.0
set moved_limit 5.0
set slvt_limit 28.0

# Counting
# Cells are the instances with a signal pin, as sign-off counts them, so fill and taps
# are left out.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set logical 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set logical 1
        break
      }
    }
    if {$logical} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changes {before after} {
  set added {}
  set resized {}
  set moved {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      lappend resized $name
    }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

proc slvt_percent {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc timing_row {corner} {
  set row {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend row [sta::worst_slack -corner $corner -$side] \
      [sta::total_negative_slack -corner $corner -$side] [llength $paths]
  }
  return $row
}

proc report_round_timing {label out} {
  set rows {}
  foreach corner {slow fast} {
    lassign [timing_row $corner] setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps failing %d, hold WNS %.1f ps TNS %.1f ps failing %d" \
      $label $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    dict set rows $corner [list $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $out/${label}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $out/${label}_hold.rpt
  return $rows
}

proc step_done {name} {
  global times clock_start
  lappend times $name [expr {[clock seconds] - $clock_start}]
  puts "step $name at [expr {[clock seconds] - $clock_start}] s"
}

# Parasitics
# The start database's own extraction, written beside it by the stage that wrote it, so
# that a round gives the same result whether or not a sign-off run came first. Extraction
# itself must stay out of this session until the database is written, because it drops
# the router's patches.
proc read_parasitics {start} {
  set spef [file rootname $start].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $start]} {
    error "no extraction of $start beside it ($spef)"
  }
  puts "parasitics from $spef"
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Start database
read_db $start
source $platform/setRC.tcl
# The kit gives the top two layers no resistance, which stops power-grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The base instance count travels with the database, so that each round's percentages
# refer to the frozen design.
set base_property [odb::dbIntProperty_find $block eco_base_cells]
if {$base_property eq "NULL"} {
  set base_cells [dict size [cell_places $block]]
  odb::dbIntProperty_create $block eco_base_cells $base_cells
} else {
  set base_cells [$base_property getValue]
}

read_parasitics $start

# Constraints
# The ECO's own SDC is read after the committed one, and the test controls stay live as
# in the base flow.
read_constraints
set_false_path -setup -from [get_ports test_mode]
read_sdc eco/tess_out_func_eco.sdc
set_propagated_clock [all_clocks]
step_done read

# Nets without wires at the start
set unrouted_before [reroute::unrouted_nets $block]

# Timing before
set before_timing [report_round_timing before $out]
set before_slvt [slvt_percent $block]
set before_places [cell_places $block]
set before_pins [net_pins $block]

# The clock tree and its gates are frozen. Repair leaves clock nets alone, and the buffers
# that drive them are held as well; clock gates may not be swapped for another size.
set clock_cells [reroute::hold_clock_cells $block]
set_dont_use {ICG*}
puts "held: [llength $clock_cells] cells that drive clock nets"

# The router takes this session's routes before repair edits any net. Without that, a
# repair that inserts a buffer stops in the router's callback.
remove_fillers
global_route -start_incremental

# Setup repair by threshold swaps, then by sizing
# A threshold swap keeps the cell's footprint and pins, so its wires stay as routed; a
# round made only of swaps needs no routing at all.
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -repair_tns 100
step_done vt_swap
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup -skip_pin_swap -repair_tns 100
}
step_done sizing

# Setup repair with buffers where sizing fell short
# Rebuffering needs global routes of the whole net, which a routed database does not
# keep (RSZ-0074), so loads are split off behind a buffer or the driver is cloned.
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup,split,clone -skip_pin_swap \
    -repair_tns 100
}
step_done buffering

# Hold repair
# Hold buffers get what is left of the round's share, less a reserve for the cells that
# hold repair resizes, so that a round with many misses stops at its limit and the next
# round goes on from there.
lassign [changes $before_places [cell_places $block]] added resized moved removed
set spent [expr {[llength $added] + [llength $resized] + [llength $removed]}]
set hold_buffers [expr {int($added_resized_limit / 100.0 * $base_cells) - $spent - 50}]
# The base was repaired to 4 ps of hold on its own extraction, so a round adds hold
# buffers only where a swap has made hold fail, and then keeps 2 ps: every buffer costs
# a detailed route of the whole block, 100 minutes on 14 threads in flow run 7.
set instances [llength [$block getInsts]]
set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
puts [format "hold before hold repair: %.1f ps" $hold_worst]
if {$hold_buffers > 0 && $hold_worst < 0} {
  repair_timing -hold -hold_margin 2 -setup_margin 0 \
    -max_buffer_percent [expr {100.0 * $hold_buffers / $instances}]
}
step_done hold

# Changes before legalisation
lassign [changes $before_places [cell_places $block]] added resized moved removed
set changed_percent [expr {100.0 * ([llength $added] + [llength $resized] + [llength $removed]) / $base_cells}]
puts [format "repair: %d added, %d resized, %d removed (%.2f%% of %d)" \
  [llength $added] [llength $resized] [llength $removed] $changed_percent $base_cells]
if {$changed_percent > $added_resized_limit} {
  error [format "round %s changes %.2f%% of the cells, above %.1f%%" $round $changed_percent $added_resized_limit]
}

# Legalisation
# Unchanged cells are locked, so that only new and resized cells move.
global_route -start_incremental
set locked {}
dict for {name place} $before_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  # Threshold swaps keep their footprint, so they are held in place too.
  set now [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_S?L$} $now ""] eq [regsub {_ASAP7_75t_S?L$} [lindex $place 0] ""]} {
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

# Counts of the round
set after_places [cell_places $block]
lassign [changes $before_places $after_places] added resized moved removed
set added_resized [expr {[llength $added] + [llength $resized] + [llength $removed]}]
set added_resized_percent [expr {100.0 * $added_resized / $base_cells}]
set moved_percent [expr {100.0 * [llength $moved] / $base_cells}]
set after_slvt [slvt_percent $block]
set vt_swaps {}
foreach name $resized {
  set was [lindex [dict get $before_places $name] 0]
  set now [lindex [dict get $after_places $name] 0]
  if {[regsub {_ASAP7_75t_S?L$} $was ""] eq [regsub {_ASAP7_75t_S?L$} $now ""]} {
    lappend vt_swaps $name
  }
}

# Every change of the round by name, for its record
set listing [open $out/changes.txt w]
foreach name $added {
  puts $listing "added $name [lindex [dict get $after_places $name] 0]"
}
foreach name $resized {
  puts $listing "resized $name [lindex [dict get $before_places $name] 0] [lindex [dict get $after_places $name] 0]"
}
foreach name $moved {
  puts $listing "moved $name"
}
foreach name $removed {
  puts $listing "removed $name"
}
close $listing

# Macros and the clock tree must come through untouched.
foreach name [concat $resized $moved] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || $inst in $clock_cells} {
    error "round $round changed $name, which is frozen"
  }
}

# Nets whose pins changed or moved
# Threshold swaps keep their pins and wires, so only added, moved and resized cells count.
set touched {}
set reshaped {}
foreach name $resized {
  if {$name ni $vt_swaps} {
    lappend reshaped $name
  }
}
foreach name [concat $added $reshaped $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted [dict size $touched]
puts "nets whose pins changed or moved: $rerouted"

# Routing
# The global router routes the changed nets and writes their guides. Where any net
# changed, every signal net then loses its wires and is routed again from its guides, as
# in the repair stage (flow/reroute.tcl says why); clock nets keep theirs. A round of
# threshold swaps alone keeps every wire, and the router is not run.
if {$rerouted} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  step_done global_route
  set nets [reroute::all_signal_nets $block]
  puts "signal nets to route again: [llength $nets], wires destroyed: [reroute::destroy_wires $block $nets]"
  set_thread_count $::env(ROUTE_THREADS)
  set attempts [reroute::detailed_route $block $out/round.log $out/drc.rpt]
  puts "detailed route attempts: $attempts"
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.rpt]]]]
  check_antennas -report_file $out/antenna.rpt
} else {
  # The global router's incremental mode stays open: closing it would drop the wires of
  # the nets that the swaps marked.
  puts "no net changed its pins, so neither router is run"
  set drc_count "not counted (no net routed again)"
}
# A round that ran no router leaves the same nets without wires as it found.
set unrouted [reroute::unrouted_nets $block]
puts "nets without wires: [llength $unrouted_before] at the start, [llength $unrouted] now"
if {!$rerouted && $unrouted ne $unrouted_before} {
  error "round $round leaves [llength $unrouted] nets without wires, against [llength $unrouted_before] at its start"
}
step_done detailed_route

reroute::release $clock_cells

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
step_done write

# Timing after, on the extracted routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
set after_timing [report_round_timing after $out]
step_done extract

# Summary
set summary [open $out/summary.txt w]
puts $summary "ECO round $round at 962 ps, from $start"
puts $summary ""
puts $summary [format "%-28s %12s %12s" "" before after]
foreach corner {slow fast} {
  set fields {"setup WNS (ps)" "setup TNS (ps)" "setup failing endpoints" "hold WNS (ps)" "hold TNS (ps)" \
    "hold failing endpoints"}
  foreach field $fields was [dict get $before_timing $corner] now [dict get $after_timing $corner] {
    set form [expr {[string match *endpoints $field] ? "%d" : "%.1f"}]
    puts $summary [format "%-28s %12s %12s" "$corner $field" [format $form $was] [format $form $now]]
  }
}
puts $summary [format "%-28s %11.2f%% %11.2f%%" "SLVT share of cells" $before_slvt $after_slvt]
puts $summary ""
puts $summary "base cells $base_cells"
puts $summary [format "added %d, resized %d (%d of them threshold swaps), removed %d: %.2f%% (limit %.1f%%)" \
  [llength $added] [llength $resized] [llength $vt_swaps] [llength $removed] $added_resized_percent \
  $added_resized_limit]
puts $summary [format "moved %d: %.2f%% (limit %.1f%%)" [llength $moved] $moved_percent $moved_limit]
puts $summary "nets routed again $rerouted, routing violations left $drc_count"
puts $summary ""
foreach {name seconds} $times {
  puts $summary "$name done at $seconds s"
}
close $summary
puts [read [open $out/summary.txt]]

# Limits
if {$added_resized_percent > $added_resized_limit || $moved_percent > $moved_limit || $after_slvt > $slvt_limit} {
  error "round $round is over a limit; see $out/summary.txt"
}
