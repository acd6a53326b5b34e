# Tool commands and the steps that name them

# Name the tools
SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck

# Give the route stage the router's own command for a layer range of single nets
export NET_LAYERS_HOOK := tools/net_layers.tcl

# Give the ECO stage the router's own options of repair and routing check
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# Set the build defaults
BUILD ?= build
VRF_DEPTH ?= 32
THREADS ?= 4

# List the sources and the SS libraries, SRAM views last
RTL_FILES := rtl/vpc_pkg.sv $(filter-out rtl/vpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SS_LIBS += $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

# Synthesize the design
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vpc_top.synth.v

# Record the depth, so that a change of VRF_DEPTH alone synthesizes again
$(SYNTH_DIR)/depth: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo $(VRF_DEPTH) | cmp -s - $@ || echo $(VRF_DEPTH) > $@

$(SYNTH_NETLIST): $(call content,tools/synth.tcl constraints/vpc_top.func.sdc $(RTL_FILES)) $(SYNTH_DIR)/depth
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: VRF_DEPTH $(VRF_DEPTH), log in $(SYNTH_DIR)/synth.log"
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(VRF_DEPTH) $(THREADS) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Prove the netlist equal to the RTL
# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so the job runs in the resolved build folder with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(shell realpath -m $(BUILD))/eqcheck/$(basename $(notdir $(EQ_NETLIST)))
EQ_WALL ?= 3600

# Give dont_care where the reference findings name x, undriven, full_case or parallel_case
EQ_GOLDEN_X ?= free

# Drop taps, fill and decaps, which carry no logic
EQ_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
	DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# Write the netlist of a layout checkpoint, such as build/layout/detail_place.v
%.v: %.odb $(call content,tools/write_netlist.tcl)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

equiv: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top vpc_top -G VRF_DEPTH=$(VRF_DEPTH) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_outputs.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'vpc_top'" \
		"verilog_design2_top: 'vpc_top'" \
		"liberty_files: [$$(echo $(SS_LIBS) | sed 's/ /, /g')]" \
		"mode: replace" \
		"golden_x: $(EQ_GOLDEN_X)" \
		"coarse_cells: true" \
		"ignored_cells: [$$(echo $(EQ_PHYSICAL_CELLS) | sed 's/ /, /g')]" \
		"clock: ['clk', 'aclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQ_WALL)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

FORCE:

.PHONY: synth equiv FORCE
