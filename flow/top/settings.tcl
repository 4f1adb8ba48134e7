# KIT
set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set top mcx_top
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set threads 8

# PARTITION VIEWS
set partition_master mcx_partition
set partition_lef $::env(TOP_PARTITION_LEF)
set partition_slow_lib $::env(TOP_PARTITION_SLOW_LIB)

# CORNERS
# Cell libraries of each corner in every flavour, and the partition's view of that corner.
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
    }
    lappend libs($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
  }
}
set slow_libs $libs(SS)
set partition_libs(SS) $partition_slow_lib
set partition_libs(TT) $::env(TOP_PARTITION_TYPICAL_LIB)
set partition_libs(FF) $::env(TOP_PARTITION_FAST_LIB)

# CONSTRAINTS
set sdc_func constraints/mcx_top_func.sdc
set mode_sdc(func) constraints/mcx_top_func.sdc
set mode_sdc(shift) constraints/mcx_top_shift.sdc

# FLOORPLAN
set head_width 24.0
set channel_width 5.0
set spine_height 10.0
set band_height 4.0
set north_orientation R0
set south_orientation MX
set row_halo 0.54
set core_inset_rows 2  ;# rows left out at the north and south edges, under the 0.384 um pins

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
set m7_strap_width 0.544  ;# M7.W.2 allows 0.64 um at most; 1.088 um in run top-04 broke it
set m7_strap_pitch 10.8     ;# about the pitch of a VDD and VSS pair, which the grid fits to the partitions
set m7_pair_gap 0.3        ;# between the two straps of a pair, astride each partition's middle
set mesh_strap_width 1.9  ;# M8 and M9 allow 2.0 um and want 1.0 um beside a wide strap; at 1.6 VDD dropped 1.78% (run top-05)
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
set hold_cells {*/HB*xp67_ASAP7_75t_*}  ;# the kit's delay cells, taken out of dont_use for hold repair: with buffers alone,
                                         ;# the routed repair put in 2,000 hold buffers a round on the head's port inputs and lost setup (run top-09)

# SCAN
# The TAP and every synchronizer flop keep their plain cells and stay out of the chains.
set scan_chains 4
set scan_clock scan_clk0
set scan_excluded {u_tap.* *.stage_q*}

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_sink_slew 60  ;# ps at SS; at 75, 34 register clock pins reached 63.9 ps at TT against the 60 ps limit (run top-04)
set clock_sink_cluster_size 16  ;# registers a leaf buffer drives at most; the tree filled leaves up to 33, whose routed
                                ;# edges reached 73 ps at SS and 67 ps at TT, on a BUFx24 (run top-09)
set clock_gate_cell ICGx3
set balance_cell BUFx2_ASAP7_75t_R
set balance_rounds 8
set balance_tolerance 15  ;# ps below the target before a group gets another buffer

# TIMING REPAIR
set setup_margin 20
set hold_margin 5  ;# 15 in the first run, where hold padding on the port paths cost their setup at SS

# ROUTING
# The top's signals stop at M7. Over a partition its abstract leaves only M7, and M6 inside the
# open band along its spine edge. M8 and M9 carry the supply mesh alone.
set min_clock_layer M4
set routing_adjustment 0.0  ;# at 0.25 the spine mouth overflowed in 1,068 gcells, run top-02
set decap_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}  ;# ohm per square, from the extraction rules

# ECO
set routed_hold_margin 3
set clock_trim_step 10  ;# ps: a partition's clock is trimmed while its outputs stand this much below its inputs
set clock_trim_goal 40  ;# ps of output setup slack beyond which a partition's clock is left alone
set clock_trim_hold_reserve 30  ;# ps of hold slack that a trim leaves on the side that it takes from
set clock_delay_cell_delay 25  ;# ps of one balance buffer at SS, by which a delayed partition's clock moves
set hold_eco_cell BUFx2_ASAP7_75t_R
set hold_eco_margin 14  ;# ps of hold slack below which an end gets delay buffers; sign-off read port ends 5.6 ps worse at FF than the
                         ;# flow (run top-05); 14 with the flavour trim's 16 ps gave +4.3 ps setup and +0.9 ps hold (run top-12)
set hold_eco_cell_delay 26  ;# ps of one delay buffer at SS, taken from the setup slack
set hold_eco_setup_reserve 10  ;# ps of setup slack that the delay buffers leave
