# Permutation engine trial synthesis
yosys -import

set root [file dirname [file dirname [file normalize [info script]]]]
set build $::env(PERM_BUILD)
set top $::env(PERM_TOP)
set libs [lsort [glob $build/lib/*.lib]]

# Read cells and RTL
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_slang --top $top -G LANES=2 \
  $root/rtl/$top.sv $root/rtl/clock_gate.sv
hierarchy -check -top $top

# Map as the lane estimate does, without full-adder extraction. The generic
# ABC pass of the fine step is left out too, since it turns the Kogge-Stone
# adders into ripple chains before the Liberty mapping sees them.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -extra-map $adder_map
synth -top $top -run fine: -noabc -extra-map $adder_map
renames -wire
opt -purge

set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [glob $build/lib/*SEQ_LVT*.lib] {*}$dont_use
opt

# Map logic with the flow's speed script
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Report and write the netlist
tee -o $build/$top.stat stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/$top.v
