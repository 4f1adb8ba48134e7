# OWN CHECKS
# Each check runs on what the flows have built and rebuilds none of it, so a missing input fails it.
# Each has a bad case that must fail.

CHECKS := build/checks
PARTITION_FINAL := $(PB)/final/$(PARTITION_TOP)
TOP_FINAL := $(TB)/final/$(TOP_TOP)
RAM_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv
CELL_MODELS := $(CHECKS)/models/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# SCAN SHIFT
# The testbench holds test_mode and scan_en high, shifts zeros, ones and random data through every
# chain on its own shift clock, and checks each cell and each scan_out on every cycle.
SCAN_SHIFT := python3 scripts/scan_shift_sim.py --models $(CELL_MODELS) $(addprefix --models ,$(RAM_MODELS)) \
  --set test_mode=1 --set scan_en=1 --set rst_n=1

# $(call scan_files,FOLDER,NETLISTS): the file list of the testbench in FOLDER.
define scan_files
printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(2) tests/scan/scan_chain_checker.sv $(1)/scan_shift_tb.sv > $(1)/files.f
endef

SCAN_PARTITION := $(CHECKS)/scan_partition
SCAN_TOP := $(CHECKS)/scan_top
SCAN_BAD := $(CHECKS)/scan_bad

.PHONY: scan-sim-partition scan-sim-top scan-sim-bad
scan-sim-partition: $(CELL_MODELS)
	$(SCAN_SHIFT) --chains $(PB)/scan_chains.txt --netlist $(PARTITION_FINAL).v --top $(PARTITION_TOP) \
	  --clock scan_clk=0 --out $(SCAN_PARTITION)
	$(call scan_files,$(SCAN_PARTITION),$(PARTITION_FINAL).v)
	$(call simulate_netlist,$(SCAN_PARTITION)/files.f,scan_shift_tb,$(SCAN_PARTITION)/simulation.log)

# The top describes its own chains 0 to 3. Chains 4+8j to 11+8j are the partition's chains through
# partition j and then j+4, on phase j. Each phase runs at a period of its own, because in a run
# without delays equal periods a quarter apart would let a chain pass on the wrong phase.
scan-sim-top: $(CELL_MODELS)
	$(SCAN_SHIFT) --chains $(TB)/scan_chains.txt --netlist $(TOP_FINAL).v --netlist $(PARTITION_FINAL).v \
	  --top $(TOP_TOP) --block $(PARTITION_TOP)=$(PB)/scan_chains.txt \
	  --joined 4:scan_clk0:$(PARTITION_TOP):u_partition0,u_partition4 \
	  --joined 12:scan_clk1:$(PARTITION_TOP):u_partition1,u_partition5 \
	  --joined 20:scan_clk2:$(PARTITION_TOP):u_partition2,u_partition6 \
	  --joined 28:scan_clk3:$(PARTITION_TOP):u_partition3,u_partition7 \
	  --clock scan_clk0=0:10 --clock scan_clk1=2.5:11 --clock scan_clk2=5:12 --clock scan_clk3=7.5:13 --out $(SCAN_TOP)
	$(call scan_files,$(SCAN_TOP),$(TOP_FINAL).v $(PARTITION_FINAL).v)
	$(call simulate_netlist,$(SCAN_TOP)/files.f,scan_shift_tb,$(SCAN_TOP)/simulation.log)

