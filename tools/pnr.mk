# Layout of rp_tile: the OpenROAD flow's Makefile run on laypnr
#
#   make -f tools/pnr.mk layout-place            floorplan and placement
#   make -f tools/pnr.mk layout-place-report     SS paths, pictures and density map
#   make -f tools/pnr.mk layout-congestion       global route of the placed design
#   make -f tools/pnr.mk layout-check            floorplan and scan targets of the placed design
#   make -f tools/pnr.mk layout-cts-report       clock tree, its insertion delay and skew
#   make -f tools/pnr.mk layout-grt              clock tree, then global route and its repair
#   make -f tools/pnr.mk layout-route            detailed route, antennas and fillers
#   make -f tools/pnr.mk layout-eco              timing ECO on the routed database
#   make -f tools/pnr.mk layout-final            final DEF, GDS and netlist in build/layout
#   make -f tools/pnr.mk layout-report           routed slack at SS and FF, router DRC count
#   make -f tools/pnr.mk layout-clock-report     insertion delay and skew at SS, TT and FF
#   make -f tools/pnr.mk layout-picture          picture of the routed layout
#   make -f tools/pnr.mk layout-ir               static IR estimate under the landing plan's feed
#   make -f tools/pnr.mk layout-usage            global-route usage of each layer in the lanes and the die

LAYOUT_ROUTER   ?= /usr/local/bin/laypnr
LAYOUT_MK       := $(abspath $(lastword $(MAKEFILE_LIST)))
LAYOUT_ROOT     := $(abspath $(dir $(LAYOUT_MK))/..)
LAYOUT_WORK     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_PLATFORM ?= $(LAYOUT_ROOT)/build/platform/asap7_m7
LAYOUT_NETLIST  ?= $(LAYOUT_ROOT)/build/synth/rp_tile.v
LAYOUT_SDC      ?= $(LAYOUT_ROOT)/constraints/rp_tile_func.sdc
LAYOUT_VARIANT  ?= base
LAYOUT_RESULTS   = $(LAYOUT_WORK)/results/asap7/rp_tile/$(LAYOUT_VARIANT)
LAYOUT_LOGS      = $(LAYOUT_WORK)/logs/asap7/rp_tile/$(LAYOUT_VARIANT)
LAYOUT_REPORTS   = $(LAYOUT_WORK)/reports/asap7/rp_tile/$(LAYOUT_VARIANT)
LAYOUT_ECO       = $(LAYOUT_WORK)/results/asap7/rp_tile/eco

# Runs are repeatable only at a fixed thread count.
LAYOUT_CORES = 8

# Scan flops and clock gates stay free to be sized; the platform's list bars
# every SDF and ICG cell.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ*

# The tree builder spends skew on setup unless it is bounded. CTS_ARGS replaces
# the flow's own arguments, so those from flow/config.mk are repeated. Copies
# of a clock gate each drive fewer registers and so get the clock later, which
# its enable needs: the output stage's gate takes m_axis_tready, due 345 ps
# after the registers' clock, and had its own clock 195 ps before theirs.
LAYOUT_CTS_ARGS = -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -max_skew 30 -clone_clock_gates

LAYOUT_FLOW_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  OPENROAD_EXE=$(LAYOUT_ROUTER) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CTS_ARGS='$(LAYOUT_CTS_ARGS)'

# Stages are redone by content, not by date. Each stage's inputs are summed
# below; a changed sum removes the stage's first database, and the flow's
# Makefile then redoes that stage and those behind it. The files that the
# flow's Makefile would judge by date are handed to it as old (-o), so a new
# date alone changes nothing.
LAYOUT_TRACKED = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(shell sed -n -E 's/^($(call layout_pattern,$(LAYOUT_FILE_SETTINGS))): //p' $(LAYOUT_RESULTS)/.settings 2>/dev/null)
LAYOUT_FLOW = $(MAKE) $(LAYOUT_FLOW_ARGS) $(addprefix -o ,$(sort $(LAYOUT_TRACKED)))

# Settings of each stage: files, whose content counts, and values
LAYOUT_STAGES = synth floorplan macro tapcell pdn place cts grt route fillcell finish gds

LAYOUT_FIRST_synth  = 1_synth.odb
LAYOUT_FILES_synth  = TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES
LAYOUT_VALUES_synth = DESIGN_NAME ASAP7_USE_VT CORNER CORNERS DONT_USE_CELLS

LAYOUT_FIRST_floorplan  = 2_1_floorplan.odb
LAYOUT_FILES_floorplan  = PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL MAKE_TRACKS FASTROUTE_TCL
LAYOUT_VALUES_floorplan = PLACE_SITE DIE_AREA CORE_AREA CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

LAYOUT_FIRST_macro  = 2_2_floorplan_macro.odb
LAYOUT_FILES_macro  = MACRO_PLACEMENT_TCL
LAYOUT_VALUES_macro = MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_BLOCKAGE_HALO

LAYOUT_FIRST_tapcell  = 2_3_floorplan_tapcell.odb
LAYOUT_FILES_tapcell  = TAPCELL_TCL
LAYOUT_VALUES_tapcell = TAP_CELL_NAME

LAYOUT_FIRST_pdn  = 2_4_floorplan_pdn.odb
LAYOUT_FILES_pdn  = PDN_TCL POST_PDN_TCL LANDING_PLAN TRACK_SHARE_TCL
LAYOUT_VALUES_pdn =

LAYOUT_FIRST_place  = 3_1_place_gp_skip_io.odb
LAYOUT_FILES_place  = POST_GLOBAL_PLACE_TCL PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
LAYOUT_VALUES_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT GLOBAL_PLACEMENT_ARGS DONT_BUFFER_PORTS TNS_END_PERCENT

LAYOUT_FIRST_cts  = 4_1_cts.odb
LAYOUT_FILES_cts  = PRE_CTS_TCL POST_CTS_TCL
LAYOUT_VALUES_cts = CTS_ARGS CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

LAYOUT_FIRST_grt  = 5_1_grt.odb
LAYOUT_FILES_grt  = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
LAYOUT_VALUES_grt = GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT

LAYOUT_FIRST_route  = 5_2_route.odb
LAYOUT_FILES_route  = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
LAYOUT_VALUES_route = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT \
  SKIP_ANTENNA_REPAIR_POST_DRT OR_SEED

LAYOUT_FIRST_fillcell  = 5_3_fillcell.odb
LAYOUT_FILES_fillcell  = PRE_FILLCELL_TCL POST_FILLCELL_TCL
LAYOUT_VALUES_fillcell = FILL_CELLS

LAYOUT_FIRST_finish  = 6_1_fill.odb
LAYOUT_FILES_finish  = PRE_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
LAYOUT_VALUES_finish = USE_FILL RCX_RULES

LAYOUT_FIRST_gds  = 6_1_merged.gds
LAYOUT_FILES_gds  = KLAYOUT_TECH_FILE GDS_FILES
LAYOUT_VALUES_gds = GDS_ALLOW_EMPTY GDS_LAYER_MAP

LAYOUT_FILE_SETTINGS  = $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_FILES_$(stage)))
LAYOUT_VALUE_SETTINGS = $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_VALUES_$(stage)))

layout_empty :=
layout_space := $(layout_empty) $(layout_empty)
layout_pattern = $(subst $(layout_space),|,$(strip $(1)))

# The settings as the flow's Makefile resolves them, one "NAME: value" a line
$(LAYOUT_RESULTS)/.settings: FORCE
	@mkdir -p $(@D)
	@$(MAKE) $(LAYOUT_FLOW_ARGS) $(addprefix print-,$(LAYOUT_FILE_SETTINGS) $(LAYOUT_VALUE_SETTINGS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's sum holds its values and the checksum of each of its files; a file
# that can't be read stops the make.
define layout_stage_sum
$$(LAYOUT_RESULTS)/.$(1).sum: $$(LAYOUT_RESULTS)/.settings FORCE
	@grep -E '^($$(call layout_pattern,$$(LAYOUT_FILES_$(1)) $$(LAYOUT_VALUES_$(1)))): ' $$< > $$@.new
	@sed -n -E 's/^($$(call layout_pattern,$$(LAYOUT_FILES_$(1)))): //p' $$< | xargs -r sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else \
	  mv $$@.new $$@; rm -f $$(LAYOUT_RESULTS)/$$(LAYOUT_FIRST_$(1)); \
	  echo "layout: the inputs of stage $(1) changed, so it is redone"; fi
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_sum,$(stage))))

LAYOUT_SUMS = $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_RESULTS)/.$(stage).sum)

# Synthesis runs outside the flow. Its netlist and constraints are copied in
# as the flow's own when their content differs; a new copy drops 1_synth.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) FORCE
	@mkdir -p $(@D)
	@if ! cmp -s $(LAYOUT_NETLIST) $@; then \
	  cp $(LAYOUT_NETLIST) $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc && \
	  echo "layout: new netlist $(LAYOUT_NETLIST)"; fi

# The flow times the shift paths too, so that their hold gets repaired: its copy
# of the functional constraints leaves scan_en free.
$(LAYOUT_RESULTS)/1_2_yosys.sdc: FORCE
	@mkdir -p $(@D)
	@sed '/set_case_analysis.*scan_en/d' $(LAYOUT_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  mv $@.new $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc && \
	  echo "layout: new constraints $(LAYOUT_SDC)"; fi

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_SUMS)

# DEF beside each stage's database, for tools that can't read the router's;
# the final report writes its own.
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_ROUTER) -exit -no_init -threads $(LAYOUT_CORES) \
	  $(FLOW_HOME)/scripts/write_def.tcl

LAYOUT_DEFS_floorplan = $(LAYOUT_RESULTS)/2_floorplan.def
LAYOUT_DEFS_place     = $(LAYOUT_DEFS_floorplan) $(LAYOUT_RESULTS)/3_place.def
LAYOUT_DEFS_cts       = $(LAYOUT_DEFS_place) $(LAYOUT_RESULTS)/4_cts.def
LAYOUT_DEFS_grt       = $(LAYOUT_DEFS_cts) $(LAYOUT_RESULTS)/5_1_grt.def
LAYOUT_DEFS_route     = $(LAYOUT_DEFS_grt) $(LAYOUT_RESULTS)/5_route.def

.PHONY: FORCE layout-floorplan layout-place layout-place-report layout-congestion layout-check layout-cts \
  layout-cts-report layout-grt layout-route layout-finish layout-eco layout-final layout-report \
  layout-clock-report layout-picture
FORCE:

layout-floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_DEFS_floorplan)

layout-place: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_DEFS_place)

layout-place-report: layout-place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	cd $(LAYOUT_WORK) && QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_PICTURES=$(LAYOUT_WORK)/pictures/placement \
	  openroad -exit -no_init -threads $(LAYOUT_CORES) $(LAYOUT_ROOT)/flow/pictures.tcl

layout-congestion: layout-place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion
	grep -h 'GRT-' $(LAYOUT_LOGS)/3_congestion.log

layout-check: layout-place
	CHECK_DEF=$(LAYOUT_RESULTS)/3_place.def CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  CHECK_PLATFORM=$(LAYOUT_PLATFORM) CHECK_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	  openroad -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-cts: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) cts
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_DEFS_cts)

# One corner a session, so that each corner's latencies stand alone
layout-cts-report: layout-cts
	$(LAYOUT_FLOW) run CORNERS=slow RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_cts_slow
	$(LAYOUT_FLOW) run CORNERS=fast RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_cts_fast

# Detailed routing starts only from a global route with no overflow. The
# router goes on past an overflow that leaves free tracks and reports it as
# GRT-9010, and its congestion report files can keep the markers of an earlier
# route (GRT-1279), so the stage's log is read: the last global_route of the
# stage, an incremental one after the repairs, must end without GRT-9010.
layout-grt: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) grt
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_DEFS_grt)
	grep -h 'GRT-0096' -A 12 $(LAYOUT_LOGS)/5_1_grt.log | tail -n 12
	@awk '/^global_route /{ routes++; over = "" } /GRT-9010/{ over = $$0 } \
	  END { if (!routes) { print "layout: no global route in the log"; exit 1 } \
	        if (over != "") { print "layout: the last global route overflows: " over; exit 1 } \
	        print "layout: the last of " routes " global routes ends without overflow" }' $(LAYOUT_LOGS)/5_1_grt.log

layout-route: layout-grt
	$(LAYOUT_FLOW) route
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_DEFS_route)

# Final report, extraction and GDS of the routed design
layout-finish: layout-route
	$(LAYOUT_FLOW) finish

# ECO: the routed and finished design is repaired in a variant of its own,
# whose final report and GDS the flow then makes as for any other. The flow
# times the functional mode alone, and there the scan ports have no hold
# check, so a first pass repairs hold under the shift mode's constraints. The
# functional pass comes last: the shift pass also pads ends that meet hold
# narrowly, bank addresses among them, and so took a bank's address 0.2 ps
# past setup in the functional mode.
LAYOUT_ECO_FLOW = $(MAKE) $(LAYOUT_FLOW_ARGS) FLOW_VARIANT=eco
LAYOUT_ECO_SCRIPT = $(LAYOUT_ROOT)/flow/eco.tcl
LAYOUT_SHIFT_SDC ?= $(LAYOUT_ROOT)/constraints/rp_tile_shift.sdc

