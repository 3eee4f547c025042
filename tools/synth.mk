# Synthesis of rp_tile (gatesyn) and its equivalence check (eqcheck)
#
#   make -f tools/synth.mk synth            netlist for the layout, LANES as chosen
#   make -f tools/synth.mk synth-lanes      one netlist for each LANES in SYNTH_LANES
#   make -f tools/synth.mk equivalence      netlist against the RTL (also as eqcheck)
#   make -f tools/synth.mk equivalence-layout   the layout's last netlist against the synthesized one

SYNTH_MK       := $(abspath $(lastword $(MAKEFILE_LIST)))
SYNTH_ROOT     := $(abspath $(dir $(SYNTH_MK))/..)
SYNTH_WORK     ?= $(SYNTH_ROOT)/build/synth
SYNTH_PLATFORM ?= $(SYNTH_ROOT)/build/platform/asap7_m7
SYNTH_SDC      ?= $(SYNTH_ROOT)/constraints/rp_tile_func.sdc
SYNTH_RTL      ?= $(sort $(wildcard $(SYNTH_ROOT)/rtl/*.v))
SYNTH_THREADS  ?= 4
SYNTH_LANES    ?= 2 3 4
LANES          ?= 4

.PHONY: synth synth-lanes equivalence eqcheck equivalence-layout

synth: $(SYNTH_WORK)/rp_tile.v

synth-lanes: $(foreach lanes,$(SYNTH_LANES),$(SYNTH_WORK)/rp_tile_lanes$(lanes).v)

$(SYNTH_PLATFORM)/config.mk: $(SYNTH_ROOT)/flow/platform/make_platform.tcl
	tclsh $< -out $(SYNTH_PLATFORM)

# Each run writes its netlist with the reports, stages and register record beside it.
$(SYNTH_WORK)/rp_tile_lanes%.v: $(SYNTH_ROOT)/tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_PLATFORM)/config.mk
	mkdir -p $(SYNTH_WORK)
	cd $(SYNTH_ROOT) && TMPDIR=/tmp gatesyn tools/synth.tcl -platform $(SYNTH_PLATFORM) -sdc $(SYNTH_SDC) \
	  -lanes $* -out $(SYNTH_WORK) -threads $(SYNTH_THREADS) $(SYNTH_RTL) \
	  > $(SYNTH_WORK)/rp_tile_lanes$*.log 2>&1 || { tail -n 30 $(SYNTH_WORK)/rp_tile_lanes$*.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(SYNTH_WORK)/rp_tile_lanes$*.log
	cat $(SYNTH_WORK)/rp_tile_lanes$*.units.txt

$(SYNTH_WORK)/rp_tile.v: $(SYNTH_WORK)/rp_tile_lanes$(LANES).v $(SYNTH_WORK)/lanes.txt
	cp $< $@

# The chosen LANES, so that a change of it alone renews rp_tile.v
$(SYNTH_WORK)/lanes.txt: FORCE
	mkdir -p $(@D)
	echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

FORCE:

# The layout's last netlist against the synthesized one, register by register
LAYOUT_FINAL_NETLIST ?= $(SYNTH_ROOT)/build/layout/rp_tile_final.v

equivalence-layout: $(SYNTH_WORK)/rp_tile.v
	test -s $(LAYOUT_FINAL_NETLIST)
	tclsh $(SYNTH_ROOT)/tools/eqcheck_layout.tcl -golden $< -netlist $(LAYOUT_FINAL_NETLIST) \
	  -platform $(SYNTH_PLATFORM) -work $(SYNTH_WORK)/eqcheck_layout -threads $(SYNTH_THREADS)

# Proves the netlist of the chosen LANES, guided by its stages.
equivalence: eqcheck

eqcheck: $(SYNTH_WORK)/rp_tile_lanes$(LANES).v
	tclsh $(SYNTH_ROOT)/tools/eqcheck.tcl -netlist $< -lanes $(LANES) -platform $(SYNTH_PLATFORM) \
	  -work $(SYNTH_WORK)/eqcheck_lanes$(LANES) -stages $(SYNTH_WORK)/rp_tile_lanes$(LANES).stages \
	  -threads $(SYNTH_THREADS) $(SYNTH_RTL)

# Release 1.2's read side alone (eco/read_patch.v), for the ECO's patch. It
# has no clock, so it is built for area from the same SS libraries and
# don't-use list as the tile.
ECO_READ_SOURCE  ?= $(SYNTH_ROOT)/eco/read_patch.v
ECO_READ_NETLIST ?= $(SYNTH_ROOT)/build/eco_1_2/read_patch/rp_read_patch.v
ECO_READ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

.PHONY: eco-read-patch
eco-read-patch: $(ECO_READ_NETLIST)

$(ECO_READ_NETLIST): $(ECO_READ_SOURCE) $(SYNTH_PLATFORM)/config.mk $(SYNTH_MK)
	mkdir -p $(@D)
	test $(words $(ECO_READ_LIBS)) -eq 15
	cd $(@D) && TMPDIR=/tmp gatesyn --top rp_read_patch $(addprefix --lib ,$(ECO_READ_LIBS)) --threads 1 \
	  $$(sed -n -E 's/^export\s+DONT_USE_CELLS\s*\+?=\s*//p' $(SYNTH_PLATFORM)/config.mk | \
	     tr ' ' '\n' | grep . | sed 's/^/--dont-use /') \
	  --dont-use 'DFFHQx4_ASAP7_75t_*' --same-polarity -o $@.new $< > $(@:.v=.log) 2>&1 || \
	  { tail -n 20 $(@:.v=.log); exit 1; }
	grep -h "FLOW-040" $(@:.v=.log)
	mv $@.new $@

# Release 1.2's counters alone (the patched rp_counters), for the ECO's patch
ECO_COUNTERS_RTL     ?= $(addprefix $(SYNTH_ROOT)/build/eco_1_2/src/rtl/,rp_counters.v rp_clock_gate.v)
ECO_COUNTERS_SDC     ?= $(SYNTH_ROOT)/eco/counters.sdc
ECO_COUNTERS_NETLIST ?= $(SYNTH_ROOT)/build/eco_1_2/counters/rp_counters.v

.PHONY: eco-counters
eco-counters: $(ECO_COUNTERS_NETLIST)

$(ECO_COUNTERS_NETLIST): $(ECO_COUNTERS_RTL) $(ECO_COUNTERS_SDC) $(SYNTH_ROOT)/tools/synth_eco.tcl $(SYNTH_PLATFORM)/config.mk
	mkdir -p $(@D)
	cd $(@D) && TMPDIR=/tmp gatesyn $(SYNTH_ROOT)/tools/synth_eco.tcl -platform $(SYNTH_PLATFORM) -top rp_counters \
	  -sdc $(ECO_COUNTERS_SDC) -out $@.new $(ECO_COUNTERS_RTL) > $(@:.v=.log) 2>&1 || \
	  { tail -n 20 $(@:.v=.log); exit 1; }
	grep -h "FLOW-040" $(@:.v=.log)
	mv $@.new $@
