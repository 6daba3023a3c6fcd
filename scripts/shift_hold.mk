# SHIFT HOLD WITH SCAN_EN FREE

SHIFT_HOLD_DIR := build/checks_fourstate/shift_hold$(ECO_SUFFIX)
SHIFT_HOLD_CORNERS := SS FF

# An unrouted stage can stand in while a level is not routed yet
# (SHIFT_HOLD_STAGE=global_route); its parasitics are then estimated.
SHIFT_HOLD_STAGE ?= $(ROUTED_STAGE)
SHIFT_HOLD_SDC ?=

# An ECO folder has no stage database but fill.odb, which is read with the
# parasitics of the ECO's routes.
SHIFT_HOLD_DATABASE = $(BUILD_DIR)/$(if $(ECO),fill,$(SHIFT_HOLD_STAGE)).odb

# Each corner runs in a session of its own, with that corner's libraries alone.
# $(1): corner, $(2): constraints added to the level's own, $(3): report, $(4): log
shift_hold_run = CORNER=$(1) SHIFT_HOLD_STAGE=$(SHIFT_HOLD_STAGE) SHIFT_HOLD_SDC="$(2)" SHIFT_HOLD_REPORT=$(3)$(if $(ECO), SHIFT_HOLD_DATABASE=$(SHIFT_HOLD_DATABASE)) \
	$(call run_layout,scripts/shift_hold.tcl,$(4))

define shift_hold_corner
shift_hold_$(1):
	@for file in $(SHIFT_HOLD_DATABASE) $(if $(filter detail_route route_eco,$(SHIFT_HOLD_STAGE)),$(BUILD_DIR)/$(SHIFT_HOLD_STAGE).spef) $(SHIFT_HOLD_SDC); do \
		test -f $$$$file || { echo "shift_hold: missing $$$$file"; exit 1; }; \
	done
	@mkdir -p $(SHIFT_HOLD_DIR)
	$$(call shift_hold_run,$(1),$(SHIFT_HOLD_SDC),$(SHIFT_HOLD_DIR)/$(LEVEL)_$(1).txt,$(SHIFT_HOLD_DIR)/$(LEVEL)_$(1).log)
	@sed -n '1,/^$$$$/p' $(SHIFT_HOLD_DIR)/$(LEVEL)_$(1).txt
endef

$(foreach corner,$(SHIFT_HOLD_CORNERS),$(eval $(call shift_hold_corner,$(corner))))

shift_hold: $(foreach corner,$(SHIFT_HOLD_CORNERS),shift_hold_$(corner))

# On the routed tile at FF, one constraint file adds clock latency at a scan
# flop, which must give a hold violation, and one takes the hold check off a
# scan input, which must leave it untimed. Both need the routed tile.
SHIFT_HOLD_BAD_CASES := latency:'hold violations' untimed:'scan inputs without a hold check' held:'held by a constant'

test_shift_hold: override LEVEL := lut_tile
test_shift_hold: override BUILD_DIR := build/lut_tile
test_shift_hold: override ECO :=
test_shift_hold:
	@test -f build/lut_tile/route_eco.spef || { echo "test_shift_hold: the tile is not routed"; exit 1; }
	@mkdir -p $(SHIFT_HOLD_DIR)/test
	@for case in $(SHIFT_HOLD_BAD_CASES); do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if ( $(call shift_hold_run,FF,tests/cases/shift_hold_bad_$$name.sdc,$(SHIFT_HOLD_DIR)/test/$$name.txt,$(SHIFT_HOLD_DIR)/test/$$name.log) ) > /dev/null; then \
			echo "shift_hold_bad_$$name.sdc passes the check but must fail"; exit 1; \
		fi; \
		grep -q "^verdict FAIL.*$$reason" $(SHIFT_HOLD_DIR)/test/$$name.txt \
			|| { echo "shift_hold_bad_$$name.sdc fails for another reason"; tail -5 $(SHIFT_HOLD_DIR)/test/$$name.log; exit 1; }; \
		grep '^verdict' $(SHIFT_HOLD_DIR)/test/$$name.txt; \
	done
	@echo "shift_hold: 3 passed, 0 failed"

.PHONY: shift_hold $(foreach corner,$(SHIFT_HOLD_CORNERS),shift_hold_$(corner)) test_shift_hold
