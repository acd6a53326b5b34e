# Sablefish-VPC build

# Content stamp of each source file
# A stage depends on the stamps of its sources, and a stamp is written again
# only when its file's content changes, so that a checkout or a touch alone
# rebuilds nothing.
CONTENT_DIR = $(BUILD)/content
content = $(addprefix $(CONTENT_DIR)/,$(addsuffix .sha1,$(1)))

include tools/tools.mk
include tools/sim.mk
.DEFAULT_GOAL := layout

$(CONTENT_DIR)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

# Speed grade
# GRADE=1200 builds the 1.2 GHz grade in a folder of its own, from the same
# synthesized netlist as the 1.066 GHz grade, with its own functional
# constraints and the straps beside the SRAMs drawn by the grid stage. It
# uses RVT and LVT cells alone, since it meets setup without SLVT, and clocks
# its SRAMs 40 ps before the registers' mean at SS, so that their inputs meet
# the SRAM views' 50 ps of hold with little padding (runs/h3.rst).
#
# Its hold repair may also use the kit's delay cells HB1xp67 to HB4xp67, in
# RVT and LVT, which pad 13 to 37 ps at FF each. The flow bars every
# fractional-drive cell, as the kit's platform does for pin access, and the
# placed and routed trial of run c1 found every pin of these eight reachable
# and no violation left (make cell-trial, runs/c1.rst). The other
# fractional-drive cells stay barred. Its ECO stage repairs hold to 9 ps,
# because sign-off read the port inputs' hold up to 4.1 ps below that stage
# in run u1 (runs/u1.rst). The 1.066 GHz grade draws the same straps, which
# feed the rail ends beside the SRAMs from both sides (runs/g1.rst), and
# repairs hold to the same 9 ps, since sign-off read its port inputs' hold
# 3.5 ps below that stage in run v2 (+0.4 ps at FF).
# These settings are set here, not taken from the environment, because a
# make of one grade exports them to the make of the other that it calls.
GRADE ?= 1066
ifeq ($(GRADE),1200)
GRADE_DIR := $(BUILD)/grade_1200
LAYOUT_DIR ?= $(GRADE_DIR)/layout
FUNC_SDC ?= constraints/vpc_top_1200.func.sdc
SHIFT_SDC ?= constraints/vpc_top_1200.shift.sdc
LAYOUT_VTS := RVT LVT
SRAM_STRAPS := 1
SRAM_CLOCK_OFFSET := -40
HOLD_CELLS := $(foreach size,1 2 3 4,$(foreach flavor,R L,HB$(size)xp67_ASAP7_75t_$(flavor)))
ECO_HOLD_MARGIN := 9.0
CLK_PERIOD_PS ?= 833
CHECK_DIR ?= $(GRADE_DIR)/checks
HANDOFF_DIR ?= $(GRADE_DIR)/handoff
HANDOFF_WORK ?= $(GRADE_DIR)/handoff_work
HANDOFF_DB ?= $(LAYOUT_DIR)/eco.odb
HANDOFF_SPEF ?= $(LAYOUT_DIR)/eco.spef
HANDOFF_NETLIST ?= $(LAYOUT_DIR)/eco.v
HANDOFF_DEF ?= $(LAYOUT_DIR)/eco.def
HANDOFF_GDS ?= $(LAYOUT_DIR)/eco.gds
VIEWS_DIR ?= views/grade_1200
TOP_SDC ?= tests/top/vpc_pair_1200.sdc
SIGNOFF_CONFIG ?= signoff/vpc_top_1200.toml
else ifeq ($(GRADE),1066)
LAYOUT_VTS := RVT LVT
SRAM_STRAPS := 1
SRAM_CLOCK_OFFSET :=
HOLD_CELLS :=
ECO_HOLD_MARGIN := 9.0
else
$(error GRADE is 1066 or 1200, not $(GRADE))
endif
CLK_PERIOD_PS ?= 938

# Compact derivative
# DERIVATIVE=compact builds a second 1.066 GHz layout in a folder of its own,
# at 60% starting utilization, from the grades' synthesized netlist. The core
# is then too short for the index
# SRAMs under the position SRAMs, so the two are stacked in a column of their
# own (SRAM_ARRANGEMENT), and the grid stage draws the straps beside the SRAMs,
# as in the 1.2 GHz grade.
DERIVATIVE ?= released
ifeq ($(DERIVATIVE),compact)
ifneq ($(GRADE),1066)
$(error DERIVATIVE=compact is a layout of the 1.066 GHz grade)
endif
DERIVATIVE_DIR := $(BUILD)/compact
LAYOUT_DIR ?= $(DERIVATIVE_DIR)/layout
# The die is rounded up to whole rows and sites, so the setting is a quarter
# point over the 60% that the floorplan must start at.
CORE_UTILIZATION := 60.25
SRAM_ARRANGEMENT := index_column
SRAM_STRAPS := 1
GRID_PITCH := 8.64
# Its ECO stage takes out the hold buffers that the extracted routes do not
# need (run n5) and pads hold misses at their own pins before the stage's
# repair (run m3).
ECO_EDITS := flow/trim_hold_buffers.tcl flow/pad_hold_ends.tcl
# Its ECO repair keeps a hold margin of 3 ps, with which sign-off read +7.8 ps
# at FF in run v2.
ECO_HOLD_MARGIN := 3.0
# From release 1.6 it clocks its SRAMs about 90 ps before the registers' mean
# at SS, from buffers beside the tree nets that they hang on, and its hold
# repair may use the kit's delay cells, as the 1.2 GHz grade's does (runs h4
# and n1 to n5).
SRAM_CLOCK_OFFSET := -90
SRAM_CLOCK_BUFFER := tap
HOLD_CELLS := $(foreach size,1 2 3 4,$(foreach flavor,R L,HB$(size)xp67_ASAP7_75t_$(flavor)))
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_NETLIST_PREREQUISITE := $(SYNTH_NETLIST)
CHECK_DIR ?= $(DERIVATIVE_DIR)/checks
HANDOFF_DIR ?= $(DERIVATIVE_DIR)/handoff
HANDOFF_WORK ?= $(DERIVATIVE_DIR)/handoff_work
HANDOFF_DB ?= $(LAYOUT_DIR)/eco.odb
HANDOFF_SPEF ?= $(LAYOUT_DIR)/eco.spef
HANDOFF_NETLIST ?= $(LAYOUT_DIR)/eco.v
HANDOFF_DEF ?= $(LAYOUT_DIR)/eco.def
HANDOFF_GDS ?= $(LAYOUT_DIR)/eco.gds
VIEWS_DIR ?= views/compact
SIGNOFF_CONFIG ?= signoff/vpc_top_compact.toml
else ifeq ($(DERIVATIVE),released)
CORE_UTILIZATION := 48
SRAM_ARRANGEMENT := stacked
GRID_PITCH := 10.8
SRAM_CLOCK_BUFFER :=
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_NETLIST_PREREQUISITE := $(SYNTH_NETLIST)
else
$(error DERIVATIVE is released or compact, not $(DERIVATIVE))
endif
export LAYOUT_VTS SRAM_STRAPS SRAM_CLOCK_OFFSET SRAM_CLOCK_BUFFER HOLD_CELLS ECO_HOLD_MARGIN SRAM_ARRANGEMENT GRID_PITCH

# Layout settings
LAYOUT_DIR ?= $(BUILD)/layout
FUNC_SDC ?= constraints/vpc_top.func.sdc
CPUS ?= 0-3
PNR_RUN = taskset -c $(CPUS) $(PNR) -exit

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = $(LAYOUT_DIR)
export REPORTS_DIR = $(LAYOUT_DIR)/reports
export LAYOUT_NETLIST
export SDC_FILE = $(FUNC_SDC)
export CORE_UTILIZATION
export NUM_CORES = $(THREADS)

# Run one layout stage, keeping its log
define stage
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@echo "layout: $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1)
endef

# Record the grade's settings, so that a change of one builds the layout again
# The derivative's own settings are recorded in its folder alone, so that the
# released layouts' records stay as they were.
LAYOUT_SETTINGS := $(LAYOUT_DIR)/settings.txt
DERIVATIVE_SETTINGS := $(if $(filter compact,$(DERIVATIVE)),"CORE_UTILIZATION=$(CORE_UTILIZATION)" "SRAM_ARRANGEMENT=$(SRAM_ARRANGEMENT)" "GRID_PITCH=$(GRID_PITCH)" "SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER)")

