ifeq ($(LEVEL),lut_engine)

# TILE VIEWS

# The top reads the tile's abstract and slow-corner view from the tile's own
# build. Until they exist, a stand-in abstract is written from the tile's
# grid layout (outline, pins and M6 straps), and the tile has no timing arcs.
# The top's ECO takes the tile of the same ECO.
TILE_BUILD ?= build/lut_tile$(if $(ROWS),-rows$(ROWS))$(ECO_SUFFIX)
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LAYOUT ?= $(TILE_BUILD)/pdn.def

TILE_LEF := $(or $(wildcard $(TILE_VIEWS)/lut_tile.lef),$(BUILD_DIR)/lut_tile_standin.lef)
TILE_LIB := $(wildcard $(TILE_VIEWS)/lut_tile_SS.lib)
TILE_LIB_FAST := $(wildcard $(TILE_VIEWS)/lut_tile_FF.lib)
TILE_PORT_CLOCK := $(wildcard $(TILE_VIEWS)/lut_tile_SS_port_clock.txt)
TILE_PORT_CLOCK_FAST := $(wildcard $(TILE_VIEWS)/lut_tile_FF_port_clock.txt)
export TILE_LEF TILE_LIB TILE_LIB_FAST TILE_PORT_CLOCK TILE_PORT_CLOCK_FAST

# The top's stream takes the tile from the tile's own.
BLOCK_LEFS := $(TILE_LEF)
BLOCK_GDS := $(TILE_BUILD)/lut_tile.gds

# The released pins, unless PIN_PLACEMENT is set empty (flow/lut_engine/floorplan.tcl).
PIN_PLACEMENT ?= flow/lut_engine/pin_placement.tsv
export PIN_PLACEMENT

# The views enter every stage stamp, so new views rerun the layout, and so
# do the band procedures, the corners and the clock matching that several of
# the top's stages share.
LAYOUT_INPUTS += $(TILE_LEF) $(TILE_LIB) $(TILE_LIB_FAST) $(TILE_PORT_CLOCK) $(TILE_PORT_CLOCK_FAST) flow/lut_engine/bands.tcl flow/lut_engine/broadcast.tcl flow/lut_engine/corners.tcl \
	flow/lut_engine/clock_match.tcl flow/lut_engine/crossings.tcl $(REPAIR_HOOK) $(PIN_PLACEMENT)

$(BUILD_DIR)/floorplan.stamp: $(TILE_LEF)

$(BUILD_DIR)/lut_tile_standin.lef: flow/lut_engine/tile_standin.py $(TILE_LAYOUT)
	@mkdir -p $(@D)
	python3 flow/lut_engine/tile_standin.py --def $(TILE_LAYOUT) $@

# ECO ROUND ON THE ROUTES

# Hold is repaired once more on the extracted routes, and only the touched
# nets are routed again (flow/lut_engine/route_eco.tcl).

# VIEWS

# The top's abstract and timing views for the chip, from the ECO stage's
# routes and the tile's views of the same corner.
VIEW_SPEF := $(BUILD_DIR)/route_eco.spef
ABSTRACT_SCRIPT := flow/lut_engine/abstract.tcl
TIMING_VIEW_SCRIPT := flow/lut_engine/timing_view.tcl
VIEW_EXTRA_INPUTS := $(TILE_LEF) $(wildcard $(TILE_VIEWS)/lut_tile_*.lib) constraints/lut_engine_func.sdc

# PLACED TIMING

.PHONY: top_timing

$(BUILD_DIR)/top_timing.stamp: $(BUILD_DIR)/detail_place.odb FORCE
	$(call stamp,$< flow/lut_engine/top_timing.tcl $(LAYOUT_INPUTS),$(LEVEL))

$(BUILD_DIR)/reports/top_timing.txt: $(BUILD_DIR)/top_timing.stamp
	@mkdir -p $(@D)
	$(call run_layout,flow/lut_engine/top_timing.tcl,$(LOG_DIR)/top_timing.log)
	@sed -n '1,/^$$/p' $@

top_timing: $(BUILD_DIR)/reports/top_timing.txt

# CROSSINGS OF THE TILE ROW

# Every net between the bands at a saved stage, with its worst paths at SS
# and FF and the slew at its far end.
.PHONY: crossings
STAGE ?= route_eco
export STAGE

crossings: $(BUILD_DIR)/$(STAGE).odb
	$(call run_layout,flow/lut_engine/crossing_report.tcl,$(LOG_DIR)/crossings_$(STAGE).log)
	@tail -1 $(BUILD_DIR)/reports/crossings_$(STAGE).txt

# SIGN-OFF POWER SOURCES

# Sign-off feeds each rail where its M9 straps cross its own bump pads. The
# list follows the grid, so it is written again from the top's grid and
# committed with the configuration.
.PHONY: power_sources

power_sources: $(BUILD_DIR)/pdn.odb
	python3 flow/lut_engine/bump_sources.py $(BUILD_DIR)/pdn.def --toml signoff/lut_engine_sources.toml

endif
