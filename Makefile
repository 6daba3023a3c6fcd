LEVEL ?= lut_tile
ROWS ?=
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# An ECO named by ECO builds in a folder of its own, from the routed
# database of the release that it changes (eco/eco.mk).
ECO ?=
ECO_SUFFIX := $(if $(ECO),_$(ECO))
RELEASE_DIR := build/$(LEVEL)$(if $(ROWS),-rows$(ROWS))
BUILD_DIR := $(RELEASE_DIR)$(ECO_SUFFIX)
LOG_DIR := $(BUILD_DIR)/logs

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pdn scan_swap global_place scan_stitch detail_place placed_timing ir_estimate \
	scan place views_sdc check_floorplan test_check_floorplan equivalence clean \
	cts global_route detail_route route_eco fill gds views route equivalence_routed

# DESIGN BY LEVEL

lut_tile_RTL := rtl/lut_sizes.sv rtl/cg_icg.sv rtl/lut_pe.sv rtl/lut_acc.sv rtl/lut_tile.sv
lut_tile_KEEP := lut_pe lut_acc
lut_tile_CLOCKS := clk

lut_engine_RTL := rtl/lut_sizes.sv rtl/sync_2ff.sv rtl/clk_mux.sv rtl/rst_sync.sv rtl/cg_icg.sv rtl/act_ingress.sv \
	rtl/table_builder.sv rtl/idx_ingress.sv rtl/seq_ctrl.sv rtl/drain_collect.sv rtl/cfg_cdc.sv \
	rtl/apb_regs.sv rtl/lut_tile.sv rtl/lut_engine.sv
lut_engine_BLACKBOXES := lut_tile
lut_engine_CLOCKS := clk apb_clk scan_clk

RTL_FILES := $($(LEVEL)_RTL)
KEEP_MODULES := $($(LEVEL)_KEEP)
BLACKBOXES := $($(LEVEL)_BLACKBOXES)
CLOCKS := $($(LEVEL)_CLOCKS)
SDC_FILE := constraints/$(LEVEL).sdc
SDC_INPUTS := $(SDC_FILE) /opt/signoff/sdc.tcl
SETTINGS := flow/$(LEVEL).tcl

# CONTENT STAMPS

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content and never on dates.
# $(1): input files, $(2): words that also shape the result
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ echo '$(TOOL_VERSIONS) | $(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# SYNTHESIS

SYNTH_INPUTS := $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(LEVEL) rows=$(ROWS) keep=$(KEEP_MODULES) boxes=$(BLACKBOXES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run_synthesis,$(LOG_DIR)/synth.log)
	@cat $(BUILD_DIR)/synth_summary.txt

synth: $(BUILD_DIR)/synth.v

# LAYOUT STAGES

# A level's own folder may hold its version of a stage script.
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/$(1).tcl)
LAYOUT_INPUTS := flow/setup.tcl $(SETTINGS) $(SDC_INPUTS)

# The last routed stage, whose netlist and parasitics the checks read. Every
# level has an ECO round on its routes.
ROUTED_STAGE := route_eco
include flow/lut_engine.mk

# $(1): stage, $(2): the checkpoint it starts from, $(3): other inputs
define layout_stage
$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(call stage_script,$(1)) $(LAYOUT_INPUTS) $(3),$(LEVEL))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call run_layout,$(call stage_script,$(1)),$(LOG_DIR)/$(1).log)

$(1): $(BUILD_DIR)/$(1).odb
endef

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD_DIR)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD_DIR)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD_DIR)/scan_stitch.odb))

# Both corners are timed from the clock tree on.
$(eval $(call layout_stage,cts,$(BUILD_DIR)/detail_place.odb,flow/corners.tcl))
$(eval $(call layout_stage,global_route,$(BUILD_DIR)/cts.odb,flow/corners.tcl))
$(eval $(call layout_stage,detail_route,$(BUILD_DIR)/global_route.odb,flow/corners.tcl))
$(eval $(call layout_stage,$(ROUTED_STAGE),$(BUILD_DIR)/detail_route.odb,flow/corners.tcl))
$(BUILD_DIR)/$(ROUTED_STAGE).spef $(BUILD_DIR)/$(ROUTED_STAGE).v: $(BUILD_DIR)/$(ROUTED_STAGE).odb ;
$(eval $(call layout_stage,fill,$(BUILD_DIR)/$(ROUTED_STAGE).odb,flow/corners.tcl))

# The routed stages also write the extracted parasitics and their netlists.
$(BUILD_DIR)/detail_route.spef $(BUILD_DIR)/detail_route.v: $(BUILD_DIR)/detail_route.odb ;
else
include eco/eco.mk
endif

scan: scan_swap
place: placed_timing
route: fill

