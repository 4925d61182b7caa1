# Cell count and area of each unit: the flow's mapping repeated with the hierarchy kept
# Reads UNIT_RTLIL (the flow's canonical RTLIL), UNIT_LIBS, UNIT_DONT_USE and writes UNIT_REPORT.
yosys -import

read_rtlil $::env(UNIT_RTLIL)
hierarchy -check -top hemipode_vdc
synth -top hemipode_vdc -noabc
opt -purge

set lib_args {}
foreach lib $::env(UNIT_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(UNIT_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Same mapping as the flat synthesis, module by module
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constraints [file join $::env(TMPDIR) synth_units.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D 1111
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $::env(UNIT_REPORT) stat -top hemipode_vdc {*}$lib_args
