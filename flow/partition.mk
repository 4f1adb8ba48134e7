# PARTITION FLOW

PARTITION_TOP := mcx_partition
PARTITION_BUILD ?= build/partition$(if $(LANES),/lanes$(LANES))
export PARTITION_BUILD
PB := $(PARTITION_BUILD)

# RTL
# The design file's list when there is one, else the partition's own sources. The RAM models are
# for simulation only: synthesis takes the RAMs from their Liberty views.
PARTITION_DESIGN := designs/$(PARTITION_TOP).json
ifndef PARTITION_RTL
ifneq ($(wildcard $(PARTITION_DESIGN)),)
PARTITION_RTL := $(filter-out rtl/models/%,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_DESIGN)))
PARTITION_INCLUDES := $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(PARTITION_DESIGN))
else
PARTITION_RTL := $(wildcard rtl/*_pkg.sv) $(wildcard rtl/lib/*.sv) $(wildcard rtl/partition/*.sv) \
  rtl/$(PARTITION_TOP).sv
endif
endif

# LANES is a parameter of the package, so a run at another value reads a copy of the package.
ifneq ($(LANES),)
PARTITION_SYNTH_RTL := $(patsubst rtl/mcx_pkg.sv,$(PB)/rtl/mcx_pkg.sv,$(PARTITION_RTL))
$(PB)/rtl/mcx_pkg.sv: rtl/mcx_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q 'parameter int LANES = $(LANES);' $@
else
PARTITION_SYNTH_RTL := $(PARTITION_RTL)
endif

PARTITION_SDC := constraints/mcx_partition.sdc constraints/mcx_partition_scan.sdc
PARTITION_MODE_SDC := $(PARTITION_SDC) constraints/mcx_partition_func.sdc constraints/mcx_partition_shift.sdc
PARTITION_RAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
PARTITION_SCRIPTS := flow/partition/settings.tcl flow/partition/common.tcl

# CONTENT STAMPS
# Each stage depends on a stamp of its inputs' sums, which is rewritten only when a sum or one of the
# words changes. A stage therefore reruns when an input's content changes, never for a date alone.
# $(call stamp,FILES,WORDS)
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(PB)/synth/synth.md5: $(PARTITION_SYNTH_RTL) FORCE
	$(call stamp,$(PARTITION_SYNTH_RTL) tools/synth.tcl constraints/mcx_partition.sdc,$(SYNTHESIS_VERSION) $(LANES) $(PARTITION_INCLUDES))

$(PB)/synth/synth.v: $(PB)/synth/synth.md5
	$(call synthesize,$(PARTITION_TOP),$(PARTITION_SYNTH_RTL),constraints/mcx_partition.sdc,$(PARTITION_RAM_LIBERTY),$(PB)/synth,$(PARTITION_INCLUDES))
	$(call check_synthesis_log,$(PB)/synth/synth.log)
	$(call report_cells,$(PB)/synth)

# LAYOUT STAGES
# $(call partition_stage,STAGE,INPUT,OUTPUT[,MORE]): flow/partition/STAGE.tcl reads INPUT and the
# files MORE, and writes OUTPUT.
define partition_stage
$(PB)/$(1).md5: $(2) FORCE
	$$(call stamp,$(2) flow/partition/$(1).tcl $(PARTITION_SCRIPTS) $(4),$(LAYOUT_VERSION))

$(3): $(PB)/$(1).md5
	$$(call layout,flow/partition/$(1).tcl,$(PB)/$(1).log)
endef

$(eval $(call partition_stage,1_floorplan,$(PB)/synth/synth.v,$(PB)/1_floorplan.odb))
$(eval $(call partition_stage,2_macros,$(PB)/1_floorplan.odb,$(PB)/2_macros.odb))
$(eval $(call partition_stage,3_pins,$(PB)/2_macros.odb,$(PB)/3_pins.odb))
$(eval $(call partition_stage,4_taps,$(PB)/3_pins.odb,$(PB)/4_taps.odb))
$(eval $(call partition_stage,5_grid,$(PB)/4_taps.odb,$(PB)/5_grid.odb))
$(eval $(call partition_stage,6_scan_swap,$(PB)/5_grid.odb,$(PB)/6_scan_swap.odb))
$(eval $(call partition_stage,7_place,$(PB)/6_scan_swap.odb,$(PB)/7_place.odb,$(PARTITION_SDC)))
$(eval $(call partition_stage,8_scan_stitch,$(PB)/7_place.odb,$(PB)/8_scan_stitch.odb,$(PARTITION_SDC)))
$(eval $(call partition_stage,9_place,$(PB)/8_scan_stitch.odb,$(PB)/9_place.odb,$(PARTITION_SDC)))
$(eval $(call partition_stage,report_place,$(PB)/9_place.odb,$(PB)/9_place_timing.rpt,$(PARTITION_SDC)))
$(eval $(call partition_stage,10_cts,$(PB)/9_place.odb,$(PB)/10_cts.odb,$(PARTITION_SDC) tools/hooks/clock_tree.tcl))
$(eval $(call partition_stage,11_cts_repair,$(PB)/10_cts.odb,$(PB)/11_cts_repair.odb,$(PARTITION_MODE_SDC)))
$(eval $(call partition_stage,12_global_route,$(PB)/11_cts_repair.odb,$(PB)/12_global_route.odb,$(PARTITION_MODE_SDC)))
$(eval $(call partition_stage,13_detail_route,$(PB)/12_global_route.odb,$(PB)/13_detail_route.odb,$(PARTITION_MODE_SDC)))
$(eval $(call partition_stage,14_eco,$(PB)/13_detail_route.odb,$(PB)/14_eco.odb,$(PARTITION_MODE_SDC) tools/hooks/routed_repair.tcl))
$(eval $(call partition_stage,15_final,$(PB)/14_eco.odb,$(PB)/final/$(PARTITION_TOP).def,$(PARTITION_MODE_SDC)))
$(eval $(call partition_stage,equivalence_netlist,$(PB)/9_place.odb,$(PB)/9_place_equivalence.v))

$(PB)/scan_chains.txt: $(PB)/8_scan_stitch.odb ;
$(PB)/9_place.def: $(PB)/9_place.odb ;
$(PB)/11_cts_repair.def: $(PB)/11_cts_repair.odb ;
$(PB)/final/$(PARTITION_TOP).odb $(PB)/final/$(PARTITION_TOP).spef: $(PB)/final/$(PARTITION_TOP).def ;

# GDS
# The routed DEF is streamed with the platform's layer map, and the kit cells take their own layout.
# The RAMs have none in the kit and stay empty.
PARTITION_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PARTITION_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
PICTURE_VERSION := $(shell openroad -version 2>/dev/null)

$(PB)/final/gds.md5: $(PB)/final/$(PARTITION_TOP).def FORCE
	$(call stamp,$< flow/partition/stream_gds.py,$(KLAYOUT_VERSION))

$(PB)/final/$(PARTITION_TOP).gds: $(PB)/final/gds.md5
	klayout -zz -r flow/partition/stream_gds.py -rd design=$(PB)/final/$(PARTITION_TOP).def -rd out=$@ \
	  -rd top=$(PARTITION_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PARTITION_LEF)" \
	  -rd gds="$(PARTITION_CELL_GDS)" -rd empty='fake(ram7|regfile)_.*' > $(PB)/final/gds.log 2>&1 \
	  || { tail -20 $(PB)/final/gds.log; exit 1; }

# HAND-OFF VIEWS
# The LEF abstract and one Liberty view a corner, each corner in a session of its own.
$(PB)/views/lef.md5: $(PB)/final/$(PARTITION_TOP).odb FORCE
	$(call stamp,$< flow/partition/view_lef.tcl $(PARTITION_SCRIPTS),$(LAYOUT_VERSION))

$(PB)/views/$(PARTITION_TOP).lef: $(PB)/views/lef.md5
	$(call layout,flow/partition/view_lef.tcl,$(PB)/views/lef.log)

.PRECIOUS: $(PB)/views/%.md5
$(PB)/views/%.md5: $(PB)/final/$(PARTITION_TOP).odb $(PB)/final/$(PARTITION_TOP).spef FORCE
	$(call stamp,$(PB)/final/$(PARTITION_TOP).odb $(PB)/final/$(PARTITION_TOP).spef \
	  flow/partition/view_liberty.tcl $(PARTITION_SCRIPTS) $(PARTITION_SDC),$(LAYOUT_VERSION))

$(PB)/views/$(PARTITION_TOP)_%.lib: $(PB)/views/%.md5
	VIEW_CORNER=$* $(call layout,flow/partition/view_liberty.tcl,$(PB)/views/$*.log)

# RAM VIEWS FOR SIGN-OFF
# The RAMs' power is taken from the specification's figures for each instance, so sign-off reads
# copies of their Liberty views without power groups.
.PRECIOUS: $(PB)/ram/%.md5
$(PB)/ram/%.md5: FORCE
	$(call stamp,$(PLATFORM_DIR)/lib/NLDM/$*.lib flow/partition/ram_timing_view.py,)

$(PB)/ram/%.lib: $(PB)/ram/%.md5
	python3 flow/partition/ram_timing_view.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# PICTURE
$(PB)/final/picture.md5: $(PB)/final/$(PARTITION_TOP).def FORCE
	$(call stamp,$< flow/partition/picture.tcl flow/partition/settings.tcl,$(PICTURE_VERSION))

$(PB)/final/$(PARTITION_TOP).png: $(PB)/final/picture.md5
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/partition/picture.tcl > $(PB)/final/picture.log 2>&1 \
	  || { tail -20 $(PB)/final/picture.log; exit 1; }

# TARGETS
.PHONY: synth floorplan macros pins taps grid scan-swap place scan-stitch cts route final views picture partition
synth: $(PB)/synth/synth.v
floorplan: $(PB)/1_floorplan.odb
macros: $(PB)/2_macros.odb
pins: $(PB)/3_pins.odb
taps: $(PB)/4_taps.odb
grid: $(PB)/5_grid.odb
scan-swap: $(PB)/6_scan_swap.odb
scan-stitch: $(PB)/8_scan_stitch.odb
place: $(PB)/9_place.odb $(PB)/9_place_timing.rpt
	@sed -n '1,5p' $(PB)/9_place_timing.rpt
cts: $(PB)/11_cts_repair.odb
route: $(PB)/13_detail_route.odb
PARTITION_RAM_VIEWS := $(foreach master,fakeram7_64x256 fakeregfile_64x64,$(PB)/ram/$(master).lib)
final: $(PB)/final/$(PARTITION_TOP).def $(PB)/final/$(PARTITION_TOP).gds $(PARTITION_RAM_VIEWS)
views: $(PB)/views/$(PARTITION_TOP).lef $(foreach corner,ss tt ff,$(PB)/views/$(PARTITION_TOP)_$(corner).lib)
picture: $(PB)/final/$(PARTITION_TOP).png
partition: final views picture

# CHECKS
# The floorplan check runs on the DEF after hold repair, from which the outline is sized, and on a bad
# case, which must fail on its queue RAM's orientation and its misplaced pins.
.PHONY: ci-partition check-partition check-floorplan check-floorplan-bad
check-floorplan: $(PB)/11_cts_repair.def
	python3 scripts/check_floorplan.py $< --settings flow/partition/settings.tcl --lef $(PLATFORM_DIR)/lef

check-floorplan-bad:
	mkdir -p $(PB)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	  --settings flow/partition/settings.tcl --lef $(PLATFORM_DIR)/lef > $(PB)/floorplan_bad.txt
	grep -q 'u_ram0.u_macro is N, planned' $(PB)/floorplan_bad.txt
	grep -q 'spine pin bc_valid is not on the south edge' $(PB)/floorplan_bad.txt
	grep -q 'pin scan_out\[0\] is on M7' $(PB)/floorplan_bad.txt
	@echo "the bad floorplan case fails as it should"

check-partition: $(PB)/9_place.odb
	$(call check_synthesis_log,$(PB)/synth/synth.log)
	$(call layout,flow/partition/check.tcl,$(PB)/check.log)
	@tail -1 $(PB)/check.log

# The early sign-off run that follows reads the RAMs' sign-off views too.
ci-partition: place check-partition check-floorplan check-floorplan-bad $(PARTITION_RAM_VIEWS)

# SIGN-OFF
# The whole run judges the functional workload. The shift-mode run adds power and drop while every
# chain shifts, in a folder of its own.
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs. The shift-mode runs read power
# and drop alone, unless SIGNOFF_FLAGS holds --release: the release bars run every check, so the
# shift-mode runs are then whole runs too.
SIGNOFF_FLAGS ?=
SIGNOFF_POWER_ONLY := --only power,ir
SIGNOFF_SHIFT_FLAGS = $(if $(filter --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS),$(SIGNOFF_POWER_ONLY))

.PHONY: signoff-partition signoff-partition-shift
signoff-partition: partition
	signoff run signoff/mcx_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-partition-shift: partition
	signoff run signoff/mcx_partition_shift.toml $(SIGNOFF_SHIFT_FLAGS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/mcx_partition-shift

# EQUIVALENCE
# The placed, stitched netlist against the RTL.
.PHONY: equivalence
equivalence: $(PB)/9_place_equivalence.v $(PB)/synth/synth.v
	$(call equivalence,$(PARTITION_TOP),$(PARTITION_SYNTH_RTL),$(PARTITION_RAM_LIBERTY),$<,$(PB)/synth/stages,$(PB)/equivalence)

# FINAL TIMING
# Setup at SS and hold at FF in functional mode, one corner a session, extracted and constrained as
# sign-off does it, then compared with sign-off's last run by endpoint. Like the own checks, it runs
# on the final layout as built and rebuilds none of it.
PARTITION_SIGNOFF_OUT ?= build/signoff/$(PARTITION_TOP)

# $(call open_timing,SCRIPT,LOG): the script in OpenROAD, whose extraction and timer sign-off uses.
define open_timing
openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PRECIOUS: $(PB)/final_timing/%.md5
$(PB)/final_timing/%.md5: FORCE
	$(call stamp,$(PB)/final/$(PARTITION_TOP).def flow/final_timing.tcl $(PARTITION_SCRIPTS) \
	  $(PARTITION_MODE_SDC),$(LAYOUT_VERSION))

$(PB)/final_timing/timing_%.txt: $(PB)/final_timing/%.md5
	TIMING_LEVEL=partition TIMING_CORNER=$* $(call open_timing,flow/final_timing.tcl,$(PB)/final_timing/$*.log)

.PHONY: final-timing-partition
final-timing-partition: $(PB)/final_timing/timing_SS.txt $(PB)/final_timing/timing_FF.txt
	python3 scripts/compare_timing.py $(PB)/final_timing $(PARTITION_SIGNOFF_OUT) | tee $(PB)/final_timing/compare.txt
