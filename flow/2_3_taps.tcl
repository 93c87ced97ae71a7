# Tap cells
source flow/common.tcl
load_stage

# Cut rows inside the macro halos, then place taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage
