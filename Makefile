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
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(call content,flow/floorplan.tcl)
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

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/detail_place.odb $(call content,flow/cts.tcl $(POST_PLACE_SETTINGS))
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
# otherwise copies the route's database, DEF and SPEF. ECO_EDITS may name a
# script of edits to apply first. The GDS, the clock reports, sign-off and the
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

$(LAYOUT_DIR)/eco.gds: $(LAYOUT_DIR)/eco.def $(call content,flow/gds.py)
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

# Floorplan, pin and scan targets
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow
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
CHECK_CLOCK = python3 flow/check_clock.py --stage eco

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

# Sign-off of the routed layout
# The layout is built to GDS with the clock reports of the ECO stage, then
# the sign-off command and the project's own checks run on the ECO stage's
# layout. Every part runs even when another fails, and the target fails when
# any part does. Only a last line of SIGNOFF PASS counts, since OPEN still
# leaves pending items. SIGNOFF_FLAGS adds options to the command, such as
# --record.
FINAL_DEF = $(LAYOUT_DIR)/eco.def
FINAL_NETLIST = $(LAYOUT_DIR)/eco.v
SIGNOFF_LOG = $(LAYOUT_DIR)/logs/signoff.log
SIGNOFF_STEPS := signoff-run check-floorplan-final check-clock check-slvt check-scan check-xprop
SIGNOFF_ARGS_check-slvt := SLVT_DEF=$(FINAL_DEF)
SIGNOFF_ARGS_check-scan := SCAN_NETLIST=$(FINAL_NETLIST)
SIGNOFF_ARGS_check-xprop := XPROP_NETLIST=$(FINAL_NETLIST)

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff: signoff run $(SIGNOFF_CONFIG), log in $(SIGNOFF_LOG)"
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_LOG) | tail -1); \
	grep -E "FAIL|OPEN" $(SIGNOFF_LOG) | head -40; \
	echo "signoff: exit $$status, $$verdict"; \
	[ $$status -eq 0 ] && [ "$${verdict#SIGNOFF PASS }" != "$$verdict" ]

signoff:
	@failed=""; \
	echo "signoff: building the layout to GDS and the clock reports of the ECO stage"; \
	if $(MAKE) -k gds eco; then \
		$(foreach step,$(SIGNOFF_STEPS),echo "signoff: $(step) $(SIGNOFF_ARGS_$(step))"; \
			$(MAKE) $(step) $(SIGNOFF_ARGS_$(step)) || failed="$$failed $(step)";) \
	else \
		failed=" the layout, so the own checks did not run"; \
		$(MAKE) signoff-run || failed="$$failed, signoff-run"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS and every own check passed"

.PHONY: signoff signoff-run

# Hand-off views of the routed layout
# The timing models are written one corner a session from the functional
# constraints without the driving cell of the ports. With both corners loaded,
# the fast model takes the slow clock-to-output, and a driving cell is counted
# into every arc, the clock's included.
HANDOFF_DIR ?= $(BUILD)/handoff
MODEL_SDC = $(LAYOUT_DIR)/vpc_top.model.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/vpc_top,.gds .lef _SS.lib _FF.lib .v .spef .pins .func.sdc .shift.sdc)
CHECK_HANDOFF = $(GDS_PYTHON) flow/check_handoff.py --def $(LAYOUT_DIR)/eco.def --gds $(HANDOFF_DIR)/vpc_top.gds \
	--netlist $(HANDOFF_DIR)/vpc_top.v

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb

# Run one session of the router for the abstract or for the model of one corner
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)/logs
	@echo "handoff: $(1), log in $(LAYOUT_DIR)/logs/handoff.$(1).log"
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) SDC_FILE=$(MODEL_SDC) $(PNR_RUN) flow/handoff.tcl \
		> $(LAYOUT_DIR)/logs/handoff.$(1).log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/handoff.$(1).log; exit 1)
endef

$(MODEL_SDC): $(FUNC_SDC)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || (echo "handoff: $@ still sets a driving cell"; exit 1)

$(HANDOFF_DIR)/vpc_top.lef: $(LAYOUT_DIR)/eco.odb $(call content,flow/handoff.tcl)
	$(call handoff_session,lef)

$(HANDOFF_DIR)/vpc_top_%.lib: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.spef $(MODEL_SDC) $(call content,flow/handoff.tcl flow/corners.tcl)
	$(call handoff_session,$*)
	@grep "^worst slack" $(LAYOUT_DIR)/logs/handoff.$*.log

# Copy the views that the layout flow writes
$(HANDOFF_DIR)/vpc_top.gds: $(LAYOUT_DIR)/eco.gds
$(HANDOFF_DIR)/vpc_top.v: $(LAYOUT_DIR)/eco.v
$(HANDOFF_DIR)/vpc_top.spef: $(LAYOUT_DIR)/eco.spef
$(HANDOFF_DIR)/vpc_top.pins: $(LAYOUT_DIR)/vpc_top.pins
$(HANDOFF_DIR)/vpc_top.func.sdc: $(FUNC_SDC)
$(HANDOFF_DIR)/vpc_top.shift.sdc: $(SHIFT_SDC)
$(addprefix $(HANDOFF_DIR)/vpc_top,.gds .v .spef .pins .func.sdc .shift.sdc):
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_VIEWS) flow/check_handoff.py
	$(CHECK_HANDOFF) --lef $(HANDOFF_DIR)/vpc_top.lef --slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_FF.lib
	@echo "handoff: views in $(HANDOFF_DIR)"

# Show that the check fails on damaged copies of the views
# One copy of the LEF renames tri_valid, and in the other set the SS model
# stands in for the FF model.
HANDOFF_DAMAGED_DIR = $(CHECK_DIR)/handoff

# Run the check on one damaged set and count it as missed unless the items fail
define handoff_damaged_run
	if $(CHECK_HANDOFF) $(2) > $(HANDOFF_DAMAGED_DIR)/$(1).rpt; then \
		missed="$$missed $(1)"; \
	fi; \
	for item in $(3); do \
		grep -q "^FAIL  $$item:" $(HANDOFF_DAMAGED_DIR)/$(1).rpt || missed="$$missed $(1)($$item)"; \
	done; \
	echo "handoff-damaged: $(1):"; grep "^FAIL" $(HANDOFF_DAMAGED_DIR)/$(1).rpt
endef

handoff-damaged: $(HANDOFF_VIEWS) flow/check_handoff.py
	@mkdir -p $(HANDOFF_DAMAGED_DIR)
	sed 's/^\(  *PIN\|  *END\) tri_valid$$/\1 tri_valid_renamed/' $(HANDOFF_DIR)/vpc_top.lef > $(HANDOFF_DAMAGED_DIR)/pin_renamed.lef
	@missed=""; \
	$(call handoff_damaged_run,pin_renamed,--lef $(HANDOFF_DAMAGED_DIR)/pin_renamed.lef \
		--slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_FF.lib,"LEF pins" "SS model pins" "FF model pins"); \
	$(call handoff_damaged_run,slow_as_fast,--lef $(HANDOFF_DIR)/vpc_top.lef \
		--slow $(HANDOFF_DIR)/vpc_top_SS.lib --fast $(HANDOFF_DIR)/vpc_top_SS.lib,"model corners" "FF clock-to-output"); \
	if [ -n "$$missed" ]; then echo "handoff-damaged: not caught:$$missed"; exit 1; fi; \
	echo "handoff-damaged: both damaged sets failed the check, as they must"

.PHONY: handoff handoff-damaged

# Layout part of continuous integration: the flow through detailed placement,
# then the floorplan, pin and scan check and its failures on damaged copies
ci-layout: check-floorplan check-floorplan-damaged

# Continuous integration
SIGNOFF_CONFIG := signoff/vpc_top.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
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

# Run the workload at the other register-file depths and the 2^20 limit case in the simulator
ci-sim: sim-depths sim-limit

ci: ci-model ci-signoff ci-sim ci-layout ci-checks ci-equiv ci-early
	@echo "ci: all steps passed"

clean-layout:
	rm -rf $(LAYOUT_DIR)

.PHONY: floorplan pdn scan_insert place scan_stitch detail_place report layout cts route eco gds picture \
	check-floorplan check-floorplan-damaged ci ci-layout ci-model ci-signoff ci-sim ci-checks ci-equiv ci-early clean-layout