$(LAYOUT_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "LAYOUT_VTS=$(LAYOUT_VTS)" "SRAM_STRAPS=$(SRAM_STRAPS)" "SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET)" \
		"HOLD_CELLS=$(HOLD_CELLS)" "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" $(DERIVATIVE_SETTINGS) | cmp -s - $@ \
		|| printf '%s\n' "LAYOUT_VTS=$(LAYOUT_VTS)" "SRAM_STRAPS=$(SRAM_STRAPS)" "SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET)" \
		"HOLD_CELLS=$(HOLD_CELLS)" "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" $(DERIVATIVE_SETTINGS) > $@

# Layout stages, each with its checkpoint
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST_PREREQUISITE) $(LAYOUT_SETTINGS) $(call content,flow/floorplan.tcl)
	$(call stage,floorplan)
	@cat $(LAYOUT_DIR)/reports/floorplan.rpt

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/floorplan.odb $(call content,flow/pdn.tcl)
	$(call stage,pdn)

$(LAYOUT_DIR)/scan_insert.odb: $(LAYOUT_DIR)/pdn.odb $(call content,flow/scan_insert.tcl)
	$(call stage,scan_insert)
	@cat $(LAYOUT_DIR)/reports/scan_insert.rpt

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/scan_insert.odb $(call content,flow/place.tcl flow/settings.tcl $(FUNC_SDC))
	$(call stage,place)
	@cat $(LAYOUT_DIR)/reports/place.rpt

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/place.odb $(call content,flow/scan_stitch.tcl)
	$(call stage,scan_stitch)
	@cat $(LAYOUT_DIR)/reports/scan_stitch.rpt

$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/scan_stitch.odb $(call content,flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC))
	$(call stage,detail_place)
	@cat $(LAYOUT_DIR)/reports/detail_place.rpt

$(LAYOUT_DIR)/reports/timing.rpt: $(LAYOUT_DIR)/detail_place.odb $(call content,flow/report.tcl flow/settings.tcl $(FUNC_SDC))
	$(call stage,report)
	@head -3 $(LAYOUT_DIR)/reports/timing.rpt

# Clock trees
# The stages after placement repair scan shift too.
SHIFT_SDC ?= constraints/vpc_top.shift.sdc
export SHIFT_SDC_FILE = $(SHIFT_SDC)
POST_PLACE_SETTINGS := flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/detail_place.odb $(call content,flow/cts.tcl flow/scan_order.tcl $(POST_PLACE_SETTINGS))
	$(call stage,cts)

# Measure insertion and skew of a stage at one corner, such as reports/clock_cts.TT.rpt
define clock_report
	CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) $(PNR_RUN) flow/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_$(1).$(2).log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/clock_$(1).$(2).log; exit 1)
	@cat $(LAYOUT_DIR)/reports/clock_$(1).$(2).rpt
endef

$(LAYOUT_DIR)/reports/clock_cts.%.rpt: $(LAYOUT_DIR)/cts.odb $(call content,flow/clock_report.tcl)
	$(call clock_report,cts,$*)

$(LAYOUT_DIR)/reports/clock_eco.%.rpt: $(LAYOUT_DIR)/eco.odb $(call content,flow/clock_report.tcl)
	$(call clock_report,eco,$*)

# Global and detailed routing, fill and the final database
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/cts.odb $(call content,flow/route.tcl $(POST_PLACE_SETTINGS) $(NET_LAYERS_HOOK))
	$(call stage,route)
	@cat $(LAYOUT_DIR)/reports/route.rpt
	@grep -h "slack\|tns\|global route\|extracted" $(LAYOUT_DIR)/reports/route_timing.rpt | grep -v "^max_delay\|^min_delay"

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb

# Timing ECO of the routed layout
# Where setup or hold misses, the stage repairs it on the routed database, and
# otherwise copies the route's database, DEF and SPEF. ECO_EDITS may name
# scripts of edits to apply first, in order. The GDS, the clock reports, sign-off and the
# hand-off views read the stage's outputs.
ECO_EDITS ?=
export ECO_EDITS

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/final.odb $(call content,flow/eco.tcl $(POST_PLACE_SETTINGS) $(ECO_REPAIR_HOOK) $(ECO_EDITS))
	$(call stage,eco)
	@cat $(LAYOUT_DIR)/reports/eco.rpt

$(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.spef: $(LAYOUT_DIR)/eco.odb

# Show the ECO stage repairing a damaged copy of the routed layout
# tests/eco/damage.tcl slows the three worst setup paths at SS and takes ten
# hold buffers off the worst hold paths at FF. The stage must repair every
# miss that this leaves without making any figure worse. On an undamaged copy
# with the edits of tests/eco/slower.tcl, which slow the worst path at FF,
# the stage must stop on that figure.
ECO_CHECK_DIR = $(CHECK_DIR)/eco

# Run one session on a copy in a folder of its own
define eco_check_run
	RESULTS_DIR=$(ECO_CHECK_DIR)/$(1) REPORTS_DIR=$(ECO_CHECK_DIR)/$(1)/reports $(2) $(PNR_RUN) $(3) \
		> $(ECO_CHECK_DIR)/$(1)/$(basename $(notdir $(3))).log 2>&1
endef

check-eco-damaged: $(LAYOUT_DIR)/final.odb flow/eco.tcl $(ECO_REPAIR_HOOK) tests/eco/damage.tcl tests/eco/slower.tcl
	rm -rf $(ECO_CHECK_DIR)
	mkdir -p $(ECO_CHECK_DIR)/damaged/reports $(ECO_CHECK_DIR)/slower/reports
	cp $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(ECO_CHECK_DIR)/damaged/
	cp $(LAYOUT_DIR)/final.odb $(ECO_CHECK_DIR)/slower/
	@echo "check-eco-damaged: damaging a copy of the routed layout, log in $(ECO_CHECK_DIR)/damaged/damage.log"
	@$(call eco_check_run,damaged,,tests/eco/damage.tcl) || (tail -20 $(ECO_CHECK_DIR)/damaged/damage.log; exit 1)
	@grep "^damage:" $(ECO_CHECK_DIR)/damaged/damage.log | grep -v "removed hold"
	@echo "check-eco-damaged: repairing it, log in $(ECO_CHECK_DIR)/damaged/eco.log"
	@$(call eco_check_run,damaged,,flow/eco.tcl) || (tail -20 $(ECO_CHECK_DIR)/damaged/eco.log; exit 1)
	@cat $(ECO_CHECK_DIR)/damaged/reports/eco.rpt
	@grep -q "^eco: misses setup" $(ECO_CHECK_DIR)/damaged/eco.log && grep -q "^eco: misses hold" $(ECO_CHECK_DIR)/damaged/eco.log \
		|| (echo "check-eco-damaged: the damaged copy did not miss both setup and hold"; exit 1)
	@grep -q "^ECO of vpc_top: repaired" $(ECO_CHECK_DIR)/damaged/reports/eco.rpt \
		|| (echo "check-eco-damaged: the damaged copy was not repaired"; exit 1)
	@echo "check-eco-damaged: slowing an undamaged copy, log in $(ECO_CHECK_DIR)/slower/eco.log"
	@if $(call eco_check_run,slower,ECO_EDITS=tests/eco/slower.tcl,flow/eco.tcl); then \
		echo "check-eco-damaged: the slower copy passed the stage"; exit 1; \
	fi
	@grep "^slower:\|^worse:\|^still misses:" $(ECO_CHECK_DIR)/slower/eco.log $(ECO_CHECK_DIR)/slower/reports/eco.rpt
	@grep -q "^worse: setup slack, func ff" $(ECO_CHECK_DIR)/slower/reports/eco.rpt \
		|| (echo "check-eco-damaged: the slower copy did not fail on setup slack, func ff"; exit 1)
	@echo "check-eco-damaged: the damaged copy was repaired and the slower copy stopped the stage, as they must"

.PHONY: check-eco-damaged

# GDS of the final layout
# KLayout merges it, since the router writes no GDS of its own here.
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The GDS depends on the content of the database's DEF, whose stamp is taken
# after the ECO stage has run, because make may read the DEF's date before
# that stage writes it (runs k2 and v2).
$(LAYOUT_DIR)/eco.gds: $(call content,$(LAYOUT_DIR)/eco.def)
$(call content,$(LAYOUT_DIR)/eco.def): $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/eco.gds: $(LAYOUT_DIR)/eco.def $(call content,flow/gds.py)
	@echo "gds: $@, log in $(LAYOUT_DIR)/logs/gds.log"
	$(GDS_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --vts "$(LAYOUT_VTS)" --def $< --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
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
route: $(LAYOUT_DIR)/final.def
eco: $(LAYOUT_DIR)/eco.def $(foreach corner,SS TT FF,$(LAYOUT_DIR)/reports/clock_eco.$(corner).rpt)
gds: $(LAYOUT_DIR)/eco.gds

# Picture of the placed layout, or of another stage's (make picture PICTURE_STAGE=final)
# OpenROAD draws it, since the placer writes no images.
PICTURE_STAGE ?= detail_place
PICTURE := $(LAYOUT_DIR)/vpc_top$(if $(filter-out detail_place,$(PICTURE_STAGE)),_$(PICTURE_STAGE)).png

$(PICTURE): $(LAYOUT_DIR)/$(PICTURE_STAGE).odb $(call content,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$@ \
		taskset -c $(CPUS) openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1)
	@echo "picture: $@"

picture: $(PICTURE)


# Setup endpoints of a routed layout by slack, path group and unit, with the file read
# ENDPOINT_DB names the layout, and its SPEF lies beside it. With GRADE=1200
# and release 1.1's layout, it shows what the grade's constraints ask of it.
ENDPOINT_DB ?= $(LAYOUT_DIR)/eco.odb
ENDPOINT_REPORT ?= $(LAYOUT_DIR)/reports/endpoint_slack.rpt

endpoint-slack: $(ENDPOINT_DB) flow/endpoint_slack.tcl flow/corners.tcl $(FUNC_SDC)
	@mkdir -p $(dir $(ENDPOINT_REPORT))
	@echo "endpoint-slack: $(ENDPOINT_DB) against $(FUNC_SDC), log in $(ENDPOINT_REPORT).log"
	ENDPOINT_DB=$(ENDPOINT_DB) ENDPOINT_SPEF=$(basename $(ENDPOINT_DB)).spef ENDPOINT_REPORT=$(ENDPOINT_REPORT) \
		$(PNR_RUN) flow/endpoint_slack.tcl > $(ENDPOINT_REPORT).log 2>&1 || (tail -20 $(ENDPOINT_REPORT).log; exit 1)
	@sed -n '1,/^Worst five/p' $(ENDPOINT_REPORT)

.PHONY: endpoint-slack

# Hold buffers of the final layout by class, with their area and leakage at TT
HOLD_STAGE ?= eco

hold-report: $(LAYOUT_DIR)/$(HOLD_STAGE).odb flow/hold_report.tcl flow/corners.tcl
	@echo "hold-report: $(HOLD_STAGE).odb, log in $(LAYOUT_DIR)/logs/hold_report.log"
	HOLD_STAGE=$(HOLD_STAGE) $(PNR_RUN) flow/hold_report.tcl > $(LAYOUT_DIR)/logs/hold_report.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/hold_report.log; exit 1)
	@cat $(LAYOUT_DIR)/reports/hold_buffers.rpt

# Worst hold path into each padded end, with the clocks, the pin's hold time
# and the arrival without the buffers, and the counts by SRAM and pin group
hold-paths: $(LAYOUT_DIR)/$(HOLD_STAGE).odb flow/hold_paths.tcl flow/corners.tcl
	@echo "hold-paths: $(HOLD_STAGE).odb, log in $(LAYOUT_DIR)/logs/hold_paths.log"
	HOLD_STAGE=$(HOLD_STAGE) $(PNR_RUN) flow/hold_paths.tcl > $(LAYOUT_DIR)/logs/hold_paths.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/hold_paths.log; exit 1)

