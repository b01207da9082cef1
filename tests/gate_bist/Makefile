# Memory BIST of every macro on the top's gate-level netlist: "make run", and "make selftest" with one broken macro

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
WORK ?= $(ROOT)/build/gatebist
THREADS ?= 4
TIMEOUT ?= 900
PYTHON ?= python3

# Relative netlist paths are taken from the repository root
TOP_NETLIST ?= build/flow/pichincha_fec/6_final.v
TILE_NETLIST ?= build/flow/fec_tile/6_final.v
from_root = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))

# The self test reads one cell (macro, word, bit) as 0, and the check must name that macro alone.
# A bit stuck in every word upset the testbench's traffic checks enough to stop
# the run before its first BIST. The traffic ahead of that run reads words 0 to
# 52 of this macro, so the cell is put above them.
STUCK ?= u_codeword_1_2:60:37

GATE_BIST = $(PYTHON) $(ROOT)/tests/gate_bist/gate_bist.py \
	--top-netlist $(call from_root,$(TOP_NETLIST)) --tile-netlist $(call from_root,$(TILE_NETLIST)) \
	--cells '$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v' --cells $(PLATFORM_DIR)/verilog/stdcell/empty.v \
	--bench $(ROOT)/tb/pichincha_fec_tb.f --root $(ROOT) \
	--simulate "$(SIMULATE) $(SIM_THREADS) $(THREADS)" --timeout $(TIMEOUT)

.PHONY: run selftest

run:
	$(GATE_BIST) --work $(WORK)/run

selftest:
	$(GATE_BIST) --work $(WORK)/selftest --stuck $(STUCK)
