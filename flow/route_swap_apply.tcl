# Threshold swaps on the routed block: the swaps that flow/route_swap.tcl chose, made by
# the database alone on a fresh copy, so that no router drops a wire
source flow/setup.tcl
source flow/reroute.tcl
read_db $build/6_4_route_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]

set unrouted_before [reroute::unrouted_nets $block]

set swaps 0
set channel [open $build/6_5_route_swap.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name was now
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $was} {
    error "swap list names $name as $was, which the database does not hold"
  }
  if {[regsub {_ASAP7_75t_S?L$} $was ""] ne [regsub {_ASAP7_75t_S?L$} $now ""]} {
    error "swap list changes $name from $was to $now, which is no threshold swap"
  }
  $inst swapMaster [$db findMaster $now]
  incr swaps
}
close $channel
puts "threshold swaps made: $swaps"
if {[reroute::unrouted_nets $block] ne $unrouted_before} {
  error "nets lost their wires in the swaps"
}
write_db $build/6_5_route_swap.odb
