include tools/sim.mk

# BENCH

BENCH_RUNS := sustained virus planes stalls extremes drain_stall late_act apb reset_core reset_apb reset_both scan_clock
BENCH_FILES := tb/cells/icg_model.sv tb/cells/clock_mux_cells.sv $(lut_engine_RTL) rtl/lut_pe.sv rtl/lut_acc.sv tb/lut_engine_tb.sv
BENCH_DIR := build/bench_make

$(BENCH_DIR)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) tools/sim.mk,bench)

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/bench.stamp
	$(call build_bench,$(BENCH_DIR),$(BENCH_FILES))

# Every run counts, so a failing run is reported and the target fails at the end.
# $(1): binary and its arguments, $(2): runs, $(3): log folder, $(4): target
bench_runs = passed=0; failed=0; \
	for run in $(2); do \
		$(call run_bench,$(1),$$run,$(3)/$$run.log); \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(3)/$$run.log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -qE '^%Error|Assertion failed' $(3)/$$run.log; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); echo "$(4) run $$run failed, see $(3)/$$run.log"; fi; \
	done; \
	echo "$(4): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

bench: $(BENCH_DIR)/obj/bench
	@$(call bench_runs,$(BENCH_DIR)/obj/bench,$(BENCH_RUNS),$(BENCH_DIR),bench)

# BENCH AT ROWS 8

# The requirements plan on ROWS 8, so the bench is also built at 8 and runs
# every run there. The build takes about a minute and all runs together
# about ten seconds. The cases come from
# python3 model/gen_cases.py 8 --out tests/cases/rows8.
ROWS8_DIR := build/bench_rows8
ROWS8_RUNS := $(BENCH_RUNS)
ROWS8_CASES := tests/cases/rows8
ROWS8_OPTIONS := -GROWS=8 +define+LUT_ROWS=8

$(ROWS8_DIR)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) tools/sim.mk,bench $(ROWS8_OPTIONS))

$(ROWS8_DIR)/obj/bench: $(ROWS8_DIR)/bench.stamp
	$(call build_bench,$(ROWS8_DIR),$(BENCH_FILES),$(ROWS8_OPTIONS))

bench_rows8: $(ROWS8_DIR)/obj/bench
	@$(call bench_runs,$(ROWS8_DIR)/obj/bench +cases=$(ROWS8_CASES),$(ROWS8_RUNS),$(ROWS8_DIR),bench_rows8)

# LINT

# The bench's design files at every ROWS allowed, set by LUT_ROWS. Any warning
# fails, and tb/lint.vlt waives the intended ones one by one.
LINT_ROWS := 4 6 8 10
LINT_FILES := $(filter-out tb/lut_engine_tb.sv,$(BENCH_FILES))
LINT_DIR := build/lint
lint_command = $(VERILATOR) --lint-only -Wall --top-module lut_engine $(1) tb/lint.vlt $(LINT_FILES)