# Clock arrival of each SRAM with the worst slack into its inputs and out of
# its read port, such as reports/sram_timing.eco.SS.rpt
SRAM_STAGE ?= eco

sram-timing: $(LAYOUT_DIR)/$(SRAM_STAGE).odb flow/sram_timing.tcl flow/corners.tcl
	@for corner in SS FF; do \
		echo "sram-timing: $(SRAM_STAGE).odb at $$corner, log in $(LAYOUT_DIR)/logs/sram_timing.$$corner.log"; \
		SRAM_STAGE=$(SRAM_STAGE) SRAM_CORNER=$$corner $(PNR_RUN) flow/sram_timing.tcl > $(LAYOUT_DIR)/logs/sram_timing.$$corner.log 2>&1 \
			|| { tail -20 $(LAYOUT_DIR)/logs/sram_timing.$$corner.log; exit 1; }; \
		cat $(LAYOUT_DIR)/reports/sram_timing.$(SRAM_STAGE).$$corner.rpt; \
	done

# Latest path of one port at one corner, stage by stage with the places of its
# cells, such as make port-path PORT='axi_awaddr[19]' CORNER=SS
PORT ?= axi_awaddr[19]
CORNER ?= SS

port-path: $(LAYOUT_DIR)/$(HOLD_STAGE).odb flow/port_path.tcl flow/corners.tcl
	@echo "port-path: $(PORT) at $(CORNER) in $(HOLD_STAGE).odb, log in $(LAYOUT_DIR)/logs/port_path.log"
	PORT_PATH_DB=$(LAYOUT_DIR)/$(HOLD_STAGE).odb PORT_PATH_SPEF=$(LAYOUT_DIR)/$(HOLD_STAGE).spef \
		PORT_PATH_PORT='$(PORT)' PORT_PATH_CORNER=$(CORNER) \
		$(PNR_RUN) flow/port_path.tcl > $(LAYOUT_DIR)/logs/port_path.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/port_path.log; exit 1)
	@grep '^port_path:' $(LAYOUT_DIR)/logs/port_path.log

.PHONY: hold-report hold-paths sram-timing port-path

# Floorplan, pin and scan targets
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow --derivative $(DERIVATIVE)
FLOORPLAN_DEF = $(LAYOUT_DIR)/floorplan.def

check-floorplan: $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.py
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) \
		--stages $(foreach s,pdn scan_insert place scan_stitch,$(LAYOUT_DIR)/$(s).def) \
		--layout $(LAYOUT_DIR)/detail_place.def --pin-order $(LAYOUT_DIR)/vpc_top.pins

# Hold the routed layout to the same targets
check-floorplan-final: $(LAYOUT_DIR)/eco.def flow/check_floorplan.py
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --layout $(LAYOUT_DIR)/eco.def \
		--pin-order $(LAYOUT_DIR)/vpc_top.pins

# Show that each target fails on a damaged copy of the layout
# Each copy changes one thing, and the check must report the FAIL line named
# beside it. DAMAGED_DEF may also be the routed DEF.
DAMAGED_DEF ?= $(LAYOUT_DIR)/detail_place.def
DAMAGED_DIR = $(CHECK_DIR)/floorplan

# Run the check on one damaged copy and count it as missed unless the item fails
# Call it in the shell line of the target, which keeps the names in missed.
define damaged_run
	if $(CHECK_FLOORPLAN) --floorplan $(2) --layout $(3) > $(DAMAGED_DIR)/$(1).rpt \
		|| ! grep -q "^FAIL  $(4)" $(DAMAGED_DIR)/$(1).rpt; then \
		missed="$$missed $(1)"; \
		echo "check-floorplan-damaged: $(1) was not caught, see $(DAMAGED_DIR)/$(1).rpt"; \
	else \
		echo "check-floorplan-damaged: $(1): $$(grep -m1 "^FAIL  $(4)" $(DAMAGED_DIR)/$(1).rpt)"; \
	fi
endef

