# RTL register names

# Map register arrays to flip-flops while they still carry their RTL names.
# The memory passes would join the words of an array and take address
# flip-flops into read ports, which renames the flip-flops. The round
# constant ROMs are left to them.
memory_collect
memory_map {*/t:$mem_v2} {*/$auto$proc_rom*} %d

# Keep subtract_first as a flip-flop of its own. It takes the same next state
# as lower_finished[0], and once the two are merged and the flip-flop cloned,
# the rtl check finds no partner for it.
setattr -set keep 1 {*/w:subtract_first} %ci1:+\$dff\[Q\] {*/t:$dff} %i
