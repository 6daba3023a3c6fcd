# SCAN SHIFT SIMULATION

VERILATOR ?= verilator
SCAN_SHIFT_DIR := build/scan_shift
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TILE_RELEASE := build/lut_tile$(if $(ROWS),-rows$(ROWS))
SCAN_TILE_DIR := $(SCAN_TILE_RELEASE)$(ECO_SUFFIX)

# The scan flops and the clock gate have own models, which the kit's give way to.
SCAN_SHIFT_TOOL := python3 scripts/scan_shift.py --models $(SCAN_CELL_DIR) \
	--cell-model tb/scan/scan_cells.sv --cell-model tb/cells/icg_model.sv --cell-model $(SCAN_CELL_DIR)/dff.v \
	--bench tb/scan/scan_shift_tb.sv --verilator $(VERILATOR)

# The top shifts on scan_clk through its clock mux. Until it is routed, the
# placed netlist can be given as SCAN_NETLIST. An ECO leaves the netlists
# alone, so the chain records are the release's.
SCAN_NETLIST ?= $(BUILD_DIR)/$(ROUTED_STAGE).v
lut_tile_SCAN_ARGS := --shift-clock clk
lut_engine_SCAN_ARGS := --shift-clock scan_clk --hold test_mode=1 \
	--netlist $(SCAN_TILE_DIR)/route_eco.v --block-record lut_tile=$(SCAN_TILE_RELEASE)/scan_chains.txt

# Neither netlist is a prerequisite, so a missing one fails the check
# instead of starting the layout.
scan_shift:
	$(SCAN_SHIFT_TOOL) --threads 4 --top $(LEVEL) --netlist $(SCAN_NETLIST) --record $(RELEASE_DIR)/scan_chains.txt \
		$($(LEVEL)_SCAN_ARGS) --out $(SCAN_SHIFT_DIR)/$(notdir $(BUILD_DIR))

test_scan_shift:
	@$(SCAN_SHIFT_TOOL) --threads 4 --out $(SCAN_SHIFT_DIR)/cases $(sort $(wildcard tests/cases/scan_*.v))

.PHONY: scan_shift test_scan_shift
