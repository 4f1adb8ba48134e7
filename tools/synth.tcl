set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only. LVT gives the flops and the clock cells; RVT and SLVT let the mapper trade leakage
# for speed, and the SLVT share is checked against its 25% limit after synthesis.
set platform $::env(PLATFORM_DIR)/lib/NLDM
set flavours {LVT RVT SLVT}
if {[info exists ::env(SYNTH_FLAVOURS)]} { set flavours $::env(SYNTH_FLAVOURS) }
foreach flavour $flavours {
  read_liberty [glob $platform/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
# Macros come last, since the first library sets the units.
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# Flops without a scan twin stay out, so that every register maps to DFFHQN and can be swapped for SDFH.
# Scan flops, clock gates and the small x1p and xp cells are placed only by the flow or by hand.
set_dont_use {
  *DFFHQx4* *DFFLQ* *DHL* *DLL* *SDF* *ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Registers are kept by name and never stored inverted, so that equivalence and the scan swap see
# every source register as one DFFHQN.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach define $::env(SYNTH_DEFINES) { read_rtl -define $define }
foreach parameter $::env(SYNTH_PARAMETERS) { read_rtl -parameter $parameter }
foreach folder $::env(SYNTH_INCLUDES) { read_rtl -include $folder }
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# The clock gate and clock mux wrappers hold their kit cells as u_cell, which stay as written, an
# always-enabled gate too.
set kept [get_cells -hierarchical {*u_cell u_clock_mux.*}]
set_dont_touch $kept
puts "kept [llength $kept] clock gate and clock mux cells"

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_verilog $out/synth.v

# REPORTS
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
