# SIMULATION

VERILATOR := verilator
FOUR_STATE_SIM := poppy

# $(1): build folder, $(2): files, $(3): further options of the build;
# the bench top is lut_engine_tb
define build_bench
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--output-groups $(THREADS) --output-split-cfuncs 1000 -O1 --top-module lut_engine_tb \
		$(3) -Mdir $(1)/obj -o bench $(2) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

# $(1): binary, $(2): run name, $(3): log
run_bench = $(1) +test=$(2) +period_ns=0.709 > $(3) 2>&1

# $(1): file list, $(2): run name, $(3): log, $(4): seed
run_four_state = $(FOUR_STATE_SIM) sim -f $(1) --top lut_engine_tb --seed $(4) +test=$(2) +period_ns=0.709 > $(3) 2>&1

# Elaboration alone in the four-state simulator. $(1): files, $(2): top,
# $(3): parameter (NAME=VALUE) or empty, $(4): define (NAME=VALUE) or empty,
# $(5): log file
elaborate_four_state = $(FOUR_STATE_SIM) elab --top $(2) $(if $(3),-G $(3)) $(if $(4),-D $(4)) $(1) > $(5) 2>&1

# A netlist runs from X on the kit's cell models, read as libraries, with their
# timing left out, so every register starts unknown and only resets clear it.
# $(1): file list, $(2): cell model files, $(3): bench top, $(4): log, $(5): seed,
# $(6): parameters of the bench top (NAME=VALUE)
run_four_state_netlist = $(FOUR_STATE_SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	$(foreach model,$(2),-v $(model)) -f $(1) --top $(3) $(foreach parameter,$(6),-G $(parameter)) --seed $(5) > $(4) 2>&1
