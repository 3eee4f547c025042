# Simulation of rp_tile: the top-level testbench and the four-state reset check
# in poppy, and the scan shift of the layout's netlist in Verilator
#
#   make -f tools/sim.mk sim-bench-4state     every run of the testbench in design.json
#   make -f tools/sim.mk sim-reset-x         control outputs known after each reset, RTL and netlist
#   make -f tools/sim.mk sim-scan-shift      every scan chain of the placed or routed netlist

SIM_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
SIM_ROOT    := $(abspath $(dir $(SIM_MK))/..)
SIM_WORK    ?= $(SIM_ROOT)/build/sim
SIM_THREADS ?= 2
SIM_POPPY   ?= poppy

# Design and bench as design.json gives them, or the file that SIM_DESIGN names
SIM_DESIGN  ?= design.json
sim_json = $(shell cd $(SIM_ROOT) && python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print($(1))")
SIM_RTL     ?= $(call sim_json,' '.join(d['files']))
SIM_BENCH   ?= $(call sim_json,' '.join(d['bench']['files']))
SIM_TOP     ?= $(call sim_json,d['bench']['top'])
SIM_PERIOD  ?= $(call sim_json,d['clocks'][0]['period_ns'])
SIM_GATES   ?= sim/ICGx2_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v
SIM_MODELS  ?= sim/fakeram_256x128.v sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v $(SIM_GATES)

SIM_RUN = $(SIM_POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS)

.PHONY: sim-bench-4state sim-reset-x sim-reset-x-rtl sim-reset-x-netlist sim-scan-shift

# A run passes when it exits 0 and its last line is BENCH PASS. The period of
# the first clock is added last, as the sign-off bench does.
sim-bench-4state:
	@mkdir -p $(SIM_WORK)/bench
	@cd $(SIM_ROOT) && python3 -c "import json; print('\n'.join(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))" \
	  > $(SIM_WORK)/bench/runs.txt
	@cd $(SIM_ROOT) && failed=0; passed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  log=$(SIM_WORK)/bench/$$name.log; \
	  start=$$(date +%s); \
	  $(SIM_RUN) $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) --top $(SIM_TOP) $$run +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-28s %-4s %5d s  %s\n" "$$run" $$result $$(( $$(date +%s) - start )) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ $$result = FAIL ]; then echo "  exit $$status, last line: $$last"; fi; \
	done < $(SIM_WORK)/bench/runs.txt; \
	echo "bench in the simulator: $$passed passed, $$failed failed, logs in $(SIM_WORK)/bench"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Four-state reset check. Each order starts with every flop and memory unknown:
# both resets together, the core's alone after the ring's, the ring's alone.
SIM_RESET_BENCH  = tests/reset/reset_xcheck_tb.sv
SIM_RESET_ORDERS = both core ring
SIM_RESET_RTL   ?= $(SIM_RTL)
SIM_NETLIST     ?= $(SIM_ROOT)/build/synth/rp_tile.v
SIM_CELLS        = $(SIM_WORK)/cells

# $(1) name, $(2) design files, $(3) extra options
define sim_reset_orders
	@mkdir -p $(SIM_WORK)/reset
	@cd $(SIM_ROOT) && failed=0; \
	for order in $(SIM_RESET_ORDERS); do \
	  log=$(SIM_WORK)/reset/$(1)_$$order.log; \
	  $(SIM_RUN) $(3) $(SIM_RESET_BENCH) $(2) --top reset_xcheck_tb +reset=$$order > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "RESET XCHECK PASS" ]; then \
	    echo "reset check, $(1), $$order: pass ($$(grep 'samples' $$log))"; \
	  else \
	    failed=1; echo "reset check, $(1), $$order: FAIL (exit $$status), see $$log"; \
	    grep -m 5 ' is [01xz]*$$\|FAIL' $$log; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

sim-reset-x: sim-reset-x-rtl sim-reset-x-netlist

sim-reset-x-rtl:
	$(call sim_reset_orders,rtl,$(SIM_RESET_RTL) $(SIM_MODELS),)

# The netlist runs on the kit's cell models, whose UDP tables keep unknowns
# that the RTL's if statements would resolve.
sim-reset-x-netlist: $(SIM_NETLIST)
	cd $(SIM_ROOT) && scripts/cell_models.sh $(SIM_CELLS) tables
	$(call sim_reset_orders,netlist,$(SIM_NETLIST) $(SIM_CELLS)/*.v $(filter-out $(SIM_GATES),$(SIM_MODELS)),-nospecify)

# Scan shift: Verilator, run by the script. SIM_SCAN_ARGS can name another
# netlist or DEF and chain folder (see scripts/scan_shift.sh).
SIM_SCAN_ARGS ?=
sim-scan-shift:
	cd $(SIM_ROOT) && scripts/scan_shift.sh --out $(SIM_WORK)/scan_shift $(SIM_SCAN_ARGS)
