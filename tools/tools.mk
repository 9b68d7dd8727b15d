# ==============================================================================
# tools.mk : tool calls, synthesis and equivalence recipes
# ==============================================================================

FLOW_DESIGN  ?= knapweed_dsr
FLOW_RESULTS ?= build/$(FLOW_DESIGN)
MEDIAN_TAPS  ?= 18
NUM_THREADS  ?= 4

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

PNR              = $(LAYPNR) -exit
SIMULATE         = $(POPPY) sim
SYNTHESIS        = $(GATESYN) tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk

# Packages first, then the modules
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
export RTL_FILES

FLOW_MACRO   ?= RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_LIBRARIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FLOW_MACRO)_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Any netlist of the flow, the synthesized one by default. Layout netlists
# carry scan, so the job holds scan_en at 0 and both sides lose scan_out.
EQUIVALENCE_NETLIST ?= $(FLOW_RESULTS)/1_synth.v
EQUIVALENCE_DIR      = $(FLOW_RESULTS)/equivalence

.PHONY: equivalence
equivalence:
	@test -s $(EQUIVALENCE_NETLIST) || { echo "equivalence: $(EQUIVALENCE_NETLIST) is missing"; exit 1; }
	@test -s $(EQUIVALENCE_DIR)/stages/ladder.txt || { echo "equivalence: synthesis left no stages in $(EQUIVALENCE_DIR)/stages"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)/reference $(EQUIVALENCE_DIR)/netlist $(EQUIVALENCE_DIR)/report.json
	mkdir -p $(EQUIVALENCE_DIR)/reference $(EQUIVALENCE_DIR)/netlist
	$(GATESYN) ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(KIT_LIBRARIES)) -G MEDIAN_TAPS=$(MEDIAN_TAPS) \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/reference/findings.txt \
	    -o $(EQUIVALENCE_DIR)/reference/reference.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput(\s*\[15:0\]\s*)scan_out;/wire$$1scan_out;/' \
	    $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/netlist/netlist.v
	sed -e 's|@DESIGN@|$(FLOW_DESIGN)|' -e 's|@THREADS@|$(NUM_THREADS)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(KIT_LIBRARIES),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml

# ------------------------------------------------------------------------------
# Scan and reset simulations
# ------------------------------------------------------------------------------

# $(call simulate_rtl,FILE_LIST,TOP,SEED,MODELS)
# $(call simulate_netlist,FILE_LIST,TOP,SEED,MODELS,SDF,INCLUDE_DIR)
#
# The kit's macro model needs FUNCTIONAL for its untimed view. Netlist runs
# keep the specify paths so that the SDF can give the flops a clock-to-output
# delay, and drop the timing checks, whose zero limits would flag every edge.
SIMULATION_OPTIONS = --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL

simulate_rtl     = $(SIMULATE) -f $(1) $(addprefix -v ,$(4)) --top $(2) --seed $(3) -nospecify \
                   $(SIMULATION_OPTIONS)
simulate_netlist = $(SIMULATE) -f $(1) $(addprefix -v ,$(4)) --top $(2) --seed $(3) -notimingchecks \
                   -sdf $(2).dut=$(5) $(addprefix +incdir+,$(6)) $(SIMULATION_OPTIONS)

# ------------------------------------------------------------------------------
# Hand-off netlists
# ------------------------------------------------------------------------------

# $(call compare_netlists,GOLDEN,CANDIDATE,DIR)
#
# Register by register, with the supply pins of the powered netlist taken as
# constants and its supply ports left out, so that the netlist with and the
# one without supplies both compare against the flow's final netlist.
define compare_netlists
rm -rf $(3); mkdir -p $(3)/netlists; \
cp $(1) $(3)/netlists/golden.v; cp $(2) $(3)/netlists/candidate.v; \
sed -e 's|@DESIGN@|$(FLOW_DESIGN)|' -e 's|@THREADS@|$(NUM_THREADS)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(KIT_LIBRARIES),'$(lib)',)|" -e 's|,\]|]|' \
    tools/eqcheck_netlists.yaml > $(3)/job.yaml; \
cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
grep -o 'Verdict: .*' eqcheck.log 2>/dev/null || tail -n 5 eqcheck.out; exit $$status
endef