# LAYOUT STREAM

PYTHON_EXE ?= python3
GDS_FILE := $(BUILD_DIR)/$(LEVEL).gds

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/fill.odb FORCE
	$(call stamp,$(BUILD_DIR)/fill.def flow/gds.py $(BLOCK_LEFS) $(BLOCK_GDS),$(LEVEL))

$(GDS_FILE): $(BUILD_DIR)/gds.stamp
	FLOW_HOME=$(FLOW_HOME) BLOCK_LEFS="$(BLOCK_LEFS)" BLOCK_GDS="$(BLOCK_GDS)" $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/fill.def $@ $(BUILD_DIR)/reports/$(LEVEL).png \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -3 $(LOG_DIR)/gds.log

gds: $(GDS_FILE)

# VIEWS FOR THE TOP

# Each corner's timing view is written in a session that holds that corner
# alone, since with several loaded the fast view takes the slow delays.
# The top's views come from its ECO stage and read the tile's own views
# (flow/lut_engine.mk).
VIEW_CORNERS := SS FF TT
VIEW_SPEF ?= $(BUILD_DIR)/$(ROUTED_STAGE).spef
ABSTRACT_SCRIPT ?= flow/abstract.tcl
TIMING_VIEW_SCRIPT ?= flow/timing_view.tcl
VIEW_INPUTS := $(BUILD_DIR)/fill.odb $(VIEW_SPEF) flow/setup.tcl $(SETTINGS) \
	constraints/$(LEVEL)_views.sdc $(SDC_INPUTS) $(VIEW_EXTRA_INPUTS)

$(BUILD_DIR)/views/abstract.stamp: $(BUILD_DIR)/fill.odb FORCE
	$(call stamp,$< $(ABSTRACT_SCRIPT) $(SETTINGS),$(LEVEL))

$(BUILD_DIR)/views/$(LEVEL).lef: $(BUILD_DIR)/views/abstract.stamp
	$(call run_layout,$(ABSTRACT_SCRIPT),$(LOG_DIR)/abstract.log)

.PRECIOUS: $(BUILD_DIR)/views/timing_%.stamp

$(BUILD_DIR)/views/timing_%.stamp: $(BUILD_DIR)/fill.odb $(VIEW_SPEF) FORCE
	$(call stamp,$(VIEW_INPUTS) $(TIMING_VIEW_SCRIPT),$(LEVEL) $*)

$(BUILD_DIR)/views/$(LEVEL)_%.lib: export CORNER = $*
$(BUILD_DIR)/views/$(LEVEL)_%.lib: $(BUILD_DIR)/views/timing_%.stamp
	$(call run_layout,$(TIMING_VIEW_SCRIPT),$(LOG_DIR)/timing_view_$*.log)

# The tile's view of a corner comes with its port registers' clock offsets.
$(BUILD_DIR)/views/$(LEVEL)_%_port_clock.txt: $(BUILD_DIR)/views/$(LEVEL)_%.lib ;

views: $(BUILD_DIR)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(LEVEL)_$(corner).lib)

# REPORTS AND CHECKS

comma := ,

$(BUILD_DIR)/detail_place.v: $(BUILD_DIR)/detail_place.odb flow/write_netlist.tcl
	$(call run_layout,flow/write_netlist.tcl,$(LOG_DIR)/write_netlist.log)

# The placed netlist, scan chains and port buffers included, against the RTL
# with scan_en held low.
equivalence: $(BUILD_DIR)/detail_place.v
	$(call run_equivalence,$(realpath $<),$(realpath $(BUILD_DIR))/equivalence)

# The routed netlist, with the tree, hold buffers and the repairs' rebuilt logic.
equivalence_routed: $(BUILD_DIR)/$(ROUTED_STAGE).v
	$(call run_equivalence,$(realpath $<),$(realpath $(BUILD_DIR))/equivalence_routed)

$(BUILD_DIR)/placed_timing.stamp: $(BUILD_DIR)/detail_place.odb FORCE
	$(call stamp,$< flow/placed_timing.tcl $(LAYOUT_INPUTS),$(LEVEL))

$(BUILD_DIR)/reports/placed_timing.txt: $(BUILD_DIR)/placed_timing.stamp
	@mkdir -p $(@D)
	$(call run_layout,flow/placed_timing.tcl,$(LOG_DIR)/placed_timing.log)
	@grep -E '^(wns|tns|worst)' $@

placed_timing: $(BUILD_DIR)/reports/placed_timing.txt

$(BUILD_DIR)/ir_estimate.stamp: $(BUILD_DIR)/detail_place.odb FORCE
	$(call stamp,$< flow/ir_estimate.tcl $(LAYOUT_INPUTS),$(LEVEL))