# Every module takes ROWS, and LANES from it, as a local parameter.
RTL_PARAMETER_FILES := $(wildcard rtl/*.sv)

# ROWS SET APART

# A level whose ROWS differs from the package's must not elaborate: the top or
# the tile given ROWS 8 as a top's parameter, and each given it by an instance
# (tests/cases/rows_apart). Nor may either level elaborate at an odd ROWS or
# one outside 4 to 10. Each case must stop with an error that names ROWS, in
# lint, in the four-state simulator and in synthesis. A case is TOP, with
# ROWS=N for a top parameter or LUT_ROWS=N for the define.
APART_CASES := lut_engine/ROWS=8 lut_tile/ROWS=8 engine_rows8 tile_rows8 \
	lut_engine/LUT_ROWS=9 lut_tile/LUT_ROWS=9 lut_engine/LUT_ROWS=12 lut_tile/LUT_ROWS=2
APART_DIR := build/rows_apart
apart_top = $(firstword $(subst /, ,$(1)))
apart_parameter = $(filter ROWS=%,$(word 2,$(subst /, ,$(1))))
apart_define = $(filter LUT_ROWS=%,$(word 2,$(subst /, ,$(1))))
apart_files = $(LINT_FILES) $(wildcard tests/cases/rows_apart/$(call apart_top,$(1)).sv)
apart_log = $(APART_DIR)/$(2)_$(subst /,_,$(subst =,,$(1))).log

# $(1): case, $(2): log file
apart_lint = $(VERILATOR) --lint-only -Wno-fatal -Werror-USERERROR --top-module $(call apart_top,$(1)) \
	$(if $(call apart_parameter,$(1)),-G$(call apart_parameter,$(1))) $(if $(call apart_define,$(1)),+define+$(call apart_define,$(1))) \
	$(call apart_files,$(1)) > $(2) 2>&1
apart_four_state = $(call elaborate_four_state,$(call apart_files,$(1)),$(call apart_top,$(1)),$(call apart_parameter,$(1)),$(call apart_define,$(1)),$(2))
apart_synthesis = $(call elaborate_synthesis,$(call apart_files,$(1)),$(call apart_top,$(1)),$(call apart_parameter,$(1)),$(call apart_define,$(1)),$(2))

# $(1): kinds of elaboration (lint, four_state, synthesis); counts into
# passed and failed
apart_checks = $(foreach kind,$(1),$(foreach case,$(APART_CASES), \
	$(call apart_$(kind),$(case),$(call apart_log,$(case),$(kind))); \
	if [ $$? -ne 0 ] && grep -qiE 'error.*ROWS' $(call apart_log,$(case),$(kind)); then passed=$$((passed+1)); \
	else failed=$$((failed+1)); echo "$(kind): $(case) elaborated or stopped on another error, see $(call apart_log,$(case),$(kind))"; fi;))

lint:
	@mkdir -p $(LINT_DIR) $(APART_DIR)
	@passed=0; failed=0; \
	for rows in $(LINT_ROWS); do \
		log=$(LINT_DIR)/rows$$rows.log; \
		if $(call lint_command,+define+LUT_ROWS=$$rows) > $$log 2>&1 \
			&& ! grep -qE '^%(Warning|Error)' $$log; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); echo "lint at ROWS $$rows failed, see $$log"; grep -E '^%(Warning|Error)' $$log; fi; \
	done; \
	found=$$(grep -nE '^\s*parameter\s+(int\s+)?(ROWS|LANES)\b' $(RTL_PARAMETER_FILES)); \
	if [ -z "$$found" ]; then passed=$$((passed+1)); \
	else failed=$$((failed+1)); echo "ROWS or LANES can be overridden:"; echo "$$found"; fi; \
	$(call apart_checks,lint) \
	echo "lint: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

rows_apart:
	@mkdir -p $(APART_DIR)
	@passed=0; failed=0; \
	$(call apart_checks,four_state synthesis) \
	echo "rows_apart: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# MODEL AND OWN SCRIPTS

test_model:
	python3 -m pytest -q model

test_ir_instances:
	@for case in tests/cases/ir_bad_voltage.csv tests/cases/ir_bad_tiles.csv; do \
		if python3 scripts/ir_instances.py --vdd $$case --vss $$case --tile-drop VDD=4.2 --tile-drop VSS=4.2 --supply 0.70 > /dev/null 2>&1; then \
			echo "$$case passes the check but must fail"; exit 1; \
		fi; \
	done
	@echo "ir_instances: 2 passed, 0 failed"

# Both levels' drops come from sign-off's own voltage reports at virus power.
ir_instances:
	python3 scripts/ir_instances.py --vdd build/signoff/lut_engine$(ECO_SUFFIX)/ir/VDD.voltage.csv \
		--vss build/signoff/lut_engine$(ECO_SUFFIX)/ir/VSS.voltage.csv --tile-vdd build/signoff/lut_tile$(ECO_SUFFIX)/ir/VDD.voltage.csv \
		--tile-vss build/signoff/lut_tile$(ECO_SUFFIX)/ir/VSS.voltage.csv --supply 0.70

# SLACK GATE

# The bad reports each fail with nothing pending, and a listed miss passes
# only where signoff/pending's row names it.
test_slack_gate:
	@python3 scripts/slack_gate.py tests/cases/slack_good.txt lut_tile --pending /dev/null > /dev/null \
		|| { echo "tests/cases/slack_good.txt fails the gate but must pass"; exit 1; }
	@for case in tests/cases/slack_bad_*.txt tests/cases/slack_listed_*.txt; do \
		if python3 scripts/slack_gate.py $$case lut_tile --pending /dev/null > /dev/null 2>&1; then \
			echo "$$case passes the gate but must fail"; exit 1; \
		fi; \
	done
	@python3 scripts/slack_gate.py tests/cases/slack_listed_hold_ss.txt lut_tile --pending tests/cases/slack_pending > /dev/null \
		|| { echo "a miss listed in tests/cases/slack_pending fails the gate but must pass"; exit 1; }
	@if python3 scripts/slack_gate.py tests/cases/slack_listed_hold_ss.txt lut_engine --pending tests/cases/slack_pending > /dev/null 2>&1; then \
		echo "a miss listed for another level passes the gate but must fail"; exit 1; \
	fi
	@echo "slack_gate: 8 passed, 0 failed"

.PHONY: test_slack_gate

test: test_slack_gate test_model lint rows_apart test_check_floorplan test_ir_instances test_ir_maps test_power_ratio test_scan_shift \
	test_four_state test_vt_share bench bench_rows8 busy_check test_busy_check reset_order
	@echo "16 passed, 0 failed"

.PHONY: bench bench_rows8 lint rows_apart test_model test_ir_instances ir_instances test

# HAND-OFF STIMULUS

# The stimulus is the virus run that sign-off's power and drop use, written
# at the ports by a module bound into the bench. Sign-off's bench writes no
# file, so the module builds into a bench of its own.
STIMULUS_DIR := build/bench_stimulus

$(STIMULUS_DIR)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) tb/stimulus_dump.sv tools/sim.mk,stimulus)

$(STIMULUS_DIR)/obj/bench: $(STIMULUS_DIR)/bench.stamp
	$(call build_bench,$(STIMULUS_DIR),$(BENCH_FILES) tb/stimulus_dump.sv)

$(HANDOFF_DIR)/lut_engine/virus_stimulus.txt: $(STIMULUS_DIR)/obj/bench
	@mkdir -p $(@D)
	$(STIMULUS_DIR)/obj/bench +test=virus +period_ns=0.709 +stimulus=$@ > $(HANDOFF_DIR)/virus_stimulus.log 2>&1
	@grep -q '^BENCH PASS' $(HANDOFF_DIR)/virus_stimulus.log || { echo "the virus run failed, see $(HANDOFF_DIR)/virus_stimulus.log"; rm -f $@; exit 1; }

# BUSY AT THE CORE EDGE

# BUSY falls and JOBS_DONE steps two core edges after the job's last result
# beat is taken (doc/interface.rst, Completion). A module bound into the bench
# checks it on the core-domain registers, so it builds into a bench of its own.
# It applies to every run: jobs that a core reset cuts are counted, not judged.
# A run passes with the bench's pass, the checker's pass and at least one job
# end. BUSY_EDGES gives the checker another expectation.
BUSY_DIR := build/bench_busy
BUSY_RUNS := $(BENCH_RUNS)
BUSY_EDGES ?= 2
BUSY_NEGATIVE_RUN := sustained

$(BUSY_DIR)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) tb/busy_check.sv tools/sim.mk,busy)

$(BUSY_DIR)/obj/bench: $(BUSY_DIR)/bench.stamp
	$(call build_bench,$(BUSY_DIR),$(BENCH_FILES) tb/busy_check.sv)

# $(1): log
busy_passed = [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ] \
	&& ! grep -qE '^%Error|Assertion failed' $(1) && grep -q '^busy_check PASS$$' $(1) \
	&& grep -qE '^busy_check: [1-9][0-9]* job ends, 0 misses' $(1)

busy_check: $(BUSY_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BUSY_RUNS); do \
		$(call run_bench,$(BUSY_DIR)/obj/bench +busy_edges=$(BUSY_EDGES),$$run,$(BUSY_DIR)/$$run.log); \
		echo "$$run: $$(grep -E '^busy_check: [0-9]+ job ends' $(BUSY_DIR)/$$run.log || echo 'no job end reported')"; \
		if $(call busy_passed,$(BUSY_DIR)/$$run.log); then passed=$$((passed+1)); \
		else failed=$$((failed+1)); echo "busy_check run $$run failed, see $(BUSY_DIR)/$$run.log"; fi; \
	done; \
	echo "busy_check: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# One edge early must fail, and by a miss of the checker, not by another fault.
test_busy_check: $(BUSY_DIR)/obj/bench
	@log=$(BUSY_DIR)/negative_edges1.log; \
	$(call run_bench,$(BUSY_DIR)/obj/bench +busy_edges=1,$(BUSY_NEGATIVE_RUN),$$log); \
	if $(call busy_passed,$$log); then echo "busy_check with +busy_edges=1 passes but must fail, see $$log"; exit 1; fi; \
	grep -q '^busy_check: MISS' $$log || { echo "busy_check with +busy_edges=1 failed without a miss, see $$log"; exit 1; }; \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
		|| { echo "the bench itself failed with +busy_edges=1, see $$log"; exit 1; }
	@echo "test_busy_check: 1 passed, 0 failed"

.PHONY: busy_check test_busy_check

# RESET ORDER FROM A POWER-UP STATE

# Both resets, in either order or together, must leave the reset state
# whatever state the logic came up in (Engine interface, Resets). The runs
# start the APB side of the crossing in each state with a write of 1 to CTRL
# requested, which no port can set, so a module bound into the bench sets it
# at time zero and builds into a bench of its own. A run passes with the
# bench's pass and the module's line that shows the state it set.
CROSSING_DIR := build/bench_crossing
CROSSING_STATES := IDLE WAIT DONE SKIP
CROSSING_ORDERS := core apb both

$(CROSSING_DIR)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) tb/crossing_start.sv tools/sim.mk,crossing)

$(CROSSING_DIR)/obj/bench: $(CROSSING_DIR)/bench.stamp
	$(call build_bench,$(CROSSING_DIR),$(BENCH_FILES) tb/crossing_start.sv)

reset_order: $(CROSSING_DIR)/obj/bench
	@passed=0; failed=0; \
	for state in $(CROSSING_STATES); do for order in $(CROSSING_ORDERS); do \
		log=$(CROSSING_DIR)/$${state}_$$order.log; \
		$(call run_bench,$(CROSSING_DIR)/obj/bench +crossing_state=$$state +first_reset=$$order,reset_order,$$log); \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE '^%Error|Assertion failed' $$log \
			&& grep -q "^crossing_start: state $$state, req 1," $$log; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); echo "reset_order from $$state, first reset $$order, failed, see $$log"; fi; \
	done; done; \
	echo "reset_order: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: reset_order

# POWER RATIO

test_power_ratio:
	@python3 scripts/power_ratio.py tests/cases/power_virus_high.json tests/cases/power_sustained.json > /dev/null \
		|| { echo "a ratio of 1.4 fails the check but must pass"; exit 1; }
	@for case in tests/cases/power_bad_*.json; do \
		if python3 scripts/power_ratio.py $$case tests/cases/power_sustained.json > /dev/null 2>&1; then \
			echo "$$case passes the check but must fail"; exit 1; \
		fi; \
	done
	@echo "power_ratio: 3 passed, 0 failed"

# Both power reports come from sign-off's own power check. The virus figure
# is the level's whole sign-off run. The tile's sustained figure is a whole
# run of its own, because the top counts each tile with the power of a tile
# run that passed, and the top's sustained figure counts the tiles with it.
# An ECO's figures come from the configurations of that ECO.
POWER_SUSTAINED_lut_tile := build/signoff/lut_tile$(ECO_SUFFIX)_sustained/report.json
POWER_SUSTAINED_lut_engine := build/power/lut_engine$(ECO_SUFFIX)_sustained/report.json

tile_sustained_signoff:
	signoff run signoff/lut_tile$(ECO_SUFFIX)_sustained.toml -D workload=sustained -j $(THREADS) $(RECORD)

$(POWER_SUSTAINED_lut_engine): FORCE
	signoff run signoff/lut_engine$(ECO_SUFFIX).toml --only power -j 4 -D workload=sustained \
		-D tile_report=$(POWER_SUSTAINED_lut_tile) --out $(@D)

power_ratio: $(if $(filter lut_engine,$(LEVEL)),$(POWER_SUSTAINED_lut_engine))
	python3 scripts/power_ratio.py build/signoff/$(LEVEL)$(ECO_SUFFIX)/report.json $(POWER_SUSTAINED_$(LEVEL))

.PHONY: test_power_ratio power_ratio tile_sustained_signoff

# WHOLE SIGN-OFF

# Every level to GDS, the grid ECO on each, then the sign-off command and the
# own checks on the release and on the ECO'd levels. The two sets of checks
# read different folders and run side by side. Each step runs even when one
# before it fails, and the target fails at the end if any did, so one call
# shows every open item. A colon stands for a space within a step.
SIGNOFF_ECO := grid_eco
SIGNOFF_BUILD := route:gds:views:LEVEL=lut_tile gds:LEVEL=lut_engine \
	route:gds:views:LEVEL=lut_tile:ECO=$(SIGNOFF_ECO) route:gds:LEVEL=lut_engine:ECO=$(SIGNOFF_ECO)
SIGNOFF_CHECKS := tile_signoff tile_sustained_signoff top_signoff power_ratio:LEVEL=lut_tile power_ratio:LEVEL=lut_engine \
	ir_instances ir_maps flat_timing scan_shift:LEVEL=lut_tile scan_shift:LEVEL=lut_engine four_state_sim:LEVEL=lut_tile \
	four_state_sim:LEVEL=lut_engine shift_hold:LEVEL=lut_tile shift_hold:LEVEL=lut_engine vt_share:LEVEL=lut_tile \
	vt_share:LEVEL=lut_engine

# The ECO keeps the release's placement, which its sign-off holds frozen, so
# the floorplan check runs on the release alone.
SIGNOFF_RELEASE_STEPS := $(SIGNOFF_CHECKS) check_floorplan:LEVEL=lut_tile check_floorplan:LEVEL=lut_engine
SIGNOFF_ECO_STEPS := $(addsuffix :ECO=$(SIGNOFF_ECO),$(SIGNOFF_CHECKS))
SIGNOFF_LOGS := build/signoff_steps

# RECORD=--record writes each run's figures to runs/signoff.csv.
RECORD ?=

tile_signoff:
	signoff run signoff/lut_tile$(ECO_SUFFIX).toml -j $(THREADS) $(RECORD)

top_signoff:
	signoff run signoff/lut_engine$(ECO_SUFFIX).toml -j $(THREADS) $(RECORD)

# $(1): steps, $(2): log stem
signoff_steps = for step in $(1); do \
		echo "=== make $$step" | tr : ' '; \
		$(MAKE) --no-print-directory $$(echo $$step | tr : ' ') THREADS=$(THREADS) RECORD=$(RECORD) \
			|| echo "$$step" | tr : ' ' >> $(2).failed; \
	done > $(2).log 2>&1

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_steps,$(SIGNOFF_BUILD),$(SIGNOFF_LOGS)/build); cat $(SIGNOFF_LOGS)/build.log
	@$(call signoff_steps,$(SIGNOFF_RELEASE_STEPS),$(SIGNOFF_LOGS)/release) & \
	$(call signoff_steps,$(SIGNOFF_ECO_STEPS),$(SIGNOFF_LOGS)/$(SIGNOFF_ECO)) & \
	wait; \
	cat $(SIGNOFF_LOGS)/release.log $(SIGNOFF_LOGS)/$(SIGNOFF_ECO).log; \
	failed=$$(cat $(SIGNOFF_LOGS)/*.failed 2>/dev/null | paste -sd ';' -); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff tile_signoff top_signoff
