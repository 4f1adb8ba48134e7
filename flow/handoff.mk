# HAND-OFF
# Each level's views for chip integration are copied into build/handoff/LEVEL, with a manifest of
# sizes and sums. The views come from the final stages through their own rules; the copies and the
# per-corner parasitics are the only files made here.

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The final stage writes the netlist and each mode's SDC beside the DEF.
$(PB)/final/$(PARTITION_TOP).v $(foreach mode,$(HANDOFF_MODES),$(PB)/final/$(PARTITION_TOP)_$(mode).sdc): \
  $(PB)/final/$(PARTITION_TOP).def ;
$(foreach mode,$(HANDOFF_MODES),$(TB)/final/$(TOP_TOP)_$(mode).sdc): $(TB)/final/$(TOP_TOP).def ;

define handoff_copy
mkdir -p $(@D)
cp $< $@
endef

# $(call handoff_level,LEVEL,BUILD,TOP,MORE): copies of LEVEL's views and its parasitics at each
# corner, extracted from the final DEF as sign-off extracts them. MORE are the views that the
# extraction session reads besides the level's own scripts. The extraction follows a stamp of its
# inputs' content, as the stages do; the copies follow the files that their own rules rebuild.
define handoff_level
$(HANDOFF)/$(1)/%.gds: $(2)/final/%.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/%.v: $(2)/final/%.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/%.sdc: $(2)/final/%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/%.lef: $(2)/views/%.lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/%.lib: $(2)/views/%.lib
	$$(handoff_copy)

.PRECIOUS: $(HANDOFF_WORK)/$(1)/%.spef.md5
$(HANDOFF_WORK)/$(1)/%.spef.md5: $(2)/final/$(3).def FORCE
	$$(call stamp,$(2)/final/$(3).def flow/final_timing.tcl flow/$(1)/settings.tcl $(4),$(PICTURE_VERSION))

$(HANDOFF)/$(1)/$(3)_%.spef: $(HANDOFF_WORK)/$(1)/%.spef.md5
	rm -rf $(HANDOFF_WORK)/$(1)/$$*
	mkdir -p $(HANDOFF_WORK)/$(1) $$(@D)
	TIMING_LEVEL=$(1) TIMING_CORNER=$$* TIMING_OUT=$(HANDOFF_WORK)/$(1)/$$* TIMING_SPEF_ONLY=1 \
	  $$(call open_timing,flow/final_timing.tcl,$(HANDOFF_WORK)/$(1)/$$*.log)
	mv $(HANDOFF_WORK)/$(1)/$$*/$$$$(echo $$* | tr a-z A-Z).spef $$@

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/,$(3).gds $(3).lef $(3).v $(3)_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)_$(corner).lib $(3)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(3)_$(mode).sdc))
endef

$(eval $(call handoff_level,partition,$(PB),$(PARTITION_TOP),))
$(eval $(call handoff_level,top,$(TB),$(TOP_TOP),$(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS)))

# CHAIN DESCRIPTIONS
# The top's chains 4 and on run through two partitions each, joined as the scan shift check joins them.
HANDOFF_JOINED_CHAINS := 4:scan_clk0:$(PARTITION_TOP):u_partition0,u_partition4 \
  12:scan_clk1:$(PARTITION_TOP):u_partition1,u_partition5 \
  20:scan_clk2:$(PARTITION_TOP):u_partition2,u_partition6 \
  28:scan_clk3:$(PARTITION_TOP):u_partition3,u_partition7

$(HANDOFF)/partition/$(PARTITION_TOP)_scan_chains.txt: $(PB)/scan_chains.txt $(PB)/final/$(PARTITION_TOP).v \
  scripts/chain_description.py
	python3 scripts/chain_description.py --chains $< --top $(PARTITION_TOP) \
	  --netlist $(PB)/final/$(PARTITION_TOP).v --out $@

$(HANDOFF)/top/$(TOP_TOP)_scan_chains.txt: $(TB)/scan_chains.txt $(PB)/scan_chains.txt $(TB)/final/$(TOP_TOP).v \
  $(PB)/final/$(PARTITION_TOP).v scripts/chain_description.py
	python3 scripts/chain_description.py --chains $< --top $(TOP_TOP) \
	  --block $(PARTITION_TOP)=$(PB)/scan_chains.txt $(addprefix --joined ,$(HANDOFF_JOINED_CHAINS)) \
	  --netlist $(TB)/final/$(TOP_TOP).v --netlist $(PB)/final/$(PARTITION_TOP).v --out $@

# SHIFT PHASES
# Hold at FF and setup at SS between the shift phases, from the top's last sign-off run. The run
# must exist, since this reads its reports and starts none.
HANDOFF_PHASES := $(HANDOFF)/top/$(TOP_TOP)_shift_phases.txt

$(HANDOFF_PHASES): $(TOP_SIGNOFF_OUT)/timing/shift/FF/sta.tsv $(TOP_SIGNOFF_OUT)/timing/shift/SS/sta.tsv \
  $(TB)/final/$(TOP_TOP).v scripts/phase_boundaries.py
	python3 scripts/phase_boundaries.py $(TOP_SIGNOFF_OUT)/timing/shift --netlist $(TB)/final/$(TOP_TOP).v \
	  --top $(TOP_TOP) --block $(PARTITION_TOP) --out $@ > /dev/null

# MANIFEST
HANDOFF_FILES := $(HANDOFF_FILES_partition) $(HANDOFF_FILES_top) $(HANDOFF_PHASES)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(HANDOFF_FILES)

.PHONY: handoff handoff-bad
handoff: $(HANDOFF)/manifest.txt
	@head -1 $<

# A partition description with chain 5 a flop short, a manifest over an empty and a missing file,
# and the phase table without reports must each fail.
handoff-bad:
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	awk '/^chain 5 / { $$4 = $$4 - 1 } { print }' $(PB)/scan_chains.txt > $(HANDOFF_WORK)/bad/scan_chains.txt
	! python3 scripts/chain_description.py --chains $(HANDOFF_WORK)/bad/scan_chains.txt --top $(PARTITION_TOP) \
	  --out $(HANDOFF_WORK)/bad/chains.txt 2> $(HANDOFF_WORK)/bad/chains.log
	grep -q 'chain 5 gives length [0-9]* and lists [0-9]* flops' $(HANDOFF_WORK)/bad/chains.log
	test ! -e $(HANDOFF_WORK)/bad/chains.txt
	touch $(HANDOFF_WORK)/bad/empty.lib
	! python3 scripts/handoff_manifest.py --root $(HANDOFF_WORK)/bad --out $(HANDOFF_WORK)/bad/manifest.txt \
	  $(HANDOFF_WORK)/bad/empty.lib $(HANDOFF_WORK)/bad/missing.gds 2> $(HANDOFF_WORK)/bad/manifest.log
	grep -q 'empty.lib: empty' $(HANDOFF_WORK)/bad/manifest.log
	grep -q 'missing.gds: missing' $(HANDOFF_WORK)/bad/manifest.log
	! python3 scripts/phase_boundaries.py $(HANDOFF_WORK)/bad/timing --netlist $(TB)/final/$(TOP_TOP).v \
	  --top $(TOP_TOP) --block $(PARTITION_TOP) 2> $(HANDOFF_WORK)/bad/phases.log
	grep -q 'sta.tsv: missing' $(HANDOFF_WORK)/bad/phases.log
	@echo "the short chain, the empty and missing views and the missing reports fail as they should"
