# rp_tile: RTL, testbench, layout and sign-off
#
#   make test         what CI runs on every landing
#   make signoff      release 1.3: the base, release 1.2's ECO and release 1.3's ECO from a clean checkout
#                     to GDS, the project's own checks, then the sign-off command on release 1.3's configuration
#   make eco13-views  release 1.3's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
#                     both modes) and their readback; make eco-views gives release 1.2's, make views release 1.1's
#   make signoff-1-2  release 1.2's sign-off, on its ECO's configuration
#   make model        the protocol models (outside CI)

SHELL := /bin/bash
export TMPDIR := /tmp
LANES ?= 4

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

SIGNOFF_CONFIG = signoff/rp_tile.toml
SIGNOFF_OUT    = build/signoff

.PHONY: test function early routed-check model signoff signoff-1-2 signoff-base platform own-checks

# CI
test:
	scripts/run_ci.sh

# Bench, lock and design on the RTL (mutants once the bench passes)
function: platform
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_CORES)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES   ?= 8

# Constraints and taps on the placed layout
early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

# Routed slack, router DRC and antennas against the pending list, and the SLVT share
routed-check: layout-final layout-report
	python3 scripts/check_routed.py $(LAYOUT_WORK)/reports/asap7/rp_tile/eco/6_route_summary.rpt signoff/pending
	python3 scripts/slvt_share.py $(LAYOUT_WORK)/rp_tile_final.v

platform: $(SYNTH_PLATFORM)/config.mk

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi

# The project's own checks of what the sign-off command doesn't measure, on
# the routed layout: routed slack and SLVT share, floorplan and scan targets,
# insertion delay and skew, the scan shift of every chain, the four-state reset
# check, both equivalence proofs and the views
own-checks: routed-check layout-check layout-clock-report sim-scan-shift sim-reset-x equivalence \
  equivalence-layout views

equivalence-layout sim-scan-shift layout-clock-report views: layout-final

# Release 1.1's sign-off on the base, which is SO7's DEF byte for byte
signoff-base: own-checks
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS)
SIGNOFF_WHOLE_CORES ?= 4

# Release 1.3: the base, both ECOs, the own checks of release 1.3's layout,
# then its configuration
signoff: eco13-own-checks
	signoff run $(ECO13_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/eco_1_3 -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS)

# Release 1.2: the base, the ECO, the own checks of the ECO's layout, then the
# ECO's configuration
signoff-1-2: eco-own-checks
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/eco_1_2 -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars and compares the figures
# with that file. The command takes one of the two, not both, so a release is
# recorded first and then passed again with the release bars.
SIGNOFF_FLAGS ?=

# Worst paths of a whole sign-off run by class, in runs/paths.rst
.PHONY: path-record
path-record:
	$(MAKE) --no-print-directory layout-clock-report > $(SIGNOFF_OUT)/clock_report.log
	python3 scripts/path_record.py $(SIGNOFF_OUT)/full --run $(PATH_RECORD_RUN) \
	  --clock-report $(SIGNOFF_OUT)/clock_report.log
PATH_RECORD_RUN ?= SO6

# Hand-off views of the routed tile and their readback, in build/layout/views
# unless LAYOUT_VIEWS names another folder
.PHONY: views
views: layout-views

# Release 1.2: the batch stall counter as an ECO on release 1.1's routed
# database. The frozen RTL, testbench and model are copied to ECO_SOURCES and
# patched there, and the copy is renewed only when its content changes, so
# that the synthesis of it is not redone for a new date alone. A file that
# another patch left beside the sources (a planted fault's .orig) is copied
# too and read by nothing.
ECO_WORK      = build/eco_1_2
ECO_SOURCES   = $(ECO_WORK)/src
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED    = rtl tb model

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r $(ECO_COPIED) $(ECO_SOURCES).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES).new --no-backup-if-mismatch < $$patch || exit 1; done
	! find $(ECO_SOURCES).new -name '*.rej' | grep .
	if diff -r -q $(ECO_SOURCES).new $(ECO_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO_SOURCES).new; \
	  else rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES) && echo "eco: new patched copy in $(ECO_SOURCES)"; fi

