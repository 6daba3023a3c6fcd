# SLVT SHARE

# The routed layout with fill is read where it exists, else the routed one.
VT_SHARE_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/fill.def $(BUILD_DIR)/detail_route.def))
VT_SHARE_DIR := build/checks_fourstate/vt_share$(ECO_SUFFIX)

vt_share:
	@test -n "$(VT_SHARE_DEF)" || { echo "vt_share: no fill.def or detail_route.def in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(VT_SHARE_DIR)
	@python3 scripts/vt_share.py $(foreach block,$(BLACKBOXES),--block $(block)) $(VT_SHARE_DEF) > $(VT_SHARE_DIR)/$(LEVEL).txt; \
		status=$$?; cat $(VT_SHARE_DIR)/$(LEVEL).txt; exit $$status

# Each good case passes only with its taps, fillers, decaps and tiles left
# out, and the over case fails on its share, not on its input.
test_vt_share:
	@for case in tests/cases/vt_good_*.def; do \
		python3 scripts/vt_share.py --block lut_tile $$case > /dev/null \
			|| { echo "$$case fails the check but must pass"; exit 1; }; \
	done
	@for case in tests/cases/vt_bad_*.def; do \
		if python3 scripts/vt_share.py --block lut_tile $$case > /dev/null; then \
			echo "$$case passes the check but must fail"; exit 1; \
		fi; \
	done
	@python3 scripts/vt_share.py tests/cases/vt_bad_over.def | grep -q ': FAIL$$' \
		|| { echo "tests/cases/vt_bad_over.def does not fail on its share"; exit 1; }
	@echo "vt_share: $$(ls tests/cases/vt_*.def | wc -l) passed, 0 failed"

.PHONY: vt_share test_vt_share
