# GRID ECO

# The ECO reads the release's final database and writes the ECO's in its own
# folder under the same stage names, so the stream, views and hand-off rules
# serve both. The release is built first, by the release's own rules.
ECO_SCRIPT := eco/$(LEVEL)_$(subst _eco,,$(ECO)).tcl
export RELEASE_DIR

$(RELEASE_DIR)/fill.odb: FORCE
	$(MAKE) --no-print-directory fill LEVEL=$(LEVEL) ECO= THREADS=$(THREADS)

$(BUILD_DIR)/fill.stamp: $(RELEASE_DIR)/fill.odb FORCE
	$(call stamp,$(RELEASE_DIR)/fill.def $(RELEASE_DIR)/route_eco.spef $(ECO_SCRIPT) eco/grid.tcl $(LAYOUT_INPUTS),$(LEVEL) $(ECO))

$(BUILD_DIR)/fill.odb: $(BUILD_DIR)/fill.stamp
	$(call run_layout,$(ECO_SCRIPT),$(LOG_DIR)/$(ECO).log)

$(BUILD_DIR)/fill.def $(BUILD_DIR)/$(ROUTED_STAGE).spef $(BUILD_DIR)/$(ROUTED_STAGE).v: $(BUILD_DIR)/fill.odb ;

fill: $(BUILD_DIR)/fill.odb