$(BUILD_DIR)/reports/ir_estimate.txt: $(BUILD_DIR)/ir_estimate.stamp
	@mkdir -p $(@D)
	$(call run_layout,flow/ir_estimate.tcl,$(LOG_DIR)/ir_estimate.log)
	@grep -E '^(power|density|worst)' $@

ir_estimate: $(BUILD_DIR)/reports/ir_estimate.txt

check_floorplan: $(BUILD_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) $(BUILD_DIR)/detail_place.def

# The small cases show each rule failing alone on an otherwise good layout.
test_check_floorplan:
	@for case in tests/cases/floorplan_good_*.def; do \
		python3 scripts/check_floorplan.py --lef tests/cases/floorplan_tile.lef $$case > /dev/null \
			|| { echo "$$case fails the check but must pass"; exit 1; }; \
	done
	@for case in tests/cases/floorplan_bad_*.def; do \
		if python3 scripts/check_floorplan.py --lef tests/cases/floorplan_tile.lef $$case > /dev/null; then \
			echo "$$case passes the check but must fail"; exit 1; \
		fi; \
	done
	@echo "$$(ls tests/cases/floorplan_*.def | wc -l) passed, 0 failed"

# The timing views are written from the constraints without input drivers,
# which would otherwise count into every arc of the model.
views_sdc: $(BUILD_DIR)/$(LEVEL)_views.sdc

$(BUILD_DIR)/$(LEVEL)_views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# HAND-OFF

# What the chip takes from each level: layout, abstract and timing views,
# routed netlist and parasitics, each mode's constraints as the layout
# resolves them, and the grid as built. The top adds the bump feed points
# and the virus run's port stimulus.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift

$(BUILD_DIR)/grid.stamp: $(BUILD_DIR)/fill.odb FORCE
	$(call stamp,$< flow/grid_report.tcl $(SETTINGS),$(LEVEL))

$(BUILD_DIR)/reports/grid.txt: $(BUILD_DIR)/grid.stamp
	$(call run_layout,flow/grid_report.tcl,$(LOG_DIR)/grid_report.log)

.PRECIOUS: $(BUILD_DIR)/handoff/sdc_%.stamp

$(BUILD_DIR)/handoff/sdc_%.stamp: $(BUILD_DIR)/fill.odb FORCE
	$(call stamp,$< flow/write_sdc.tcl $(SETTINGS) constraints/$(LEVEL)_$*.sdc constraints/$(LEVEL).sdc $(SDC_INPUTS),$(LEVEL) $*)

$(BUILD_DIR)/handoff/$(LEVEL)_%.sdc: export MODE = $*
$(BUILD_DIR)/handoff/$(LEVEL)_%.sdc: $(BUILD_DIR)/handoff/sdc_%.stamp
	$(call run_layout,flow/write_sdc.tcl,$(LOG_DIR)/write_sdc_$*.log)

handoff_level: gds views $(BUILD_DIR)/$(ROUTED_STAGE).v $(BUILD_DIR)/reports/grid.txt \
		$(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/handoff/$(LEVEL)_$(mode).sdc)
	@rm -rf $(HANDOFF_DIR)/$(LEVEL)
	@mkdir -p $(HANDOFF_DIR)/$(LEVEL)
	cp $(GDS_FILE) $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_*.lib $(HANDOFF_DIR)/$(LEVEL)/
	cp $(BUILD_DIR)/$(ROUTED_STAGE).v $(HANDOFF_DIR)/$(LEVEL)/$(LEVEL).v
	cp $(VIEW_SPEF) $(HANDOFF_DIR)/$(LEVEL)/$(LEVEL).spef
	cp $(BUILD_DIR)/handoff/$(LEVEL)_*.sdc $(HANDOFF_DIR)/$(LEVEL)/
	cp $(BUILD_DIR)/reports/grid.txt $(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_grid.txt

# The chip takes the levels after the grid ECO.
HANDOFF_ECO ?= grid_eco

handoff:
	$(MAKE) --no-print-directory route handoff_level LEVEL=lut_tile ECO=$(HANDOFF_ECO) THREADS=$(THREADS)
	$(MAKE) --no-print-directory route handoff_level LEVEL=lut_engine ECO=$(HANDOFF_ECO) THREADS=$(THREADS)
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/lut_engine/virus_stimulus.txt THREADS=$(THREADS)
	cp signoff/lut_engine_sources.toml $(HANDOFF_DIR)/lut_engine/lut_engine_bumps.toml
	@ls -l $(HANDOFF_DIR)/*

.PHONY: handoff handoff_level

clean:
	rm -rf $(BUILD_DIR)

include verify.mk
include $(sort $(wildcard scripts/*.mk))
