# Scan shift and four-state reset tests in Poppy

CHECK_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM) sim --threads 1 --timescale 1ns/1ps

# Kit cell models in every threshold flavor, with empty taps and fill
# The kit models only its RVT cells. The LVT and SLVT cells of the same name
# have the same function, so the runs take a renamed copy of each file.
CHECK_CELL_SOURCES := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_*_RVT_TT_*.v empty.v))
CHECK_CELLS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)

$(CHECK_DIR)/cells/cells_%.v: $(CHECK_CELL_SOURCES) tools/checks.mk
	@test -n "$(CHECK_CELL_SOURCES)" || (echo "checks: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CHECK_CELL_SOURCES) > $@

# Judge one run by its exit status and its last line
# Call it in the shell line of the run, with the exit status of the run in the variable status.
define check_verdict
	last=$$(grep -v '^[[:space:]]*$$' $(1) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "$(2)" ]; then \
		echo "checks: $(3) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "checks: $(3) failed (exit $$status): $$(grep -m1 'FAIL' $(1) || echo "$$last"), see $(1)"; \
		failed=$$((failed + 1)); \
	fi
endef

# Scan shift test
# The chains are traced from the netlist and compared with the stitching
# record, then a pattern of its own is shifted through each of the 16 chains.
SCAN_NETLIST ?= $(LAYOUT_DIR)/detail_place.v
SCAN_RECORD := $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_INPUTS := $(SCAN_NETLIST) $(LAYOUT_DIR)/scan_stitch.odb $(CHECK_CELLS) $(SIM_DIR)/sram_models.v \
	tests/scan/scan_chains.py tests/scan/vpc_scan_tb.sv

# Trace and shift one netlist into one folder
define scan_run
	mkdir -p $(2); \
	start=$$(date +%s); \
	echo "checks: scan trace of $(1)"; \
	python3 tests/scan/scan_chains.py --netlist $(1) --chains $(SCAN_RECORD) --platform $(PLATFORM_DIR) \
		--plusargs $(2)/plusargs.f > $(2)/trace.log 2>&1; \
	status=$$?; \
	grep -E '^scan trace: (chain|FAIL|PASS)|scan flops' $(2)/trace.log | head -40; \
	$(call check_verdict,$(2)/trace.log,scan trace: PASS,scan trace); \
	start=$$(date +%s); \
	echo "checks: scan shift simulation of $(1)"; \
	$(CHECK_SIM) -nospecify --top vpc_scan_tb $(1) $(CHECK_CELLS) $(SIM_DIR)/sram_models.v \
		tests/scan/vpc_scan_tb.sv -f $(2)/plusargs.f > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^scan: chain .* length|SCAN' $(2)/sim.log; \
	$(call check_verdict,$(2)/sim.log,SCAN PASS,scan shift simulation)
endef

check-scan: $(SCAN_INPUTS)
	@failed=0; \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/stitched); \
	[ $$failed -eq 0 ]

# Show that the test fails on the netlist with two pairs of links swapped
# Each pair sits at the same position of two chains, so every chain keeps its
# length. Only their patterns tell chains 1 and 2 apart, and chains 13 (clk)
# and 14 (aclk) then mix the clocks.
SCAN_SWAPS := 1:100,2:100 13:100,14:100

check-scan-damaged: $(SCAN_INPUTS) tests/scan/swap_links.py
	@mkdir -p $(SCAN_DIR)/damaged
	python3 tests/scan/swap_links.py --netlist $(SCAN_NETLIST) --chains $(SCAN_RECORD) \
		--output $(SCAN_DIR)/damaged/damaged.v $(SCAN_SWAPS)
	@failed=0; \
	$(call scan_run,$(SCAN_DIR)/damaged/damaged.v,$(SCAN_DIR)/damaged); \
	missed=""; \
	grep -q "chain 13 mixes clk and aclk" $(SCAN_DIR)/damaged/trace.log || missed="$$missed, the mixed clocks"; \
	for chain in 1 2 13 14; do \
		grep -Eq "^scan: chain +$$chain +length .* [1-9][0-9]* mismatches" $(SCAN_DIR)/damaged/sim.log \
			|| missed="$$missed, chain $$chain in the simulation"; \
	done; \
	if [ -n "$$missed" ] || [ $$failed -ne 2 ]; then \
		echo "check-scan-damaged: the swapped links were not caught$$missed"; exit 1; \
	fi; \
	echo "check-scan-damaged: the trace and the simulation failed on the swapped links, as they must"

# Four-state reset test
# Registers start unknown, both resets are asserted from time 0, and no
# control output may be unknown from a few cycles after their release.
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_BENCH := tests/xprop/vpc_xprop_tb.sv

# Run the bench on one set of design files
define xprop_run
	mkdir -p $(dir $(2)); \
	start=$$(date +%s); \
	echo "checks: four-state reset test of $(3)"; \
	$(CHECK_SIM) $(4) --top vpc_xprop_tb $(1) $(SIM_DIR)/sram_models.v $(XPROP_BENCH) > $(2) 2>&1; \
	status=$$?; \
	grep -E '^xprop: |XPROP' $(2) | head -24; \
	$(call check_verdict,$(2),XPROP PASS,four-state reset test of $(3))
endef

check-xprop: $(SIM_RTL) tools/sim_icg.v $(XPROP_NETLIST) $(CHECK_CELLS) $(SIM_DIR)/sram_models.v $(XPROP_BENCH)
	@failed=0; \
	$(call xprop_run,$(SIM_RTL) tools/sim_icg.v,$(XPROP_DIR)/rtl.log,the RTL,); \
	$(call xprop_run,$(XPROP_NETLIST) $(CHECK_CELLS),$(XPROP_DIR)/netlist.log,$(XPROP_NETLIST),-nospecify); \
	[ $$failed -eq 0 ]

# Show that the test fails on a copy of the RTL without the reset of a sticky error flag
XPROP_DAMAGED_FILE := rtl/vpc_top.sv
XPROP_DAMAGED_REGISTER := overlong_seen
XPROP_DAMAGED_RTL = $(addprefix $(XPROP_DIR)/damaged_rtl/,$(notdir $(SIM_RTL)))

check-xprop-damaged: $(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(XPROP_BENCH) tests/xprop/drop_reset.py
	@rm -rf $(XPROP_DIR)/damaged_rtl
	python3 tests/xprop/drop_reset.py --output $(XPROP_DIR)/damaged_rtl --file $(XPROP_DAMAGED_FILE) \
		--register $(XPROP_DAMAGED_REGISTER) $(SIM_RTL)
	@failed=0; \
	$(call xprop_run,$(XPROP_DAMAGED_RTL) tools/sim_icg.v,$(XPROP_DIR)/damaged.log,the RTL without the reset of $(XPROP_DAMAGED_REGISTER),); \
	if [ $$failed -ne 1 ] || ! grep -q "^xprop: stat_error is " $(XPROP_DIR)/damaged.log; then \
		echo "check-xprop-damaged: the missing reset was not caught"; exit 1; \
	fi; \
	echo "check-xprop-damaged: stat_error was unknown without the reset, as it must be"

.PHONY: check-scan check-scan-damaged check-xprop check-xprop-damaged