check-floorplan-damaged: $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.py
	@mkdir -p $(DAMAGED_DIR)
	@echo "check-floorplan-damaged: writing damaged copies of $(FLOORPLAN_DEF) and $(DAMAGED_DEF)"
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.1) } /^ROW / { $$8 = int($$8 * 1.1) } { print }' \
		$(FLOORPLAN_DEF) > $(DAMAGED_DIR)/wide_core.def
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.04) } { print }' $(DAMAGED_DEF) > $(DAMAGED_DIR)/wide_die.def
	awk '/^DIEAREA/ { top = $$8 } /^ *- / { pin = ($$2 == "tri_valid" && $$3 == "+") } \
		pin && /\+ (FIXED|PLACED) \(/ { $$5 = top - 128; pin = 0 } { print }' \
		$(DAMAGED_DEF) > $(DAMAGED_DIR)/pin_north.def
	awk 'NR == FNR { if ($$1 == "-") pin = $$2; if (/\+ (FIXED|PLACED) \(/ && pin ~ /^vtx_data\[[37]\]$$/) at[pin] = $$0; next } \
		/^ *- / { pin = $$2 } /\+ (FIXED|PLACED) \(/ && pin == "vtx_data[3]" { print at["vtx_data[7]"]; next } \
		/\+ (FIXED|PLACED) \(/ && pin == "vtx_data[7]" { print at["vtx_data[3]"]; next } { print }' \
		$(DAMAGED_DEF) $(DAMAGED_DEF) > $(DAMAGED_DIR)/pins_swapped.def
	awk '/^ *- file_region \(/ { $$8 += 20000 } { print }' $(DAMAGED_DEF) > $(DAMAGED_DIR)/wide_file_region.def
	sed '0,/fakeram_256x128 + \(FIXED\|PLACED\) \(( [0-9]* [0-9]* )\) F\?N /s//fakeram_256x128 + \1 \2 S /' \
		$(DAMAGED_DEF) > $(DAMAGED_DIR)/sram_turned.def
	awk -v wire="M8 ( 10000 1000 ) ( * 5000 )" \
		'/^ *- tri_valid \( PIN tri_valid \)/ { net = 1; if (sub(/ ;$$/, " + ROUTED " wire " ;")) net = 0 } \
		net && sub(/\+ ROUTED /, "+ ROUTED " wire " NEW ") { net = 0 } { print }' \
		$(DAMAGED_DEF) > $(DAMAGED_DIR)/wire_m8.def
	@missed=""; \
	$(call damaged_run,wide_core,$(DAMAGED_DIR)/wide_core.def,$(DAMAGED_DEF),starting utilization); \
	$(call damaged_run,wide_die,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/wide_die.def,outline); \
	$(call damaged_run,pin_north,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/pin_north.def,pin sides); \
	$(call damaged_run,pins_swapped,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/pins_swapped.def,pin order north); \
	$(call damaged_run,wide_file_region,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/wide_file_region.def,file region bounds); \
	$(call damaged_run,sram_turned,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/sram_turned.def,SRAM orientation); \
	$(call damaged_run,wire_m8,$(FLOORPLAN_DEF),$(DAMAGED_DIR)/wire_m8.def,signal wires); \
	if [ -n "$$missed" ]; then echo "check-floorplan-damaged: not caught:$$missed"; exit 1; fi; \
	echo "check-floorplan-damaged: all seven damaged copies failed the check, as they must"

# Clock insertion, skew and port registers of the routed layout
CLOCK_REPORTS ?= $(foreach corner,SS TT FF,$(LAYOUT_DIR)/reports/clock_eco.$(corner).rpt)
CHECK_CLOCK = python3 flow/check_clock.py --stage eco --clk-period $(CLK_PERIOD_PS)

check-clock: $(CLOCK_REPORTS) flow/check_clock.py
	$(CHECK_CLOCK) $(CLOCK_REPORTS)

# Show that the check fails on a copy of the SS report with a late, wide clk tree
# The mean moves 120 ps later and the latest register 220 ps, so the insertion,
# the skew and the farthest port register (set to 60 ps) all miss.
check-clock-damaged: $(LAYOUT_DIR)/reports/clock_eco.SS.rpt flow/check_clock.py
	@mkdir -p $(CHECK_DIR)/clock
	awk '$$1 == "clk" && NF == 9 { $$3 += 120; $$4 += 120; $$5 += 220; $$6 = $$5 - $$4; $$8 = 60.0 } \
		$$1 == "clk" && /port registers, farthest/ { $$6 = 60.0 } { print }' \
		$< > $(CHECK_DIR)/clock/damaged.SS.rpt
	@missed=""; \
	$(CHECK_CLOCK) $(CHECK_DIR)/clock/damaged.SS.rpt > $(CHECK_DIR)/clock/damaged.rpt && missed=" the exit status"; \
	for item in "FAIL  clk insertion at SS" "FAIL  clk skew at SS" "FAIL  clk port registers at SS" "PASS  aclk skew at SS"; do \
		grep -q "^$$item" $(CHECK_DIR)/clock/damaged.rpt || missed="$$missed, $$item"; \
	done; \
	grep -E "^(FAIL|check_clock)" $(CHECK_DIR)/clock/damaged.rpt; \
	if [ -n "$$missed" ]; then echo "check-clock-damaged: the late tree was not caught:$$missed"; exit 1; fi; \
	echo "check-clock-damaged: the damaged report failed the check, as it must"

.PHONY: check-clock check-clock-damaged check-floorplan-final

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

# Limits of the 1.2 GHz grade against the locked ones of the 1.066 GHz grade
COMPARE_LIMITS = python3 tests/grade/compare_limits.py signoff/vpc_top.limits.toml

check-limits-1200: signoff/vpc_top.limits.toml signoff/vpc_top_1200.limits.toml tests/grade/compare_limits.py
	$(COMPARE_LIMITS) signoff/vpc_top_1200.limits.toml

# Show that the comparison fails on a copy of the grade's limits with more cells, a looser drop and a shorter AXI input budget
check-limits-1200-damaged: signoff/vpc_top.limits.toml signoff/vpc_top_1200.limits.toml tests/grade/compare_limits.py
	@mkdir -p $(CHECK_DIR)/limits
	sed -e 's/^cells = 96000$$/cells = 120000/' -e 's/^ir_drop_pct = 3.0$$/ir_drop_pct = 4.0/' \
		-e '/^name = "axi_\*"/,/^input_ns/s/^input_ns = .*/input_ns = [0.0, 0.400]/' \
		signoff/vpc_top_1200.limits.toml > $(CHECK_DIR)/limits/damaged_1200.limits.toml
	@missed=""; \
	$(COMPARE_LIMITS) $(CHECK_DIR)/limits/damaged_1200.limits.toml > $(CHECK_DIR)/limits/damaged.rpt && missed=" the exit status"; \
	for item in "FAIL  cells:" "FAIL  limits.ir_drop_pct:" "FAIL  timing.port[axi_* func].input_ns:" \
		"PASS  timing.clock[clk func].period_ns:"; do \
		grep -qF "$$item" $(CHECK_DIR)/limits/damaged.rpt || missed="$$missed, $$item"; \
	done; \
	grep -E "^FAIL|^compare_limits: (PASS|FAIL)" $(CHECK_DIR)/limits/damaged.rpt; \
	if [ -n "$$missed" ]; then echo "check-limits-1200-damaged: the loosened copy was not caught:$$missed"; exit 1; fi; \
	echo "check-limits-1200-damaged: the loosened copy failed the comparison, as it must"

# Abstract of the 1.2 GHz grade against release 1.1's
# Set LEF_1200 to views/grade_1200/vpc_top.lef to compare the committed view.
LEF_1200 ?= $(BUILD)/grade_1200/handoff/vpc_top.lef
COMPARE_LEF = python3 tests/grade/compare_lef.py views/vpc_top.lef

check-lef-1200: $(LEF_1200) views/vpc_top.lef tests/grade/compare_lef.py
	$(COMPARE_LEF) $(LEF_1200)

# Show that the comparison passes on an identical copy of release 1.1's abstract
# and fails on a copy with vtx_data[3] moved one M5 track (48 nm) east
check-lef-1200-damaged: views/vpc_top.lef tests/grade/compare_lef.py
	@mkdir -p $(CHECK_DIR)/lef
	cp views/vpc_top.lef $(CHECK_DIR)/lef/same.lef
	awk '/^  PIN / { pin = $$2 } pin == "vtx_data[3]" && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); \
		$$4 = sprintf("%.3f", $$4 + 0.048) } { print }' views/vpc_top.lef > $(CHECK_DIR)/lef/pin_moved.lef
	@$(COMPARE_LEF) $(CHECK_DIR)/lef/same.lef > $(CHECK_DIR)/lef/same.rpt \
		|| (cat $(CHECK_DIR)/lef/same.rpt; echo "check-lef-1200-damaged: the identical copy failed the comparison"; exit 1)
	@tail -1 $(CHECK_DIR)/lef/same.rpt
	@missed=""; \
	$(COMPARE_LEF) $(CHECK_DIR)/lef/pin_moved.lef > $(CHECK_DIR)/lef/pin_moved.rpt && missed=" the exit status"; \
	for item in "FAIL  pin vtx_data[3] shapes:" "FAIL  pin shapes:" "PASS  pin order north:"; do \
		grep -qF "$$item" $(CHECK_DIR)/lef/pin_moved.rpt || missed="$$missed, $$item"; \
	done; \
	grep -E "^FAIL|^compare_lef: (PASS|FAIL)" $(CHECK_DIR)/lef/pin_moved.rpt; \
	if [ -n "$$missed" ]; then echo "check-lef-1200-damaged: the moved pin was not caught:$$missed"; exit 1; fi; \
	echo "check-lef-1200-damaged: the moved pin failed the comparison, as it must"

