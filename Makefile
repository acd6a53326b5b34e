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

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan_insert: $(LAYOUT_DIR)/scan_insert.odb
place: $(LAYOUT_DIR)/place.odb
scan_stitch: $(LAYOUT_DIR)/scan_stitch.odb
detail_place: $(LAYOUT_DIR)/detail_place.odb
report: $(LAYOUT_DIR)/reports/timing.rpt
layout: report

# Picture of the placed layout
# OpenROAD draws it, since the placer writes no images.
$(LAYOUT_DIR)/vpc_top.png: $(LAYOUT_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/detail_place.def PICTURE_PNG=$@ \
		taskset -c $(CPUS) openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1)
	@echo "picture: $@"

picture: $(LAYOUT_DIR)/vpc_top.png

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

# Layout part of continuous integration: the flow through detailed placement,
# then the floorplan and scan check and its failure on a damaged copy
ci-layout: check-floorplan check-floorplan-damaged

# Continuous integration
SIGNOFF_CONFIG := signoff/vpc_top.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench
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
ci-eqcheck: $(PLACED_NETLIST)
	@echo "ci: equivalence of the placed netlist with the RTL"
	$(MAKE) eqcheck EQ_NETLIST=$(PLACED_NETLIST)

# Hold the placed design's constraints and taps to the limits
ci-early: $(LAYOUT_DIR)/detail_place.odb
	@echo "ci: early sign-off of the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/detail_place.def

ci: ci-model ci-signoff ci-layout ci-eqcheck ci-early
	@echo "ci: all steps passed"

clean-layout:
	rm -rf $(LAYOUT_DIR)

.PHONY: floorplan pdn scan_insert place scan_stitch detail_place report layout picture \
	check-floorplan check-floorplan-damaged ci ci-layout ci-model ci-signoff ci-eqcheck ci-early clean-layout
