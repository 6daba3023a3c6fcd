# FOUR-STATE SIMULATION

FOUR_STATE_DIR := build/checks_fourstate/four_state$(ECO_SUFFIX)
FOUR_STATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_CELL_MODELS := $(wildcard $(FOUR_STATE_CELL_DIR)/asap7sc7p5t_*.v)
FOUR_STATE_SEED ?= 1

# The level's own netlist can be swapped for an earlier one while the level is
# not routed yet (FOUR_STATE_NETLIST=build/lut_engine/detail_place.v).
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/$(ROUTED_STAGE).v
FOUR_STATE_TILE_NETLIST ?= build/lut_tile$(if $(ROWS),-rows$(ROWS))$(ECO_SUFFIX)/route_eco.v

lut_tile_FOUR_STATE_NETLISTS = $(FOUR_STATE_NETLIST)
lut_engine_FOUR_STATE_NETLISTS = $(FOUR_STATE_TILE_NETLIST) $(FOUR_STATE_NETLIST)

# The kit models RVT cells only, so the other flavours are written per run as
# modules around their RVT twins. Taps have empty modules of their own.
# $(1): folder, $(2): netlists, $(3): bench file
define four_state_prepare
	@for file in $(2) $(3) $(FOUR_STATE_CELL_DIR)/empty.v; do \
		test -f $$file || { echo "four_state: missing $$file"; exit 1; }; \
	done
	@test -n "$(FOUR_STATE_CELL_MODELS)" || { echo "four_state: no cell models in $(FOUR_STATE_CELL_DIR)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tb/four_state/cell_flavours.py --kit $(FOUR_STATE_CELL_MODELS) --output $(1)/cell_flavours.sv $(2)
	@printf '%s\n' $(1)/cell_flavours.sv $(2) $(3) > $(1)/files.f
endef

# A run passes only when the simulator exits 0 and the bench prints its verdict.
# $(1): folder, $(2): bench top
four_state_passes = $(call run_four_state_netlist,$(1)/files.f,$(FOUR_STATE_CELL_MODELS) $(FOUR_STATE_CELL_DIR)/empty.v,$(2),$(1)/sim.log,$(FOUR_STATE_SEED),$(if $(ROWS),ROWS=$(ROWS))) \
	&& grep -qx 'FOUR_STATE PASS' $(1)/sim.log

four_state_sim:
	$(call four_state_prepare,$(FOUR_STATE_DIR)/$(LEVEL),$($(LEVEL)_FOUR_STATE_NETLISTS),tb/four_state/four_state_$(LEVEL:lut_%=%)_tb.sv)
	@if $(call four_state_passes,$(FOUR_STATE_DIR)/$(LEVEL),four_state_$(LEVEL:lut_%=%)_tb); then \
		grep -E '^four_state:' $(FOUR_STATE_DIR)/$(LEVEL)/sim.log; \
	else \
		tail -20 $(FOUR_STATE_DIR)/$(LEVEL)/sim.log; echo "four_state_sim failed on $($(LEVEL)_FOUR_STATE_NETLISTS)"; exit 1; \
	fi

# The bad tile's drn_valid register has no reset term, so it must fail on an
# unknown drn_valid, and the good one differs from it in that gate alone.
test_four_state: override ROWS :=
test_four_state:
	$(call four_state_prepare,build/checks_fourstate/test_four_state/good,tests/cases/four_state_good_tile.v,tb/four_state/four_state_tile_tb.sv)
	@$(call four_state_passes,build/checks_fourstate/test_four_state/good,four_state_tile_tb) \
		|| { tail -20 build/checks_fourstate/test_four_state/good/sim.log; echo "four_state_good_tile.v fails the check but must pass"; exit 1; }
	$(call four_state_prepare,build/checks_fourstate/test_four_state/bad,tests/cases/four_state_bad_tile.v,tb/four_state/four_state_tile_tb.sv)
	@if $(call four_state_passes,build/checks_fourstate/test_four_state/bad,four_state_tile_tb); then \
		echo "four_state_bad_tile.v passes the check but must fail"; exit 1; \
	fi
	@grep -q 'drn_valid is x' build/checks_fourstate/test_four_state/bad/sim.log \
		|| { tail -20 build/checks_fourstate/test_four_state/bad/sim.log; echo "four_state_bad_tile.v fails for another reason"; exit 1; }
	@echo "four_state: 2 passed, 0 failed"

.PHONY: four_state_sim test_four_state