$(LAYOUT_ECO)/.eco.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_MK) $(LAYOUT_ECO_SCRIPT) $(LAYOUT_SHIFT_SDC) $(LAYOUT_RESULTS)/6_final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(LAYOUT_ECO)/6_1_fill.odb; fi

$(LAYOUT_ECO)/6_1_fill.odb: $(LAYOUT_ECO)/.eco.sum
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_ECO)/6_eco_input.odb
	for sdc in 6_eco_input 6_1_fill 6_final; do cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_ECO)/$$sdc.sdc; done
	cp $(LAYOUT_SHIFT_SDC) $(LAYOUT_ECO)/6_eco_shift.sdc
	rm -f $@
	ECO_MODE=shift ECO_INPUT=6_eco_input.odb ECO_SDC=6_eco_shift.sdc ECO_OUTPUT=6_eco_shift.odb \
	  $(LAYOUT_ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_shift
	ECO_MODE=func ECO_INPUT=6_eco_shift.odb ECO_SDC=6_eco_input.sdc ECO_OUTPUT=6_1_fill.odb \
	  $(LAYOUT_ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_func
	test -s $@

$(LAYOUT_ECO)/6_final.def: $(LAYOUT_ECO)/6_1_fill.odb
	$(LAYOUT_ECO_FLOW) do-6_report do-gds

layout-eco: layout-finish
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_ECO)/6_final.def

# The hand-off files: the ECO's DEF, GDS and netlist
layout-final: layout-eco
	cp $(LAYOUT_ECO)/6_final.def $(LAYOUT_WORK)/rp_tile_final.def
	cp $(LAYOUT_ECO)/6_final.gds $(LAYOUT_WORK)/rp_tile_final.gds
	cp $(LAYOUT_ECO)/6_final.v $(LAYOUT_WORK)/rp_tile_final.v
	cp $(LAYOUT_ECO)/6_final.spef $(LAYOUT_WORK)/rp_tile_final.spef

# Routed slack at SS and FF and the router's DRC count, of the base route and
# of the ECO where it has been made
layout-report:
	for variant in $(LAYOUT_VARIANT) eco eco_1_2; do \
	  test -f $(LAYOUT_WORK)/results/asap7/rp_tile/$$variant/6_final.odb || continue; \
	  $(MAKE) $(LAYOUT_FLOW_ARGS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_route.tcl \
	    RUN_LOG_NAME_STEM=6_report_route || exit 1; \
	  cat $(LAYOUT_WORK)/reports/asap7/rp_tile/$$variant/6_route_summary.rpt; \
	done

# Insertion delay and skew of a DEF, by default the final one
LAYOUT_CLOCK_DEF ?= $(LAYOUT_WORK)/rp_tile_final.def
layout-clock-report:
	CLOCK_DEF=$(LAYOUT_CLOCK_DEF) CLOCK_PLATFORM=$(LAYOUT_PLATFORM) CLOCK_SDC=$(LAYOUT_SDC) \
	  openroad -exit -no_init $(LAYOUT_ROOT)/scripts/clock_report.tcl

# Static IR estimate of a layout under the landing plan's feed, one session
# each: the power of every instance from the router's timer, with the factors
# that scripts/ir_power_calibration.txt took from sign-off's power of the first
# gated layout over the traffic window, then OpenROAD's analysis of the drop.
# The router's own analysis builds a coarser rail network, which read 9.05 mV
# where sign-off read 6.48 on release 1.0's layout, so the drop is left to
# OpenROAD.
LAYOUT_IR_DEF   ?= $(LAYOUT_WORK)/rp_tile_final.def
LAYOUT_IR_OUT   ?= $(LAYOUT_WORK)/ir
LAYOUT_IR_CASES ?= sites pins ends
LAYOUT_IR_CORES  = 4

.PHONY: layout-ir
layout-ir:
	mkdir -p $(LAYOUT_IR_OUT)
	IR_DEF=$(LAYOUT_IR_DEF) IR_OUT=$(LAYOUT_IR_OUT) \
	  $(LAYOUT_ROUTER) -exit -no_init -threads $(LAYOUT_IR_CORES) $(LAYOUT_ROOT)/scripts/ir_power.tcl
	IR_DEF=$(LAYOUT_IR_DEF) IR_POWER=$(LAYOUT_IR_OUT)/instances.tsv IR_OUT=$(LAYOUT_IR_OUT) \
	  IR_CASES='$(LAYOUT_IR_CASES)' openroad -exit -no_init -threads $(LAYOUT_IR_CORES) $(LAYOUT_ROOT)/scripts/ir_feed.tcl

# Global-route usage of M2 to M7 in the lanes' rows, over their register files
# and over the die, from a global-routed database
LAYOUT_USAGE_ODB ?= $(LAYOUT_RESULTS)/5_1_grt.odb
LAYOUT_USAGE_OUT ?= $(LAYOUT_REPORTS)/5_route_usage.txt

.PHONY: layout-usage
layout-usage:
	USAGE_ODB=$(LAYOUT_USAGE_ODB) USAGE_OUT=$(LAYOUT_USAGE_OUT) \
	  $(LAYOUT_ROUTER) -exit -no_init -threads 2 $(LAYOUT_ROOT)/scripts/route_usage.tcl

layout-picture:
	cd $(LAYOUT_WORK) && QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_PICTURE_PIXELS=400 \
	  LAYOUT_DEF=$(LAYOUT_WORK)/rp_tile_final.def LAYOUT_PICTURES=$(LAYOUT_WORK)/pictures/routed \
	  openroad -exit -no_init -threads $(LAYOUT_CORES) $(LAYOUT_ROOT)/flow/pictures.tcl

# Hand-off views: the abstract, Liberty at SS, TT and FF, the GDS with the
# macros drawn in, plain SDC of both modes, and copies of the netlist and SPEF.
# LAYOUT_VIEWS_DB is the folder of a routed database (6_final.odb, .spef, .v,
# .gds and .def); by default the ECO's, made first by layout-final, while any
# other folder is taken as it stands. LAYOUT_VIEWS is the views' folder and
# LAYOUT_VIEWS_WORK that of the logs and the readback.
LAYOUT_VIEWS_DB     ?= $(LAYOUT_ECO)
LAYOUT_VIEWS        ?= $(LAYOUT_WORK)/views
LAYOUT_VIEWS_WORK   ?= $(LAYOUT_VIEWS).work
LAYOUT_VIEWS_SCRIPT  = $(LAYOUT_ROOT)/flow/views.tcl
LAYOUT_VIEWS_CORES   = 1
LAYOUT_VIEWS_JOBS   ?= 3
LAYOUT_VIEWS_CORNERS = SS TT FF
LAYOUT_VIEWS_FILES   = $(addprefix $(LAYOUT_VIEWS)/rp_tile,.lef .gds .v .spef _func.sdc _shift.sdc \
  $(foreach corner,$(LAYOUT_VIEWS_CORNERS),_$(corner).lib))
LAYOUT_VIEWS_SHIFT_SDC ?= $(LAYOUT_ROOT)/constraints/rp_tile_shift.sdc

# Each corner's cell libraries as the platform names them
LAYOUT_VIEWS_LIBS_SS = WC_NLDM_LIB_FILES
LAYOUT_VIEWS_LIBS_TT = TC_NLDM_LIB_FILES
LAYOUT_VIEWS_LIBS_FF = BC_NLDM_LIB_FILES

$(LAYOUT_VIEWS_WORK)/libs_%.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) $(LAYOUT_FLOW_ARGS) print-$(LAYOUT_VIEWS_LIBS_$*) print-ADDITIONAL_LIBS | \
	  sed -n -E 's/^($(LAYOUT_VIEWS_LIBS_$*)|ADDITIONAL_LIBS): //p' | tr '\n' ' ' > $@.new
	@test -s $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_VIEWS_WORK)/macro_lefs.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) $(LAYOUT_FLOW_ARGS) print-ADDITIONAL_LEFS | sed -n -E 's/^ADDITIONAL_LEFS: //p' > $@.new
	@test -s $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The timing model counts the clock port's driving cell into every arc, so the
