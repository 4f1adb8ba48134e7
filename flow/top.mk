# TOP FLOW
# From synthesis to global placement of mcx_top, with the partitions as macros from their abstract
# views. Every stage is a file target behind a content stamp (stamp and FORCE come from the
# partition's make include).

TOP_TOP := mcx_top
TOP_BUILD ?= build/top
export TOP_BUILD
TB := $(TOP_BUILD)

# RTL
# The design file's list when there is one, else the top's own sources. The partition is left out,
# since the top reads it as a macro, and so are the RAM wrappers and models that only it uses.
TOP_LEFT_OUT := rtl/models/% rtl/partition/% rtl/$(PARTITION_TOP).sv rtl/lib/overlay_ram.sv rtl/lib/queue_ram.sv
ifneq ($(wildcard designs/$(TOP_TOP).json),)
TOP_RTL ?= $(filter-out $(TOP_LEFT_OUT),$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(TOP_TOP).json))
else
TOP_RTL ?= $(filter-out $(TOP_LEFT_OUT),$(wildcard rtl/*_pkg.sv) $(wildcard rtl/lib/*.sv) \
  $(wildcard rtl/top/*.sv) rtl/$(TOP_TOP).sv)
endif

# PARTITION VIEWS
TOP_PARTITION_LEF ?= $(PARTITION_BUILD)/views/$(PARTITION_TOP).lef
TOP_PARTITION_SLOW_LIB ?= $(PARTITION_BUILD)/views/$(PARTITION_TOP)_ss.lib
TOP_PARTITION_TYPICAL_LIB ?= $(PARTITION_BUILD)/views/$(PARTITION_TOP)_tt.lib
TOP_PARTITION_FAST_LIB ?= $(PARTITION_BUILD)/views/$(PARTITION_TOP)_ff.lib
TOP_PARTITION_GDS ?= $(PARTITION_BUILD)/final/$(PARTITION_TOP).gds
TOP_PARTITION_LIBS := $(TOP_PARTITION_SLOW_LIB) $(TOP_PARTITION_TYPICAL_LIB) $(TOP_PARTITION_FAST_LIB)
export TOP_PARTITION_LEF TOP_PARTITION_SLOW_LIB TOP_PARTITION_TYPICAL_LIB TOP_PARTITION_FAST_LIB

TOP_SDC := constraints/mcx_top.sdc constraints/mcx_top_func.sdc constraints/mcx_top_shift.sdc
TOP_SCRIPTS := flow/top/settings.tcl flow/top/common.tcl

# SYNTHESIS
$(TB)/synth/synth.md5: $(TOP_RTL) $(TOP_PARTITION_SLOW_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_PARTITION_SLOW_LIB) tools/synth.tcl $(TOP_SDC),$(SYNTHESIS_VERSION))

$(TB)/synth/synth.v: $(TB)/synth/synth.md5
	$(call synthesize,$(TOP_TOP),$(TOP_RTL),constraints/mcx_top_func.sdc,$(TOP_PARTITION_SLOW_LIB),$(TB)/synth)
	$(call check_synthesis_log,$(TB)/synth/synth.log)
	$(call report_cells,$(TB)/synth)

# LAYOUT STAGES
# $(call top_stage,STAGE,INPUT,OUTPUT[,MORE]): flow/top/STAGE.tcl reads INPUT and the files MORE,
# and writes OUTPUT.
define top_stage
$(TB)/$(1).md5: $(2) FORCE
	$$(call stamp,$(2) flow/top/$(1).tcl $(TOP_SCRIPTS) $(4),$(LAYOUT_VERSION))

$(3): $(TB)/$(1).md5
	$$(call layout,flow/top/$(1).tcl,$(TB)/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,$(TB)/synth/synth.v,$(TB)/1_floorplan.odb,$(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW_LIB)))
$(eval $(call top_stage,2_pins,$(TB)/1_floorplan.odb,$(TB)/2_pins.odb))
$(eval $(call top_stage,3_grid,$(TB)/2_pins.odb,$(TB)/3_grid.odb))
$(eval $(call top_stage,4_place,$(TB)/3_grid.odb,$(TB)/4_place.odb,$(TOP_SDC) $(TOP_PARTITION_SLOW_LIB)))

$(eval $(call top_stage,5_scan_swap,$(TB)/4_place.odb,$(TB)/5_scan_swap.odb))
$(eval $(call top_stage,6_scan_stitch,$(TB)/5_scan_swap.odb,$(TB)/6_scan_stitch.odb,$(TOP_SDC) $(TOP_PARTITION_SLOW_LIB)))
$(eval $(call top_stage,7_place,$(TB)/6_scan_stitch.odb,$(TB)/7_place.odb,$(TOP_SDC) $(TOP_PARTITION_SLOW_LIB)))
$(eval $(call top_stage,8_cts,$(TB)/7_place.odb,$(TB)/8_cts.odb,$(TOP_SDC) $(TOP_PARTITION_SLOW_LIB) tools/hooks/clock_tree.tcl))
$(eval $(call top_stage,9_cts_repair,$(TB)/8_cts.odb,$(TB)/9_cts_repair.odb,$(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stage,10_global_route,$(TB)/9_cts_repair.odb,$(TB)/10_global_route.odb,$(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stage,11_detail_route,$(TB)/10_global_route.odb,$(TB)/11_detail_route.odb,$(TOP_SDC) $(TOP_PARTITION_LIBS)))
$(eval $(call top_stage,12_eco,$(TB)/11_detail_route.odb,$(TB)/12_eco.odb,$(TOP_SDC) $(TOP_PARTITION_LIBS) flow/top/eco.tcl tools/hooks/routed_repair.tcl))
$(eval $(call top_stage,13_hold_eco,$(TB)/12_eco.odb,$(TB)/13_hold_eco.odb,$(TOP_SDC) $(TOP_PARTITION_LIBS) flow/top/eco.tcl tools/hooks/routed_repair.tcl))
$(eval $(call top_stage,14_final,$(TB)/13_hold_eco.odb,$(TB)/final/$(TOP_TOP).def,$(TOP_SDC) $(TOP_PARTITION_LIBS)))

$(TB)/power_sources.toml $(TB)/bumps.txt: $(TB)/3_grid.odb ;
$(TB)/4_place.def $(TB)/4_place_timing.rpt: $(TB)/4_place.odb ;
$(TB)/scan_chains.txt: $(TB)/6_scan_stitch.odb ;
$(TB)/7_place.def: $(TB)/7_place.odb ;
$(TB)/9_cts_repair.def: $(TB)/9_cts_repair.odb ;
$(TB)/final/$(TOP_TOP).odb $(TB)/final/$(TOP_TOP).v $(TB)/final/$(TOP_TOP).spef: $(TB)/final/$(TOP_TOP).def ;

# GDS
# The routed DEF is streamed with the platform's layer map. Kit cells take their own layout and the
# partitions take the partition's GDS, in which the RAMs stay empty.
TOP_LEF := $(PARTITION_LEF) $(TOP_PARTITION_LEF)

$(TB)/final/gds.md5: $(TB)/final/$(TOP_TOP).def $(TOP_PARTITION_GDS) FORCE
	$(call stamp,$< $(TOP_PARTITION_GDS) $(TOP_PARTITION_LEF) flow/top/stream_gds.py,$(KLAYOUT_VERSION))

$(TB)/final/$(TOP_TOP).gds: $(TB)/final/gds.md5
	klayout -zz -r flow/top/stream_gds.py -rd design=$(TB)/final/$(TOP_TOP).def -rd out=$@ \
	  -rd top=$(TOP_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEF)" \
	  -rd gds="$(PARTITION_CELL_GDS)" -rd blocks="$(TOP_PARTITION_GDS)" -rd empty='fake(ram7|regfile)_.*' \
	  > $(TB)/final/gds.log 2>&1 || { tail -20 $(TB)/final/gds.log; exit 1; }

# HAND-OFF VIEWS
# The LEF abstract and one Liberty view a corner, each corner in a session of its own.
$(TB)/views/lef.md5: $(TB)/final/$(TOP_TOP).odb FORCE
	$(call stamp,$< flow/top/view_lef.tcl $(TOP_SCRIPTS),$(LAYOUT_VERSION))

$(TB)/views/$(TOP_TOP).lef: $(TB)/views/lef.md5
	$(call layout,flow/top/view_lef.tcl,$(TB)/views/lef.log)

.PRECIOUS: $(TB)/views/%.md5
$(TB)/views/%.md5: $(TB)/final/$(TOP_TOP).odb $(TB)/final/$(TOP_TOP).spef FORCE
	$(call stamp,$(TB)/final/$(TOP_TOP).odb $(TB)/final/$(TOP_TOP).spef \
	  flow/top/view_liberty.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_PARTITION_LIBS),$(LAYOUT_VERSION))

$(TB)/views/$(TOP_TOP)_%.lib: $(TB)/views/%.md5
	mkdir -p $(TB)/views
	VIEW_CORNER=$* $(call layout,flow/top/view_liberty.tcl,$(TB)/views/$*.log)

# PICTURE
$(TB)/final/picture.md5: $(TB)/final/$(TOP_TOP).def FORCE
	$(call stamp,$< $(TOP_PARTITION_LEF) flow/top/picture.tcl flow/top/settings.tcl,$(PICTURE_VERSION))

$(TB)/final/$(TOP_TOP).png: $(TB)/final/picture.md5
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TB)/final/picture.log 2>&1 \
	  || { tail -20 $(TB)/final/picture.log; exit 1; }

# SUPPLY SOURCES FOR SIGN-OFF
# Sign-off reads the bump points from a committed file, since it cannot include a build file. The
# file is written from the grid stage's list, and the check fails when the two differ.
TOP_POWER_SOURCES := signoff/mcx_top.power_sources.toml

.PHONY: top-power-sources check-top-power-sources
top-power-sources: $(TB)/power_sources.toml
	python3 scripts/top_power_sources.py $< $(TOP_POWER_SOURCES)

check-top-power-sources: $(TB)/power_sources.toml
	python3 scripts/top_power_sources.py --check $< $(TOP_POWER_SOURCES)

# TARGETS
.PHONY: top-synth top-floorplan top-pins top-grid top-place top-scan top-cts top-route top-final top-views top-picture top
top-synth: $(TB)/synth/synth.v
top-floorplan: $(TB)/1_floorplan.odb
top-pins: $(TB)/2_pins.odb
top-grid: $(TB)/3_grid.odb
top-place: $(TB)/4_place.odb $(TB)/4_place.def
	@grep -E '^(worst slack|tns)' $(TB)/4_place.log
top-scan: $(TB)/7_place.odb $(TB)/scan_chains.txt
top-cts: $(TB)/9_cts_repair.odb
top-route: $(TB)/11_detail_route.odb
top-final: $(TB)/final/$(TOP_TOP).def $(TB)/final/$(TOP_TOP).gds check-top-power-sources
top-picture: $(TB)/final/$(TOP_TOP).png

# The README's pictures are the small copies of both levels' final layout pictures, committed under
# doc/images.
.PHONY: readme-picture
readme-picture: $(TB)/final/$(TOP_TOP).png $(PB)/final/$(PARTITION_TOP).png
	mkdir -p doc/images
	cp $(TB)/final/$(TOP_TOP)_small.png doc/images/$(TOP_TOP).png
	cp $(PB)/final/$(PARTITION_TOP)_small.png doc/images/$(PARTITION_TOP).png
top-views: $(TB)/views/$(TOP_TOP).lef $(foreach corner,ss tt ff,$(TB)/views/$(TOP_TOP)_$(corner).lib)
top: top-final top-views top-picture

# SIGN-OFF
# The top's shift-mode run takes SIGNOFF_SHIFT_FLAGS unless SIGNOFF_TOP_SHIFT_FLAGS is given: a release
# run, which compares every figure with runs/signoff.csv, needs a record of that configuration first,
# and --record writes one in a whole run of its own.
SIGNOFF_TOP_SHIFT_FLAGS ?= $(SIGNOFF_SHIFT_FLAGS)

.PHONY: signoff-top signoff-top-shift
signoff-top: top
	signoff run signoff/mcx_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-shift: top
	signoff run signoff/mcx_top_shift.toml $(SIGNOFF_TOP_SHIFT_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/mcx_top-shift

# CHECKS
# The floorplan check runs on the placed DEF and on a bad case, which must fail on each rule.
TOP_CHECK := python3 scripts/check_top_floorplan.py --settings flow/top/settings.tcl
.PHONY: ci-top check-top-floorplan check-top-floorplan-bad
check-top-floorplan: $(TB)/4_place.def $(TB)/bumps.txt
	$(TOP_CHECK) $< --partition-lef $(TOP_PARTITION_LEF) --bumps $(TB)/bumps.txt

check-top-floorplan-bad:
	mkdir -p $(TB)
	! $(TOP_CHECK) tests/cases/top_floorplan_bad.def --partition-lef tests/cases/top_floorplan_bad.lef \
	  --bumps tests/cases/top_bumps_bad.txt > $(TB)/floorplan_bad.txt
	grep -q 'channel between u_partition1 and u_partition2 is 12.000 um' $(TB)/floorplan_bad.txt
	grep -q 'u_partition6 is N, planned FS' $(TB)/floorplan_bad.txt
	grep -q 'pin eg_data\[0\] is on the west edge, planned north' $(TB)/floorplan_bad.txt
	grep -q 'pin in_hdr\[0\] is on M8' $(TB)/floorplan_bad.txt
	grep -q 'bump pitch 40.000 um' $(TB)/floorplan_bad.txt
	@echo "the bad top floorplan case fails as it should"

ci-top: top-place check-top-floorplan check-top-floorplan-bad

# FINAL TIMING
# As at the partition, with each partition by its view at the same corner.
TOP_SIGNOFF_OUT ?= build/signoff/$(TOP_TOP)

.PRECIOUS: $(TB)/final_timing/%.md5
$(TB)/final_timing/%.md5: FORCE
	$(call stamp,$(TB)/final/$(TOP_TOP).def flow/final_timing.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
	  $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS),$(LAYOUT_VERSION))

$(TB)/final_timing/timing_%.txt: $(TB)/final_timing/%.md5
	TIMING_LEVEL=top TIMING_CORNER=$* $(call open_timing,flow/final_timing.tcl,$(TB)/final_timing/$*.log)

.PHONY: final-timing-top
final-timing-top: $(TB)/final_timing/timing_SS.txt $(TB)/final_timing/timing_FF.txt
	python3 scripts/compare_timing.py $(TB)/final_timing $(TOP_SIGNOFF_OUT) | tee $(TB)/final_timing/compare.txt

# CLOCK ARRIVALS AND PORT WINDOWS
# The registers' clock arrivals and each partition's and the head's worst setup and hold at its
# ports, on the final layout as sign-off reads it, one corner a session.
.PRECIOUS: $(TB)/final_timing/clock_%.md5
$(TB)/final_timing/clock_%.md5: FORCE
	$(call stamp,$(TB)/final/$(TOP_TOP).def flow/top/clock_report.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
	  $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS),$(LAYOUT_VERSION))

$(TB)/final_timing/clock_%.txt: $(TB)/final_timing/clock_%.md5
	REPORT_CORNER=$* REPORT_DB=$(TB)/final/$(TOP_TOP).def REPORT_EXTRACT=1 REPORT_OUT=$(TB)/final_timing \
	  $(call open_timing,flow/top/clock_report.tcl,$(TB)/final_timing/clock_$*.log)
	grep -A 200 '^corner ' $(TB)/final_timing/clock_$*.log > $@

.PHONY: clock-report-top
clock-report-top: $(TB)/final_timing/clock_SS.txt $(TB)/final_timing/clock_FF.txt
	cat $^