.PHONY: check-limits-1200 check-limits-1200-damaged check-lef-1200 check-lef-1200-damaged

# Sign-off of every configuration
# Each grade's layout is built to GDS with the clock reports of its ECO stage,
# then the sign-off command and the project's own checks run on it, and on the
# compact derivative. Every part runs even when another fails, and the target
# fails when any part does. Only a last line of SIGNOFF PASS counts, since
# OPEN still leaves pending items. SIGNOFF_FLAGS adds options to the command,
# such as --record.
FINAL_DEF = $(LAYOUT_DIR)/eco.def
FINAL_NETLIST = $(LAYOUT_DIR)/eco.v
SIGNOFF_LOG = $(LAYOUT_DIR)/logs/signoff.log
SIGNOFF_ARGS_check-slvt := SLVT_DEF=$(FINAL_DEF)
SIGNOFF_ARGS_check-scan := SCAN_NETLIST=$(FINAL_NETLIST) SCAN_RECORD=$(LAYOUT_DIR)/scan_chains_cts.txt
SIGNOFF_ARGS_check-xprop := XPROP_NETLIST=$(FINAL_NETLIST)

# Run the command on one configuration, keeping its log
define signoff_command
	@mkdir -p $(dir $(2))
	@echo "signoff: signoff run $(1), log in $(2)"
	@signoff run $(1) -D build=$(BUILD) $(SIGNOFF_FLAGS) > $(2) 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^[[:space:]]*$$' $(2) | tail -1); \
	grep -E "FAIL|OPEN" $(2) | head -40; \
	echo "signoff: exit $$status, $$verdict"; \
	[ $$status -eq 0 ] && [ "$${verdict#SIGNOFF PASS }" != "$$verdict" ]
endef

signoff-run:
	$(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_LOG))

SIGNOFF_LAYOUTS := GRADE=1066 GRADE=1200 DERIVATIVE=compact

signoff:
	@failed=""; \
	for layout in $(SIGNOFF_LAYOUTS); do \
		echo "signoff: building $$layout to GDS and the clock reports of its ECO stage"; \
		if $(MAKE) -k $$layout gds eco; then \
			$(MAKE) $$layout signoff-grade || failed="$$failed $$layout"; \
		else \
			failed="$$failed $$layout (the layout, so its own checks did not run)"; \
			$(MAKE) $$layout signoff-run || failed="$$failed, its signoff-run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS in all three configurations and every own check passed"

# Sign-off of one layout and its own checks, each run even when another fails
# The 1.2 GHz grade adds the comparison of its limits and of its abstract with
# the 1.066 GHz grade's.
GRADE_SIGNOFF_STEPS := signoff-run check-floorplan-final check-clock check-slvt check-scan check-xprop
GRADE_CHECKS_1200 := check-limits-1200 check-lef-1200

signoff-grade:
	@failed=""; \
	$(foreach step,$(GRADE_SIGNOFF_STEPS) $(GRADE_CHECKS_$(GRADE)),echo "signoff: $(step) $(SIGNOFF_ARGS_$(step))"; \
		$(MAKE) $(step) $(SIGNOFF_ARGS_$(step)) || failed="$$failed $(step)";) \
	if [ -n "$$failed" ]; then echo "signoff-grade: $(SIGNOFF_CONFIG) failed:$$failed"; exit 1; fi; \
	echo "signoff-grade: $(SIGNOFF_CONFIG), SIGNOFF PASS and every own check passed"

.PHONY: signoff signoff-grade signoff-run

# Hand-off views of the routed layout
# Every view comes from one database with its parasitics and netlist, the
# ECO stage's unless HANDOFF_DB, HANDOFF_SPEF and HANDOFF_NETLIST name others.
# Files that serve only the checks go to HANDOFF_WORK.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_DB ?= $(LAYOUT_DIR)/eco.odb
HANDOFF_SPEF ?= $(LAYOUT_DIR)/eco.spef
HANDOFF_NETLIST ?= $(LAYOUT_DIR)/eco.v
HANDOFF_DEF ?= $(LAYOUT_DIR)/eco.def
HANDOFF_GDS ?= $(LAYOUT_DIR)/eco.gds
HANDOFF_PINS ?= $(LAYOUT_DIR)/vpc_top.pins
HANDOFF_NAME = $(notdir $(HANDOFF_DB))
HANDOFF_CORNERS := SS FF
HANDOFF_SDC_NAMES := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS = $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/vpc_top.$(name).sdc)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/vpc_top,.gds .lef _SS.lib _FF.lib .v .spef .pins) $(HANDOFF_SDCS)
HANDOFF_SOURCE_func = $(FUNC_SDC)
HANDOFF_SOURCE_shift = $(SHIFT_SDC)
comma := ,

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb

# Run one router session of the hand-off with its settings, keeping its log
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@echo "handoff: $(1), log in $(HANDOFF_WORK)/logs/$(1).log"
	$(3) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) $(PNR_RUN) $(2) \
		> $(HANDOFF_WORK)/logs/$(1).log 2>&1 || (tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1)
endef

# Write the constraints of one mode and corner, and the slack that the committed file gives
# The file resolves each port budget of the committed one, which follows the
# clock tree, to a reference pin of this database and corner.
define handoff_sdc_rule
$(HANDOFF_DIR)/vpc_top.$(1)_$(2).sdc $(HANDOFF_WORK)/vpc_top.$(1)_$(2).committed.slack &: $(HANDOFF_DB) $(HANDOFF_SPEF) \
		$(call content,$(HANDOFF_SOURCE_$(1)) flow/handoff_sdc.tcl flow/slack_groups.tcl flow/corners.tcl)
	$$(call handoff_session,sdc.$(1)_$(2),flow/handoff_sdc.tcl,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/vpc_top.$(1)_$(2).sdc \
		HANDOFF_SLACK=$(HANDOFF_WORK)/vpc_top.$(1)_$(2).committed.slack)
	@grep "^handoff:" $(HANDOFF_WORK)/logs/sdc.$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Time one hand-off constraints file alone
$(HANDOFF_WORK)/vpc_top.%.handoff.slack: $(HANDOFF_DIR)/vpc_top.%.sdc $(call content,flow/handoff_slack.tcl flow/slack_groups.tcl)
	$(call handoff_session,slack.$*,flow/handoff_slack.tcl,HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$< HANDOFF_SLACK=$@)

# Show that each file gives the slack of the committed constraints in every path group
# write_sdc rounds to 0.1 fs here, so 0.1 ps leaves room for rounding alone.
COMPARE_SLACK = python3 flow/compare_slack.py --tolerance 0.1
handoff_slack_pair = $(HANDOFF_WORK)/vpc_top.$(1).committed.slack$(comma)$(HANDOFF_WORK)/vpc_top.$(1).handoff.slack

handoff-sdc-check: $(foreach name,$(HANDOFF_SDC_NAMES),$(subst $(comma), ,$(call handoff_slack_pair,$(name)))) flow/compare_slack.py
	$(COMPARE_SLACK) $(foreach name,$(HANDOFF_SDC_NAMES),$(call handoff_slack_pair,$(name))) > $(HANDOFF_WORK)/sdc_check.rpt; \
	status=$$?; grep -v "^PASS" $(HANDOFF_WORK)/sdc_check.rpt; exit $$status

