# Tap and end cells

source flow/load.tcl
read_design $build/2_floorplan.odb

# Rows were cut around the macros at the floorplan, so no further halo here.
# A tap every 25 um keeps every cell within the 30 um that the kit allows.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

write_db $build/3_tapcell.odb
