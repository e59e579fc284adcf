# Well taps and end caps, so that every cell lies within 25 um of a tap along its row

read_db $::env(RWB_IN)

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(RWB_OUT)
