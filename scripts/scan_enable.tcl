# Scan enable tree in shift mode: depth, insertion delay and slew at every load
# Run as: openroad -exit -no_init scripts/scan_enable.tcl, with the flow's environment.
# SCAN_ENABLE_DB and SCAN_ENABLE_SPEF (or "placement") replace the final database and its
# parasitics; SCAN_ENABLE_SLEW_LIMIT_PS replaces the 320 ps data-pin limit of the kit.
source flow/setup.tcl
set ::clock_tree_built 1
set database [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : "$build/final.spef"}]
set limit_ps [expr {[info exists ::env(SCAN_ENABLE_SLEW_LIMIT_PS)] ? $::env(SCAN_ENABLE_SLEW_LIMIT_PS) : 320.0}]
read_db $database
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# Shift mode, with the enable timed as a live input that switches at the clock edge
read_sdc constraints/tess_out_shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
set_propagated_clock [all_clocks]

# Loads by depth, from the port through buffers
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set pending [list [list $net 0]]
set loads {}
set buffers 0
set depth_max 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
      set depth_max [expr {max($depth_max, $depth)}]
    }
  }
}

# Arrival and slew at each load
set worst_slew 0.0
set worst_slew_pin ""
set latest 0.0
set earliest 1e9
set over 0
set depths {}
foreach entry $loads {
  lassign $entry name depth
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set arrival [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  dict incr depths $depth
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew > $limit_ps} {
    incr over
  }
}
puts [format "scan enable: %d loads through %d buffers, depth %s" [llength $loads] $buffers \
  [join [lmap {depth count} [lsort -stride 2 -integer $depths] {format "%d: %d" $depth $count}] ", "]]
puts [format "insertion delay at SS from the port: %.1f to %.1f ps" $earliest $latest]
puts [format "worst slew %.1f ps at %s (limit %.1f ps), %d loads over" $worst_slew $worst_slew_pin $limit_ps $over]
if {$over || ![llength $loads]} {
  puts "SCAN ENABLE FAIL"
  exit 1
}
puts "SCAN ENABLE PASS"
