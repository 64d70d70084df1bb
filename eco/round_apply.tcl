# ECO round of threshold swaps alone: the swaps that eco/round.tcl listed, made by the
# database alone on a fresh copy of the start, so that no router drops a wire
source flow/setup.tcl
source flow/reroute.tcl
source eco/round_procs.tcl
set round $::env(ECO_ROUND)
set start $::env(ECO_START)
set out $::env(ECO_OUT)

read_round_design $start
set block [ord::get_db_block]
set db [ord::get_db]
base_cell_count $block
set unrouted_before [reroute::unrouted_nets $block]

# Swaps
set swaps 0
set channel [open $out/swaps.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name was now
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $was} {
    error "swap list names $name as $was, which the start database does not hold"
  }
  if {![threshold_swap $was $now]} {
    error "swap list changes $name from $was to $now, which is no threshold swap"
  }
  $inst swapMaster [$db findMaster $now]
  incr swaps
}
close $channel
puts "threshold swaps made: $swaps"
if {[reroute::unrouted_nets $block] ne $unrouted_before} {
  error "round $round: nets lost their wires in the swaps"
}

# The swapped cells keep their footprints, so fill and supplies stand as they were.
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
