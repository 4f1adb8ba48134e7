# UNIT TESTS
# Every bench under tests/unit runs from its own file list, at the package's LANES. The benches in
# UNIT_LANES_TESTS run again at UNIT_LANES. Every run goes ahead even where one before it fails, and
# the target fails at the end if any did.

UNIT_BUILD := build/unit
UNIT_TESTS := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))
UNIT_LANES := 2
UNIT_LANES_TESTS := lanes_rate_tb partition_smoke_tb
UNIT_LANES_BUILD := $(UNIT_BUILD)/lanes$(UNIT_LANES)
UNIT_RUNS := $(addprefix unit-,$(UNIT_TESTS)) $(addprefix unit-lanes$(UNIT_LANES)-,$(UNIT_LANES_TESTS))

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
