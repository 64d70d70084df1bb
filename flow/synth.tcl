# Synthesis of tess_out: flat, LVT first with SLVT allowed, flop names kept
yosys -import
package require json

set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)

# Libraries
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $kit/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set macro_libs {}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  lappend macro_libs $kit/lib/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL from the design description
set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]

set parameters {}
if {$::env(LANES) ne ""} {
  lappend parameters -G LANES=$::env(LANES)
}
read_slang --top $top {*}$parameters --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# Each register's own output wire is marked, so that opt_clean keeps that name when the
# net has others (a lane input fed straight from a walker register, say) and the flop is
# named after the RTL register.
setattr -set rtl_register 1 t:*ff* {%co:+[Q]} w:* %i

# Generic synthesis
# Adders get a Kogge-Stone carry tree and multipliers Booth encoding, since the default
# ripple carry cannot close the scan carry loop in one cycle. State machines keep their
# RTL encoding, because the bits of a recoded one take the names of other signals that
# equal them.
synth -flatten -nofsm -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flop names follow the RTL registers so that equivalence matches them by name.
# splitnets drops the register marker, so it runs after opt_clean has chosen the names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Mapping
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set flop_lib [lindex [glob $kit/lib/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]_SS_*.lib] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.9"
close $constraint_file

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(PERIOD_PS) {*}$abc_libs {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build/synth_check.txt check -assert
tee -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
