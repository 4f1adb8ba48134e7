# KIT
set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set top mcx_top
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set threads 4

# PARTITION VIEWS
set partition_master mcx_partition
set partition_lef $::env(TOP_PARTITION_LEF)
set partition_slow_lib $::env(TOP_PARTITION_SLOW_LIB)

# SLOW CORNER
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}

# CONSTRAINTS
set sdc_func constraints/mcx_top_func.sdc

# FLOORPLAN
set head_width 24.0
set channel_width 5.0
set spine_height 10.0
set band_height 4.0
set north_orientation R0
set south_orientation MX
set row_halo 0.54

# PINS
set west_pin_layer M4
set west_pin_pitch 0.48
set edge_pin_layer M5
set pin_depth 0.384

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 6.0

# POWER GRID
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_strap_width 1.6
set mesh_strap_pitch 6.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_size 16.0
set bump_edge_margin 10.0
set bump_point_step 4.0

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set spine_register_width 24.0
set head_modules {u_clock_mux u_reset_sync u_ingress u_window u_launch u_slots u_ahb_slave u_registers u_tap u_bist_request}
set placement_density 0.55
set port_buffer_cell BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* *DFF* *DHL* *DLL*}
