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

# Own proofs of sign-off mutants. PROOF_DIR holds the patched sources that
# PROOF_MUTANT names. The mutant is synthesized once, and the golden RTL and
# the mutant RTL are each proved against that netlist, so that a pass says
# golden and mutant agree at every output of PROOF_TOP. PROOF_CONSTANTS holds
# NAME=VALUE words, one a bit. An x of the RTL (a read past the end of an
# array) must match whatever it holds, unlike in EQUIVALENCE. Each check
# leaves its exit status in SIDE.status, which scripts/mutant_proofs.py judges.
MUTANT_PROOF_JOB = tools/mutant_proof_job.yaml
MUTANT_PROOF_CLOCKS = clk
MUTANT_PROOF_RESET = rst: 1
MUTANT_PROOF_WALL_SECONDS = 900
space := $(eval) $(eval)
proof_constants = $(subst $(space)',$(comma) ',$(strip $(foreach bit,$(PROOF_CONSTANTS),'$(subst =,': ,$(bit)))))
define MUTANT_PROOF
	@rm -rf $(PROOF_DIR)/in $(PROOF_DIR)/*.status && mkdir -p $(PROOF_DIR)/in
	@$(GATESYN) ref --top $(PROOF_TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --findings $(PROOF_DIR)/golden.findings \
	    -o $(PROOF_DIR)/in/golden.v $(PROOF_GOLDEN) > $(PROOF_DIR)/golden_ref.log 2>&1
	@$(GATESYN) ref --top $(PROOF_TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --findings $(PROOF_DIR)/mutant.findings \
	    -o $(PROOF_DIR)/in/mutant.v $(PROOF_MUTANT) > $(PROOF_DIR)/mutant_ref.log 2>&1
	@$(GATESYN) --top $(PROOF_TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --same-polarity --threads $(NUM_CORES) \
	    --stages $(PROOF_DIR)/in/stages -o $(PROOF_DIR)/in/net.v $(PROOF_MUTANT) > $(PROOF_DIR)/synth.log 2>&1
	@for side in golden mutant; do \
	    sed -e "s|@SIDE@|$$side|g" -e "s|@TOP@|$(PROOF_TOP)|" -e "s|@CLOCKS@|$(MUTANT_PROOF_CLOCKS)|" \
	        -e "s|@CONSTANTS@|$(proof_constants)|" -e "s|@RESET@|$(MUTANT_PROOF_RESET)|" \
	        -e "s|@WALL@|$(MUTANT_PROOF_WALL_SECONDS)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	        -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" \
	        $(MUTANT_PROOF_JOB) > $(PROOF_DIR)/$$side.yaml; \
	    (cd $(PROOF_DIR) && $(EQCHECK) --config $$side.yaml > $$side.log 2>&1; echo $$? > $$side.status); \
	done
endef
