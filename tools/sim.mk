# Testbench runs in Poppy

SIM ?= poppy
BUILD ?= build
SIM_DIR ?= $(BUILD)/tb
SIM_RTL ?= rtl/vpc_pkg.sv $(filter-out rtl/vpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/vpc_tb_axi_memory.sv tb/vpc_tb.sv
SIM_PERIOD_NS ?= 0.938
SIM_TIMEOUT ?= 600
SIM_DEPTHS ?= 24 40
SIM_RATE_MIN ?= 1000
SIM_SRAMS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# The runs of the bench, as sign-off takes them
SIM_RUNS := workload ring stalls_1 stalls_2 cull draws instep nocull errors reset_compute reset_fabric reset_both
SIM_ARGS_workload := +test=workload
SIM_ARGS_ring := +test=ring
SIM_ARGS_stalls_1 := +test=stalls +seed=1
SIM_ARGS_stalls_2 := +test=stalls +seed=2
SIM_ARGS_cull := +test=cull
SIM_ARGS_draws := +test=draws
SIM_ARGS_instep := +test=instep
SIM_ARGS_nocull := +test=nocull
SIM_ARGS_errors := +test=errors
SIM_ARGS_reset_compute := +test=reset_compute
SIM_ARGS_reset_fabric := +test=reset_fabric
SIM_ARGS_reset_both := +test=reset_both

# The kit's SRAM models OR each write into the old word, so the runs take a copy that overwrites it
$(SIM_DIR)/sram_models.v: $(SIM_SRAMS)
	@mkdir -p $(SIM_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(SIM_SRAMS) > $@.part
	@if [ $$(grep -c 'mem\[addr_in\] <= (wd_in);' $@.part) -ne 2 ]; then echo "sim: the SRAM model correction did not apply"; exit 1; fi
	@mv $@.part $@

# Run one case of the bench and keep its verdict beside the log
define sim_verdict
	last=$$(grep -v '^[[:space:]]*$$' $(1) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
		echo pass > $(2); echo "sim: $(3) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo fail > $(2); echo "sim: $(3) failed: $$(grep -m1 'BENCH FAIL' $(1) || echo "$$last"), see $(1)"; \
	fi
endef

SIM_RUN_TARGETS := $(addprefix sim-run-,$(SIM_RUNS))

$(SIM_RUN_TARGETS): sim-run-%: $(SIM_DIR)/sram_models.v
	@rm -f $(SIM_DIR)/run.$*.verdict
	@echo "sim: $* starts ($(SIM_ARGS_$*))"
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --top vpc_tb \
		$(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(SIM_BENCH) \
		$(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/run.$*.log 2>&1; \
	status=$$?; \
	$(call sim_verdict,$(SIM_DIR)/run.$*.log,$(SIM_DIR)/run.$*.verdict,$*)

# Run the workload at other register-file depths from a copy of the bench, where both rates must still hold
SIM_DEPTH_TARGETS := $(addprefix sim-depth-,$(SIM_DEPTHS))

$(SIM_DEPTH_TARGETS): sim-depth-%: $(SIM_DIR)/sram_models.v
	@mkdir -p $(SIM_DIR)/depth$*
	@rm -f $(SIM_DIR)/depth$*.verdict
	@sed 's/vpc_top dut (/vpc_top #(.VRF_DEPTH($*)) dut (/' tb/vpc_tb.sv > $(SIM_DIR)/depth$*/vpc_tb.sv
	@grep -q 'VRF_DEPTH($*)) dut' $(SIM_DIR)/depth$*/vpc_tb.sv || (echo "sim: no dut instance found in tb/vpc_tb.sv"; exit 1)
	@echo "sim: workload at VRF_DEPTH $* starts"
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --top vpc_tb \
		$(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v tb/vpc_tb_axi_memory.sv $(SIM_DIR)/depth$*/vpc_tb.sv \
		+test=workload +vrf_depth=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/depth$*.log 2>&1; \
	status=$$?; \
	$(call sim_verdict,$(SIM_DIR)/depth$*.log,$(SIM_DIR)/depth$*.verdict,workload at VRF_DEPTH $*)
	@grep '^FIGURE' $(SIM_DIR)/depth$*.log | sed 's/^/sim: VRF_DEPTH $*: /'
	@if grep '^FIGURE .*_rate_permille' $(SIM_DIR)/depth$*.log | awk '$$3 < $(SIM_RATE_MIN) { low = 1 } END { exit !low }'; then \
		echo fail > $(SIM_DIR)/depth$*.verdict; echo "sim: VRF_DEPTH $*: failed, a rate is below $(SIM_RATE_MIN) per mille"; \
	fi

# Run the 2^20 vertex-number limit alone, which takes about a million cycles, past the watchdog and time of the runs above
SIM_LIMIT_WATCHDOG ?= 1100000
SIM_LIMIT_TIMEOUT ?= 1800

sim-limit: $(SIM_DIR)/sram_models.v
	@rm -f $(SIM_DIR)/limit.verdict
	@echo "sim: limit starts (+test=limit +watchdog=$(SIM_LIMIT_WATCHDOG))"
	@start=$$(date +%s); \
	timeout $(SIM_LIMIT_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --top vpc_tb \
		$(SIM_RTL) tools/sim_icg.v $(SIM_DIR)/sram_models.v $(SIM_BENCH) \
		+test=limit +watchdog=$(SIM_LIMIT_WATCHDOG) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/limit.log 2>&1; \
	status=$$?; \
	$(call sim_verdict,$(SIM_DIR)/limit.log,$(SIM_DIR)/limit.verdict,limit)
	@grep '^vpc_tb: case limit: .*\(decoded from\|stat_error.3. rose\|per mille\|reference model\)' $(SIM_DIR)/limit.log | sed 's/^vpc_tb: case /sim: /' || true
	$(call sim_summary,$(SIM_DIR)/limit.verdict)

# Count the verdicts
define sim_summary
	@passed=0; failed=0; \
	for verdict in $(1); do \
		if [ "$$(cat $$verdict 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim: $(SIM_RUN_TARGETS)
	$(call sim_summary,$(foreach run,$(SIM_RUNS),$(SIM_DIR)/run.$(run).verdict))

sim-depths: $(SIM_DEPTH_TARGETS)
	$(call sim_summary,$(foreach depth,$(SIM_DEPTHS),$(SIM_DIR)/depth$(depth).verdict))

.PHONY: sim sim-depths sim-limit $(SIM_RUN_TARGETS) $(SIM_DEPTH_TARGETS)
