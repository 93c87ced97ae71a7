# S-box lane trial synthesis
yosys -import

set root [file dirname [file dirname [file normalize [info script]]]]
set build $::env(LANE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
# Keep the kit order, since ABC drops cells from some merge orders
set libs [lsort [glob $build/lib/*.lib]]

# Read cells and RTL
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_slang --top sbox_lane \
  $root/rtl/sbox_lane.sv $root/rtl/field_mul.sv $root/rtl/clock_gate.sv
hierarchy -check -top sbox_lane

# Map the way the flow does, without its full-adder extraction. FAx1 cells
# are opaque to ABC, and extraction turns every carry-propagate adder into a
# ripple chain (a 34-bit add takes 726 ps instead of 465 ps).
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -extra-map $adder_map
synth -top sbox_lane -run fine: -extra-map $adder_map
renames -wire
opt -purge

set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [glob $build/lib/*SEQ_LVT*.lib] {*}$dont_use
opt

# Map logic with the flow's speed script, which takes no delay target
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
tee -o $build/lane_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/sbox_lane.v
