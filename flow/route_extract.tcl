# Routed database with Verilog-safe names, and its extracted parasitics for the repair stage
source flow/setup.tcl
source flow/routed_design.tcl
set ::clock_tree_built 1
read_layout $build/6_route.odb
set block [ord::get_db_block]

# Names
# insert_buffer numbers a new net and a new buffer from one counter, so the leaf balancing
# of the clock tree leaves a net and an instance of the same name, which Verilog forbids
# and which the parasitics then name ambiguously. Each such net gets a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"
write_db $build/6_3_route_named.odb

# Parasitics
# Extraction drops the router's patches from the block, so it comes after the database is
# written, and the repair stage reads this file with the database rather than extracting.
source flow/cut_resistance.tcl
set_cut_resistance $platform
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_route.spef
read_routed_timing $build/6_3_route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
