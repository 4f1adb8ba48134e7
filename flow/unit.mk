# UNIT TESTS
# Every bench under tests/unit runs from its own file list, at the package's LANES. The benches in
# UNIT_LANES_TESTS run again at UNIT_LANES. Every run goes ahead even where one before it fails, and
# the target fails at the end if any did.

UNIT_BUILD := build/unit
UNIT_TESTS := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))
UNIT_LANES := 2
UNIT_LANES_TESTS := lanes_rate_tb partition_smoke_tb
UNIT_LANES_BUILD := $(UNIT_BUILD)/lanes$(UNIT_LANES)
UNIT_RUNS := $(addprefix unit-,$(UNIT_TESTS)) $(addprefix unit-lanes$(UNIT_LANES)-,$(UNIT_LANES_TESTS)) \
  unit-mutant21-tap_status_tb unit-bist_quiet-bist_round_trip_tb

.PHONY: unit-tests $(UNIT_RUNS)
unit-tests:
	failed=""; for run in $(UNIT_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests that failed:$$failed"; false; fi
	@echo "every unit test passed"

$(addprefix unit-,$(UNIT_TESTS)): unit-%:
	@mkdir -p $(UNIT_BUILD)
	$(call simulate,tests/unit/$*.f,$*,$(UNIT_BUILD)/$*.log)

# OTHER LANES
# LANES is a parameter of the package, so these runs read a copy of it, named in a copy of the list.
$(UNIT_LANES_BUILD)/mcx_pkg.sv: rtl/mcx_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(UNIT_LANES);/' $< > $@
	grep -q 'parameter int LANES = $(UNIT_LANES);' $@

$(UNIT_LANES_BUILD)/%.f: tests/unit/%.f $(UNIT_LANES_BUILD)/mcx_pkg.sv
	sed 's#^rtl/mcx_pkg.sv$$#$(UNIT_LANES_BUILD)/mcx_pkg.sv#' $< > $@
	grep -qx '$(UNIT_LANES_BUILD)/mcx_pkg.sv' $@

$(addprefix unit-lanes$(UNIT_LANES)-,$(UNIT_LANES_TESTS)): unit-lanes$(UNIT_LANES)-%: $(UNIT_LANES_BUILD)/%.f
	$(call simulate,$<,$*,$(UNIT_LANES_BUILD)/$*.log)

# A SURVIVOR OF SIGN-OFF'S MUTANTS
# The top's mutant 21 holds the TAP's pair-stable condition at 1, so that each synchronized done and
# fail pair goes into BIST_STATUS at once, as before the TAP took pairs only once stable. The
# top-level bench changes both bits on one clk edge and cannot tell the two apart; tap_status_tb,
# which changes them picoseconds apart around tck edges, must fail on a copy of the TAP so changed.
UNIT_MUTANT_BUILD := $(UNIT_BUILD)/mutant21
$(UNIT_MUTANT_BUILD)/mcx_tap.sv: rtl/top/mcx_tap.sv
	mkdir -p $(@D)
	sed 's/if (seen_q == {fail_sync, done_sync}) begin/if (1) begin/' $< > $@
	grep -q '^ *if (1) begin$$' $@

$(UNIT_MUTANT_BUILD)/tap_status_tb.f: tests/unit/tap_status_tb.f $(UNIT_MUTANT_BUILD)/mcx_tap.sv
	sed 's#^rtl/top/mcx_tap.sv$$#$(UNIT_MUTANT_BUILD)/mcx_tap.sv#' $< > $@
	grep -qx '$(UNIT_MUTANT_BUILD)/mcx_tap.sv' $@

.PHONY: unit-mutant21-tap_status_tb
unit-mutant21-tap_status_tb: $(UNIT_MUTANT_BUILD)/tap_status_tb.f
	! ( $(call simulate,$<,tap_status_tb,$(UNIT_MUTANT_BUILD)/tap_status_tb.log) )
	grep -Eq '^tap_status_tb: [0-9]+ captures, [0-9]+ with done 1, [1-9][0-9]* failures$$' $(UNIT_MUTANT_BUILD)/tap_status_tb.log
	@grep '^tap_status_tb: [0-9]* captures' $(UNIT_MUTANT_BUILD)/tap_status_tb.log
	@echo "tap_status_tb fails on the TAP of mutant 21, as it should"

# A FAULT OF THE BIST ENGINE'S QUIET COUNT
# With the waiting state's count compared with QUIET_CYCLES instead of QUIET_CYCLES - 1, the
# comparison wraps to 0 in its three bits, so a waiting partition runs in its first quiet cycle,
# before the headers that the top launched before the hold reached it have arrived. The top-level
# bench passes on it. bist_round_trip_tb, on a copy of the engine so changed, must fail: the last
# header launched before the hold waits in the input FIFO through the run, meets the cleared overlay
# words and makes none of its 8 copies.
UNIT_BIST_BUILD := $(UNIT_BUILD)/bist_quiet
$(UNIT_BIST_BUILD)/mcx_bist.sv: rtl/partition/mcx_bist.sv
	mkdir -p $(@D)
	sed "s/quiet_count_q == 3'(QUIET_CYCLES - 1)/quiet_count_q == 3'(QUIET_CYCLES - 0)/" $< > $@
	grep -q "^ *if (quiet && quiet_count_q == 3'(QUIET_CYCLES - 0)) begin$$" $@

$(UNIT_BIST_BUILD)/bist_round_trip_tb.f: tests/unit/bist_round_trip_tb.f $(UNIT_BIST_BUILD)/mcx_bist.sv
	sed 's#^rtl/partition/mcx_bist.sv$$#$(UNIT_BIST_BUILD)/mcx_bist.sv#' $< > $@
	grep -qx '$(UNIT_BIST_BUILD)/mcx_bist.sv' $@

.PHONY: unit-bist_quiet-bist_round_trip_tb
unit-bist_quiet-bist_round_trip_tb: $(UNIT_BIST_BUILD)/bist_round_trip_tb.f
	! ( $(call simulate,$<,bist_round_trip_tb,$(UNIT_BIST_BUILD)/bist_round_trip_tb.log) )
	grep -Eq '^FAIL at edge [0-9]+: offset [0-9]+: 0 copies at port 1, expected 1$$' $(UNIT_BIST_BUILD)/bist_round_trip_tb.log
	@grep -E '^bist_round_trip_tb: (header|last)' $(UNIT_BIST_BUILD)/bist_round_trip_tb.log
	@echo "bist_round_trip_tb fails on the BIST engine with the quiet count compared with QUIET_CYCLES, as it should"
