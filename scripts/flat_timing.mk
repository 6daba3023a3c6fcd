# FLAT TIMING

# These targets always time the top with its tiles, whatever LEVEL says, and
# an ECO's top with the tile of the same ECO and ROWS.
FLAT_ROWS := $(if $(ROWS),-rows$(ROWS))
FLAT_DIR := build/flat_timing$(FLAT_ROWS)$(ECO_SUFFIX)
FLAT_TOP := build/lut_engine$(FLAT_ROWS)$(ECO_SUFFIX)
FLAT_TILE := build/lut_tile$(FLAT_ROWS)$(ECO_SUFFIX)
FLAT_CORNERS := SS FF
FLAT_MODE_SDC := constraints/lut_engine_func.sdc
FLAT_TILE_SDC := constraints/lut_tile.sdc
FLAT_CASE := late_tile_clock

# Until the top is routed, its global routes stand in with estimated
# parasitics, and the result can only be incomplete. An ECO folder has no
# global routes, so its routed files are always read and a missing one fails.
ifneq ($(ECO)$(wildcard $(FLAT_TOP)/route_eco.v),)
FLAT_STAGE := route_eco
FLAT_TOP_NETLIST := $(FLAT_TOP)/route_eco.v
FLAT_TOP_SPEF := $(FLAT_TOP)/route_eco.spef
FLAT_ESTIMATE :=
else
FLAT_STAGE := global_route
FLAT_TOP_NETLIST := $(FLAT_DIR)/global_route.v
FLAT_TOP_SPEF := $(FLAT_DIR)/global_route.spef
FLAT_ESTIMATE := $(FLAT_TOP_NETLIST)
endif

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/figures.tsv)
FLAT_CASE_RUNS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_CASE)/$(corner)/figures.tsv)
FLAT_TARGETS := $(FLAT_RUNS) $(FLAT_CASE_RUNS) $(FLAT_DIR)/global_route.stamp $(FLAT_DIR)/global_route.v \
	$(FLAT_DIR)/global_route.spef

$(FLAT_TARGETS): LEVEL = lut_engine
$(FLAT_TARGETS): THREADS = 4
$(FLAT_TARGETS): LOG_DIR = $(FLAT_DIR)/logs

# ESTIMATED TOP

$(FLAT_DIR)/global_route.stamp: FORCE
	$(call stamp,$(FLAT_TOP)/global_route.odb $(FLAT_TILE)/views/lut_tile.lef scripts/flat_timing.tcl flow/setup.tcl,flat estimate)

$(FLAT_DIR)/global_route.v $(FLAT_DIR)/global_route.spef: BUILD_DIR = $(FLAT_DIR)
$(FLAT_DIR)/global_route.v $(FLAT_DIR)/global_route.spef &: $(FLAT_DIR)/global_route.stamp
	FLAT_STEP=estimate TOP_DATABASE=$(FLAT_TOP)/global_route.odb \
	TOP_NETLIST=$(FLAT_DIR)/global_route.v TOP_SPEF=$(FLAT_DIR)/global_route.spef \
	TILE_LEF=$(FLAT_TILE)/views/lut_tile.lef TILE_LIB=$(FLAT_TILE)/views/lut_tile_SS.lib \
	$(call run_layout,scripts/flat_timing.tcl,$(LOG_DIR)/estimate.log)

# ONE CORNER

# $(1): corner, $(2): extra constraints of a test case, or nothing
define flat_corner
	@mkdir -p $(@D)
	rm -f $@
	FLAT_STEP=time CORNER=$(1) TOP_STAGE=$(FLAT_STAGE) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	TILE_NETLIST=$(FLAT_TILE)/route_eco.v TILE_SPEF=$(FLAT_TILE)/route_eco.spef \
	MODE_SDC=$(FLAT_MODE_SDC) TILE_SDC=$(FLAT_TILE_SDC) CASE_SDC=$(2) \
	$(call run_layout,scripts/flat_timing.tcl,$(@D)/flat_timing.log)
endef

$(FLAT_RUNS) $(FLAT_CASE_RUNS): BUILD_DIR = $(@D)

$(FLAT_DIR)/%/figures.tsv: $(FLAT_ESTIMATE) FORCE
	$(call flat_corner,$*)

$(FLAT_DIR)/$(FLAT_CASE)/%/figures.tsv: $(FLAT_ESTIMATE) FORCE
	$(call flat_corner,$*,tests/cases/flat_$(FLAT_CASE).sdc)

# VERDICT

# A corner that fails to run leaves no figures, and the verdict then fails
# on it, so the corners are run with -k and the verdict always follows.
flat_timing:
	-@$(MAKE) --no-print-directory -k $(FLAT_RUNS)
	@mkdir -p $(FLAT_DIR)
	@python3 scripts/flat_timing.py $(FLAT_DIR) > $(FLAT_DIR)/summary.txt; status=$$?; \
		cat $(FLAT_DIR)/summary.txt; exit $$status

