# Sablefish-VPC build

include tools/tools.mk
include tools/sim.mk
.DEFAULT_GOAL := layout

# Layout settings
LAYOUT_DIR ?= $(BUILD)/layout
FUNC_SDC ?= constraints/vpc_top.func.sdc
CORE_UTILIZATION ?= 48
CPUS ?= 0-3
PNR_RUN = taskset -c $(CPUS) $(PNR) -exit

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = $(LAYOUT_DIR)
export REPORTS_DIR = $(LAYOUT_DIR)/reports
export SYNTH_NETLIST
export SDC_FILE = $(FUNC_SDC)
export CORE_UTILIZATION
export NUM_CORES = $(THREADS)

# Run one layout stage, keeping its log
define stage
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@echo "layout: $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1)
endef

# Layout stages, each with its checkpoint
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl
	$(call stage,floorplan)
	@cat $(LAYOUT_DIR)/reports/floorplan.rpt

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/floorplan.odb flow/pdn.tcl
	$(call stage,pdn)

$(LAYOUT_DIR)/scan_insert.odb: $(LAYOUT_DIR)/pdn.odb flow/scan_insert.tcl
	$(call stage,scan_insert)
	@cat $(LAYOUT_DIR)/reports/scan_insert.rpt

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/scan_insert.odb flow/place.tcl flow/settings.tcl $(FUNC_SDC)
	$(call stage,place)
	@cat $(LAYOUT_DIR)/reports/place.rpt

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/place.odb flow/scan_stitch.tcl
	$(call stage,scan_stitch)
	@cat $(LAYOUT_DIR)/reports/scan_stitch.rpt

$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/scan_stitch.odb flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC)
	$(call stage,detail_place)
	@cat $(LAYOUT_DIR)/reports/detail_place.rpt

$(LAYOUT_DIR)/reports/timing.rpt: $(LAYOUT_DIR)/detail_place.odb flow/report.tcl flow/settings.tcl $(FUNC_SDC)
	$(call stage,report)
	@head -3 $(LAYOUT_DIR)/reports/timing.rpt

# Clock trees
# The stages after placement repair scan shift too.
SHIFT_SDC ?= constraints/vpc_top.shift.sdc
export SHIFT_SDC_FILE = $(SHIFT_SDC)
POST_PLACE_SETTINGS := flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/detail_place.odb flow/cts.tcl $(POST_PLACE_SETTINGS)
	$(call stage,cts)

# Measure insertion and skew of a stage at one corner, such as reports/clock_cts.TT.rpt
define clock_report
	CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) $(PNR_RUN) flow/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_$(1).$(2).log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/clock_$(1).$(2).log; exit 1)
	@cat $(LAYOUT_DIR)/reports/clock_$(1).$(2).rpt
endef

$(LAYOUT_DIR)/reports/clock_cts.%.rpt: $(LAYOUT_DIR)/cts.odb flow/clock_report.tcl
	$(call clock_report,cts,$*)

$(LAYOUT_DIR)/reports/clock_final.%.rpt: $(LAYOUT_DIR)/final.odb flow/clock_report.tcl
	$(call clock_report,final,$*)

# Global and detailed routing, fill and the final database
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/cts.odb flow/route.tcl $(POST_PLACE_SETTINGS)
	$(call stage,route)
	@cat $(LAYOUT_DIR)/reports/route.rpt
	@grep -h "slack\|tns\|global route\|extracted" $(LAYOUT_DIR)/reports/route_timing.rpt | grep -v "^max_delay\|^min_delay"

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb

# GDS of the final layout
# KLayout merges it, since the router writes no GDS of its own here.
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	@echo "gds: $@, log in $(LAYOUT_DIR)/logs/gds.log"
	$(GDS_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $< --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1)
	@tail -2 $(LAYOUT_DIR)/logs/gds.log

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan_insert: $(LAYOUT_DIR)/scan_insert.odb
place: $(LAYOUT_DIR)/place.odb
scan_stitch: $(LAYOUT_DIR)/scan_stitch.odb
detail_place: $(LAYOUT_DIR)/detail_place.odb
report: $(LAYOUT_DIR)/reports/timing.rpt
layout: report
cts: $(foreach corner,SS TT FF,$(LAYOUT_DIR)/reports/clock_cts.$(corner).rpt)
route: $(LAYOUT_DIR)/final.def $(foreach corner,SS TT FF,$(LAYOUT_DIR)/reports/clock_final.$(corner).rpt)
gds: $(LAYOUT_DIR)/final.gds

# Picture of the placed layout, or of another stage's (make picture PICTURE_STAGE=final)
# OpenROAD draws it, since the placer writes no images.
PICTURE_STAGE ?= detail_place
PICTURE := $(LAYOUT_DIR)/vpc_top$(if $(filter-out detail_place,$(PICTURE_STAGE)),_$(PICTURE_STAGE)).png

