# Four-state checks of the top: "make isolation", "make reset-x", and "make selftest" for the broken copies

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/xchecks/work
FLOW_HOME ?= /opt/orfs/flow
HERE := $(ROOT)/tests/x_checks
THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys

TOP = pichincha_fec
MACROS = fakeregfile_32x46 fakeregfile_64x64
SWITCHED = u_tile4 u_tile5 u_tile6 u_tile7
SWITCHED_MODULE = fec_tile

RTL_DIR ?= $(ROOT)/rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
MACRO_FILES = $(sort $(wildcard $(ROOT)/tb/macros/*.sv))
KIT_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQUENTIAL_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
BENCH_FILES = $(ROOT)/tb/fec_stimulus_player.sv $(ROOT)/tb/fec_expected_checker.sv $(ROOT)/tb/fec_tap_driver.sv

ISOLATION_CASE = $(ROOT)/tests/cases/isolation
SIMULATE_ISOLATION = $(SIMULATE) $(SIM_THREADS) $(THREADS) $(SIM_ZERO_START) $(SIM_VCD_ARRAYS)
SIMULATE_RESET = $(SIMULATE) $(SIM_THREADS) $(THREADS) $(SIM_VCD_ARRAYS)

scan = $(PYTHON) $(HERE)/xcheck.py scan --design $(BUILD)/design.json
switched_options = $(foreach name,$(SWITCHED),--exclude $(name))

# The TAP side starts with its own reset. The request synchronizer is clocked by
# core_clk but carries a TAP register, so it waits for the TAP reset as well.
tap_domain = --domain 'u_test_control.u_tap*=reset_tb.tap_checking' \
	--domain 'u_test_control.u_done_sync.*=reset_tb.tap_checking' \
	--domain 'u_test_control.u_request_sync.*=reset_tb.tap_checking'

.PHONY: all isolation reset-x selftest isolation-open isolation-bypass reset-x-broken tools-defined clean
.DELETE_ON_ERROR:

all: isolation reset-x selftest

tools-defined:
	@test -n "$(SIM_THREADS)" -a -n "$(SIM_ZERO_START)" -a -n "$(SIM_VCD_ARRAYS)" || \
	  { echo "SIM_THREADS, SIM_ZERO_START and SIM_VCD_ARRAYS must be set in tools/tools.mk"; exit 1; }

# Register map of the RTL
$(BUILD)/design.f: $(RTL_FILES) $(MACRO_FILES)
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL_FILES) $(MACRO_FILES) > $@

$(BUILD)/design.json: $(BUILD)/design.f $(HERE)/design_registers.py
	cd $(BUILD) && $(YOSYS) -q -y $(HERE)/design_registers.py -- --files $< --top $(TOP) \
	  --liberty $(KIT_SEQUENTIAL_LIB) $(foreach name,$(MACROS),--macro $(name)) \
	  $(foreach name,$(SWITCHED),--switched $(name)) --switched-module $(SWITCHED_MODULE) \
	  --output $@ > $(BUILD)/design.log 2>&1 || { tail -20 $(BUILD)/design.log; exit 1; }
	cat $(BUILD)/design.log

$(BUILD)/probes.sv: $(BUILD)/design.json $(HERE)/xcheck.py
	$(PYTHON) $(HERE)/xcheck.py probes --design $< --instance isolation_tb.dut $(switched_options) --output $@

# Isolation run: folder, design files, case folder, mode (lowpower, full, ones or reference)
define isolation_run
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	cd $(BUILD)/$(1) && $(SIMULATE_ISOLATION) --top isolation_tb $(2) $(KIT_SEQUENTIAL) $(BENCH_FILES) \
	  $(BUILD)/probes.sv $(HERE)/isolation_tb.sv +stimulus=$(3)/stimulus.txt +expected=$(3)/expected.txt \
	  +mode=$(4) > simulation.log 2>&1; echo $$? > simulation.status; grep -E "^isolation_tb|^expected" simulation.log || tail -5 simulation.log
	cd $(BUILD)/$(1) && $(scan) --vcd isolation.vcd --scope isolation_tb.dut --window isolation_tb.checking \
	  --end isolation_tb.finished $(switched_options) --summary summary.json > scan.log 2>&1; \
	  echo $$? > scan.status; cat scan.log
endef

compare = cd $(BUILD)/$(1) && $(PYTHON) $(HERE)/xcheck.py compare --design $(BUILD)/design.json \
	  --vcd isolation.vcd --reference $(BUILD)/$(2)/isolation.vcd --scope isolation_tb.dut \
	  --window isolation_tb.checking --end isolation_tb.finished $(switched_options) > compare.log 2>&1; \
	  echo $$? > compare.status; cat compare.log

passed = test "$$(cat $(BUILD)/$(1)/simulation.status)" = 0 -a "$$(cat $(BUILD)/$(1)/scan.status)" = 0 || \
	{ echo "$(1): failed"; exit 1; }

# Our own case stays in low-power mode to the end, the lowpower case leaves it twice
isolation: tools-defined $(BUILD)/design.json $(BUILD)/probes.sv
	$(call isolation_run,isolation,$(RTL_FILES) $(MACRO_FILES),$(ROOT)/tests/cases/isolation,lowpower)
	$(call isolation_run,isolation_lowpower,$(RTL_FILES) $(MACRO_FILES),$(ROOT)/tests/cases/lowpower,lowpower)
	$(call isolation_run,isolation_reference,$(RTL_FILES) $(MACRO_FILES),$(ISOLATION_CASE),reference)
	$(call isolation_run,isolation_ones,$(RTL_FILES) $(MACRO_FILES),$(ISOLATION_CASE),ones)
	$(call compare,isolation_ones,isolation_reference)
	$(call passed,isolation)
	$(call passed,isolation_lowpower)
	$(call passed,isolation_reference)
	$(call passed,isolation_ones)
	test "$$(cat $(BUILD)/isolation_ones/compare.status)" = 0 || { echo "isolation_ones: differs from the reference"; exit 1; }

# Both broken runs must end and must then fail the scan with unknown values (status 1, not 2)
isolation-open: tools-defined $(BUILD)/design.json $(BUILD)/probes.sv
	$(call isolation_run,isolation_open,$(RTL_FILES) $(MACRO_FILES),$(ISOLATION_CASE),full)
	test "$$(cat $(BUILD)/isolation_open/scan.status)" = 1 || { echo "isolation-open: the check did not fail"; exit 1; }

$(BUILD)/bypass/$(TOP).sv: $(ROOT)/rtl/$(TOP).sv
	mkdir -p $(dir $@)
	sed '/u_clamp_tile5 (/,/);/ s/\.clamp_enable(clamp_enable)/.clamp_enable(1'"'"'b0)/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "bypass: the clamp enable was not found"; exit 1; }

bypass_files = $(filter-out %/$(TOP).sv,$(RTL_FILES)) $(BUILD)/bypass/$(TOP).sv $(MACRO_FILES)

isolation-bypass: tools-defined $(BUILD)/design.json $(BUILD)/probes.sv $(BUILD)/bypass/$(TOP).sv
	$(call isolation_run,isolation_bypass,$(bypass_files),$(ISOLATION_CASE),lowpower)
	$(call isolation_run,isolation_bypass_reference,$(bypass_files),$(ISOLATION_CASE),reference)
	$(call isolation_run,isolation_bypass_ones,$(bypass_files),$(ISOLATION_CASE),ones)
	$(call compare,isolation_bypass_ones,isolation_bypass_reference)
	test "$$(cat $(BUILD)/isolation_bypass/scan.status)" = 1 || { echo "isolation-bypass: the check did not fail"; exit 1; }
	test "$$(cat $(BUILD)/isolation_bypass_ones/compare.status)" = 1 || \
	  { echo "isolation-bypass: the comparison did not fail"; exit 1; }

# Reset run from power-up: folder, design files
define reset_run
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	cd $(BUILD)/$(1) && $(SIMULATE_RESET) --top reset_tb $(2) $(KIT_SEQUENTIAL) $(BENCH_FILES) \
	  $(HERE)/reset_tb.sv > simulation.log 2>&1; echo $$? > simulation.status; grep -E "^reset_tb|^RESET_TB" simulation.log || tail -5 simulation.log
	cd $(BUILD)/$(1) && $(scan) --vcd reset.vcd --scope reset_tb.dut --window reset_tb.core_checking \
	  $(tap_domain) --end reset_tb.finished --groups registers,cells,macro-inputs \
	  --data-registers $(HERE)/data_registers.txt \
	  --summary summary.json > scan.log 2>&1; echo $$? > scan.status; cat scan.log
endef

reset-x: tools-defined $(BUILD)/design.json
	$(call reset_run,reset,$(RTL_FILES) $(MACRO_FILES))
	test "$$(cat $(BUILD)/reset/simulation.status)" = 0 || { echo "reset-x: the simulation failed"; exit 1; }
	test "$$(cat $(BUILD)/reset/scan.status)" = 0

# Broken copies: a counter and an output flag without their reset
$(BUILD)/no_reset_counter/fec_input_stage.sv: $(ROOT)/rtl/fec_input_stage.sv
	mkdir -p $(dir $@)
	sed '/full_windows <= 3'"'"'d0;/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1 || { echo "the reset of full_windows was not found"; exit 1; }

$(BUILD)/no_reset_output/fec_output_stage.sv: $(ROOT)/rtl/fec_output_stage.sv
	mkdir -p $(dir $@)
	sed '/[[:space:]]out_valid <= 1'"'"'b0;/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1 || { echo "the reset of out_valid was not found"; exit 1; }

reset-x-broken: tools-defined $(BUILD)/design.json $(BUILD)/no_reset_counter/fec_input_stage.sv \
		$(BUILD)/no_reset_output/fec_output_stage.sv
	$(call reset_run,reset_counter,$(filter-out %/fec_input_stage.sv,$(RTL_FILES)) \
	  $(BUILD)/no_reset_counter/fec_input_stage.sv $(MACRO_FILES))
	$(call reset_run,reset_output,$(filter-out %/fec_output_stage.sv,$(RTL_FILES)) \
	  $(BUILD)/no_reset_output/fec_output_stage.sv $(MACRO_FILES))
	test "$$(cat $(BUILD)/reset_counter/scan.status)" = 1 || { echo "reset_counter: the check did not fail"; exit 1; }
	test "$$(cat $(BUILD)/reset_output/simulation.status)" != 0 || { echo "reset_output: the testbench did not fail"; exit 1; }
	grep -q "^reset_tb: edge 0: out_valid" $(BUILD)/reset_output/simulation.log || \
	  { echo "reset_output: no unknown out_valid reported"; exit 1; }

selftest: isolation-open isolation-bypass reset-x-broken

clean:
	rm -rf $(BUILD)
