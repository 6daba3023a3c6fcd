# HAND-OFF LOAD

# The load reads the hand-off folder only and rebuilds nothing, so that it
# shows what the chip receives.
HANDOFF_LOAD ?= $(HANDOFF_DIR)
HANDOFF_LOAD_OUT = $(HANDOFF_LOAD)/load
HANDOFF_LOAD_REPORT = $(HANDOFF_LOAD)/load_report.txt
HANDOFF_LOAD_CORNERS := SS FF

# The files of the hand-off table in doc/integration.rst, for both levels,
# and the two the top alone has.
HANDOFF_LOAD_FILES := $(foreach level,lut_tile lut_engine,$(addprefix $(level)/$(level), \
		.gds .lef _SS.lib _FF.lib _TT.lib .v .spef _func.sdc _shift.sdc _grid.txt)) \
	lut_engine/lut_engine_bumps.toml lut_engine/virus_stimulus.txt

# $(1): log of a part. The warnings by message id, as ID:count.
handoff_load_warnings = grep -o '^\[WARNING [A-Z]*-[0-9]*\]' $(1) | sort | uniq -c | awk '{sub(/\]/, "", $$3); printf " %s:%s", $$3, $$1}'

# $(1): part, $(2): its command, $(3): its figures, $(4): its log. The part's
# figures go into the report, or a FAIL line if it wrote none.
define handoff_load_part
	start=$$(date +%s.%N); \
	$(2) > $(4) 2>&1 || status=1; \
	if [ -s $(3) ]; then cat $(3) >> $$report; \
	else echo "FAIL $(1) ended without figures: $$(grep -m1 -E '^(Error|\[ERROR|Traceback)' $(4) || tail -1 $(4)), see $(4)" >> $$report; status=1; fi; \
	echo "warnings_$(1)$$($(call handoff_load_warnings,$(4)))" >> $$report; \
	echo "seconds_$(1) $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}')" >> $$report;
endef

handoff_load:
	@test -d $(HANDOFF_LOAD) || { echo "handoff_load: no folder $(HANDOFF_LOAD)"; exit 1; }
	@rm -rf $(HANDOFF_LOAD_OUT) $(HANDOFF_LOAD_REPORT)
	@mkdir -p $(HANDOFF_LOAD_OUT)
	@status=0; report=$(HANDOFF_LOAD_OUT)/report.next; \
	echo "folder $(HANDOFF_LOAD)" > $$report; \
	echo "tools $(TOOL_VERSIONS) klayout $$($(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)' 2>/dev/null)" >> $$report; \
	missing=""; \
	for file in $(HANDOFF_LOAD_FILES); do test -s $(HANDOFF_LOAD)/$$file || missing="$$missing $$file"; done; \
	echo "files_listed $(words $(HANDOFF_LOAD_FILES))" >> $$report; \
	echo "files_missing $$(echo $$missing | wc -w)$$missing" >> $$report; \
	if [ -n "$$missing" ]; then echo "FAIL files missing:$$missing" >> $$report; status=1; fi; \
	$(foreach corner,$(HANDOFF_LOAD_CORNERS),$(call handoff_load_part,$(corner), \
		HANDOFF=$(HANDOFF_LOAD) CORNER=$(corner) OUT=$(HANDOFF_LOAD_OUT) THREADS=$(THREADS) \
		$(LAYOUT) -threads $(THREADS) -exit scripts/handoff_load.tcl, \
		$(HANDOFF_LOAD_OUT)/load_$(corner).txt,$(HANDOFF_LOAD_OUT)/load_$(corner).log)) \
	$(call handoff_load_part,gds,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_LOAD) $(HANDOFF_LOAD_OUT)/gds.txt, \
		$(HANDOFF_LOAD_OUT)/gds.txt,$(HANDOFF_LOAD_OUT)/gds.log) \
	if grep -q '^FAIL' $$report; then status=1; fi; \
	echo "handoff_load $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $$report; \
	mv $$report $(HANDOFF_LOAD_REPORT); \
	cat $(HANDOFF_LOAD_REPORT); \
	exit $$status

.PHONY: handoff_load