# Constraints of the timing models
# One model a corner serves both modes. It is written from the functional
# constraints with scan_en free, so that its arcs are kept, and without the
# exceptions of the reset inputs, which scan shift times as ordinary inputs.
# Port budgets and driving cells are left out, since a model holds neither.
$(HANDOFF_WORK)/vpc_top.model_%.sdc: $(HANDOFF_DIR)/vpc_top.func_%.sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' -e '^set_case_analysis .*scan_en' \
		-e '^set_\(max_delay\|false_path\) .*-from \(\[list \)\?\[get_ports' $< > $@
	@! grep -q -e '^set_driving_cell' -e scan_en -e '\[get_ports {rst_n}\]' $@ || (echo "handoff: $@ still holds a driver, scan_en or a reset exception"; exit 1)

# Write the timing model of one corner as the router gives it, and the flat timing of its ports
# The flat timing is read at the constraints' port load of 4 fF.
MODEL_LOAD = 4
MODEL_TOLERANCE = --load $(MODEL_LOAD) --tolerance-ps 1 --tolerance-pct 1.5

$(HANDOFF_WORK)/vpc_top_%.raw.lib: $(HANDOFF_WORK)/vpc_top.model_%.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) $(call content,flow/handoff.tcl flow/corners.tcl)
	$(call handoff_session,model.$*,flow/handoff.tcl,HANDOFF_VIEW=$* HANDOFF_OUT=$@ SDC_FILE=$<)
	@grep "^worst slack" $(HANDOFF_WORK)/logs/model.$*.log

$(HANDOFF_WORK)/vpc_top_%.paths: $(HANDOFF_WORK)/vpc_top.model_%.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) $(call content,flow/model_paths.tcl)
	$(call handoff_session,paths.$*,flow/model_paths.tcl,HANDOFF_CORNER=$* MODEL_SDC=$< MODEL_LOAD=$(MODEL_LOAD) MODEL_PATHS=$@)

# Write the hand-off model, with the arcs that are optimistic beyond the tolerance moved onto flat timing
# The router's model missed up to 10 ps of setup on three AXI inputs, whose
# worst paths run through an adder, and interpolating a coarse load axis can
# miss a clock-to-output by about 1%.
$(HANDOFF_DIR)/vpc_top_%.lib: $(HANDOFF_WORK)/vpc_top_%.raw.lib $(HANDOFF_WORK)/vpc_top_%.paths flow/pad_model.py flow/liberty.py
	python3 flow/pad_model.py --model $< --paths $(HANDOFF_WORK)/vpc_top_$*.paths --out $@ $(MODEL_TOLERANCE) \
		--header "/* Generated from $(HANDOFF_NAME) at $* by make handoff (flow/handoff.tcl, flow/pad_model.py), and copied to $(VIEWS_DIR)/ by make views. Do not edit. */"

# Keep the files between the views and their checks
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/vpc_top,.model_$(corner).sdc _$(corner).raw.lib _$(corner).paths)) \
	$(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_WORK)/vpc_top.$(name).handoff.slack)

# Hold each model to the flat timing of the same corner
CHECK_MODEL = python3 flow/check_model.py $(MODEL_TOLERANCE)

handoff-model-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vpc_top_$(corner).lib $(HANDOFF_WORK)/vpc_top_$(corner).paths) flow/check_model.py
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
		$(CHECK_MODEL) --corner $$corner --model $(HANDOFF_DIR)/vpc_top_$$corner.lib \
			--paths $(HANDOFF_WORK)/vpc_top_$$corner.paths || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-model-check: failed at$$failed"; exit 1; fi

# Write the abstract with a header in place of the router's stamp
$(HANDOFF_DIR)/vpc_top.lef: $(HANDOFF_DB) $(call content,flow/handoff.tcl)
	$(call handoff_session,lef,flow/handoff.tcl,HANDOFF_VIEW=lef HANDOFF_OUT=$(HANDOFF_WORK)/vpc_top.lef)
	{ echo "# Generated from $(HANDOFF_NAME) by make handoff (flow/handoff.tcl), and copied to $(VIEWS_DIR)/ by make views. Do not edit."; \
		grep -v '^# generated-by' $(HANDOFF_WORK)/vpc_top.lef; } > $@

# Copy the views that the layout flow writes
$(HANDOFF_DIR)/vpc_top.gds: $(HANDOFF_GDS)
$(HANDOFF_DIR)/vpc_top.v: $(HANDOFF_NETLIST)
$(HANDOFF_DIR)/vpc_top.spef: $(HANDOFF_SPEF)
$(addprefix $(HANDOFF_DIR)/vpc_top,.gds .v .spef):
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/vpc_top.pins: $(HANDOFF_PINS)
	@mkdir -p $(HANDOFF_DIR)
	{ echo "# Generated from the floorplan's pin order file by make handoff, and copied to $(VIEWS_DIR)/ by make views. Do not edit."; \
		echo "# Edge, layer, offset along the edge in um, and pin name."; \
		cat $<; } > $@

# Hold the views to the routed layout and to each other
CHECK_HANDOFF = $(GDS_PYTHON) flow/check_handoff.py --def $(HANDOFF_DEF) --gds $(HANDOFF_DIR)/vpc_top.gds \
	--netlist $(HANDOFF_DIR)/vpc_top.v

handoff-views-check: $(HANDOFF_VIEWS) flow/check_handoff.py
	$(CHECK_HANDOFF) --lef $(HANDOFF_DIR)/vpc_top.lef --slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_FF.lib

# Time two copies of the block in a test top from the views and the kit alone
TOP_NETLIST ?= tests/top/vpc_pair.v
TOP_SDC ?= tests/top/vpc_pair.sdc

# Run the top at one corner with a netlist and a model, and name its report
define top_run
	TOP_CORNER=$(1) TOP_LEF=$(HANDOFF_DIR)/vpc_top.lef TOP_MODEL=$(3) TOP_NETLIST=$(2) TOP_SDC=$(TOP_SDC) \
		$(PNR_RUN) tests/top/time_pair.tcl > $(4) 2>&1
endef

handoff-top: $(addprefix $(HANDOFF_DIR)/vpc_top,.lef _SS.lib _FF.lib) $(TOP_NETLIST) $(TOP_SDC) tests/top/time_pair.tcl
	@mkdir -p $(HANDOFF_WORK)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call top_run,$$corner,$(TOP_NETLIST),$(HANDOFF_DIR)/vpc_top_$$corner.lib,$(HANDOFF_WORK)/top.$$corner.rpt) \
			|| failed="$$failed $$corner"; \
		grep "^time_pair:" $(HANDOFF_WORK)/top.$$corner.rpt; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-top: failed at$$failed"; exit 1; fi

# Build every view and run every check, each check even when another fails
HANDOFF_CHECKS := handoff-views-check handoff-sdc-check handoff-model-check handoff-top

handoff: $(HANDOFF_VIEWS)
	@failed=""; \
	$(foreach check,$(HANDOFF_CHECKS),echo "handoff: $(check)"; $(MAKE) --no-print-directory $(check) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: views in $(HANDOFF_DIR), every check passed"

# Refresh the released views in views/ and the test top that their pins give
RELEASED_VIEWS := vpc_top.lef vpc_top_SS.lib vpc_top_FF.lib vpc_top.pins

# The 1.2 GHz grade's and the compact derivative's views go to folders of
# their own, and the test top stays on the 1.066 GHz grade's, whose port names
# they share.
VIEWS_DIR ?= views

views: $(addprefix $(HANDOFF_DIR)/,$(RELEASED_VIEWS)) tests/top/make_pair.py
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(RELEASED_VIEWS)) $(VIEWS_DIR)/
ifeq ($(GRADE)$(DERIVATIVE),1066released)
	python3 tests/top/make_pair.py --lef views/vpc_top.lef --model views/vpc_top_SS.lib --out tests/top/vpc_pair.v
	@echo "views: views/ and tests/top/vpc_pair.v refreshed from $(HANDOFF_DIR)"
else
	@echo "views: $(VIEWS_DIR)/ refreshed from $(HANDOFF_DIR)"
endif

# Compare the committed timing models with those of an earlier release, such as release 1.0
VIEWS_BEFORE ?= 87326b7

compare-views: flow/compare_models.py flow/liberty.py
	@mkdir -p $(HANDOFF_WORK)/before
	@for corner in $(HANDOFF_CORNERS); do \
		git show $(VIEWS_BEFORE):$(VIEWS_DIR)/vpc_top_$$corner.lib > $(HANDOFF_WORK)/before/vpc_top_$$corner.lib || exit 1; \
		echo "compare-views: $$corner, $(VIEWS_BEFORE) against $(VIEWS_DIR)/"; \
		python3 flow/compare_models.py $(HANDOFF_WORK)/before/vpc_top_$$corner.lib $(VIEWS_DIR)/vpc_top_$$corner.lib || exit 1; \
	done

