# Unit testbenches: "make BENCH" runs the simulator, "make BENCH-verilator" runs Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/infra/unit
FLOW_HOME ?= /opt/orfs/flow
RTL ?= $(ROOT)/rtl
MACROS ?= $(ROOT)/tb/macros
BENCHES := $(ROOT)/tests/unit
SEED ?= 1
THREADS ?= 4

KIT_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sram_top = fec_sram_tb
sram_files = $(BENCHES)/fec_sram_tb.sv \
	$(RTL)/fec_sram_32x46.sv $(RTL)/fec_sram_64x64.sv \
	$(MACROS)/fakeregfile_32x46.sv $(MACROS)/fakeregfile_64x64.sv

power_control_top = fec_power_control_tb
power_control_files = $(BENCHES)/fec_power_control_tb.sv \
	$(RTL)/fec_power_control.sv $(RTL)/fec_sync.sv

test_control_top = fec_test_control_tb
test_control_files = $(BENCHES)/fec_test_control_tb.sv \
	$(RTL)/fec_test_control.sv $(RTL)/fec_tap.sv $(RTL)/fec_mbist.sv \
	$(RTL)/fec_sync.sv $(RTL)/fec_reset_sync.sv \
	$(RTL)/fec_sram_32x46.sv $(RTL)/fec_sram_64x64.sv \
	$(MACROS)/fakeregfile_32x46.sv $(MACROS)/fakeregfile_64x64.sv

cells_top = fec_cells_tb
cells_files = $(BENCHES)/fec_cells_tb.sv \
	$(RTL)/fec_sync.sv $(RTL)/fec_reset_sync.sv $(RTL)/fec_clamp.sv \
	$(RTL)/fec_clock_gate.sv $(KIT_SEQUENTIAL)

NAMES := sram power_control test_control cells

VERILATOR_FLAGS = --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: all simulator verilator clean $(NAMES) $(addsuffix -verilator,$(NAMES))

all: simulator verilator
simulator: $(NAMES)
verilator: $(addsuffix -verilator,$(NAMES))

# Four-state simulation
$(NAMES):
	mkdir -p $(BUILD)/$@
	cd $(BUILD)/$@ && $(SIMULATE) $($@_files) --top $($@_top) +seed=$(SEED) > run.log 2>&1; \
	  status=$$?; grep -E "FAIL|passed|FATAL" run.log; exit $$status

# Two-state simulation from a random start
$(addsuffix -verilator,$(NAMES)): %-verilator:
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $($*_top) --Mdir $(BUILD)/$@ -o sim \
	  $($*_files) > $(BUILD)/$@/build.log 2>&1 || (tail -20 $(BUILD)/$@/build.log; exit 1)
	$(BUILD)/$@/sim +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) > $(BUILD)/$@/run.log 2>&1; \
	  status=$$?; grep -E "FAIL|passed|Fatal" $(BUILD)/$@/run.log; exit $$status

clean:
	rm -rf $(BUILD)
