# Unit tests of the tile: make (all benches in the simulator and in Verilator)

ROOT := $(abspath ../../..)
OUT  ?= $(ROOT)/build/tile/unit
SEED ?= 1

include $(ROOT)/tools/tools.mk

RTL := $(ROOT)/rtl
DECODER_SOURCES := $(RTL)/fec_gf_multiply.sv $(RTL)/fec_gf_inverse_cube.sv $(RTL)/fec_gf_log.sv \
                   $(RTL)/fec_bch_decoder.sv fec_bch_decoder_tb.sv
FOLD_SOURCES := $(RTL)/fec_gf_delta.sv $(RTL)/fec_clock_gate.sv clock_gate_cell.sv \
                $(RTL)/fec_tile_fold.sv fec_tile_fold_tb.sv
TILE_SOURCES := $(wildcard $(RTL)/fec_tile*.sv) $(wildcard $(RTL)/fec_gf_*.sv) $(RTL)/fec_bch_decoder.sv \
                $(RTL)/fec_clock_gate.sv clock_gate_cell.sv fec_tile_tb.sv

# model cases replayed tile by tile
CASES ?= $(notdir $(wildcard $(ROOT)/tests/cases/*))
TILES := 0 1 2 3 4 5 6 7
TRACES := $(foreach case,$(CASES),$(OUT)/trace/$(case)/tile0.txt)

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all sim verilator decoder fold tile unknown decoder-verilator fold-verilator tile-verilator traces broken clean

all: sim verilator

sim: decoder fold tile unknown

verilator: decoder-verilator fold-verilator tile-verilator

decoder:
	$(SIMULATE) $(DECODER_SOURCES) --top fec_bch_decoder_tb --seed $(SEED) +seed=$(SEED) $(PLUSARGS)

fold:
	$(SIMULATE) $(FOLD_SOURCES) --top fec_tile_fold_tb --seed $(SEED) +seed=$(SEED) $(PLUSARGS)

traces: $(TRACES)

$(OUT)/trace/%/tile0.txt: $(ROOT)/tests/cases/%/stimulus.txt tile_trace.py
	python3 tile_trace.py $(ROOT)/tests/cases/$* $(OUT)/trace/$*

tile: $(TRACES)
	set -e; for case in $(CASES); do for tile in $(TILES); do \
	  $(SIMULATE) $(TILE_SOURCES) --top fec_tile_tb +trace=$(OUT)/trace/$$case/tile$$tile.txt +tile=$$tile $(PLUSARGS); \
	done; done

# four-state run with X on every idle data input
unknown: $(TRACES)
	set -e; for case in $(CASES); do for tile in 0 5; do \
	  $(SIMULATE) $(TILE_SOURCES) --top fec_tile_tb +trace=$(OUT)/trace/$$case/tile$$tile.txt +tile=$$tile +unknown_idle; \
	done; done

$(OUT)/decoder/Vfec_bch_decoder_tb: $(DECODER_SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fec_bch_decoder_tb -Mdir $(OUT)/decoder $(DECODER_SOURCES) > $(OUT)/decoder.build.log 2>&1

$(OUT)/fold/Vfec_tile_fold_tb: $(FOLD_SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fec_tile_fold_tb -Mdir $(OUT)/fold $(FOLD_SOURCES) > $(OUT)/fold.build.log 2>&1

$(OUT)/tile/Vfec_tile_tb: $(TILE_SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fec_tile_tb -Mdir $(OUT)/tile $(TILE_SOURCES) > $(OUT)/tile.build.log 2>&1

decoder-verilator: $(OUT)/decoder/Vfec_bch_decoder_tb
	$< +seed=$(SEED) +exhaustive $(PLUSARGS)

fold-verilator: $(OUT)/fold/Vfec_tile_fold_tb
	$< +seed=$(SEED) $(PLUSARGS)

tile-verilator: $(OUT)/tile/Vfec_tile_tb $(TRACES)
	set -e; for case in $(CASES); do for tile in $(TILES); do \
	  $< +trace=$(OUT)/trace/$$case/tile$$tile.txt +tile=$$tile $(PLUSARGS); \
	done; done

# Each bench must fail on a corrupted input
broken: $(OUT)/decoder/Vfec_bch_decoder_tb $(OUT)/fold/Vfec_tile_fold_tb $(OUT)/tile/Vfec_tile_tb $(OUT)/trace/threshold/tile0.txt
	! $(OUT)/decoder/Vfec_bch_decoder_tb +corrupt=300
	! $(OUT)/fold/Vfec_tile_fold_tb +corrupt
	! $(OUT)/tile/Vfec_tile_tb +trace=$(OUT)/trace/threshold/tile2.txt +tile=2 +corrupt=300
	! $(SIMULATE) $(DECODER_SOURCES) --top fec_bch_decoder_tb +corrupt=300
	! $(SIMULATE) $(FOLD_SOURCES) --top fec_tile_fold_tb +corrupt
	! $(SIMULATE) $(TILE_SOURCES) --top fec_tile_tb +trace=$(OUT)/trace/threshold/tile2.txt +tile=2 +corrupt=300
	set -e; for fault in usable reserved banks pending flips late; do \
	  ! $(OUT)/tile/Vfec_tile_tb +trace=$(OUT)/trace/threshold/tile2.txt +tile=2 +break=$$fault; \
	done

clean:
	rm -rf $(OUT)