.PHONY: compare-views

# Build the released views ahead of the sign-off run, which holds the
# committed views equal to them
# A view that fails to build is left for the run to report, so that the rest of
# the run still goes ahead.
signoff-run: handoff-released

handoff-released:
	-$(MAKE) --no-print-directory $(addprefix $(HANDOFF_DIR)/,$(RELEASED_VIEWS))

# Show that each check fails on damaged views
# One LEF renames tri_valid, one set has the SS model as the FF model, one
# constraints file counts the clk budgets from the clock pin, one model turns
# an arc of vtx_valid to aclk and takes 30 ps off the aclk insertion, and one
# top leaves tri_ready of its first copy open.
HANDOFF_DAMAGED_DIR = $(CHECK_DIR)/handoff

# Run the view check on one damaged set and count it as missed unless the items fail
define handoff_damaged_run
	if $(CHECK_HANDOFF) $(2) > $(HANDOFF_DAMAGED_DIR)/$(1).rpt; then \
		missed="$$missed $(1)"; \
	fi; \
	for item in $(3); do \
		grep -q "^FAIL  $$item:" $(HANDOFF_DAMAGED_DIR)/$(1).rpt || missed="$$missed $(1)($$item)"; \
	done; \
	echo "handoff-damaged: $(1):"; grep "^FAIL" $(HANDOFF_DAMAGED_DIR)/$(1).rpt
endef

$(HANDOFF_DAMAGED_DIR)/vpc_top.edge_SS.sdc: $(HANDOFF_DIR)/vpc_top.func_SS.sdc
	@mkdir -p $(HANDOFF_DAMAGED_DIR)
	sed '/-clock \[get_clocks {clk}\]/s/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@

$(HANDOFF_DAMAGED_DIR)/vpc_top.edge_SS.handoff.slack: $(HANDOFF_DAMAGED_DIR)/vpc_top.edge_SS.sdc $(call content,flow/handoff_slack.tcl flow/slack_groups.tcl)
	$(call handoff_session,slack.edge_SS,flow/handoff_slack.tcl,HANDOFF_CORNER=SS HANDOFF_SDC=$< HANDOFF_SLACK=$@)

$(HANDOFF_DAMAGED_DIR)/vpc_top_SS.lib: $(HANDOFF_DIR)/vpc_top_SS.lib
	@mkdir -p $(HANDOFF_DAMAGED_DIR)
	perl -0pe 's/(pin\("vtx_valid"\)\s*\{.*?related_pin : ")clk(")/$${1}aclk$$2/s' $< \
		| perl -0pe 's/(max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(")([^"]*)/$$1.join(",", map { $$_ - 30 } split(",", $$2))/e' > $@

$(HANDOFF_DAMAGED_DIR)/vpc_pair.v: $(TOP_NETLIST)
	@mkdir -p $(HANDOFF_DAMAGED_DIR)
	sed '/vpc_top u_vpc_0/,/);/s/\.tri_ready(c0_tri_ready)/.tri_ready()/' $< > $@

handoff-damaged: $(HANDOFF_VIEWS) flow/check_handoff.py $(HANDOFF_WORK)/vpc_top.func_SS.committed.slack $(HANDOFF_WORK)/vpc_top_SS.paths \
		$(addprefix $(HANDOFF_DAMAGED_DIR)/,vpc_top.edge_SS.handoff.slack vpc_top_SS.lib vpc_pair.v)
	@mkdir -p $(HANDOFF_DAMAGED_DIR)
	sed 's/^\(  *PIN\|  *END\) tri_valid$$/\1 tri_valid_renamed/' $(HANDOFF_DIR)/vpc_top.lef > $(HANDOFF_DAMAGED_DIR)/pin_renamed.lef
	@missed=""; \
	$(call handoff_damaged_run,pin_renamed,--lef $(HANDOFF_DAMAGED_DIR)/pin_renamed.lef \
		--slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_FF.lib,"LEF pins" "SS model pins" "FF model pins"); \
	$(call handoff_damaged_run,slow_as_fast,--lef $(HANDOFF_DIR)/vpc_top.lef \
		--slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_SS.lib,"model corners" "FF clock-to-output"); \
	$(COMPARE_SLACK) $(HANDOFF_WORK)/vpc_top.func_SS.committed.slack,$(HANDOFF_DAMAGED_DIR)/vpc_top.edge_SS.handoff.slack \
		> $(HANDOFF_DAMAGED_DIR)/edge_SS.rpt && missed="$$missed edge_SS"; \
	for item in "edge_SS setup inputs" "edge_SS setup outputs"; do \
		grep -q "^FAIL  $$item:" $(HANDOFF_DAMAGED_DIR)/edge_SS.rpt || missed="$$missed edge_SS($$item)"; \
	done; \
	echo "handoff-damaged: edge_SS:"; grep "^FAIL" $(HANDOFF_DAMAGED_DIR)/edge_SS.rpt; \
	$(CHECK_MODEL) --corner SS --model $(HANDOFF_DAMAGED_DIR)/vpc_top_SS.lib --paths $(HANDOFF_WORK)/vpc_top_SS.paths \
		> $(HANDOFF_DAMAGED_DIR)/model_SS.rpt && missed="$$missed model_SS"; \
	for item in "model arcs" "flat paths" "insertion"; do \
		grep -q "^FAIL  $$item:" $(HANDOFF_DAMAGED_DIR)/model_SS.rpt || missed="$$missed model_SS($$item)"; \
	done; \
	echo "handoff-damaged: model_SS:"; grep "^FAIL" $(HANDOFF_DAMAGED_DIR)/model_SS.rpt; \
	$(call top_run,SS,$(HANDOFF_DAMAGED_DIR)/vpc_pair.v,$(HANDOFF_DIR)/vpc_top_SS.lib,$(HANDOFF_DAMAGED_DIR)/top_SS.rpt) \
		&& missed="$$missed top_SS"; \
	grep -q "^time_pair: FAIL no timed path through u_vpc_0/tri_ready" $(HANDOFF_DAMAGED_DIR)/top_SS.rpt || missed="$$missed top_SS(tri_ready)"; \
	echo "handoff-damaged: top_SS:"; grep "^time_pair: FAIL" $(HANDOFF_DAMAGED_DIR)/top_SS.rpt; \
	if [ -n "$$missed" ]; then echo "handoff-damaged: not caught:$$missed"; exit 1; fi; \
	echo "handoff-damaged: all five damaged sets failed their checks, as they must"

.PHONY: handoff handoff-damaged handoff-views-check handoff-sdc-check handoff-model-check handoff-top handoff-released views

# Show that the bench catches a compute reset that leaves small set
# tests/small_cull/drop_small_reset.patch takes the reset of
# u_vtx_in.small_cull out of a copy of the RTL. Both reset runs interrupt
# reset_a, which sets small, with a compute reset and then send reset_b, whose
# first two triangles only small = 0 passes. Each run must fail on reset_b's
# first record.
SMALL_RESET_DIR = $(CHECK_DIR)/small_reset
SMALL_RESET_RUNS := reset_compute reset_both
SMALL_RESET_RTL = $(addprefix $(SMALL_RESET_DIR)/,$(SIM_RTL))

