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
$(eval $(call partition_stage,equivalence_netlist,$(PB)/9_place.odb,$(PB)/9_place_equivalence.v))

$(PB)/scan_chains.txt: $(PB)/8_scan_stitch.odb ;
$(PB)/9_place.def: $(PB)/9_place.odb ;

# TARGETS
.PHONY: synth floorplan macros pins taps grid scan-swap place scan-stitch partition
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
partition: place

# CHECKS
# The floorplan check runs on the placed DEF and on a bad case, which must fail on its queue RAM's
# orientation and its misplaced pins.
.PHONY: ci-partition check-partition check-floorplan check-floorplan-bad
check-floorplan: $(PB)/9_place.def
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

ci-partition: place check-partition check-floorplan check-floorplan-bad

# EQUIVALENCE
# The placed, stitched netlist against the RTL.
.PHONY: equivalence
equivalence: $(PB)/9_place_equivalence.v $(PB)/synth/synth.v
	$(call equivalence,$(PARTITION_TOP),$(PARTITION_SYNTH_RTL),$(PARTITION_RAM_LIBERTY),$<,$(PB)/synth/stages,$(PB)/equivalence)
