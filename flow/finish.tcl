# Finish: fill, final database, DEF and netlist, then extracted parasitics and timing at both corners
source flow/setup.tcl
source flow/routed_design.tcl
set ::clock_tree_built 1
read_layout $build/6_6_via_mend.odb

# Fill
# Each threshold voltage has its own implant layer, so every flavour needs its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics
# Extraction drops the router's patches from the block, so it comes after the final
# database is written. The kit has one set of rules, so both corners get the same file.
source flow/cut_resistance.tcl
set_cut_resistance $platform
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_routed_timing $build/final.spef

# Reports
set reports $build/reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $reports/7_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $reports/7_final_hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