# Liberty views are written from the functional constraints without
# set_driving_cell. The drivers come back afterwards for the clock arrival.
$(LAYOUT_VIEWS_WORK)/model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(LAYOUT_VIEWS_WORK)/drivers.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	grep '^[[:space:]]*set_driving_cell' $< > $@.new
	mv $@.new $@

# One router session a corner, with that corner's libraries alone: with the slow
# corner loaded too, the fast view took the slow corner's minimum clock period.
# The abstract is written in the SS session.
LAYOUT_VIEWS_INPUTS = $(LAYOUT_VIEWS_DB)/6_final.odb $(LAYOUT_VIEWS_DB)/6_final.spef \
  $(LAYOUT_VIEWS_WORK)/model.sdc $(LAYOUT_VIEWS_WORK)/drivers.sdc $(LAYOUT_VIEWS_SCRIPT)

define layout_views_session
$(LAYOUT_VIEWS)/rp_tile_$(1).lib $(LAYOUT_VIEWS_WORK)/arrivals_$(1).txt $(2) &: $(LAYOUT_VIEWS_INPUTS) \
  $(LAYOUT_VIEWS_WORK)/libs_$(1).txt
	@mkdir -p $(LAYOUT_VIEWS) $(LAYOUT_VIEWS_WORK)
	VIEWS_CORNER=$(1) VIEWS_LIBS="$$$$(cat $(LAYOUT_VIEWS_WORK)/libs_$(1).txt)" \
	  VIEWS_DB=$(LAYOUT_VIEWS_DB)/6_final.odb VIEWS_SPEF=$(LAYOUT_VIEWS_DB)/6_final.spef \
	  VIEWS_SDC=$(LAYOUT_VIEWS_WORK)/model.sdc VIEWS_DRIVERS=$(LAYOUT_VIEWS_WORK)/drivers.sdc \
	  VIEWS_LIB=$(LAYOUT_VIEWS)/rp_tile_$(1).lib.new VIEWS_ARRIVALS=$(LAYOUT_VIEWS_WORK)/arrivals_$(1).txt \
	  VIEWS_LEF=$(2) \
	  $(LAYOUT_ROUTER) -exit -no_init -threads $(LAYOUT_VIEWS_CORES) \
	  -log $(LAYOUT_VIEWS_WORK)/rp_tile_$(1).log $(LAYOUT_VIEWS_SCRIPT)
	test -s $(LAYOUT_VIEWS_WORK)/arrivals_$(1).txt
	mv $(LAYOUT_VIEWS)/rp_tile_$(1).lib.new $(LAYOUT_VIEWS)/rp_tile_$(1).lib
