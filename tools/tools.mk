# Tool command lines. The rest of the project runs the tools only through these.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# synthesis: tools/synth.tcl reads DESIGN_NAME, VERILOG_FILES, SDC_FILE, LIB_FILES,
# ADDITIONAL_LIBS, DONT_USE_CELLS, SYNTH_BLACKBOXES and RESULTS_DIR
SYNTH_RECORD ?= $(OUT)/synth/run.json
SYNTHESIZE = $(GATESYN) --run-record $(SYNTH_RECORD) tools/synth.tcl

# layout: one Tcl stage script a call
PNR = $(LAYPNR) -exit

# laypnr's own settings, sourced by the stage scripts through the flow's hook variables
export PRE_GLOBAL_PLACE_TCL = tools/hooks/pre_global_place.tcl
export PRE_TIMING_PLACE_TCL = tools/hooks/pre_timing_place.tcl
export PRE_REPAIR_TCL       = tools/hooks/pre_repair.tcl

# equivalence: a reference from the RTL, then a proof of the netlist against it
REFERENCE = $(GATESYN) ref

# simulation
SIMULATE = $(POPPY) sim

# cell counts of a netlist
COUNT_CELLS = $(GATESYN) counts

# Equivalence of a level's placed netlist with its RTL. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one below. The scan outputs leave both sides, and
# scan_en is held low. Where the reference holds an x (a read past the end of
# an array, say), an x may match any value, and the findings are printed.
EQUIV_DIR = $(realpath $(OUT))/equiv
EQUIVALENCE_JOB = tools/eqcheck_job.yaml
EQUIV_CLOCKS_fec_tile = clk
EQUIV_CLOCKS_pichincha_fec = core_clk, tck
EQUIV_RESET_fec_tile = rst: 1
EQUIV_RESET_pichincha_fec = rst_n: 0, trst_n: 0
EQUIV_WALL_SECONDS = 1800
comma := ,
define EQUIVALENCE
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) > $(OUT)/logs/equiv_ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(OUT)/2_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(OUT)/synth/stages $(EQUIV_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; then \
	    golden_x=dont_care; grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; \
	else golden_x=free; fi; \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(DESIGN_NAME))|" -e "s|@CONSTANTS@|scan_en: 0|" \
	    -e "s|@RESET@|$(EQUIV_RESET_$(DESIGN_NAME))|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@WALL@|$(EQUIV_WALL_SECONDS)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	    -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),'$(lib)'))|" \
	    $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > $(realpath $(OUT))/logs/equiv.log 2>&1 || (tail -30 $(realpath $(OUT))/logs/equiv.log; exit 1)
	tail -1 $(OUT)/logs/equiv.log
endef

# four-state checks: thread option, registers and memories from 0, unpacked arrays in VCD files
SIM_THREADS    = --threads
SIM_ZERO_START = --x-initial 0 -initreg 0
SIM_VCD_ARRAYS = +vcd_arrays
