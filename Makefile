# Pichincha-FEC: synthesis and layout of both levels

LEVEL ?= fec_tile

include tools/tools.mk
include flow/asap7.mk
include flow/$(LEVEL).mk

# FLOW_VARIANT=NAME keeps a trial's results apart, in build/flow/LEVEL-NAME
OUT := build/flow/$(LEVEL)$(if $(FLOW_VARIANT),-$(FLOW_VARIANT))
export NUM_CORES ?= 4
export SIGNOFF_SDC_DIR := /opt/signoff

# The RTL comes from the level's design file. Both levels' settings name the
# same variables, so that none leaks from one level's make into the other's.
json_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
export VERILOG_FILES := $(call json_files,$(DESIGN_JSON))

.PHONY: all tile top synth counts abstract check check-level early equiv session bench ci clean $(STAGES)
.DELETE_ON_ERROR:

all: top

# each level to global placement, the tile with its abstract for the top
tile:
	$(MAKE) LEVEL=fec_tile place abstract

top: tile
	$(MAKE) LEVEL=pichincha_fec place

# synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_DEPENDS)
	@mkdir -p $(OUT)/logs $(OUT)/synth
	RESULTS_DIR=$(OUT)/synth $(SYNTHESIZE) > $(OUT)/logs/1_synth.log 2>&1 || (tail -30 $(OUT)/logs/1_synth.log; exit 1)
	cp $(OUT)/synth/synth.v $@

# cell counts by unit, from a second synthesis that keeps every module
counts: $(OUT)/cell_counts.rst
$(OUT)/cell_counts.rst: SYNTH_RECORD = $(OUT)/units/run.json
$(OUT)/cell_counts.rst: $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl scripts/cell_counts.py $(SYNTH_DEPENDS)
	@mkdir -p $(OUT)/logs $(OUT)/units
	RESULTS_DIR=$(OUT)/units SYNTH_COUNT_BY_UNIT=1 $(SYNTHESIZE) > $(OUT)/logs/counts.log 2>&1 || (tail -30 $(OUT)/logs/counts.log; exit 1)
	python3 scripts/cell_counts.py $(OUT)/units/units.v --top $(DESIGN_NAME) > $@
	cat $@

# Layout stages in the order of STAGES: the first reads the netlist, each
# later one the database of the stage before. A level's own script wins over
# the shared one of the same name.
stage_script = $(or $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl flow/$(1).tcl)),flow/$(LEVEL)/$(1).tcl)
FLOW_SHARED = $(wildcard flow/*.tcl flow/$(LEVEL)/*.tcl tools/hooks/*.tcl) flow/asap7.mk flow/$(LEVEL).mk $(SDC_FILE)

define first_stage
$(OUT)/2_$(1).odb: $(OUT)/1_synth.v $(call stage_script,$(1)) $(FLOW_SHARED) $(STAGE_DEPENDS)
	NETLIST=$$< OUT_DB=$$@ $$(PNR) $(call stage_script,$(1)) > $(OUT)/logs/2_$(1).log 2>&1 || (tail -30 $(OUT)/logs/2_$(1).log; exit 1)
endef

define next_stage
$(OUT)/2_$(2).odb: $(OUT)/2_$(1).odb $(call stage_script,$(2)) $(FLOW_SHARED)
	IN_DB=$$< OUT_DB=$$@ $$(PNR) $(call stage_script,$(2)) > $(OUT)/logs/2_$(2).log 2>&1 || (tail -30 $(OUT)/logs/2_$(2).log; exit 1)
endef

chain = $(if $(word 2,$(1)),$(eval $(call next_stage,$(word 1,$(1)),$(word 2,$(1))))$(call chain,$(wordlist 2,$(words $(1)),$(1))))
$(eval $(call first_stage,$(firstword $(STAGES))))
$(call chain,$(STAGES))
$(foreach stage,$(STAGES),$(eval $(stage): $(OUT)/2_$(stage).odb))

# views of the placed tile for the top, without the drivers that write_timing_model would count in
VIEWS = $(foreach corner,slow typical fast,$(OUT)/$(DESIGN_NAME)_$(corner).lib)
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(TYP_LIB_FILES)))
abstract: $(VIEWS)
$(VIEWS): $(OUT)/$(DESIGN_NAME)_%.lib: $(OUT)/2_place.odb flow/abstract.tcl
	IN_DB=$< VIEW_DIR=$(OUT) VIEW_CORNER=$* LIB_FILES="$(call view_libs,$*)" VIEWS_WITHOUT_DRIVERS=1 \
	    $(PNR) flow/abstract.tcl > $(OUT)/logs/abstract_$*.log 2>&1 || (tail -30 $(OUT)/logs/abstract_$*.log; exit 1)

# the level's placed netlist against its RTL
equiv: $(OUT)/2_place.odb $(EQUIVALENCE_JOB)
	$(EQUIVALENCE)

# a script of one's own on a stage's database, with the level's settings
session:
	IN_DB=$(OUT)/2_$(STAGE).odb $(PNR) $(SCRIPT)

# constraint checks of both levels on their placed layouts, before routing
SUFFIX = $(if $(FLOW_VARIANT),-$(FLOW_VARIANT))
early:
	signoff run signoff/fec_tile.toml --early build/flow/fec_tile$(SUFFIX)/2_place.def -D results=build/flow/fec_tile$(SUFFIX)
	signoff run signoff/pichincha_fec.toml --early build/flow/pichincha_fec$(SUFFIX)/2_place.def \
	    -D results=build/flow/pichincha_fec$(SUFFIX) -D tile=build/flow/fec_tile$(SUFFIX)

# the testbench's runs on the RTL, through sign-off
bench:
	signoff run signoff/pichincha_fec.toml --only lock,design,bench

# what CI runs on every landing
ci:
	python3 -m pytest -q tests
	signoff run signoff/pichincha_fec.toml --only lock,design,bench
	signoff run signoff/fec_tile.toml --only lock,design
	$(MAKE) top
	$(MAKE) check
	$(MAKE) early
	$(MAKE) LEVEL=fec_tile equiv

# own checks
check:
	$(MAKE) LEVEL=fec_tile check-level
	$(MAKE) LEVEL=pichincha_fec check-level
CHECKED_DEF ?= $(OUT)/2_place.def
check-level: $(OUT)/2_place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(CHECKED_DEF) --floorplan $(OUT)/2_floorplan.def

clean:
	rm -rf build/flow/fec_tile* build/flow/pichincha_fec*
