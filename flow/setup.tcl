# Kit views, corners and layer parasitics shared by the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Timing views by corner
# Standard cells are read first so that the SDC's units are picoseconds and femtofarads.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_${process}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $kit/lib/$macro.lib
  }
}

# The flow times the test controls as live inputs, so that shift paths get hold repair
# too. Sign-off holds them by case analysis in each mode. The scan enable only changes
# between shift and capture, so its setup belongs to the shift mode at 10 ns, which
# sign-off times; here it would only draw repair onto a quasi-static net.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports scan_en]
}

# The database and the wire layers, without the constraints
proc read_layout {database} {
  read_db $database
  source $::platform/setRC.tcl
  # The kit gives the top two layers no resistance, which stops power-grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
}

proc read_design {database} {
  read_layout $database
  read_constraints
}