check-small-cull-reset-damaged: $(SIM_RTL) $(SIM_DIR)/sram_models.v tools/sim_icg.v tests/small_cull/drop_small_reset.patch
	@rm -rf $(SMALL_RESET_DIR)
	@mkdir -p $(SMALL_RESET_DIR)
	cp -r rtl $(SMALL_RESET_DIR)/
	patch -s -p1 -d $(SMALL_RESET_DIR) < tests/small_cull/drop_small_reset.patch
	@missed=""; \
	$(foreach run,$(SMALL_RESET_RUNS),echo "check-small-cull-reset-damaged: $(run) ($(SIM_ARGS_$(run))) on the damaged copy, log in $(SMALL_RESET_DIR)/$(run).log"; \
		start=$$(date +%s); \
		$(CHECK_SIM) --top vpc_tb $(SMALL_RESET_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v \
			$(SIM_BENCH) $(SIM_ARGS_$(run)) +period_ns=$(SIM_PERIOD_NS) > $(SMALL_RESET_DIR)/$(run).log 2>&1; \
		status=$$?; \
		verdict=$$(grep -m1 "^BENCH " $(SMALL_RESET_DIR)/$(run).log); \
		if [ $$status -ne 0 ] && echo "$$verdict" | grep -q "^BENCH FAIL case reset_b: record 0 "; then \
			echo "check-small-cull-reset-damaged: $(run) caught it in $$(( $$(date +%s) - start )) s: $$verdict"; \
		else \
			echo "check-small-cull-reset-damaged: $(run) missed it (exit $$status): $${verdict:-no verdict}"; \
			missed="$$missed $(run)"; \
		fi;) \
	if [ -n "$$missed" ]; then echo "check-small-cull-reset-damaged: not caught by$$missed"; exit 1; fi; \
	echo "check-small-cull-reset-damaged: both reset runs failed on reset_b's first record, as they must"

.PHONY: check-small-cull-reset-damaged

# Check the pass-through across compute resets
# tests/pt_reset/vpc_pt_reset_tb.sv offers a beat in every cycle through
# twelve compute resets and one of both domains, and compares pt_out_valid
# and pt_out_data at every clk edge, including the beat taken in the first
# cycle after each reset, which the main bench does not reach.
PT_RESET_DIR = $(CHECK_DIR)/pt_reset
PT_RESET_BENCH := tests/pt_reset/vpc_pt_reset_tb.sv

check-pt-reset: $(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(PT_RESET_BENCH)
	@mkdir -p $(PT_RESET_DIR)
	@echo "check-pt-reset: pass-through reset test of the RTL, log in $(PT_RESET_DIR)/rtl.log"
	@start=$$(date +%s); failed=0; \
	$(CHECK_SIM) --top vpc_pt_reset_tb $(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(PT_RESET_BENCH) \
		> $(PT_RESET_DIR)/rtl.log 2>&1; \
	status=$$?; \
	grep "^pt_reset: .* edges checked" $(PT_RESET_DIR)/rtl.log; \
	$(call check_verdict,$(PT_RESET_DIR)/rtl.log,PT_RESET PASS,pass-through reset test of the RTL); \
	[ $$failed -eq 0 ]

# Show that the pass-through reset test catches a late release and a missing gate
# late_release.patch holds the pass-through's reset one edge longer, so the
# beat of the first cycle after each reset is lost. early_gate.patch takes
# pt_out_valid straight from the east stage, so it is 1 at the first edge of
# each reset. Each copy must fail with its own reason.
PT_RESET_PATCHES := late_release early_gate
PT_RESET_REASON_late_release := pt_out_valid is 0, but the beat taken at edge [0-9]+, in the first cycle after
PT_RESET_REASON_early_gate := pt_out_valid is 1 while .* is in effect
PT_RESET_RTL = $(addprefix $(PT_RESET_DIR)/$(1)/,$(SIM_RTL))

check-pt-reset-damaged: $(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(PT_RESET_BENCH) $(foreach patch,$(PT_RESET_PATCHES),tests/pt_reset/$(patch).patch)
	@missed=""; \
	$(foreach patch,$(PT_RESET_PATCHES),rm -rf $(PT_RESET_DIR)/$(patch); \
		mkdir -p $(PT_RESET_DIR)/$(patch); \
		cp -r rtl $(PT_RESET_DIR)/$(patch)/; \
		patch -s -p1 -d $(PT_RESET_DIR)/$(patch) < tests/pt_reset/$(patch).patch || exit 1; \
		echo "check-pt-reset-damaged: $(patch) on a copy of the RTL, log in $(PT_RESET_DIR)/$(patch).log"; \
		start=$$(date +%s); \
		$(CHECK_SIM) --top vpc_pt_reset_tb $(call PT_RESET_RTL,$(patch)) tools/sim_icg.v $(SIM_DIR)/sram_models.v \
			$(PT_RESET_BENCH) > $(PT_RESET_DIR)/$(patch).log 2>&1; \
		status=$$?; \
		verdict=$$(grep -m1 "^PT_RESET " $(PT_RESET_DIR)/$(patch).log); \
		if [ $$status -ne 0 ] && echo "$$verdict" | grep -Eq "^PT_RESET FAIL edge [0-9]+: $(PT_RESET_REASON_$(patch))"; then \
			echo "check-pt-reset-damaged: $(patch) caught in $$(( $$(date +%s) - start )) s: $$verdict"; \
			grep "^pt_reset: [0-9]* faults" $(PT_RESET_DIR)/$(patch).log; \
		else \
			echo "check-pt-reset-damaged: $(patch) missed (exit $$status): $${verdict:-no verdict}"; \
			missed="$$missed $(patch)"; \
		fi;) \
	if [ -n "$$missed" ]; then echo "check-pt-reset-damaged: not caught by$$missed"; exit 1; fi; \
	echo "check-pt-reset-damaged: both damaged copies failed with their own reason, as they must"

.PHONY: check-pt-reset check-pt-reset-damaged

# Layout part of continuous integration: the flow through detailed placement,
# then the floorplan, pin and scan check and its failures on damaged copies
ci-layout: check-floorplan check-floorplan-damaged

# Lock and design checks of the compact derivative's configuration, and its
# flow through detailed placement with its floorplan check and the check's
# failures on damaged copies
ci-compact:
	@echo "ci: sign-off of the compact derivative's configuration (lock,design)"
	signoff run signoff/vpc_top_compact.toml --only lock,design
	$(MAKE) DERIVATIVE=compact check-floorplan check-floorplan-damaged

# Continuous integration
SIGNOFF_CONFIG ?= signoff/vpc_top.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v

# Check the model against exact arithmetic and the committed cases
ci-model:
	@echo "ci: model tests"
	PYTHONPYCACHEPREFIX=$(BUILD)/pycache python3 -m unittest discover -s model

# Run sign-off on the sources: lock, design, bench, mutants and coverage, and
# the lock and design checks of the 1.2 GHz grade's configuration. The design
# check is run with the lock so that the second run judges something where
# the locked limits are not beside the checkout, as a run that judges nothing
# fails.
ci-signoff:
	@echo "ci: sign-off of the sources ($(CI_SIGNOFF_CHECKS))"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)
	signoff run signoff/vpc_top_1200.toml --only lock,design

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

# Run the workload at the other register-file depths and the 2^20 limit case
# in the simulator, the reset runs on RTL that leaves small set, and the
# pass-through across compute resets with its damaged copies
ci-sim: sim-depths sim-limit check-small-cull-reset-damaged check-pt-reset check-pt-reset-damaged

# Hold the 1.2 GHz grade's limits and committed abstract to the 1.066 GHz grade's
ci-grade: check-limits-1200 check-limits-1200-damaged check-lef-1200-damaged
	$(MAKE) check-lef-1200 LEF_1200=views/grade_1200/vpc_top.lef

ci: ci-model ci-signoff ci-compact ci-sim ci-layout ci-checks ci-grade ci-equiv ci-early
	@echo "ci: all steps passed"

# Place and route chains of the kit's delay cells, with BUFx2 as the control,
# in a small full core, and fail on a pin without access or a router violation
CELL_TRIAL_DIR = $(BUILD)/cell_trial
CELL_TRIAL_UTILIZATION ?= 70
CELL_TRIAL_ARGS ?=

cell-trial: flow/cell_trial.py flow/cell_trial.tcl
	@mkdir -p $(CELL_TRIAL_DIR)
	python3 flow/cell_trial.py $(CELL_TRIAL_ARGS) --out $(CELL_TRIAL_DIR)/cell_trial.v
	@echo "cell-trial: log in $(CELL_TRIAL_DIR)/cell_trial.log"
	CELL_TRIAL_DIR=$(CELL_TRIAL_DIR) CELL_TRIAL_UTILIZATION=$(CELL_TRIAL_UTILIZATION) \
		$(PNR_RUN) flow/cell_trial.tcl > $(CELL_TRIAL_DIR)/cell_trial.log 2>&1 \
		|| (grep "^cell_trial:\|ERROR\|^Error:" $(CELL_TRIAL_DIR)/cell_trial.log; exit 1)
	@grep "^cell_trial:" $(CELL_TRIAL_DIR)/cell_trial.log

.PHONY: cell-trial

clean-layout:
	rm -rf $(LAYOUT_DIR)

.PHONY: floorplan pdn scan_insert place scan_stitch detail_place report layout cts route eco gds picture \
	check-floorplan check-floorplan-damaged ci ci-layout ci-model ci-signoff ci-compact ci-sim ci-checks ci-grade ci-equiv ci-early clean-layout
