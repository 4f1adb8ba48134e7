# KIT
set platform $::env(PLATFORM_DIR)
set build $::env(PARTITION_BUILD)
set top mcx_partition
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set ram_masters {fakeram7_64x256 fakeregfile_64x64}
set threads 8

# CORNERS
# Cell libraries of each corner in every flavour. The RAMs have one typical view, which every corner reads.
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach master $ram_masters {
    lappend libs($corner) $platform/lib/NLDM/$master.lib
  }
}

# CONSTRAINTS
set sdc_body constraints/mcx_partition.sdc
set sdc_scan constraints/mcx_partition_scan.sdc
set mode_sdc(func) {constraints/mcx_partition_func.sdc constraints/mcx_partition_scan.sdc}
set mode_sdc(shift) {constraints/mcx_partition_shift.sdc constraints/mcx_partition_scan.sdc}

# FLOORPLAN
set core_utilization 54
set repaired_area 8814.3  ;# um2 of cells, taps and RAMs at the end of run partition-08, whose outline
                          ;# was sized from run partition-01's 8,606.2 um2 after hold repair and came out at 55.18%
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
set m5_strap_pitch 2.7  ;# at 5.4 the clock buffers between the queue RAMs dropped 0.72%, run partition-05
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5
set ram_strap_pitch 2.7
set ram_strap_offset 1.0

# SCAN
set scan_chains 8
set synchronizer_pattern {*.stage_q*}

# PLACEMENT
set density_margin 0.15
set min_routing_layer M2
set max_routing_layer M6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* *DFF* *DHL* *DLL*}

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 25

# TIMING REPAIR
set setup_margin 20
set hold_margin 15

# ROUTING
set min_clock_layer M4
set routing_adjustment 0.25
set decap_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# ECO
set routed_hold_margin 10
