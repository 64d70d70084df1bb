# Threshold swaps on the routed block, for the setup misses that routing left: choice
# A swap to the SLVT twin keeps the cell's footprint and pins, so every wire stays as
# routed and no router runs. The resizer chooses the swaps here, but it calls the global
# router back on each one, which drops the wires of the cell's nets; so this session only
# writes its list, and flow/route_swap_apply.tcl makes the swaps on a fresh copy.
# Flow run 7 left one endpoint 26 ps short at SS, behind a slew repeater that repair had
# made of a hold cell (HB1xp67, 141 ps).
source flow/setup.tcl
source flow/reroute.tcl
source flow/routed_design.tcl
set ::clock_tree_built 1
read_routed_design $build/6_4_route_repair.odb $build/6_4_route_repair.spef
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Clock cells stay as built.
set clock_cells [reroute::hold_clock_cells $block]
set_dont_use {ICG*}
# The resizer calls the global router back on each swap, so the router's incremental mode
# is opened. It is never closed, since closing it would drop the wires of the nets it
# marked, and a swap leaves every wire as it is.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -repair_tns 100
reroute::release $clock_cells

# Every change must be a swap between the LVT and SLVT twins of one cell.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "threshold swaps added $name"
  }
  set was [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$was ne $now} {
    if {[regsub {_ASAP7_75t_S?L$} $was ""] ne [regsub {_ASAP7_75t_S?L$} $now ""]} {
      error "threshold swaps changed $name from $was to $now"
    }
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "threshold swaps removed cells"
}
puts "threshold swaps: $swaps"
report_worst_slack -max
report_worst_slack -min
set listing [open $build/6_5_route_swap.txt w]
foreach inst [$block getInsts] {
  set was [dict get $before [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$was ne $now} {
    puts $listing [list [$inst getName] $was $now]
  }
}
close $listing