$(PICTURE): $(LAYOUT_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$@ \
		taskset -c $(CPUS) openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1)
	@echo "picture: $@"

picture: $(PICTURE)

# Floorplan and scan targets
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) \
	--floorplan $(LAYOUT_DIR)/floorplan.def --settings flow

check-floorplan: $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.py
	$(CHECK_FLOORPLAN) --stages $(foreach s,pdn scan_insert place scan_stitch,$(LAYOUT_DIR)/$(s).def) \
		--placed $(LAYOUT_DIR)/detail_place.def

# Show that the check fails on a layout with one SRAM turned by 180 degrees
check-floorplan-damaged: $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.py
	sed '0,/fakeram_256x128 + \(FIXED\|PLACED\) \(( [0-9]* [0-9]* )\) F\?N /s//fakeram_256x128 + \1 \2 S /' \
		$(LAYOUT_DIR)/detail_place.def > $(LAYOUT_DIR)/damaged.def
	@if $(CHECK_FLOORPLAN) --placed $(LAYOUT_DIR)/damaged.def > $(LAYOUT_DIR)/reports/check_damaged.rpt \
		|| ! grep "FAIL  SRAM orientation" $(LAYOUT_DIR)/reports/check_damaged.rpt; then \
		cat $(LAYOUT_DIR)/reports/check_damaged.rpt; \
		echo "check-floorplan-damaged: the turned SRAM was not caught"; exit 1; \
	fi
	@echo "check-floorplan-damaged: the turned SRAM failed the check, as it must"

# Scan shift and four-state reset tests (check-scan, check-xprop and their damaged twins)
include tools/checks.mk

# SLVT share of the placed cells
SLVT_DEF ?= $(LAYOUT_DIR)/detail_place.def
SLVT_SHARE = python3 tests/slvt/slvt_share.py --platform $(PLATFORM_DIR)

check-slvt: $(LAYOUT_DIR)/detail_place.odb tests/slvt/slvt_share.py
	$(SLVT_SHARE) --def $(SLVT_DEF)

# Show that the count fails on a copy of the layout with every RVT and LVT cell renamed to SLVT
check-slvt-damaged: $(LAYOUT_DIR)/detail_place.odb tests/slvt/slvt_share.py
	@mkdir -p $(CHECK_DIR)/slvt
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(SLVT_DEF) > $(CHECK_DIR)/slvt/damaged.def
	@if $(SLVT_SHARE) --def $(CHECK_DIR)/slvt/damaged.def > $(CHECK_DIR)/slvt/damaged.rpt \
		|| ! grep -q "slvt: FAIL, SLVT share" $(CHECK_DIR)/slvt/damaged.rpt; then \
		cat $(CHECK_DIR)/slvt/damaged.rpt; \
		echo "check-slvt-damaged: the SLVT cells were not caught"; exit 1; \
	fi
	@tail -1 $(CHECK_DIR)/slvt/damaged.rpt
	@echo "check-slvt-damaged: the renamed layout failed the count, as it must"

.PHONY: check-slvt check-slvt-damaged

# Layout part of continuous integration: the flow through detailed placement,
# then the floorplan and scan check and its failure on a damaged copy
ci-layout: check-floorplan check-floorplan-damaged

# Continuous integration
SIGNOFF_CONFIG := signoff/vpc_top.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v

# Check the model against exact arithmetic and the committed cases
ci-model:
	@echo "ci: model tests"
	PYTHONPYCACHEPREFIX=$(BUILD)/pycache python3 -m unittest discover -s model

# Run sign-off on the sources: lock, design, bench and mutants
ci-signoff:
	@echo "ci: sign-off of the sources ($(CI_SIGNOFF_CHECKS))"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

# Prove the placed netlist equal to the RTL
ci-equiv: $(PLACED_NETLIST)
	@echo "ci: equivalence of the placed netlist with the RTL"
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST)

# Hold the placed design's constraints and taps to the limits
ci-early: $(LAYOUT_DIR)/detail_place.odb
	@echo "ci: early sign-off of the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/detail_place.def

# Shift every scan chain, simulate the reset in four states and count SLVT, each also on a damaged input
ci-checks: check-scan check-scan-damaged check-xprop check-xprop-damaged check-slvt check-slvt-damaged

ci: ci-model ci-signoff ci-layout ci-checks ci-equiv ci-early
	@echo "ci: all steps passed"

clean-layout:
	rm -rf $(LAYOUT_DIR)

.PHONY: floorplan pdn scan_insert place scan_stitch detail_place report layout cts route gds picture \
	check-floorplan check-floorplan-damaged ci ci-layout ci-model ci-signoff ci-checks ci-equiv ci-early clean-layout