endef
$(eval $(call layout_views_session,SS,$(LAYOUT_VIEWS_WORK)/abstract.lef))
$(eval $(call layout_views_session,TT,))
$(eval $(call layout_views_session,FF,))

# Plain SDC of each mode, port budgets counted from the SS clock arrival
$(LAYOUT_VIEWS)/rp_tile_func.sdc: $(LAYOUT_SDC) $(LAYOUT_VIEWS_WORK)/arrivals_SS.txt \
  $(LAYOUT_ROOT)/scripts/flatten_sdc.tcl
	tclsh $(LAYOUT_ROOT)/scripts/flatten_sdc.tcl $< $(LAYOUT_VIEWS_WORK)/arrivals_SS.txt SS $@

$(LAYOUT_VIEWS)/rp_tile_shift.sdc: $(LAYOUT_VIEWS_SHIFT_SDC) $(LAYOUT_VIEWS_WORK)/arrivals_SS.txt \
  $(LAYOUT_ROOT)/scripts/flatten_sdc.tcl
	tclsh $(LAYOUT_ROOT)/scripts/flatten_sdc.tcl $< $(LAYOUT_VIEWS_WORK)/arrivals_SS.txt SS $@

# GDS with the macros drawn from their LEF, and the abstract opened at its pins
$(LAYOUT_VIEWS)/rp_tile.gds: $(LAYOUT_VIEWS_DB)/6_final.gds $(LAYOUT_VIEWS_WORK)/macro_lefs.txt \
  $(LAYOUT_ROOT)/scripts/gds_macros.py
	@mkdir -p $(@D)
	python3 $(LAYOUT_ROOT)/scripts/gds_macros.py $< $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $@.new.gds \
	  $$(cat $(LAYOUT_VIEWS_WORK)/macro_lefs.txt)
	mv $@.new.gds $@

$(LAYOUT_VIEWS)/rp_tile.lef: $(LAYOUT_VIEWS_WORK)/abstract.lef $(LAYOUT_ROOT)/scripts/abstract_cutouts.py
	python3 $(LAYOUT_ROOT)/scripts/abstract_cutouts.py $< $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $@.new
	mv $@.new $@

$(addprefix $(LAYOUT_VIEWS)/rp_tile.,v spef): $(LAYOUT_VIEWS)/rp_tile.%: $(LAYOUT_VIEWS_DB)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Readback in fresh sessions with the kit's files and the views alone: the LEF
# with the seven-layer technology, the netlist and SPEF under each mode's SDC
# at every corner, and the Liberty in a wrapper that times the tile's ports
LAYOUT_VIEWS_READBACK = $(LAYOUT_VIEWS_WORK)/readback
LAYOUT_VIEWS_TIMINGS = $(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(addprefix $(LAYOUT_VIEWS_READBACK)/, \
  flat_func_$(corner).txt flat_shift_$(corner).txt wrapper_$(corner).txt))

