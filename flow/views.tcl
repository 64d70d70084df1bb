# Hand-off views of the final database for one corner: Liberty timing model, and the abstract once
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Revision
# The base by default. The refresh revision names its own round database, parasitics,
# folder and timing-model constraints.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set views [setting VIEW_DIR $build/views]
set database [setting VIEW_DB $build/final.odb]
set parasitics [setting VIEW_SPEF $build/final.spef]
set constraints [setting VIEW_SDC $views/timing_model.sdc]

read_db $database

# One corner a session, since with both loaded the fast model takes the slow clock-to-output.
# Standard cells come first so that the SDC's units are picoseconds and femtofarads.
foreach vt $::env(VT_LIST) {
  foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_${process}_*.lib]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $kit/lib/$macro.lib
}

# A database without routing has no extraction, so VIEW_SPEF=placement takes the
# placement estimate instead. Such a model is only good for trying the views out.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# The model's constraints leave out the input driving cell, which write_timing_model would
# otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name tess_out_$corner -cell_name tess_out $views/tess_out_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tess_out.lef
}
