# KIT
set platform $::env(PLATFORM_DIR)
set build $::env(PARTITION_BUILD)
set top mcx_partition
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set ram_masters {fakeram7_64x256 fakeregfile_64x64}
set threads 4

# SLOW CORNER
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}

# CONSTRAINTS
set sdc_body constraints/mcx_partition.sdc
set sdc_scan constraints/mcx_partition_scan.sdc

# FLOORPLAN
set core_utilization 54
set aspect_ratio 2.0
set core_margin 0.54
set band_height 33.0
set band_layer M6

# MACROS
set ram_queue_master fakeregfile_64x64
set ram_overlay_master fakeram7_64x256
set port_pattern {port[^0-9]*([0-9]+)}
set queue_inset 10.0
set overlay_inset 5.0
set queue_orientations {R180 MX}
set overlay_orientation R0
set queue_back_gap 1.0
set queue_edge_gap 1.0
set overlay_clearance 4.0
set macro_halo_x 0.5
set macro_halo_y 0.54

# PINS
set pin_layer M5
set pin_length 0.384
set spine_pin_pitch 0.192
set spine_west_gap 1.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5
set ram_strap_offset 1.0

# SCAN
set scan_chains 8
set synchronizer_pattern {*.stage_q*}

# PLACEMENT
set density_margin 0.15
set min_routing_layer M2
set max_routing_layer M6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* *DFF* *DHL* *DLL*}