$(LAYOUT_VIEWS_READBACK)/lef.txt: $(LAYOUT_VIEWS)/rp_tile.lef $(LAYOUT_ROOT)/scripts/read_lef_view.tcl
	@mkdir -p $(@D)
	VIEWS_TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef VIEWS_LEF=$< VIEWS_REPORT=$@ \
	  openroad -exit -no_init $(LAYOUT_ROOT)/scripts/read_lef_view.tcl > $(@:.txt=.log) 2>&1 || \
	  { tail -n 20 $(@:.txt=.log); exit 1; }

$(addprefix $(LAYOUT_VIEWS_READBACK)/rp_tile_chip,.v _func.sdc _exceptions.txt) &: \
  $(LAYOUT_VIEWS)/rp_tile.v $(LAYOUT_VIEWS)/rp_tile_func.sdc $(LAYOUT_ROOT)/scripts/view_wrapper.py
	@mkdir -p $(@D)
	python3 $(LAYOUT_ROOT)/scripts/view_wrapper.py $(LAYOUT_VIEWS) $(LAYOUT_VIEWS_READBACK)

LAYOUT_VIEWS_BUDGET_PORTS = s_axis_* m_axis_* ring_in_* ring_out_*
LAYOUT_VIEWS_STA = sta -no_init -no_splash -exit -threads 1 $(LAYOUT_ROOT)/scripts/time_views.tcl \
  > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

define layout_views_readback
$(LAYOUT_VIEWS_READBACK)/flat_$(1)_$(2).txt: $(LAYOUT_VIEWS)/rp_tile.v $(LAYOUT_VIEWS)/rp_tile.spef \
  $(LAYOUT_VIEWS)/rp_tile_$(1).sdc $(LAYOUT_VIEWS_WORK)/libs_$(2).txt $(LAYOUT_ROOT)/scripts/time_views.tcl
	@mkdir -p $$(@D)
	VIEWS_LIBS="$$$$(cat $(LAYOUT_VIEWS_WORK)/libs_$(2).txt)" VIEWS_NETLIST=$(LAYOUT_VIEWS)/rp_tile.v \
	  VIEWS_TOP=rp_tile VIEWS_SPEF=$(LAYOUT_VIEWS)/rp_tile.spef VIEWS_SDC=$(LAYOUT_VIEWS)/rp_tile_$(1).sdc \
	  $(if $(filter func,$(1)),VIEWS_BUDGET_PORTS='$(LAYOUT_VIEWS_BUDGET_PORTS)') VIEWS_REPORT=$$@ $$(LAYOUT_VIEWS_STA)
endef
$(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(foreach mode,func shift, \
  $(eval $(call layout_views_readback,$(mode),$(corner)))))

$(LAYOUT_VIEWS_READBACK)/wrapper_%.txt: $(LAYOUT_VIEWS)/rp_tile_%.lib $(LAYOUT_VIEWS_READBACK)/rp_tile_chip.v \
  $(LAYOUT_VIEWS_READBACK)/rp_tile_chip_func.sdc $(LAYOUT_VIEWS_WORK)/libs_%.txt $(LAYOUT_ROOT)/scripts/time_views.tcl
	VIEWS_LIBS="$$(cat $(LAYOUT_VIEWS_WORK)/libs_$*.txt)" VIEWS_LIBERTY=$< \
	  VIEWS_NETLIST=$(LAYOUT_VIEWS_READBACK)/rp_tile_chip.v VIEWS_TOP=rp_tile_chip \
	  VIEWS_SDC=$(LAYOUT_VIEWS_READBACK)/rp_tile_chip_func.sdc VIEWS_REPORT=$@ $(LAYOUT_VIEWS_STA)

.PHONY: layout-views
layout-views: $(if $(filter $(LAYOUT_ECO),$(LAYOUT_VIEWS_DB)),layout-final)
	$(MAKE) -f $(LAYOUT_MK) -j $(LAYOUT_VIEWS_JOBS) $(LAYOUT_VIEWS_FILES)
	$(MAKE) -f $(LAYOUT_MK) -j $(LAYOUT_VIEWS_JOBS) $(LAYOUT_VIEWS_READBACK)/lef.txt $(LAYOUT_VIEWS_TIMINGS)
	python3 $(LAYOUT_ROOT)/scripts/check_views.py $(LAYOUT_VIEWS) $(LAYOUT_VIEWS_WORK) \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(LAYOUT_ROOT)/flow/landing.tcl