# Tile 5's clock arrives 40 ps late in the case. Both verdicts are kept, and
# the test passes when the case fails, with tile 5's boundary pairs moved by
# 40 ps and no other tile's. It needs the routed tile and the top's
# global-route or routed database.
test_flat_timing:
	-@$(MAKE) --no-print-directory -k $(FLAT_RUNS) $(FLAT_CASE_RUNS)
	@mkdir -p $(FLAT_DIR)/$(FLAT_CASE)
	@python3 scripts/flat_timing.py $(FLAT_DIR) > $(FLAT_DIR)/summary.txt || true
	@python3 scripts/flat_timing.py $(FLAT_DIR)/$(FLAT_CASE) > $(FLAT_DIR)/$(FLAT_CASE)/summary.txt || true
	@tail -n 1 $(FLAT_DIR)/summary.txt $(FLAT_DIR)/$(FLAT_CASE)/summary.txt
	@python3 scripts/flat_timing.py --baseline $(FLAT_DIR) --late-tile 5 --late-ps 40 $(FLAT_DIR)/$(FLAT_CASE)

# The top side of a crossing is cut below its budget in a copy of the
# figures. The test passes when the verdict fails on that item at both corners.
test_flat_outside:
	@rm -rf $(FLAT_DIR)/outside_case && mkdir -p $(FLAT_DIR)/outside_case
	@for corner in $(FLAT_CORNERS); do \
		mkdir -p $(FLAT_DIR)/outside_case/$$corner; \
		sed -E 's/^(boundary_outside_beside\t)[-0-9.]+/\130.00/' $(FLAT_DIR)/$$corner/figures.tsv \
			> $(FLAT_DIR)/outside_case/$$corner/figures.tsv || exit 1; \
	done
	@python3 scripts/flat_timing.py $(FLAT_DIR)/outside_case > $(FLAT_DIR)/outside_case/summary.txt || true
	@test "$$(grep -cE '^(SS|FF) +top side of a crossing, beside .* FAIL' $(FLAT_DIR)/outside_case/summary.txt)" = 2 \
		&& echo "test_flat_outside: 1 passed, 0 failed" || { echo "test_flat_outside: 0 passed, 1 failed"; exit 1; }

# The worst margin of the pins beside the tile is made negative in a copy of
# the figures, with the check's other counts cleared, and the verdict must
# fail on that item at both corners. A tile constraint file whose broadcast
# delay is given through a variable must then leave exactly that line unread,
# and the verdict must fail every group on it.
FLAT_BOUND_CASE := $(FLAT_DIR)/bound_case

test_flat_bound: LEVEL = lut_engine
test_flat_bound: THREADS = 1
test_flat_bound: BUILD_DIR = $(FLAT_BOUND_CASE)/unread/delays
test_flat_bound:
	@rm -rf $(FLAT_BOUND_CASE) && mkdir -p $(FLAT_BOUND_CASE)/unread/delays
	@FLAT_STEP=delays TILE_SDC=tests/cases/flat_bound_unread.sdc \
	$(call run_layout,scripts/flat_timing.tcl,$(BUILD_DIR)/flat_timing.log)
	@unread=$$(sed -n 's/^bound_sdc_unread\t//p' $(BUILD_DIR)/figures.tsv); \
	for corner in $(FLAT_CORNERS); do \
		mkdir -p $(FLAT_BOUND_CASE)/margin/$$corner $(FLAT_BOUND_CASE)/unread/$$corner; \
		sed -E -e 's/^(bound_beside_worst\t)[-0-9.]+/\1-1.00/' \
			-e 's/^(bound_(beside_breaking|beside_unchecked|sdc_unread|ungrouped)\t).*/\10/' \
			$(FLAT_DIR)/$$corner/figures.tsv > $(FLAT_BOUND_CASE)/margin/$$corner/figures.tsv || exit 1; \
		sed -E "s/^(bound_sdc_unread\t).*/\1$$unread/" \
			$(FLAT_DIR)/$$corner/figures.tsv > $(FLAT_BOUND_CASE)/unread/$$corner/figures.tsv || exit 1; \
	done
	@python3 scripts/flat_timing.py $(FLAT_BOUND_CASE)/margin > $(FLAT_BOUND_CASE)/margin/summary.txt || true
	@python3 scripts/flat_timing.py $(FLAT_BOUND_CASE)/unread > $(FLAT_BOUND_CASE)/unread/summary.txt || true
	@passed=0; failed=0; \
	if [ "$$(grep -cE '^(SS|FF) +port bound, beside +-1\.0 ps .* FAIL' $(FLAT_BOUND_CASE)/margin/summary.txt)" = 2 ]; then \
		passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "a negative margin beside the tile passes"; fi; \
	if [ "$$(sed -n 's/^bound_sdc_unread\t//p' $(BUILD_DIR)/figures.tsv)" = 1 ] && \
	   [ "$$(grep -cE '^(SS|FF) +port bound, .* FAIL .* 1 tile constraint lines unread' $(FLAT_BOUND_CASE)/unread/summary.txt)" = 6 ]; then \
		passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "an unread tile constraint line passes"; fi; \
	echo "test_flat_bound: $$passed passed, $$failed failed"; test $$failed = 0

.PHONY: flat_timing test_flat_timing test_flat_outside test_flat_bound
