# Release 1.3: the functional ECO on release 1.2's routed database (laypnr)
#
#   make -f tools/eco_1_3.mk layout-change-1-3          patch, place, route, repair, finish, GDS
#   make -f tools/eco_1_3.mk layout-change-1-3-report   routed slack and router DRC count
#
# flow/eco_1_3.tcl applies the patch; release 1.2's repair and finishing steps
# follow, in a variant of their own, and the flow then makes the final report,
# extraction and GDS as for any other variant.

ECO13_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(ECO13_MK))pnr.mk

ECO13_VARIANT  = eco_1_3
ECO13_CHANGE   = $(LAYOUT_WORK)/results/asap7/rp_tile/$(ECO13_VARIANT)
ECO13_REPORTS  = $(LAYOUT_WORK)/reports/asap7/rp_tile/$(ECO13_VARIANT)
ECO13_FLOW     = $(MAKE) $(LAYOUT_FLOW_ARGS) FLOW_VARIANT=$(ECO13_VARIANT)
ECO13_SCRIPT   = $(LAYOUT_ROOT)/flow/eco_1_3.tcl
ECO13_PATCH   ?= $(LAYOUT_ROOT)/eco/patch_1_3.tcl
ECO13_OUT     ?= $(LAYOUT_ROOT)/build/eco_1_3

# The stage is redone when the content of an input changes
$(ECO13_CHANGE)/.change.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO13_MK) $(ECO13_SCRIPT) $(ECO13_PATCH) $(LAYOUT_CHANGE_REPAIR) \
	  $(LAYOUT_CHANGE_FINISH) $(LAYOUT_ROOT)/flow/eco_procs.tcl \
	  $(LAYOUT_SHIFT_SDC) $(LAYOUT_CHANGE)/6_final.odb \
	  $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_CHANGE)/scan_chain_*.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(ECO13_CHANGE)/6_1_fill.odb; fi

$(ECO13_CHANGE)/6_1_fill.odb: $(ECO13_CHANGE)/.change.sum
	cp $(LAYOUT_CHANGE)/6_final.odb $(ECO13_CHANGE)/6_eco_change_input.odb
	for sdc in 6_eco_change_input 6_eco_change_routed 6_eco_change_func; do \
	  cp $(LAYOUT_RESULTS)/1_2_yosys.sdc $(ECO13_CHANGE)/$$sdc.sdc; done
	cp $(LAYOUT_SHIFT_SDC) $(ECO13_CHANGE)/6_eco_change_shift_mode.sdc
	rm -f $@
	ECO_INPUT=6_eco_change_input.odb ECO_SDC=6_eco_change_input.sdc ECO_PATCH=$(ECO13_PATCH) \
	  ECO_CHAINS=$(LAYOUT_CHANGE) ECO_OUTPUT=6_eco_change_routed.odb \
	  $(ECO13_FLOW) run RUN_SCRIPT=$(ECO13_SCRIPT) RUN_LOG_NAME_STEM=6_eco_change
	ECO_MODE=shift ECO_INPUT=6_eco_change_routed.odb ECO_SDC=6_eco_change_shift_mode.sdc \
	  ECO_OUTPUT=6_eco_change_shift.odb \
	  $(ECO13_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_REPAIR) RUN_LOG_NAME_STEM=6_eco_change_shift
	ECO_MODE=func ECO_INPUT=6_eco_change_shift.odb ECO_SDC=6_eco_change_routed.sdc \
	  ECO_OUTPUT=6_eco_change_func.odb \
	  $(ECO13_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_REPAIR) RUN_LOG_NAME_STEM=6_eco_change_func
	ECO_INPUT=6_eco_change_func.odb ECO_SDC=6_eco_change_func.sdc ECO_OUTPUT=6_1_fill.odb \
	  $(ECO13_FLOW) run RUN_SCRIPT=$(LAYOUT_CHANGE_FINISH) RUN_LOG_NAME_STEM=6_eco_change_finish
	test -s $@

$(ECO13_CHANGE)/6_final.def: $(ECO13_CHANGE)/6_1_fill.odb
	$(ECO13_FLOW) do-6_report do-gds

.PHONY: layout-change-1-3 layout-change-1-3-report
layout-change-1-3:
	$(MAKE) -f $(ECO13_MK) $(ECO13_CHANGE)/6_final.def
	mkdir -p $(ECO13_OUT)
	for kind in def gds v spef; do cp $(ECO13_CHANGE)/6_final.$$kind $(ECO13_OUT)/rp_tile_final.$$kind; done
	cp $(ECO13_REPORTS)/6_eco_change_removed.txt $(ECO13_OUT)/cells_removed.txt

layout-change-1-3-report:
	$(ECO13_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_report_route
	cat $(ECO13_REPORTS)/6_route_summary.rpt
