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

# Rules read committed files through content stamps (build/stamps/FILE.sha256),
# which the end of this file refreshes whenever make reads it, dry runs
# included. A stamp is rewritten only when its file's hash changes, so a new
# date alone redoes nothing. Results inside build/ stay date prerequisites,
# since the rules that write them are themselves driven by stamps.
STAMP_DIR := build/stamps
stamps = $(eval STAMPED += $(1))$(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

.PHONY: all tile top synth counts abstract gds picture check check-level early equiv session bench ci mutants-top vt-share flat-timing signoff x-checks clean $(STAGES)
.DELETE_ON_ERROR:

all: top

# Each level to global placement, the tile with its abstract for the top.
# The release's tile is the ECO of the finished release 1.0 tile.
tile:
	$(MAKE) LEVEL=fec_tile place abstract
	$(MAKE) eco-rtl
	$(MAKE) LEVEL=$(TILE_LEVEL) abstract

top: tile
	$(MAKE) LEVEL=$(TOP_LEVEL) place

# synthesis, which also reads the level's settings and design file
SYNTH_SETTINGS = tools/tools.mk flow/asap7.mk flow/$(LEVEL).mk $(DESIGN_JSON)
synth: $(OUT)/1_synth.v
ifdef SYNTH_COPY
# a level that keeps another level's netlist takes that level's synthesis
$(OUT)/1_synth.v: $(SYNTH_COPY)
	@mkdir -p $(OUT)/logs
	cp $< $@
else
$(OUT)/1_synth.v: $(call stamps,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_SETTINGS)) $(SYNTH_DEPENDS)
	@mkdir -p $(OUT)/logs $(OUT)/synth
	RESULTS_DIR=$(OUT)/synth $(SYNTHESIZE) > $(OUT)/logs/1_synth.log 2>&1 || (tail -30 $(OUT)/logs/1_synth.log; exit 1)
	cp $(OUT)/synth/synth.v $@
endif

# cell counts by unit, from a second synthesis that keeps every module
counts: $(OUT)/cell_counts.rst
$(OUT)/cell_counts.rst: SYNTH_RECORD = $(OUT)/units/run.json
$(OUT)/cell_counts.rst: $(call stamps,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl scripts/cell_counts.py) $(SYNTH_DEPENDS)
	@mkdir -p $(OUT)/logs $(OUT)/units
	RESULTS_DIR=$(OUT)/units SYNTH_COUNT_BY_UNIT=1 $(SYNTHESIZE) > $(OUT)/logs/counts.log 2>&1 || (tail -30 $(OUT)/logs/counts.log; exit 1)
	python3 scripts/cell_counts.py $(OUT)/units/units.v --top $(DESIGN_NAME) > $@
	cat $@