# Two copies of the partition's description, one with cells 11 and 12 of chain 3 swapped and one with
# chain 5 a cell short. Both must fail in simulation, each on its own chain.
scan-sim-bad: $(CELL_MODELS)
	mkdir -p $(SCAN_BAD)/swapped $(SCAN_BAD)/short
	awk '/^chain 3 / { inside = 1; count = 0; print; next } /^chain / { inside = 0 } \
	  inside && /^ / { count++; if (count == 11) { held = $$0; next } if (count == 12) { print; print held; next } } \
	  { print }' $(PB)/scan_chains.txt > $(SCAN_BAD)/swapped/scan_chains.txt
	awk '/^chain 5 / { $$4 = $$4 - 1 } { print }' $(PB)/scan_chains.txt > $(SCAN_BAD)/short/scan_chains.txt
	for case in swapped short; do \
	  $(SCAN_SHIFT) --chains $(SCAN_BAD)/$$case/scan_chains.txt --netlist $(PARTITION_FINAL).v \
	    --top $(PARTITION_TOP) --clock scan_clk=0 --out $(SCAN_BAD)/$$case > $(SCAN_BAD)/$$case/generator.log; \
	  $(call scan_files,$(SCAN_BAD)/$$case,$(PARTITION_FINAL).v); \
	  if ( $(call simulate_netlist,$(SCAN_BAD)/$$case/files.f,scan_shift_tb,$(SCAN_BAD)/$$case/simulation.log) ) > /dev/null; \
	    then echo "the $$case description passed"; false; fi; \
	done
	grep -q 'chain 3: cell 10 shows' $(SCAN_BAD)/swapped/simulation.log
	grep -q 'chain 5: scan_out is' $(SCAN_BAD)/short/simulation.log
	@echo "the swapped and the short chain descriptions fail as they should"

# RESET
# The final netlists of both levels run from X with rst_n and trst_n asserted for their minimum
# length. Every control output must be 0 or 1 from the last edge of that length on.
XCHECK := $(CHECKS)/xcheck
XCHECK_TOP_FILES ?= $(TOP_FINAL).v $(PARTITION_FINAL).v
TOP_DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(TOP_TOP).json)

.PHONY: xcheck xcheck-top xcheck-partition xcheck-bad
xcheck: xcheck-top xcheck-partition

xcheck-top: $(CELL_MODELS)
	mkdir -p $(XCHECK)/top
	ls $(XCHECK_TOP_FILES) > /dev/null
	printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(XCHECK_TOP_FILES) tests/reset/top_reset_tb.sv > $(XCHECK)/top/files.f
	$(call simulate_netlist,$(XCHECK)/top/files.f,top_reset_tb,$(XCHECK)/top/simulation.log)

xcheck-partition: $(CELL_MODELS)
	mkdir -p $(XCHECK)/partition
	ls $(PARTITION_FINAL).v > /dev/null
	printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(PARTITION_FINAL).v tests/reset/partition_reset_tb.sv \
	  > $(XCHECK)/partition/files.f
	$(call simulate_netlist,$(XCHECK)/partition/files.f,partition_reset_tb,$(XCHECK)/partition/simulation.log)

# The RTL with a copy of the register block whose interrupt output is left out of reset, which must
# fail on irq.
xcheck-bad: $(CELL_MODELS)
	mkdir -p $(XCHECK)/bad
	sed '/^ *irq <= 1.b0;$$/d' rtl/top/mcx_registers.sv > $(XCHECK)/bad/mcx_registers.sv
	! cmp -s rtl/top/mcx_registers.sv $(XCHECK)/bad/mcx_registers.sv
	printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(patsubst rtl/top/mcx_registers.sv,$(XCHECK)/bad/mcx_registers.sv,$(TOP_DESIGN_FILES)) \
	  tests/reset/top_reset_tb.sv > $(XCHECK)/bad/files.f
	! ( $(call simulate,$(XCHECK)/bad/files.f,top_reset_tb,$(XCHECK)/bad/simulation.log) ) > /dev/null
	grep -q 'irq is x' $(XCHECK)/bad/simulation.log
	@echo "the un-reset interrupt fails as it should"

# GATE-LEVEL BENCH
# Every run of the testbench that the top's design description lists, the runs of sign-off's bench
# check on the RTL, here on final netlists with the kit's cell models and no delays. gate-bench-top
# runs the top's final netlist with the partition's for all eight instances; gate-bench-partition
# runs the top's RTL with the partition's final netlist. The TAP and BIST run is test=bist: IDCODE,
# BYPASS, instruction capture and BIST_START through the TAP, BIST of every partition requested by
# the TAP, and BIST_STATUS read back through it; test=faults has BIST fail on faulty RAM instances,
# found by their names in the netlist. The bench ends with $finish on a failure too, so the verdict
# reads each run's log.
GATE := $(CHECKS)/gate_bench
GATE_BENCH := python3 scripts/gate_bench.py
GATE_TOP_FILES := $(CELL_MODELS) $(RAM_MODELS) $(TOP_FINAL).v $(PARTITION_FINAL).v rtl/mcx_pkg.sv
GATE_PARTITION_FILES := $(CELL_MODELS) $(RAM_MODELS) $(PARTITION_FINAL).v \
  $(filter-out rtl/partition/% rtl/$(PARTITION_TOP).sv,$(TOP_DESIGN_FILES))

# $(call gate_bench,FOLDER,FILES,LABEL): every run in FOLDER, then the verdict on all of them.
define gate_bench
rm -rf $(1)
$(GATE_BENCH) prepare --design designs/$(TOP_TOP).json --out $(1) $(2)
for run in $(1)/run*; do \
  ( $(call simulate_netlist,$$run/files.f,mcx_tb,$$run/simulation.log) ) > /dev/null || true; \
done
$(GATE_BENCH) verdict --out $(1) --label "$(3)"
endef

.PHONY: gate-bench gate-bench-top gate-bench-partition gate-bench-bad
gate-bench: gate-bench-top gate-bench-partition

gate-bench-top: $(CELL_MODELS)
	$(call gate_bench,$(GATE)/top,$(GATE_TOP_FILES),final netlists of the top and the partition)

gate-bench-partition: $(CELL_MODELS)
	$(call gate_bench,$(GATE)/partition,$(GATE_PARTITION_FILES),the top's RTL over the partition's final netlist)

# Two copies of the top's final netlist: one with the output buffer of eg_data[5] turned into an
# inverter, which the workload run must fail on, and one with tdo's last buffer (a plain or a hold
# buffer) turned into an inverter, which the TAP and BIST run must fail on at IDCODE.
GATE_BAD := $(GATE)/bad
GATE_SWAP = perl -0pe 's{\b(?:BUF(x\d+)|HB\dxp67)_ASAP7_75t_(\w+)(\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\($(1)\)\))}{"INV" . ($$1 // "xp67") . "_ASAP7_75t_$$2$$3"}e'

gate-bench-bad: $(CELL_MODELS)
	rm -rf $(GATE_BAD)
	mkdir -p $(GATE_BAD)
	$(call GATE_SWAP,eg_data\[5\]) $(TOP_FINAL).v > $(GATE_BAD)/egress.v
	$(call GATE_SWAP,tdo) $(TOP_FINAL).v > $(GATE_BAD)/tdo.v
	test "$$(diff $(TOP_FINAL).v $(GATE_BAD)/egress.v | grep -c '^>')" = 1
	test "$$(diff $(TOP_FINAL).v $(GATE_BAD)/tdo.v | grep -c '^>')" = 1
	for case in egress:workload tdo:bist; do \
	  name=$${case%:*}; test=$${case#*:}; \
	  $(GATE_BENCH) prepare --design designs/$(TOP_TOP).json --out $(GATE_BAD)/$$name \
	    $(patsubst $(TOP_FINAL).v,$(GATE_BAD)/$$name.v,$(GATE_TOP_FILES)) > /dev/null; \
	  for run in $(GATE_BAD)/$$name/run*; do grep -qx "+test=$$test" $$run/plusargs.txt || rm -r $$run; done; \
	  for run in $(GATE_BAD)/$$name/run*; do \
	    ( $(call simulate_netlist,$$run/files.f,mcx_tb,$$run/simulation.log) ) > /dev/null || true; \
	  done; \
	  ! $(GATE_BENCH) verdict --out $(GATE_BAD)/$$name --label "$$name case" > $(GATE_BAD)/$$name.txt; \
	done
	grep -q '^FAIL  run01 workload: BENCH FAIL.*first: MISMATCH edge [0-9]* port 0:' $(GATE_BAD)/egress.txt
	grep -q '^FAIL  run07 bist: BENCH FAIL.*first: MISMATCH TAP: IDCODE' $(GATE_BAD)/tdo.txt
	@echo "the inverted egress bit and the inverted tdo fail as they should"

# POWER AT EACH CORNER
# Sign-off judges power at TT. This estimate gives every corner and mode: a gate-level run of the
# bench writes the switching activity of one partition (the workload's partition 0, as the top's RTL
# runs over the partition's netlist) and of the top's own cells, and an OpenROAD session a corner
# reads each level's final DEF with its parasitics at that corner (the hand-off's), the mode's
# constraints and that activity. The functional workload is test=workload over its 600 measured
# cycles, as the difference of two runs that start their activity at the window's two ends; shift
# is test=shift from the bench's shift start on. The RAMs are the requirement's figures per instance,
# the same at every corner (specification, Power and IR drop).
POWER := $(CHECKS)/power
POWER_SHIFT_FROM_NS := 66
POWER_WORKLOAD_FROM_NS := 1068
POWER_WORKLOAD_TO_NS := 1668
POWER_RAM_MW := func:fakeram7_64x256:3.5 func:fakeregfile_64x64:2.0 shift:fakeram7_64x256:0.2 shift:fakeregfile_64x64:0.2
POWER_CORNERS := SS TT FF
POWER_PARTITIONS := 8
POWER_SPEF := $(foreach corner,ss tt ff,$(HANDOFF)/partition/$(PARTITION_TOP)_$(corner).spef \
  $(HANDOFF)/top/$(TOP_TOP)_$(corner).spef)

# $(call power_session,LEVEL,MODE,CORNER,NETS,OUT)
define power_session
POWER_LEVEL=$(1) POWER_MODE=$(2) POWER_CORNER=$(3) POWER_NETS=$(4) POWER_OUT=$(5) \
  POWER_SPEF=$(HANDOFF)/$(1)/$$(test $(1) = partition && echo $(PARTITION_TOP) || echo $(TOP_TOP))_$$(echo $(3) | tr A-Z a-z).spef \
  $(call open_timing,flow/power_corners.tcl,$(5)/$(1)_$(2)_$(3).log)
endef

.PHONY: power-corners power-corners-bad
power-corners: $(CELL_MODELS) $(POWER_SPEF)
	rm -rf $(POWER)
	$(GATE_BENCH) prepare --design designs/$(TOP_TOP).json --out $(POWER)/partition $(GATE_PARTITION_FILES) > /dev/null
	$(GATE_BENCH) prepare --design designs/$(TOP_TOP).json --out $(POWER)/top $(GATE_TOP_FILES) > /dev/null
	for level in partition top; do \
	  if [ $$level = partition ]; then scope=mcx_tb.dut.u_partition0; else scope=mcx_tb.dut; fi; \
	  for entry in func:workload:$(POWER_WORKLOAD_FROM_NS):$(POWER_WORKLOAD_TO_NS) shift:shift:$(POWER_SHIFT_FROM_NS):; do \
	    mode=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; rest=$${rest#*:}; from=$${rest%%:*}; to=$${rest#*:}; \
	    run=$$(dirname $$(grep -lx "+test=$$test" $(POWER)/$$level/run*/plusargs.txt | head -1)); \
	    $(call simulate_activity,$$run/files.f,mcx_tb,$$run/simulation.log,$(POWER)/$$level/$$mode.saif,$$scope,$$(( from * 1000 ))); \
	    tail -1 $$run/simulation.log | grep -qx 'BENCH PASS'; \
	    minus=""; \
	    if [ -n "$$to" ]; then \
	      $(call simulate_activity,$$run/files.f,mcx_tb,$$run/simulation_end.log,$(POWER)/$$level/$$mode.end.saif,$$scope,$$(( to * 1000 ))); \
	      tail -1 $$run/simulation_end.log | grep -qx 'BENCH PASS'; \
	      minus="--minus $(POWER)/$$level/$$mode.end.saif"; \
	    fi; \
	    python3 scripts/saif_nets.py $(POWER)/$$level/$$mode.saif --scope $$(echo $$scope | tr . /) $$minus \
	      --out $(POWER)/$$level/$$mode.nets; \
	  done; \
	  workload_log=$$(dirname $$(grep -lx "+test=workload" $(POWER)/$$level/run*/plusargs.txt | head -1))/simulation.log; \
	  grep -qx 'FIGURE workload_start_ns $(POWER_WORKLOAD_FROM_NS)' $$workload_log; \
	  grep -qx 'FIGURE workload_end_ns $(POWER_WORKLOAD_TO_NS)' $$workload_log; \
	  grep -qx 'FIGURE shift_start_ns $(POWER_SHIFT_FROM_NS)' \
	    $$(dirname $$(grep -lx "+test=shift" $(POWER)/$$level/run*/plusargs.txt | head -1))/simulation.log; \
	done
	for corner in $(POWER_CORNERS); do \
	  for level in partition top; do for mode in func shift; do \
	    $(call power_session,$$level,$$mode,$$corner,$(POWER)/$$level/$$mode.nets,$(POWER)); \
	  done; done; \
	done
	python3 scripts/power_corners.py --partitions $(POWER_PARTITIONS) \
	  $(foreach level,partition top,$(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS), \
	    --report $(level) $(mode) $(corner) $(POWER)/$(level)_$(mode)_$(corner).power.rpt))) \
	  $(foreach entry,$(POWER_RAM_MW),--ram $(word 1,$(subst :, ,$(entry))) \
	    $$(grep -c '^ *$(word 2,$(subst :, ,$(entry))) ' $(PARTITION_FINAL).v) $(word 3,$(subst :, ,$(entry)))) \
	  --out $(POWER)/power_corners.txt

# The partition's functional activity less its first net must stop the session, a report without
# its Macro line must stop the summary, and a window whose later start is given as the earlier one
# must stop the activity table.
power-corners-bad:
	ls $(POWER)/partition/func.nets $(POWER)/partition_func_TT.power.rpt > /dev/null
	rm -rf $(POWER)/bad && mkdir -p $(POWER)/bad
	sed 2d $(POWER)/partition/func.nets > $(POWER)/bad/func.nets
	! ( $(call power_session,partition,func,TT,$(POWER)/bad/func.nets,$(POWER)/bad) ) > /dev/null
	grep -q 'nets of the layout have no activity' $(POWER)/bad/partition_func_TT.log
	grep -v '^Macro' $(POWER)/partition_func_TT.power.rpt > $(POWER)/bad/report.rpt
	! python3 scripts/power_corners.py --partitions 8 --report partition func TT $(POWER)/bad/report.rpt \
	  --out $(POWER)/bad/power.txt 2> $(POWER)/bad/summary.log
	grep -q 'no Macro line' $(POWER)/bad/summary.log
	! python3 scripts/saif_nets.py $(POWER)/partition/func.end.saif --scope mcx_tb/dut/u_partition0 \
	  --minus $(POWER)/partition/func.saif --out $(POWER)/bad/swapped.nets 2> $(POWER)/bad/swapped.log
	grep -q 'is not below' $(POWER)/bad/swapped.log
	@echo "the missing net activity, the report without its Macro line and the window taken the wrong way round fail as they should"

# FLAT TIMING
# Both levels' final netlists, the top linked over the partition's, with the top's parasitics and the
# partition's for each instance. Each mode and corner is a session of its own.
FLAT := $(CHECKS)/flat
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

flat-timing flat-timing-bad: export FLAT_TOP := $(TOP_TOP)
flat-timing flat-timing-bad: export FLAT_BLOCK := $(PARTITION_TOP)
flat-timing flat-timing-bad: export FLAT_TOP_NETLIST := $(TOP_FINAL).v
flat-timing flat-timing-bad: export FLAT_TOP_SPEF := $(TOP_FINAL).spef
flat-timing flat-timing-bad: export FLAT_BLOCK_NETLIST := $(PARTITION_FINAL).v
flat-timing flat-timing-bad: export FLAT_BLOCK_SPEF := $(PARTITION_FINAL).spef
flat-timing flat-timing-bad: export FLAT_BLOCK_COUNT := 8
flat-timing flat-timing-bad: export FLAT_THREADS := $(CHECK_THREADS)

.PHONY: flat-timing flat-timing-bad
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/*.txt
	failed=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT) FLAT_SDC=constraints/$(TOP_TOP)_$$mode.sdc \
	    $(call time_layout,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$$corner.log) || failed=1; \
	done; \
	cat $(FLAT)/*.txt; \
	test $$failed = 0

# A copy of the top's constraints with the fabric clock at 400 ps, which setup at SS must fail, and a
# copy of the top's parasitics cut after its first net, which must fail on the nets left bare.
flat-timing-bad:
	mkdir -p $(FLAT)/bad
	sed 's/-name clk -period 1000 /-name clk -period 400 /' constraints/$(TOP_TOP).sdc > $(FLAT)/bad/$(TOP_TOP).sdc
	! cmp -s constraints/$(TOP_TOP).sdc $(FLAT)/bad/$(TOP_TOP).sdc
	sed 's#source constraints/$(TOP_TOP).sdc#source $(FLAT)/bad/$(TOP_TOP).sdc#' constraints/$(TOP_TOP)_func.sdc \
	  > $(FLAT)/bad/$(TOP_TOP)_func.sdc
	! ( FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT)/bad FLAT_SDC=$(FLAT)/bad/$(TOP_TOP)_func.sdc \
	  $(call time_layout,scripts/flat_timing.tcl,$(FLAT)/bad/func_SS.log) ) > /dev/null
	grep -E '^func SS setup +-[0-9]' $(FLAT)/bad/func_SS.txt
	awk '/^\*D_NET/ { nets++ } nets < 2 { print }' $(TOP_FINAL).spef > $(FLAT)/bad/$(TOP_TOP).spef
	! ( FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(FLAT)/bad FLAT_SDC=constraints/$(TOP_TOP)_func.sdc \
	  FLAT_TOP_SPEF=$(FLAT)/bad/$(TOP_TOP).spef $(call time_layout,scripts/flat_timing.tcl,$(FLAT)/bad/func_FF.log) ) > /dev/null
	grep -E '^func FF loaded drivers without parasitics +[1-9]' $(FLAT)/bad/func_FF.txt
	@echo "the tightened fabric clock and the cut parasitics fail as they should"

# TARGETS
TARGET_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PB)/views/$(PARTITION_TOP).lef
TARGET_CASE := tests/cases/targets_bad

.PHONY: check-targets check-targets-bad
check-targets:
	mkdir -p $(CHECKS)
	python3 scripts/check_targets.py --partition-netlist $(PARTITION_FINAL).v --top-netlist $(TOP_FINAL).v \
	  --partition-def $(PARTITION_FINAL).def --top-def $(TOP_FINAL).def $(addprefix --lef ,$(TARGET_LEF)) \
	  $(addprefix --sdc ,$(wildcard constraints/*.sdc)) --signoff build/signoff > $(CHECKS)/targets.txt \
	  || { cat $(CHECKS)/targets.txt; false; }
	cat $(CHECKS)/targets.txt

check-targets-bad:
	mkdir -p $(CHECKS)
	! python3 scripts/check_targets.py --partition-netlist $(TARGET_CASE)/partition.v --top-netlist $(TARGET_CASE)/top.v \
	  --partition-def $(TARGET_CASE)/partition.def --top-def $(TARGET_CASE)/top.def --lef $(TARGET_CASE)/cells.lef \
	  --sdc $(TARGET_CASE)/clock.sdc --signoff $(TARGET_CASE)/signoff > $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  slvt_partition ' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  partition_utilization ' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  partition_aspect ' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  partition_channels .*12.000 um' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  clock_slew ' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  ir_drop_func_VDD ' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  ir_drop_shift .*no shift-mode IR figure' $(CHECKS)/targets_bad.txt
	grep -q '^FAIL  latency ' $(CHECKS)/targets_bad.txt
	grep -q '^1 passed, 10 failed$$' $(CHECKS)/targets_bad.txt
	@echo "the bad targets case fails as it should"

# CELL BREAKDOWN
# The cells that each level adds after synthesis, by kind and by stage. Every numbered stage script
# of a level has its database dumped, and the last stage's is the final database.
BREAKDOWN := $(CHECKS)/cell_breakdown

# $(call breakdown_dumps,LEVEL,BUILD,TOP)
define breakdown_dumps
mkdir -p $(BREAKDOWN)/$(1)
rm -f $(BREAKDOWN)/$(1)/*.tsv
for script in $$(ls flow/$(1)/[0-9]*_*.tcl | sort -V); do \
  stage=$$(basename $$script .tcl); database=$(2)/$$stage.odb; \
  case $$stage in *_final) database=$(2)/final/$(3).odb ;; esac; \
  BREAKDOWN_DB=$$database BREAKDOWN_DUMP=$(BREAKDOWN)/$(1)/$$stage.tsv \
    $(call layout,flow/cell_breakdown.tcl,$(BREAKDOWN)/$(1)/$$stage.log); \
done
endef

.PHONY: cell-breakdown
cell-breakdown:
	$(call breakdown_dumps,partition,$(PB),$(PARTITION_TOP))
	$(call breakdown_dumps,top,$(TB),$(TOP_TOP))
	python3 scripts/cell_breakdown.py --level partition $(PB)/synth/synth.v flow/partition $(BREAKDOWN)/partition \
	  --level top $(TB)/synth/synth.v flow/top $(BREAKDOWN)/top --out $(CHECKS)/cell_breakdown.rst > /dev/null
	cat $(CHECKS)/cell_breakdown.rst

# HOLD BUFFERS BY PATH
# Each hold buffer of a level's final layout with the worst hold path through it, read as final timing
# reads it, in each mode of HOLD_BREAKDOWN_MODES at SS and FF, then grouped (runs top-14 and
# release-1.1).
HOLD_BREAKDOWN_MODES ?= func,shift
comma := ,
HOLD_BREAKDOWN := $(CHECKS)/hold_breakdown

.PHONY: hold-breakdown-partition hold-breakdown-top
hold-breakdown-partition hold-breakdown-top: hold-breakdown-%:
	rm -rf $(HOLD_BREAKDOWN)/$* $(HOLD_BREAKDOWN)/$*.txt
	mkdir -p $(HOLD_BREAKDOWN)/$*
	for mode in $(subst $(comma), ,$(HOLD_BREAKDOWN_MODES)); do for corner in SS FF; do \
	  TIMING_LEVEL=$* BREAKDOWN_MODE=$$mode BREAKDOWN_CORNER=$$corner BREAKDOWN_OUT=$(HOLD_BREAKDOWN)/$* \
	    $(call open_timing,flow/hold_breakdown.tcl,$(HOLD_BREAKDOWN)/$*/$${mode}_$${corner}.log); \
	done; done
	python3 scripts/hold_breakdown.py $(HOLD_BREAKDOWN)/$* --level $* --modes $(HOLD_BREAKDOWN_MODES) \
	  > $(HOLD_BREAKDOWN)/$*.txt
	cat $(HOLD_BREAKDOWN)/$*.txt

# ALL
# Every check runs even where one before it fails, and the bad cases follow.
OWN_CHECKS := scan-sim-partition scan-sim-top xcheck gate-bench flat-timing check-targets
OWN_CHECKS_BAD := scan-sim-bad xcheck-bad gate-bench-bad flat-timing-bad check-targets-bad

.PHONY: own-checks own-checks-bad
own-checks:
	failed=""; for target in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; false; fi
	@echo "own checks passed"

own-checks-bad:
	failed=""; for target in $(OWN_CHECKS_BAD); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad cases that did not fail:$$failed"; false; fi