# The ECO starts only from release 1.1's routed DEF, that of run SO7
ECO_BASE_DEF        = build/layout/rp_tile_final.def
ECO_BASE_DEF_SHA256 = e1b082d1301fa9bd2725aa5fc8814e4cfcb26fd0496d24172f205aee1daff197
ECO_RTL_LIST        = $$(ls $(CURDIR)/$(ECO_SOURCES)/rtl/*.v | sort | tr '\n' ' ')
ECO_SYNTH_VARS      = SYNTH_RTL="$(ECO_RTL_LIST)" SYNTH_WORK=$(CURDIR)/$(ECO_WORK)/synth

.PHONY: eco-base eco-synth eco-equivalence eco-patch eco-layout eco-equivalence-layout

eco-base: layout-final
	echo "$(ECO_BASE_DEF_SHA256)  $(ECO_BASE_DEF)" | sha256sum --check --strict

# The patched copy, synthesized afresh, and its proof against the patched RTL
eco-synth: eco-sources
	$(MAKE) -f tools/synth.mk synth $(ECO_SYNTH_VARS)

eco-equivalence: eco-synth
	$(MAKE) -f tools/synth.mk eqcheck $(ECO_SYNTH_VARS)

# The patch is derived again and must equal the committed eco/patch.tcl
ECO_LEFS = $(addprefix build/platform/asap7_m7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeregfile_64x64.lef fakeregfile_128x64.lef)

eco-patch: eco-synth synth
	$(MAKE) -f tools/synth.mk eco-counters eco-read-patch
	python3 eco/derive_patch.py --fresh $(ECO_WORK)/synth/rp_tile.v --base build/synth/rp_tile.v \
	  --counters $(ECO_WORK)/counters/rp_counters.v --read-patch $(ECO_WORK)/read_patch/rp_read_patch.v \
	  --lef $(ECO_LEFS) --out $(ECO_WORK)/patch.tcl
	diff -u eco/patch.tcl $(ECO_WORK)/patch.tcl

# The ECO on the base's routed database, through its final DEF, GDS, netlist
# and SPEF in ECO_WORK
eco-layout: eco-base eco-patch
	$(MAKE) -f tools/pnr.mk layout-change

eco-equivalence-layout: eco-layout
	$(MAKE) -f tools/synth.mk equivalence-layout $(ECO_SYNTH_VARS) \
	  LAYOUT_FINAL_NETLIST=$(CURDIR)/$(ECO_WORK)/rp_tile_final.v

# Release 1.2's function checks, and the own checks of the ECO's layout: routed
# slack and SLVT share, floorplan and scan targets, insertion delay and skew,
# the scan shift of every chain, the four-state bench and reset check of the
# patched copy, the macro clock unit testbench on it, both equivalence proofs
# and the views written from the ECO's database
ECO_SIGNOFF_CONFIG = signoff/rp_tile_1_2.toml
ECO_RESULTS        = build/layout/results/asap7/rp_tile/eco_1_2
ECO_SIM_VARS       = SIM_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")" \
  SIM_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")"

.PHONY: eco-model eco-function eco-routed-check eco-layout-check eco-clock-report eco-scan-shift eco-bench-4state \
  eco-reset-x eco-macro-clocks eco-views eco-own-checks eco-rerouted

eco-model: eco-sources
	python3 $(ECO_SOURCES)/model/rp_model.py selftest

eco-function: eco-sources platform
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco_function -j $(SIGNOFF_CORES)

eco-routed-check: eco-layout
	$(MAKE) -f tools/pnr.mk layout-report
	python3 scripts/check_routed.py build/layout/reports/asap7/rp_tile/eco_1_2/6_route_summary.rpt signoff/pending
	python3 scripts/slvt_share.py $(ECO_WORK)/rp_tile_final.v

eco-layout-check: eco-layout
	$(MAKE) -f tools/pnr.mk layout-change-check

eco-clock-report: eco-layout
	$(MAKE) -f tools/pnr.mk layout-clock-report LAYOUT_CLOCK_DEF=$(CURDIR)/$(ECO_WORK)/rp_tile_final.def

eco-scan-shift: eco-layout
	scripts/scan_shift.sh --netlist $(ECO_WORK)/rp_tile_final.v --chains $(ECO_RESULTS) --out $(ECO_WORK)/scan_shift

eco-bench-4state: eco-sources
	$(MAKE) -f tools/sim.mk sim-bench-4state $(ECO_SIM_VARS) SIM_WORK=$(CURDIR)/$(ECO_WORK)/sim

eco-reset-x: eco-synth
	$(MAKE) -f tools/sim.mk sim-reset-x $(ECO_SIM_VARS) SIM_WORK=$(CURDIR)/$(ECO_WORK)/sim \
	  SIM_NETLIST=$(CURDIR)/$(ECO_WORK)/synth/rp_tile.v

eco-macro-clocks: eco-sources
	RTL_DIR=$(CURDIR)/$(ECO_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO_WORK)/unit/macro_clock tests/unit/macro_clock_run.sh

eco-views: eco-layout
	$(MAKE) -f tools/pnr.mk layout-views LAYOUT_VIEWS_DB=$(CURDIR)/$(ECO_RESULTS) \
	  LAYOUT_VIEWS=$(CURDIR)/$(ECO_WORK)/views

# Nets whose wires the ECO changed, by cause
eco-rerouted: eco-layout
	python3 scripts/eco_rerouted.py $(ECO_BASE_DEF) $(ECO_WORK)/rp_tile_final.def --list $(ECO_WORK)/rerouted.txt \
	  --cells $(ECO_WORK)/cells_added.txt

# The routed tile with the ECO's cells highlighted, and a close view of them
.PHONY: eco-picture
eco-picture: eco-rerouted
	QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(CURDIR)/build/platform/asap7_m7 \
	  LAYOUT_DEF=$(CURDIR)/$(ECO_WORK)/rp_tile_final.def LAYOUT_PICTURES=$(CURDIR)/$(ECO_WORK)/pictures/eco \
	  ECO_CELLS=$(CURDIR)/$(ECO_WORK)/cells_added.txt openroad -exit -no_init -threads 4 flow/eco_picture.tcl

eco-own-checks: eco-routed-check eco-layout-check eco-clock-report eco-scan-shift eco-bench-4state eco-reset-x \
  eco-macro-clocks eco-equivalence eco-equivalence-layout eco-views eco-rerouted

# Release 1.3: the core half of the ring's handshakes kept through a core
# reset, as an ECO on release 1.2's routed database. The frozen RTL, testbench
# and model are copied to ECO13_SOURCES with release 1.2's patches and then
# release 1.3's, and the copy is renewed only when its content changes.
ECO13_WORK    = build/eco_1_3
ECO13_SOURCES = $(ECO13_WORK)/src
ECO13_PATCHES = $(ECO_PATCHES) eco/rtl_1_3.patch $(wildcard eco/bench_1_3.patch)

.PHONY: eco13-sources
eco13-sources:
	rm -rf $(ECO13_SOURCES).new
	mkdir -p $(ECO13_SOURCES).new
	cp -r $(ECO_COPIED) $(ECO13_SOURCES).new/
	for patch in $(ECO13_PATCHES); do patch -s -p1 -d $(ECO13_SOURCES).new --no-backup-if-mismatch < $$patch || exit 1; done
	! find $(ECO13_SOURCES).new -name '*.rej' | grep .
	if diff -r -q $(ECO13_SOURCES).new $(ECO13_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO13_SOURCES).new; \
	  else rm -rf $(ECO13_SOURCES) && mv $(ECO13_SOURCES).new $(ECO13_SOURCES) && echo "eco13: new patched copy in $(ECO13_SOURCES)"; fi

# The ECO starts only from release 1.2's routed DEF, that of runs SO9 to SO11
ECO13_BASE_DEF        = $(ECO_WORK)/rp_tile_final.def
ECO13_BASE_DEF_SHA256 = 7d97a7c07fa0fd498f8fa725ba91b334ee4b74b99f953dd2f54e1393387b77ff
ECO13_RTL_LIST        = $$(ls $(CURDIR)/$(ECO13_SOURCES)/rtl/*.v | sort | tr '\n' ' ')
ECO13_SYNTH_VARS      = SYNTH_RTL="$(ECO13_RTL_LIST)" SYNTH_WORK=$(CURDIR)/$(ECO13_WORK)/synth

.PHONY: eco13-base eco13-synth eco13-equivalence eco13-patch eco13-layout eco13-equivalence-layout

eco13-base: eco-layout
	echo "$(ECO13_BASE_DEF_SHA256)  $(ECO13_BASE_DEF)" | sha256sum --check --strict

eco13-synth: eco13-sources
	$(MAKE) -f tools/synth.mk synth $(ECO13_SYNTH_VARS)

eco13-equivalence: eco13-synth
	$(MAKE) -f tools/synth.mk eqcheck $(ECO13_SYNTH_VARS)

# The patch is derived again and must equal the committed eco/patch_1_3.tcl
eco13-patch: eco13-synth eco-synth
	python3 eco/derive_patch_1_3.py --fresh $(ECO13_WORK)/synth/rp_tile.v --base $(ECO_WORK)/synth/rp_tile.v \
	  --lef $(ECO_LEFS) --out $(ECO13_WORK)/patch.tcl
	diff -u eco/patch_1_3.tcl $(ECO13_WORK)/patch.tcl

# The ECO on release 1.2's routed database, through its final DEF, GDS,
# netlist and SPEF in ECO13_WORK, with the list of base cells it removed
eco13-layout: eco13-base eco13-patch
	$(MAKE) -f tools/eco_1_3.mk layout-change-1-3

eco13-equivalence-layout: eco13-layout
	$(MAKE) -f tools/synth.mk equivalence-layout $(ECO13_SYNTH_VARS) \
	  LAYOUT_FINAL_NETLIST=$(CURDIR)/$(ECO13_WORK)/rp_tile_final.v

# Release 1.3's function checks, and the own checks of its layout, as for
# release 1.2
ECO13_SIGNOFF_CONFIG = signoff/rp_tile_1_3.toml
ECO13_RESULTS        = build/layout/results/asap7/rp_tile/eco_1_3
ECO13_SIM_VARS       = SIM_DESIGN=eco/design_1_3.json SIM_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('eco/design_1_3.json'))['files']))")" \
  SIM_BENCH="$$(python3 -c "import json; print(' '.join(json.load(open('eco/design_1_3.json'))['bench']['files']))")"

.PHONY: eco13-model eco13-function eco13-routed-check eco13-layout-check eco13-clock-report eco13-scan-shift \
  eco13-bench-4state eco13-reset-x eco13-macro-clocks eco13-clear-window eco13-lanes eco13-search \
  eco13-lanes-mutants eco13-views eco13-own-checks \
  eco13-rerouted

eco13-model: eco13-sources
	python3 $(ECO13_SOURCES)/model/rp_model.py selftest

eco13-function: eco13-sources platform
	signoff run $(ECO13_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco13_function -j $(SIGNOFF_CORES)

eco13-routed-check: eco13-layout
	$(MAKE) -f tools/eco_1_3.mk layout-change-1-3-report
	python3 scripts/check_routed.py build/layout/reports/asap7/rp_tile/eco_1_3/6_route_summary.rpt signoff/pending
	python3 scripts/slvt_share.py $(ECO13_WORK)/rp_tile_final.v

eco13-layout-check: eco13-layout
	$(MAKE) -f tools/pnr.mk layout-change-check LAYOUT_CHANGE_OUT=$(CURDIR)/$(ECO13_WORK)

eco13-clock-report: eco13-layout
	$(MAKE) -f tools/pnr.mk layout-clock-report LAYOUT_CLOCK_DEF=$(CURDIR)/$(ECO13_WORK)/rp_tile_final.def

eco13-scan-shift: eco13-layout
	scripts/scan_shift.sh --netlist $(ECO13_WORK)/rp_tile_final.v --chains $(ECO13_RESULTS) --out $(ECO13_WORK)/scan_shift

eco13-bench-4state: eco13-sources
	$(MAKE) -f tools/sim.mk sim-bench-4state $(ECO13_SIM_VARS) SIM_WORK=$(CURDIR)/$(ECO13_WORK)/sim

eco13-reset-x: eco13-synth
	$(MAKE) -f tools/sim.mk sim-reset-x $(ECO13_SIM_VARS) SIM_WORK=$(CURDIR)/$(ECO13_WORK)/sim \
	  SIM_NETLIST=$(CURDIR)/$(ECO13_WORK)/synth/rp_tile.v

eco13-macro-clocks: eco13-sources
	RTL_DIR=$(CURDIR)/$(ECO13_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO13_WORK)/unit/macro_clock tests/unit/macro_clock_run.sh

eco13-clear-window: eco13-sources
	RTL_DIR=$(CURDIR)/$(ECO13_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO13_WORK)/unit/clear_window tests/unit/clear_window_run.sh

# The tile's testbench on the tile built with two and three lanes
eco13-lanes: eco13-sources
	DESIGN=$(CURDIR)/eco/design_1_3.json RTL_DIR=$(CURDIR)/$(ECO13_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO13_WORK)/lanes \
	  tests/lanes_run.sh 2 3

# The search-path unit testbench (input stage and lanes) at four, three and two lanes
eco13-search: eco13-sources
	RTL_DIR=$(CURDIR)/$(ECO13_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO13_WORK)/unit/search tests/unit/search_run.sh 4 3 2

# One-line faults of the gearbox against both testbenches above (outside CI)
eco13-lanes-mutants: eco13-sources
	RTL_DIR=$(CURDIR)/$(ECO13_SOURCES)/rtl BUILD_DIR=$(CURDIR)/$(ECO13_WORK)/lanes_mutants tests/lanes_mutants.sh

eco13-views: eco13-layout
	$(MAKE) -f tools/pnr.mk layout-views LAYOUT_VIEWS_DB=$(CURDIR)/$(ECO13_RESULTS) \
	  LAYOUT_VIEWS=$(CURDIR)/$(ECO13_WORK)/views

# Nets whose wires the ECO changed, by cause
eco13-rerouted: eco13-layout
	python3 scripts/eco_rerouted.py $(ECO13_BASE_DEF) $(ECO13_WORK)/rp_tile_final.def \
	  --list $(ECO13_WORK)/rerouted.txt --cells $(ECO13_WORK)/cells_added.txt

# The routed tile with the ECO's cells highlighted, and a close view of them
.PHONY: eco13-picture
eco13-picture: eco13-rerouted
	QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(CURDIR)/build/platform/asap7_m7 \
	  LAYOUT_DEF=$(CURDIR)/$(ECO13_WORK)/rp_tile_final.def LAYOUT_PICTURES=$(CURDIR)/$(ECO13_WORK)/pictures/eco \
	  ECO_CELLS=$(CURDIR)/$(ECO13_WORK)/cells_added.txt ECO_AREA_CELLS='eco_1_3_* u_config.*' \
	  openroad -exit -no_init -threads 4 flow/eco_picture.tcl

eco13-own-checks: eco13-routed-check eco13-layout-check eco13-clock-report eco13-scan-shift eco13-bench-4state \
  eco13-reset-x eco13-macro-clocks eco13-equivalence eco13-equivalence-layout eco13-views eco13-rerouted
