# Invariants that hide sign-off mutants 7 and 19, in every bench run: "make run", and "make selftest" on broken copies

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/mutant_invariants
FLOW_HOME ?= /opt/orfs/flow
HERE := $(ROOT)/tests/mutant_invariants
THREADS ?= 4
PYTHON ?= python3

KIT_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

INVARIANTS = $(PYTHON) $(HERE)/run_invariants.py --root $(ROOT) --cells $(KIT_SEQUENTIAL) \
	--simulate "$(SIMULATE) $(SIM_THREADS) $(THREADS)"

.PHONY: run selftest
.DELETE_ON_ERROR:

run:
	$(INVARIANTS) --work $(BUILD)/run

# Broken copies, each of which one checker must report: the schedule never
# clears a mirror slot, BIST leaves anchor flag 17 unwritten, and a bank
# decodes a BIST read command while the datapath owns the macro.
$(BUILD)/no_clear/fec_schedule.sv: $(ROOT)/rtl/fec_schedule.sv
	mkdir -p $(dir $@)
	sed 's/mirror_clear <= offset == 5'"'"'d8;/mirror_clear <= 1'"'"'b0;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "the mirror clear was not found"; exit 1; }

$(BUILD)/flag_unwritten/fec_sram_32x46.sv: $(ROOT)/rtl/fec_sram_32x46.sv
	mkdir -p $(dir $@)
	sed 's/assign macro_write_mask = active ? bist_mask : write_mask;/assign macro_write_mask = active ? bist_mask \& ~(46'"'"'d1 << 17) : write_mask;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "the write mask mux was not found"; exit 1; }

$(BUILD)/read_outside/fec_sram_32x46.sv: $(ROOT)/rtl/fec_sram_32x46.sv
	mkdir -p $(dir $@)
	sed 's/read <= bist_command\[6\];/read <= bist_command[6] | !bist_active;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "the read command was not found"; exit 1; }

selftest: $(BUILD)/no_clear/fec_schedule.sv $(BUILD)/flag_unwritten/fec_sram_32x46.sv $(BUILD)/read_outside/fec_sram_32x46.sv
	$(INVARIANTS) --work $(BUILD)/selftest_no_clear --replace fec_schedule.sv=$(BUILD)/no_clear/fec_schedule.sv \
	    --expect fail --message 'mirror_fresh_check: .*before its clear'
	$(INVARIANTS) --work $(BUILD)/selftest_flag_unwritten --replace fec_sram_32x46.sv=$(BUILD)/flag_unwritten/fec_sram_32x46.sv \
	    --expect fail --message 'bist_flag_check: .*before BIST wrote'
	$(INVARIANTS) --work $(BUILD)/selftest_read_outside --replace fec_sram_32x46.sv=$(BUILD)/read_outside/fec_sram_32x46.sv \
	    --expect fail --message 'bist_flag_check: .*outside BIST'
