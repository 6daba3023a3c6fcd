# IR MAPS

IR_MAPS_TOP ?= build/signoff/lut_engine$(ECO_SUFFIX)/ir
IR_MAPS_TILE ?= build/signoff/lut_tile$(ECO_SUFFIX)/ir
IR_MAPS_DEF ?= build/lut_engine$(ECO_SUFFIX)/fill.def
IR_MAPS_LEF ?= build/lut_tile$(ECO_SUFFIX)/views/lut_tile.lef
IR_MAPS_DIR ?= build/ir_maps$(ECO_SUFFIX)

# The DEF and LEF must be the layout that the top's sign-off analysed, since
# they place the tile's own map in top coordinates.
ir_maps:
	python3 scripts/ir_maps.py --top-vdd $(IR_MAPS_TOP)/VDD.voltage.csv --top-vss $(IR_MAPS_TOP)/VSS.voltage.csv \
		--tile-vdd $(IR_MAPS_TILE)/VDD.voltage.csv --tile-vss $(IR_MAPS_TILE)/VSS.voltage.csv \
		--top-def $(IR_MAPS_DEF) --tile-lef $(IR_MAPS_LEF) --supply 0.70 --out $(IR_MAPS_DIR)

IR_MAPS_CASES := build/ir_maps/cases
IR_MAPS_TEST := python3 scripts/ir_maps.py --tile-lef tests/cases/floorplan_tile.lef --out $(IR_MAPS_CASES) \
	--top-vdd tests/cases/ir_maps_good_top_VDD.csv --top-vss tests/cases/ir_maps_good_top_VSS.csv \
	--tile-vdd tests/cases/ir_maps_good_tile_VDD.csv --tile-vss tests/cases/ir_maps_good_tile_VSS.csv \
	--top-def tests/cases/ir_maps_engine.def

# Each bad case replaces one input of the good set, as the later option wins.
# An input fault must end in status 2, and a drop over the limit in status 1
# with its MISS line, so a case that fails for another reason fails the test.
IR_MAPS_BAD := --top-vdd=tests/cases/ir_bad_voltage.csv --top-vss=tests/cases/ir_bad_tiles.csv \
	--tile-vdd=tests/cases/ir_maps_bad_no_rows.csv --tile-vss=tests/cases/no_such_report.csv \
	--top-def=tests/cases/ir_maps_bad_engine.def

test_ir_maps:
	@mkdir -p $(IR_MAPS_CASES)
	@$(IR_MAPS_TEST) > $(IR_MAPS_CASES)/good.txt || { echo "the good set fails the check but must pass"; exit 1; }
	@for case in $(IR_MAPS_BAD); do \
		$(IR_MAPS_TEST) $$case > $(IR_MAPS_CASES)/bad.txt; status=$$?; \
		[ $$status -eq 2 ] || { echo "$$case gives status $$status but must fail as a bad input (2)"; exit 1; }; \
	done
	@$(IR_MAPS_TEST) --top-vdd tests/cases/ir_maps_bad_over_VDD.csv > $(IR_MAPS_CASES)/over.txt; status=$$?; \
		[ $$status -eq 1 ] && grep -q '^g_tile\[5\]\.u_tile .* VDD .* MISS$$' $(IR_MAPS_CASES)/over.txt \
		|| { echo "ir_maps_bad_over_VDD.csv gives status $$status and must miss on tile 5 VDD (1)"; exit 1; }
	@echo "ir_maps: 7 passed, 0 failed"

.PHONY: ir_maps test_ir_maps
