# Hoorn-DMP tap cells

source flow/load.tcl

# Cut rows under the macros and their keep-out, then tap every row and end it with a tap
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage
