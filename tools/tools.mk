# Command lines of synthesis, place and route, simulation and equivalence. Versions and the step that
# each tool runs are in tools/README.rst.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

THREADS ?= 4

# VERSIONS
# Part of every stage's stamp, so that a new tool rebuilds what it made.
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,MACRO_LIBERTY,OUT[,INCLUDES]): netlist OUT/synth.v, reports and
# OUT/stages, the steps of synthesis that guide the equivalence proof.
define synthesize
mkdir -p $(5)
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_OUT=$(5) \
  SYNTH_THREADS=$(THREADS) SYNTH_DEFINES= SYNTH_PARAMETERS= SYNTH_INCLUDES="$(6)" \
  gatesyn tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
endef

# $(call check_synthesis_log,LOG): fails on an SDC line that synthesis could not run, such as a query
# that matched nothing.
define check_synthesis_log
! grep -n 'SDC-002' $(1)
endef

# $(call report_cells,OUT): cell count and the share of each threshold voltage. Fails where SLVT
# cells are over 25% of all cells.
define report_cells
awk '/_ASAP7_75t_/ { n = $$1; split($$3, name, "_75t_"); flavour[name[2]] += n; total += n } \
  /fake(ram|regfile)/ { macros += $$1 } \
  END { printf "cells %d (of which %d RAMs)\n", total + macros, macros; \
        for (f in flavour) printf "  %s %d %.1f%%\n", f, flavour[f], 100 * flavour[f] / (total + macros); \
        exit (flavour["SL"] > 0.25 * (total + macros)) }' \
  $(1)/cells.rpt > $(1)/cell_count.txt || { cat $(1)/cell_count.txt; echo "SLVT over 25% of cells"; exit 1; }
cat $(1)/cell_count.txt
endef

# PLACE AND ROUTE
# $(call layout,SCRIPT,LOG): one stage, run from the project's root.
define layout
laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
.PHONY: eqcheck
eqcheck: equivalence

# $(call equivalence,TOP,FILES,MACRO_LIBERTY,NETLIST,STAGES,FOLDER): proves NETLIST equal to the RTL.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Scan outputs are left out of both sides and scan_en is held
# at 0; the netlist must already be stitched. Several clocks need control_rule off, so glitches and
# crossings are not checked here. An x in the RTL (a read past the end of an array, say) is taken as
# any value where the reference's findings report one.
EQUIVALENCE_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,RVT LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
define equivalence
rm -rf $(6) && mkdir -p $(6)/inputs
cp -r $(5) $(6)/inputs/stages
cp $(4) $(6)/inputs/netlist.v
gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBERTY) $(3),--lib $(lib)) \
  --remove-port scan_out --threads $(THREADS) \
  -o $(6)/inputs/reference.v --findings $(6)/findings.txt $(2) > $(6)/reference.log 2>&1 \
  || { tail -20 $(6)/reference.log; exit 1; }
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBERTY) $(3))"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(6)/findings.txt && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'scan_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(6)/job.yaml
cd $$(realpath $(6)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 $(6)/run.log
endef

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# OWN CHECKS
# The project's own checks run on at most CHECK_THREADS threads, whatever THREADS the flow takes.
CHECK_THREADS ?= 4

# $(call simulate,FILES,TOP,LOG): a four-state run of the file list FILES from X, which fails on an
# error, a failed assertion or $fatal. simulate_netlist runs a netlist on the kit's cell models with
# their timing blocks left out.
simulate = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --threads $(CHECK_THREADS) > $(3) 2>&1 \
  && tail -1 $(3) || { tail -20 $(3); false; }
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps -f $(1) --top $(2) --threads $(CHECK_THREADS) > $(3) 2>&1 \
  && tail -1 $(3) || { tail -20 $(3); false; }

# $(call simulate_activity,FILES,TOP,LOG,SAIF,SCOPE,FROM_PS): simulate_netlist that also writes the
# switching activity of the instance SCOPE (a dotted path) from FROM_PS on, as SAIF. The cells'
# registers start at random values (seed 1), since a shift window that opens before every chain is
# filled would otherwise count X for toggles on most nets.
simulate_activity = poppy sim -nospecify --timescale 1ns/1ps -f $(1) --top $(2) --threads $(CHECK_THREADS) -initreg random:1 \
  --activity $(4) --activity-scope $(5) --activity-from $(6) > $(3) 2>&1 \
  && tail -1 $(3) || { tail -20 $(3); false; }

# $(call time_layout,SCRIPT,LOG): a timing session of place and route on a script of the project.
time_layout = laypnr -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