# Layout stages in the order of STAGES: the first reads the netlist, each
# later one the database of the stage before. A level's own script wins over
# the shared one of the same name. Every stage takes the settings, the
# constraints and the scripts that stages source, but of the stage scripts
# only its own, so that an edit to one redoes that stage and those after it.
# A level that reuses another's stage scripts names that level as STAGE_DIR.
STAGE_DIR ?= $(LEVEL)
stage_script = $(or $(firstword $(wildcard flow/$(STAGE_DIR)/$(1).tcl flow/$(1).tcl)),flow/$(STAGE_DIR)/$(1).tcl)
STAGE_SCRIPTS = $(foreach stage,$(STAGES),$(call stage_script,$(stage)))
FLOW_SHARED = $(filter-out $(STAGE_SCRIPTS) flow/abstract.tcl,$(wildcard flow/*.tcl flow/$(STAGE_DIR)/*.tcl tools/hooks/*.tcl)) \
    tools/tools.mk flow/asap7.mk flow/$(LEVEL).mk $(SDC_FILE) $(FLOW_EXTRA)

define first_stage
$(OUT)/2_$(1).odb: $(OUT)/1_synth.v $(call stamps,$(call stage_script,$(1)) $(FLOW_SHARED)) $(STAGE_DEPENDS)
	NETLIST=$$< OUT_DB=$$@ $$(PNR) $(call stage_script,$(1)) > $(OUT)/logs/2_$(1).log 2>&1 || (tail -30 $(OUT)/logs/2_$(1).log; exit 1)
endef

define next_stage
$(OUT)/2_$(2).odb: $(OUT)/2_$(1).odb $(call stamps,$(call stage_script,$(2)) $(FLOW_SHARED))
	IN_DB=$$< OUT_DB=$$@ $$(PNR) $(call stage_script,$(2)) > $(OUT)/logs/2_$(2).log 2>&1 || (tail -30 $(OUT)/logs/2_$(2).log; exit 1)
endef

chain = $(if $(word 2,$(1)),$(eval $(call next_stage,$(word 1,$(1)),$(word 2,$(1))))$(call chain,$(wordlist 2,$(words $(1)),$(1))))
$(eval $(call first_stage,$(firstword $(STAGES))))
$(call chain,$(STAGES))
$(foreach stage,$(STAGES),$(eval $(stage): $(OUT)/2_$(stage).odb))

# Views of the tile for the top, without the drivers that write_timing_model would
# count in. A level that names ABSTRACT_STAGE and ABSTRACT_SPEF takes them from that
# stage's database and its extracted wires.
ABSTRACT_STAGE ?= place
VIEWS = $(foreach corner,slow typical fast,$(OUT)/$(DESIGN_NAME)_$(corner).lib)
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(TYP_LIB_FILES)))
abstract: $(VIEWS)
$(VIEWS): $(OUT)/$(DESIGN_NAME)_%.lib: $(OUT)/2_$(ABSTRACT_STAGE).odb $(call stamps,flow/abstract.tcl $(FLOW_SHARED))
	IN_DB=$< VIEW_DIR=$(OUT) VIEW_CORNER=$* LIB_FILES="$(call view_libs,$*)" VIEWS_WITHOUT_DRIVERS=1 TIMING_MODE=full \
	    $(if $(ABSTRACT_SPEF),VIEW_SPEF=$(ABSTRACT_SPEF)) \
	    $(PNR) flow/abstract.tcl > $(OUT)/logs/abstract_$*.log 2>&1 || (tail -30 $(OUT)/logs/abstract_$*.log; exit 1)

# GDS of the last stage's layout: the kit's cells stay instances, and the port
# shapes are copied onto drawn metal for DRC and for the parent's wires.
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/2_$(lastword $(STAGES)).odb $(filter build/%,$(GDS_FILES)) $(call stamps,scripts/gds_pin_metal.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $(OUT)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(OUT)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_FILES)" \
	    -rd seal_file="" -rd out_file=$(basename $@)_stream.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || (tail -30 $(OUT)/logs/gds.log; exit 1)
	klayout -zz -rd gds=$(basename $@)_stream.gds -rd datatypes=$(GDS_PIN_DATATYPES) -r scripts/gds_pin_metal.py >> $(OUT)/logs/gds.log 2>&1
	mv $(basename $@)_stream.gds $@

# pictures of the routed layout, and of the congestion that global route
# reports, named after the level (the ECO tile has no global route)
PICTURE_LAYERS_fec_tile          = M1-M7
PICTURE_LAYERS_pichincha_fec     = M2-M7
PICTURE_DOMAINS_pichincha_fec    = --power-domain SWITCHED=VDD_SW
PICTURE_CONGESTION_pichincha_fec = 1
picture: doc/images/$(LEVEL)_route.png $(if $(PICTURE_CONGESTION_$(DESIGN_NAME)),doc/images/$(LEVEL)_congestion.png)
doc/images/$(LEVEL)_route.png: $(OUT)/6_final.gds $(call stamps,scripts/layout_picture.py)
	$(PYTHON_EXE) scripts/layout_picture.py $< --def $(OUT)/6_final.def --lyt $(KLAYOUT_TECH_FILE) \
	    --lef $(ADDITIONAL_LEFS) --layers $(PICTURE_LAYERS_$(DESIGN_NAME)) $(PICTURE_DOMAINS_$(DESIGN_NAME)) -o $@ \
	    > $(OUT)/logs/picture.log 2>&1 || (tail -30 $(OUT)/logs/picture.log; exit 1)

doc/images/$(LEVEL)_congestion.png: $(OUT)/2_grt.odb $(call stamps,scripts/congestion_map.py scripts/layout_picture.py)
	$(PYTHON_EXE) scripts/congestion_map.py $(OUT)/2_grt_congestion.rpt --def $(OUT)/2_grt.def \
	    --lef $(ADDITIONAL_LEFS) $(PICTURE_DOMAINS_$(DESIGN_NAME)) --title "$(DESIGN_NAME), global route" -o $@ \
	    > $(OUT)/logs/congestion_map.log 2>&1 || (tail -30 $(OUT)/logs/congestion_map.log; exit 1)

# the level's placed netlist against its RTL
equiv: $(OUT)/2_place.odb $(EQUIVALENCE_JOB)
	$(EQUIVALENCE)

# a script of one's own on a stage's database, with the level's settings
session:
	IN_DB=$(OUT)/2_$(STAGE).odb $(PNR) $(SCRIPT)

# constraint checks of both levels on their placed layouts, before routing
SUFFIX = $(if $(FLOW_VARIANT),-$(FLOW_VARIANT))

# The release that make signoff, make handoff and the own checks of the final
# layouts judge: 1.2, the release 1.1 tile (the ECO of release 1.0's) in a new
# layout of the top. Releases 1.0 and 1.1 are built from their tags, v1.0 and
# v1.1, since the top's RTL has changed since.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.2)
TILE_LEVEL = fec_tile_release11
TOP_LEVEL  = pichincha_fec_release12
else
$(error RELEASE is 1.2; releases 1.0 and 1.1 are built from the tags v1.0 and v1.1)
endif
TILE_OUT = build/flow/$(TILE_LEVEL)$(SUFFIX)
TOP_OUT  = build/flow/$(TOP_LEVEL)$(SUFFIX)
early:
	signoff run signoff/fec_tile.toml --early build/flow/fec_tile$(SUFFIX)/2_place.def -D results=build/flow/fec_tile$(SUFFIX)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_OUT)/2_place.def -D results=$(TOP_OUT) -D tile=$(TILE_OUT)

# the testbench's runs on the RTL, through sign-off
bench: eco-rtl
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench

# what CI runs on every landing
# The top's mutant check stays out of CI: its survivor proof needs more memory
# than the machine has (see signoff/pending). The tile's runs in CI. CI builds
# the release 1.0 tile, the release 1.1 tile's ECO on it and the top to
# placement.
# After the ECO's RTL, three independent chains run side by side, each at its
# own pinned thread count (four), so that a run repeats exactly: the RTL's
# tests and sign-off's RTL checks, the layout and the checks that read it, and
# the simulations of the own checks. Each chain calls make with -j1, so that
# steps inside a chain keep their order. The RTL checks write to folders of
# their own, since make early empties the top's default sign-off folder.
CI_MAKE = $(MAKE) -j1
.PHONY: ci-rtl ci-layout ci-sims
ci:
	$(CI_MAKE) eco-rtl
	$(MAKE) -j3 --output-sync=target ci-rtl ci-layout ci-sims

ci-rtl:
	python3 -m pytest -q tests -p no:cacheprovider
	signoff run signoff/$(TOP_LEVEL).toml -j 4 --only lock,design,bench,coverage --out build/signoff/ci-$(TOP_LEVEL)
	signoff run signoff/$(TILE_LEVEL).toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-$(TILE_LEVEL)

ci-layout:
	$(CI_MAKE) top
	$(CI_MAKE) check
	$(CI_MAKE) early
	$(CI_MAKE) LEVEL=fec_tile mode-constraints
	$(CI_MAKE) LEVEL=$(TOP_LEVEL) mode-constraints mode-constraints-selftest
	$(CI_MAKE) LEVEL=fec_tile equiv
	$(CI_MAKE) LEVEL=fec_tile scan-shift
	$(CI_MAKE) LEVEL=$(TOP_LEVEL) scan-shift
	$(CI_MAKE) vt-share

ci-sims:
	$(CI_MAKE) x-checks
	$(CI_MAKE) mutant-invariants mutant-invariants-selftest

# sign-off of both levels from the committed files, then the own checks
# Every step runs even when one before it failed, and a summary line gives
# each step's result. An own check is a goal of this file, or LEVEL:goal for
# one level's, one line each. The steps call make through SUBMAKE, since make
# runs a recipe line that names MAKE even in a dry run.
OWN_CHECKS  = check
OWN_CHECKS += fec_tile:mode-constraints
OWN_CHECKS += $(TOP_LEVEL):mode-constraints
OWN_CHECKS += $(TILE_LEVEL):worst-endpoints
OWN_CHECKS += $(TOP_LEVEL):worst-endpoints
OWN_CHECKS += $(TILE_LEVEL):scan-shift
OWN_CHECKS += $(TOP_LEVEL):scan-shift
OWN_CHECKS += x-checks
OWN_CHECKS += flat-timing
OWN_CHECKS += vt-share
OWN_CHECKS += ir-sum
OWN_CHECKS += bist-netlist
OWN_CHECKS += ir-maps
OWN_CHECKS += power-intent
OWN_CHECKS += abstract-check
OWN_CHECKS += abstract-check-selftest
OWN_CHECKS += mutant-proofs
OWN_CHECKS += mutant-proofs-selftest
OWN_CHECKS += mutant-invariants
OWN_CHECKS += mutant-invariants-selftest
OWN_CHECKS += anchor-flag-fanout
OWN_CHECKS += anchor-flag-fanout-selftest
OWN_CHECKS += power-intent-selftest
OWN_CHECKS += $(TOP_LEVEL):mode-constraints-selftest
OWN_CHECKS += $(TILE_LEVEL):picture
OWN_CHECKS += $(TOP_LEVEL):picture

# Sign-off runs of the whole flow write their figures to runs/signoff.csv.
# The whole run builds the release 1.0 tile that the tile's ECO starts from,
# the ECO and the top, and signs off the release's two levels.
SIGNOFF_FLAGS ?= --record
SUBMAKE = $(MAKE)
own_check = $(SUBMAKE) $(if $(findstring :,$(1)),LEVEL=$(subst :, ,$(1)),$(1))
signoff:
	@failed=0; summary=; \
	step() { name=$$1; shift; echo "signoff: $$name"; \
	    if "$$@"; then result=pass; else result=FAIL; failed=1; fi; \
	    summary="$$summary$$name: $$result\n"; }; \
	step tile $(SUBMAKE) LEVEL=fec_tile gds abstract; \
	step eco-rtl $(SUBMAKE) eco-rtl; \
	step tile-release11 $(SUBMAKE) LEVEL=$(TILE_LEVEL) gds abstract; \
	step top $(SUBMAKE) LEVEL=$(TOP_LEVEL) gds abstract; \
	step signoff-$(TILE_LEVEL) signoff run signoff/$(TILE_LEVEL).toml -j 4 $(SIGNOFF_FLAGS); \
	step bumps python3 scripts/bumps.py --lef $(MACRO_LEFS); \
	step handoff-tables $(SUBMAKE) handoff-tables; \
	step signoff-$(TOP_LEVEL) signoff run signoff/$(TOP_LEVEL).toml -j 4 $(SIGNOFF_FLAGS); \
	$(foreach check,$(OWN_CHECKS),step $(check) $(call own_check,$(check)); \
	) printf "\nsignoff summary\n$$summary"; exit $$failed

x-checks: eco-rtl
	$(MAKE) -C tests/x_checks isolation reset-x RTL_DIR=$(abspath $(ECO_RTL)) BUILD=$(abspath build/xchecks/$(TOP_LEVEL))

# summed static drop of both levels on VDD and VDD_SW, from their sign-off runs
.PHONY: ir-sum
# (the peak workload is the bench run of that name, with the release's vectors)
IR_SUM_WORKLOAD = test=workload,cases=release11
ir-sum:
	python3 scripts/ir_sum.py --top build/signoff/$(TOP_LEVEL)/report.json --tile build/signoff/$(TILE_LEVEL)/report.json \
	    --workload '$(IR_SUM_WORKLOAD)'

# pictures of the static drop from the sign-off runs, for the documents, against
# the typical corner's 0.7 V that sign-off takes
# (named after the levels)
IR_MAPS = doc/images/$(TILE_LEVEL)_ir_VDD.png doc/images/$(TOP_LEVEL)_ir_VDD.png doc/images/$(TOP_LEVEL)_ir_VDD_SW.png
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py build/signoff/$(TILE_LEVEL)/ir/VDD.voltage.csv --supply-v 0.7 -o doc/images/$(TILE_LEVEL)_ir_VDD.png
	python3 scripts/ir_map.py build/signoff/$(TOP_LEVEL)/ir/VDD.voltage.csv --supply-v 0.7 -o doc/images/$(TOP_LEVEL)_ir_VDD.png
	python3 scripts/ir_map.py build/signoff/$(TOP_LEVEL)/ir/VDD_SW.voltage.csv --supply-v 0.7 -o doc/images/$(TOP_LEVEL)_ir_VDD_SW.png

# memory BIST of every macro on the top's final netlist, and its self test with one broken macro
BIST_NETLISTS = TOP_NETLIST=$(TOP_OUT)/6_final.v TILE_NETLIST=$(TILE_OUT)/6_final.v
.PHONY: bist-netlist bist-netlist-selftest
bist-netlist:
	$(MAKE) -C tests/gate_bist run $(BIST_NETLISTS)

bist-netlist-selftest:
	$(MAKE) -C tests/gate_bist selftest $(BIST_NETLISTS)

# flat timing of the top with the tiles as netlists, every mode at both corners
FLAT_DIR   = build/flat
FLAT_TILE  = $(TILE_OUT)
FLAT_TOP   = $(TOP_OUT)
FLAT_MODES = full lowpower shift mbist
FLAT_FINAL = $(wildcard $(FLAT_TOP)/6_final.v)
FLAT_TILE_SPEF ?= $(FLAT_TILE)/6_final.spef
FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_SDC=constraints/pichincha_fec.sdc \
    FLAT_TILE_NETLIST=$(FLAT_TILE)/6_final.v FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
    FLAT_TOP_NETLIST=$(FLAT_TOP)/$(if $(FLAT_FINAL),6_final.v,2_place.v) \
    FLAT_TOP_SPEF=$(if $(FLAT_FINAL),$(FLAT_TOP)/6_final.spef,$(FLAT_DIR)/top_wires.spef) \
    FLAT_TOP_TREE=$(if $(FLAT_FINAL),1,0)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/top_wires.spef
	$(if $(FLAT_FINAL),,FLAT_DIR=$(FLAT_DIR) FLAT_TOP_DB=$(FLAT_TOP)/2_place.odb FLAT_TILE_LIB=$(FLAT_TILE)/fec_tile_slow.lib \
	    FLAT_TOP_SPEF_OUT=$(FLAT_DIR)/top_wires.spef $(PNR) scripts/flat_top_wires.tcl > $(FLAT_DIR)/logs/top_wires.log 2>&1 \
	    || (tail -20 $(FLAT_DIR)/logs/top_wires.log; exit 1))
	@status=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	    echo "flat timing: $$mode at $$corner"; \
	    TIMING_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) $(PNR) scripts/flat_timing.tcl \
	        > $(FLAT_DIR)/logs/$${mode}_$$corner.log 2>&1 || { tail -5 $(FLAT_DIR)/logs/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	python3 scripts/flat_timing_summary.py $(FLAT_DIR) --modes $(FLAT_MODES) --tile-level $(TILE_LEVEL) --setup-margin $(MARGIN_SETUP) --hold-margin $(MARGIN_HOLD) || status=1; exit $$status

# One tool at a time: at -j 4 the check starts two netlist steps of about 26 and
# 22 GB side by side, and the kernel ends them on a 47 GB machine.
mutants-top:
	signoff run signoff/$(TOP_LEVEL).toml -j 1 --only bench,mutants --out build/signoff/$(TOP_LEVEL).mutants

# SLVT share over all levels: the top's own cells and eight copies of the tile's
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_OUT)/6_final.v) $(TOP_OUT)/2_place.v)
vt-share:
	python3 scripts/vt_share.py --top $(TOP_NETLIST) --block fec_tile=$(TILE_OUT)/6_final.v \
	    --macro fakeregfile_32x46 --macro fakeregfile_64x64

# own checks
check:
	$(MAKE) LEVEL=fec_tile check-level
	$(MAKE) LEVEL=$(TOP_LEVEL) check-level
CHECKED_DEF ?= $(OUT)/2_place.def
check-level: $(OUT)/2_place.odb
	python3 scripts/check_floorplan.py --level $(DESIGN_NAME) --def $(CHECKED_DEF) --floorplan $(OUT)/2_floorplan.def

clean:
	rm -rf build/flow/fec_tile* build/flow/pichincha_fec*


# timing modes of each level, and how its stages switch between them
TIMING_MODES_fec_tile      = full shift
READ_MODE_fec_tile         = read_mode
TIMING_MODES_pichincha_fec = full lowpower shift mbist
READ_MODE_pichincha_fec    = read_test_mode
MODE_PROCS_pichincha_fec   = flow/pichincha_fec/stage_procs.tcl
TIMING_MODES = $(TIMING_MODES_$(DESIGN_NAME))
READ_MODE    = $(READ_MODE_$(DESIGN_NAME))
MODE_PROCS   = $(MODE_PROCS_$(DESIGN_NAME))

# Every mode as the stages read it, one after another, equals that mode read
# alone. The selftest switches modes by rereading the constraints, which
# leaves one mode's constants and exceptions in the next at the top, and must
# be caught there (the tile's modes differ only in constants on ports).
MODE_CHECK = python3 scripts/mode_constraints.py --pnr "$(PNR)" --db $(OUT)/2_place.odb --modes $(TIMING_MODES) \
    $(if $(MODE_PROCS),--procs $(MODE_PROCS)) --jobs 4
.PHONY: mode-constraints mode-constraints-selftest
mode-constraints: $(OUT)/2_place.odb
	$(MODE_CHECK) --read-mode $(READ_MODE) --work build/modes/$(LEVEL)

mode-constraints-selftest: $(OUT)/2_place.odb
	$(MODE_CHECK) --read-mode read_mode --work build/modes/$(LEVEL)-reread --expect-differ

# The ten worst endpoints of each clock and path group of the level's final
# layout, setup at the slow corner and hold at the fast one in every mode,
# with the level's views of its blocks.
# Both levels and flat timing keep these margins, in ps, with OCV and the
# uncertainties in.
MARGIN_SETUP = 25
MARGIN_HOLD  = 5
ENDPOINT_DIR = build/endpoints/$(LEVEL)
.PHONY: worst-endpoints
worst-endpoints: $(OUT)/2_$(lastword $(STAGES)).odb
	@mkdir -p $(ENDPOINT_DIR)
	@status=0; for mode in $(TIMING_MODES); do for corner in slow fast; do \
	    IN_DB=$< FINAL_SPEF=$(OUT)/6_final.spef TIMING_MODE=$$mode ENDPOINT_CORNER=$$corner READ_MODE=$(READ_MODE) \
	    MODE_PROCS="$(MODE_PROCS)" ENDPOINT_REPORT=$(ENDPOINT_DIR)/$${mode}_$$corner.rpt \
	    $(PNR) scripts/worst_endpoints.tcl > $(ENDPOINT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ENDPOINT_DIR)/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	python3 scripts/worst_endpoints_summary.py $(ENDPOINT_DIR) --modes $(TIMING_MODES) \
	    --setup-margin $(MARGIN_SETUP) --hold-margin $(MARGIN_HOLD) || status=1; exit $$status

# Scan shift through every chain of the level's placed netlist; scan-shift-selftest adds broken copies
# (the final netlists of the release's levels once they exist, since the tile's ECO starts routed)
SCAN_NETLIST_fec_tile_release11      = 6_final
SCAN_NETLIST_pichincha_fec_release12 = $(if $(wildcard $(OUT)/6_final.v),6_final,2_place)
SCAN_SHIFT_NETLIST ?= $(OUT)/$(or $(SCAN_NETLIST_$(LEVEL)),2_place).v
SCAN_SHIFT_TILE_NETLIST ?= $(TILE_DIR)/$(or $(SCAN_NETLIST_$(notdir $(TILE_DIR))),2_place).v
SCAN_SHIFT_fec_tile = --clock clk --hold rst=0
SCAN_SHIFT_pichincha_fec = --clock core_clk --hold rst_n=1 --hold trst_n=0 --toggle pwr_sw_good:37 \
    --block fec_tile=$(SCAN_SHIFT_TILE_NETLIST) --models 'tb/macros/*.sv' --switched 'u_tile[4-7]' \
    --through 'u_clamp_tile*' --watch 'u_power_control.clamp_closed*'
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --top $(DESIGN_NAME) --netlist $(SCAN_SHIFT_NETLIST) \
    --cells '$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v' --cells $(PLATFORM_DIR)/verilog/stdcell/empty.v \
    --simulate "$(SIMULATE) $(SIM_THREADS) $(NUM_CORES)" --work build/scanshift/$(LEVEL) $(SCAN_SHIFT_$(DESIGN_NAME))

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	$(SCAN_SHIFT)

scan-shift-selftest:
	$(SCAN_SHIFT) --selftest

# The top's views, copied from the abstract's outputs to where they are
# committed for the chip
.PHONY: copy-views
copy-views: $(VIEWS)
	mkdir -p views/$(LEVEL)
	cp $(OUT)/$(DESIGN_NAME).lef $(VIEWS) views/$(LEVEL)/

# The top's committed views against its final layout: the LEF against the
# DEF, and every port arc at slow and fast against flat timing in full mode,
# within 2 ps or 0.5% of the flat value. The arcs of the scan ports and of the
# asynchronous inputs are shown but not held: full mode holds scan_en low and
# declares scan_out false, and the constraints bound the asynchronous inputs
# by a maximum delay without clock latency, which the views' recovery arcs
# do not follow.
ABSTRACT_CHECK_DIR = build/abstract-check
ABSTRACT_VIEWS     = views/$(TOP_LEVEL)
ABSTRACT_LEF       = python3 scripts/check_abstract.py pins --def $(FLAT_TOP)/6_final.def --closed M1-M7 --supply-layers M8 M9
ABSTRACT_ARCS      = python3 scripts/check_abstract.py arcs --tolerance-ps 2 --tolerance-share 0.005 \
                         --unheld scan_in scan_out rst_n trst_n pwr_sw_good
ABSTRACT_FLAT      = TIMING_MODE=full DESIGN_NAME=pichincha_fec CHECK_BLOCK_MODULE=fec_tile $(FLAT_ENV) \
                         $(PNR) scripts/check_abstract.tcl

.PHONY: abstract-check abstract-check-selftest
abstract-check:
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(ABSTRACT_LEF) --lef $(ABSTRACT_VIEWS)/pichincha_fec.lef
	@for corner in slow fast; do \
	    python3 scripts/check_abstract.py list --lib $(ABSTRACT_VIEWS)/pichincha_fec_$$corner.lib \
	        -o $(ABSTRACT_CHECK_DIR)/arcs_$$corner.txt || exit 1; \
	    CHECK_CORNER=$$corner CHECK_ARCS=$(ABSTRACT_CHECK_DIR)/arcs_$$corner.txt CHECK_OUT=$(ABSTRACT_CHECK_DIR)/flat_$$corner.txt \
	        $(ABSTRACT_FLAT) > $(ABSTRACT_CHECK_DIR)/flat_$$corner.log 2>&1 \
	        || { tail -20 $(ABSTRACT_CHECK_DIR)/flat_$$corner.log; exit 1; }; \
	    $(ABSTRACT_ARCS) --lib $(ABSTRACT_VIEWS)/pichincha_fec_$$corner.lib --flat $(ABSTRACT_CHECK_DIR)/flat_$$corner.txt || exit 1; \
	done

# The same check on damaged copies, which must fail for the damage itself:
# in_valid moved 0.5 um north in the LEF, and 40 ps added to its setup arc in
# the slow Liberty. The committed views pass on the same flat timing.
SELFTEST_DIR = $(ABSTRACT_CHECK_DIR)/selftest
abstract-check-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	python3 tests/cases/abstract/damage.py lef $(ABSTRACT_VIEWS)/pichincha_fec.lef $(SELFTEST_DIR)/moved_pin.lef --pin in_valid --move 0 0.5
	python3 tests/cases/abstract/damage.py lib $(ABSTRACT_VIEWS)/pichincha_fec_slow.lib $(SELFTEST_DIR)/late_setup.lib \
	    --pin in_valid --arc setup_rising --add 40
	$(ABSTRACT_LEF) --lef $(ABSTRACT_VIEWS)/pichincha_fec.lef
	! $(ABSTRACT_LEF) --lef $(SELFTEST_DIR)/moved_pin.lef > $(SELFTEST_DIR)/moved_pin.txt
	grep 'pin in_valid: 1 shapes only in the LEF' $(SELFTEST_DIR)/moved_pin.txt
	python3 scripts/check_abstract.py list --lib $(ABSTRACT_VIEWS)/pichincha_fec_slow.lib --ports in_valid -o $(SELFTEST_DIR)/arcs.txt
	CHECK_CORNER=slow CHECK_ARCS=$(SELFTEST_DIR)/arcs.txt CHECK_OUT=$(SELFTEST_DIR)/flat.txt \
	    $(ABSTRACT_FLAT) > $(SELFTEST_DIR)/flat.log 2>&1 || { tail -20 $(SELFTEST_DIR)/flat.log; exit 1; }
	$(ABSTRACT_ARCS) --lib $(ABSTRACT_VIEWS)/pichincha_fec_slow.lib --flat $(SELFTEST_DIR)/flat.txt --ports in_valid
	! $(ABSTRACT_ARCS) --lib $(SELFTEST_DIR)/late_setup.lib --flat $(SELFTEST_DIR)/flat.txt --ports in_valid > $(SELFTEST_DIR)/late_setup.txt
	grep 'setup in_valid core_clk rise rise max: view' $(SELFTEST_DIR)/late_setup.txt
	@echo "abstract check selftest: both damaged copies fail, the committed views pass"

# Own proofs that survivors of the top's mutant check change no output, and
# their self test on mutants of the same modules that do
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_CASES = tests/cases/mutants/cases.txt
MUTANT_PROVE = $(MAKE) --no-print-directory mutant-proof
.PHONY: mutant-proofs mutant-proofs-selftest mutant-proof
mutant-proofs:
	python3 scripts/mutant_proofs.py --cases $(MUTANT_PROOF_CASES) --out $(MUTANT_PROOF_DIR) --expect equivalent --prove '$(MUTANT_PROVE)'

mutant-proofs-selftest:
	python3 scripts/mutant_proofs.py --cases $(MUTANT_PROOF_CASES) --out $(MUTANT_PROOF_DIR)/selftest --expect different --prove '$(MUTANT_PROVE)'

# Bench runs with checkers of the invariants that hide survivors 7 and 19 of the
# top's mutant check, and their self test on broken copies of the RTL
.PHONY: mutant-invariants mutant-invariants-selftest
mutant-invariants:
	$(MAKE) -C tests/mutant_invariants run

mutant-invariants-selftest:
	$(MAKE) -C tests/mutant_invariants selftest

# Anchor flags (bits 17 and 40) of the syndrome banks in the final netlists.
# They may reach only their bank's bist_fail data input and the tile's
# read_data pins of the same bit, which the tile leaves unconnected.
ANCHOR_FLAG_DIR ?= build/anchor_flags
ANCHOR_FLAG_INPUTS = --top $(TOP_OUT)/6_final.v --tile $(TILE_OUT)/6_final.v
ANCHOR_FLAG_LIBS = --lib $(SLOW_LIB_FILES) --macro-lib $(MACRO_LIBS) --tile-lib $(TILE_OUT)/fec_tile_slow.lib
.PHONY: anchor-flag-fanout anchor-flag-fanout-selftest
anchor-flag-fanout:
	@mkdir -p $(ANCHOR_FLAG_DIR)
	python3 scripts/anchor_flag_fanout.py $(ANCHOR_FLAG_INPUTS) $(ANCHOR_FLAG_LIBS) > $(ANCHOR_FLAG_DIR)/fanout.txt; \
	    status=$$?; cat $(ANCHOR_FLAG_DIR)/fanout.txt; exit $$status

# The same check on damaged copies of both netlists, which it must refuse
# with the damage named. The undamaged pair passes first.
anchor-flag-fanout-selftest:
	python3 tests/cases/anchor_flags/selftest.py --work $(ANCHOR_FLAG_DIR)/selftest $(ANCHOR_FLAG_INPUTS) -- $(ANCHOR_FLAG_LIBS)

# one case, as scripts/mutant_proofs.py prepares it
mutant-proof:
	$(MUTANT_PROOF)

# failure rate and output BER against input BER from the reference model,
# about 15 minutes on four processes (doc/data/performance.csv and the figure)
.PHONY: performance
performance:
	python3 -m model.performance --seed 2024

# Hand-off of both levels to the chip team, from their signed-off runs. The
# tables are committed in views/$(TOP_LEVEL)/ too, and sign-off's rebuilt
# check compares those copies with the ones built here.
HANDOFF_DEF    = $(TOP_OUT)/6_final.def
HANDOFF_TABLES = build/handoff-tables/bump_map.csv build/handoff-tables/pin_list.csv
.PHONY: handoff handoff-tables handoff-sdc
handoff-tables: $(HANDOFF_TABLES)
$(HANDOFF_TABLES) &: $(HANDOFF_DEF) $(call stamps,scripts/handoff_tables.py scripts/bumps.py signoff/pichincha_fec.power.toml)
	python3 scripts/handoff_tables.py $(HANDOFF_DEF) --power signoff/pichincha_fec.power.toml --lef $(MACRO_LEFS) --out build/handoff-tables

# each sign-off mode's constraints of the level, resolved on its final layout
handoff-sdc:
	python3 scripts/handoff.py sdc --level $(LEVEL) --pnr "$(PNR)" --db $(OUT)/2_$(lastword $(STAGES)).odb \
	    --def $(OUT)/6_final.def --spef $(OUT)/6_final.spef --out build/handoff-tables/sdc

# A package from a run whose verdict is OPEN needs HANDOFF_FLAGS=--allow-open,
# and its manifest says so.
HANDOFF_FLAGS ?=
handoff: handoff-tables
	$(MAKE) LEVEL=$(TILE_LEVEL) handoff-sdc
	$(MAKE) LEVEL=$(TOP_LEVEL) handoff-sdc
	python3 scripts/handoff.py collect --release $(RELEASE) --out build/handoff/$(RELEASE) $(HANDOFF_FLAGS)

# power intent of the top against its final netlist and DEF, and its self test on broken copies
POWER_INTENT_TOP = $(TOP_OUT)
POWER_INTENT_WORK ?= build/power_intent
POWER_INTENT = python3 scripts/check_power_intent.py --upf upf/pichincha_fec.upf --top pichincha_fec \
    --netlist $(POWER_INTENT_TOP)/6_final.v --def $(POWER_INTENT_TOP)/6_final.def \
    --lef $(SC_LEF) $(MACRO_LEFS) $(TILE_OUT)/fec_tile.lef \
    $(foreach tile,4 5 6 7,--clamp u_tile$(tile)=u_clamp_tile$(tile):clamp_tile$(tile)) --area PD_SW=SWITCHED \
    --signal 'u_power_control/clamp_enable=u_power_control.clamp_closed*' \
    --signal 'u_power_control/switched_reset=u_power_control.reset_held*' \
    --switched-chain u_tile7,u_tile6,u_tile5,u_tile4

.PHONY: power-intent power-intent-selftest
power-intent:
	$(POWER_INTENT)

power-intent-selftest:
	$(POWER_INTENT) --selftest --work $(POWER_INTENT_WORK) $(foreach case,$(wildcard tests/cases/power_intent/*.upf),--broken-upf $(case))

# The release 1.1 tile: its RTL with the ECO patch applied, in a copy, so that
# the release 1.0 tile's RTL in rtl/ stays as it is. The design files name the copy.
ECO_RTL = build/eco/rtl
.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/applied
$(ECO_RTL)/applied: $(call stamps,eco/release11.patch $(wildcard rtl/*.sv))
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -s -d $(ECO_RTL) -p1 --no-backup-if-mismatch < eco/release11.patch
	touch $@

# Release 1.1 in the model: the stuck patterns against release 1.0 and their
# sweep over the frame numbers (about two minutes on four processes), and the
# performance curve beside release 1.0's (about 15 minutes)
.PHONY: release11-patterns performance-release11
release11-patterns:
	python3 -m model.release11

performance-release11:
	python3 -m model.performance --seed 2024 --second-flip

# Nets of RTL signals in the released tile's final netlist, each proven, from
# which the ECO's map takes the points where its terms attach
ECO_SIGNALS_DIR ?= build/eco_signals
ECO_SIGNALS ?= 'g_lane[*].u_lane.eligible' 'g_lane[*].u_lane.candidate' 'g_lane[*].u_lane.macro_clash' \
    'g_lane[*].u_lane.same_macro' u_admission.admit u_flip_queue.flip_ok
.PHONY: eco-signals
eco-signals:
	@mkdir -p $(ECO_SIGNALS_DIR)
	python3 scripts/eco_signals.py --netlist build/flow/fec_tile$(SUFFIX)/6_final.v --liberty $(SLOW_LIB_FILES) \
	    --design designs/fec_tile.json --work $(ECO_SIGNALS_DIR)/work --threads 4 --tie scan_en=0 \
	    --ignore-output 'scan_out[*]' --signal $(ECO_SIGNALS) --output $(ECO_SIGNALS_DIR)/fec_tile_signals.json

# The release 1.1 tile's ECO stage reads the released tile's final database,
# and the insertion commands that scripts/eco_insert.py writes from the
# terms, synthesized alone, and their map.
ifeq ($(LEVEL),fec_tile_release11)
.PHONY: eco-map
eco-map:
	python3 scripts/eco_map.py eco/fec_tile_release11.json

ECO_TERMS = $(OUT)/terms/synth.v
$(ECO_TERMS): SYNTH_RECORD = $(OUT)/terms/run.json
$(ECO_TERMS): $(call stamps,eco/fec_tile_eco_terms.sv eco/fec_tile_eco_terms.sdc tools/synth.tcl $(SYNTH_SETTINGS))
	@mkdir -p $(OUT)/logs $(OUT)/terms
	DESIGN_NAME=fec_tile_eco_terms VERILOG_FILES=eco/fec_tile_eco_terms.sv SDC_FILE=eco/fec_tile_eco_terms.sdc \
	    RESULTS_DIR=$(OUT)/terms $(SYNTHESIZE) > $(OUT)/logs/eco_terms.log 2>&1 || (tail -30 $(OUT)/logs/eco_terms.log; exit 1)

$(ECO_EDITS): $(ECO_TERMS) $(call stamps,eco/fec_tile_release11.json scripts/eco_insert.py)
	python3 scripts/eco_insert.py --terms $(ECO_TERMS) --map eco/fec_tile_release11.json -o $@

$(ECO_BASE_DB):
	$(MAKE) LEVEL=fec_tile finish
endif

# Content stamps of what this level's rules read. The refresh stays at the
# end of the file, after every rule that names a stamp.
$(STAMP_DIR)/%.sha256:
	python3 scripts/content_stamp.py $(STAMP_DIR) $*

stamp_errors := $(shell python3 scripts/content_stamp.py $(STAMP_DIR) $(sort $(wildcard $(STAMPED))) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error content stamps: $(stamp_errors))
endif
