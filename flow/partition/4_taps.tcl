source flow/partition/settings.tcl
read_db $build/3_pins.odb

# TAPS
# Rows are cut a halo away from the RAMs, which keeps standard cells off their pin edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build/4_taps.odb
