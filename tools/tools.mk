SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Versions enter every stage stamp, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1; $(LAYOUT) --version 2>/dev/null | head -1)

# SYNTHESIS

# $(1): log file
define run_synthesis
	DESIGN_TOP=$(LEVEL) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) ROWS=$(ROWS) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) KEEP_MODULES="$(KEEP_MODULES)" BLACKBOXES="$(BLACKBOXES)" \
	$(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1) || true
endef

# Elaboration alone, which must stop on an error for a design that is
# refused. $(1): files, $(2): top, $(3): parameter (NAME=VALUE) or empty,
# $(4): define (NAME=VALUE) or empty, $(5): log file
elaborate_synthesis = $(SYNTHESIS) -e 'read_rtl -top $(2) $(if $(3),-parameter $(3)) $(if $(4),-define $(4)) $(1)' 'link_design' > $(5) 2>&1

# LAYOUT

# The top's timing repair runs at the router's high effort, a setting of its
# own that the repair stage reads from this hook.
REPAIR_HOOK := tools/repair_effort.tcl

# $(1): stage script, $(2): log file
define run_layout
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) REPAIR_HOOK=$(REPAIR_HOOK) \
	$(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE

LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
# The top's registers are only alike once both resets have run through their
# synchronizers, and its three clocks leave glitches and crossings to the
# sign-off checks, so its job names the resets and turns the control rule off.
# $(1): netlist, $(2): folder of the check
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(LEVEL) $(foreach lib,$(LIBERTY),--lib $(lib)) $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
		$(if $(ROWS),-D LUT_ROWS=$(ROWS)) --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt \
		$(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	touch $(2)/in/ref.v.boxes
	python3 tools/equivalence_netlist.py $(1) $(2)/in/netlist.v
	cp -r $(BUILD_DIR)/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0$(if $(filter lut_engine,$(LEVEL)),$(comma) test_mode: 0)}"; \
	  $(if $(filter lut_engine,$(LEVEL)),echo "reset: {rst_n: 0$(comma) apb_rst_n: 0}"; echo "reset_cycles: 8"; echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	} > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(2)/check.log
endef