# Release 1.2: the functional ECO on release 1.1's routed database, in a
# variant of its own. flow/eco_change.tcl applies the patch, places, stitches
# and routes the new cells; the flow then makes the final report, extraction
# and GDS as for any other variant.
LAYOUT_CHANGE        = $(LAYOUT_WORK)/results/asap7/rp_tile/eco_1_2
LAYOUT_CHANGE_FLOW   = $(MAKE) $(LAYOUT_FLOW_ARGS) FLOW_VARIANT=eco_1_2
LAYOUT_CHANGE_SCRIPT = $(LAYOUT_ROOT)/flow/eco_change.tcl
LAYOUT_CHANGE_PATCH ?= $(LAYOUT_ROOT)/eco/patch.tcl
LAYOUT_CHANGE_REPAIR = $(LAYOUT_ROOT)/tools/eco_repair.tcl
LAYOUT_CHANGE_FINISH = $(LAYOUT_ROOT)/flow/eco_change_finish.tcl
LAYOUT_CHANGE_OUT   ?= $(LAYOUT_ROOT)/build/eco_1_2

$(LAYOUT_CHANGE)/.change.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_MK) $(LAYOUT_CHANGE_SCRIPT) $(LAYOUT_CHANGE_PATCH) $(LAYOUT_CHANGE_REPAIR) \
	  $(LAYOUT_CHANGE_FINISH) $(LAYOUT_ROOT)/flow/eco_procs.tcl \
	  $(LAYOUT_SHIFT_SDC) $(LAYOUT_ECO)/6_final.odb \
	  $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_RESULTS)/scan_chain_*.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(LAYOUT_CHANGE)/6_1_fill.odb; fi

$(LAYOUT_CHANGE)/6_1_fill.odb: $(LAYOUT_CHANGE)/.change.sum
	cp $(LAYOUT_ECO)/6_final.odb $(LAYOUT_CHANGE)/6_eco_change_input.odb
	for sdc in 6_eco_change_input 6_eco_change_routed 6_eco_change_func; do \
	  cp $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_CHANGE)/$$sdc.sdc; done
	cp $(LAYOUT_SHIFT_SDC) $(LAYOUT_CHANGE)/6_eco_change_shift_mode.sdc
	rm -f $@
	ECO_INPUT=6_eco_change_input.odb ECO_SDC=6_eco_change_input.sdc ECO_PATCH=$(LAYOUT_CHANGE_PATCH) \
	  ECO_CHAINS=$(LAYOUT_RESULTS) ECO_OUTPUT=6_eco_change_routed.odb \
	  $(LAYOUT_CHANGE_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_SCRIPT) RUN_LOG_NAME_STEM=6_eco_change
	ECO_MODE=shift ECO_INPUT=6_eco_change_routed.odb ECO_SDC=6_eco_change_shift_mode.sdc \
	  ECO_OUTPUT=6_eco_change_shift.odb \
	  $(LAYOUT_CHANGE_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_REPAIR) RUN_LOG_NAME_STEM=6_eco_change_shift
	ECO_MODE=func ECO_INPUT=6_eco_change_shift.odb ECO_SDC=6_eco_change_routed.sdc \
	  ECO_OUTPUT=6_eco_change_func.odb \
	  $(LAYOUT_CHANGE_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_REPAIR) RUN_LOG_NAME_STEM=6_eco_change_func
	ECO_INPUT=6_eco_change_func.odb ECO_SDC=6_eco_change_func.sdc ECO_OUTPUT=6_1_fill.odb \
	  $(LAYOUT_CHANGE_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_FINISH) RUN_LOG_NAME_STEM=6_eco_change_finish
	test -s $@

$(LAYOUT_CHANGE)/6_final.def: $(LAYOUT_CHANGE)/6_1_fill.odb
	$(LAYOUT_CHANGE_FLOW) do-6_report do-gds

.PHONY: layout-change
layout-change:
	$(MAKE) -f $(LAYOUT_MK) $(LAYOUT_CHANGE)/6_final.def
	mkdir -p $(LAYOUT_CHANGE_OUT)
	for kind in def gds v spef; do cp $(LAYOUT_CHANGE)/6_final.$$kind $(LAYOUT_CHANGE_OUT)/rp_tile_final.$$kind; done

# Floorplan and scan targets of the ECO's final DEF
.PHONY: layout-change-check
layout-change-check:
	CHECK_DEF=$(LAYOUT_CHANGE_OUT)/rp_tile_final.def CHECK_NETLIST=$(LAYOUT_CHANGE_OUT)/synth/rp_tile.v \
	  CHECK_PLATFORM=$(LAYOUT_PLATFORM) CHECK_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	  openroad -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl
