set input floorplan
source flow/setup.tcl

# taps within 25 um along every row, rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $flow_dir/taps.odb
