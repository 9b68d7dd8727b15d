# ==============================================================================
# Makefile : flow stages of knapweed_dsr
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN               := knapweed_dsr
MEDIAN_TAPS          ?= 18
override NUM_THREADS := 4

RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
HASHES  := $(RESULTS)/hashes

export FLOW_DESIGN  := $(DESIGN)
export FLOW_RESULTS := $(RESULTS)
export MEDIAN_TAPS
export NUM_THREADS

include tools/tools.mk

OPENROAD ?= openroad

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
HOOKS        := $(sort $(wildcard tools/hooks/*.tcl))
FLOW_COMMON  := flow/common.tcl flow/checks.tcl tools/tools.mk $(CONSTRAINTS) $(HOOKS)

SYNTH_FILES      := $(RTL_FILES) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)
FLOORPLAN_FILES  := flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON)
POWER_GRID_FILES := flow/power_grid.tcl $(FLOW_COMMON)
GPL_FILES        := flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
PLACE_FILES      := flow/detail_place.tcl $(FLOW_COMMON)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date: its
# hash covers its files, its sections of the settings and the previous stage's
# output, and the hash file is rewritten only when that hash differs.
HASH        := \#
settings_of = awk '/^$(HASH) -+$$/ { ruled = 1; next } ruled && /^$(HASH) [A-Z]/ { section = $$2 } { ruled = 0 } \
                   $(foreach name,$(1),section == "$(name)" ||) 0' flow/settings.tcl

define update_hash
	@mkdir -p $(HASHES)
	@{ sha256sum $(1); $(call settings_of,$(2)); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one stage script, keeps its log and shows the tail when it fails
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): running flow/$(1).tcl"
	@$(PNR) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -n 25 $(LOGS)/$(2).log; echo "$(1): failed, log in $(LOGS)/$(2).log"; exit 1; }
	@cat $(REPORTS)/$(2).rpt
endef

.PHONY: FORCE
FORCE:

$(HASHES)/synth: FORCE
	$(call update_hash,$(SYNTH_FILES),,MEDIAN_TAPS=$(MEDIAN_TAPS))

$(HASHES)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call update_hash,$(FLOORPLAN_FILES) $(RESULTS)/1_synth.v,Design Floorplan,)

$(HASHES)/power_grid: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_hash,$(POWER_GRID_FILES) $(RESULTS)/2_floorplan.odb,Design Power,)

$(HASHES)/global_place: $(RESULTS)/3_power_grid.odb FORCE
	$(call update_hash,$(GPL_FILES) $(RESULTS)/3_power_grid.odb,Design Global,)

$(HASHES)/detail_place: $(RESULTS)/4_global_place.odb FORCE
	$(call update_hash,$(PLACE_FILES) $(RESULTS)/4_global_place.odb,Design Detailed,)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan power_grid gpl place

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
power_grid: $(RESULTS)/3_power_grid.odb
gpl: $(RESULTS)/4_global_place.odb
place: $(RESULTS)/5_detail_place.odb

$(RESULTS)/1_synth.v: $(HASHES)/synth
	@mkdir -p $(LOGS)
	@echo "synth: MEDIAN_TAPS=$(MEDIAN_TAPS)"
	@$(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -n 25 $(LOGS)/1_synth.log; echo "synth: failed, log in $(LOGS)/1_synth.log"; exit 1; }
	@test -s $@ || { echo "synth: no netlist at $@"; exit 1; }

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan
	$(call run_stage,floorplan,2_floorplan)

$(RESULTS)/3_power_grid.odb: $(HASHES)/power_grid
	$(call run_stage,power_grid,3_power_grid)

$(RESULTS)/4_global_place.odb: $(HASHES)/global_place
	$(call run_stage,global_place,4_global_place)

$(RESULTS)/5_detail_place.odb: $(HASHES)/detail_place
	$(call run_stage,detail_place,5_detail_place)

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

LATE_COMMON      := flow/after_place.tcl $(FLOW_COMMON)
CLOCK_TREE_FILES := flow/clock_tree.tcl $(LATE_COMMON)
ROUTE_FILES      := flow/route.tcl $(LATE_COMMON)
FINAL_FILES      := flow/finish.tcl $(LATE_COMMON)

$(HASHES)/clock_tree: $(RESULTS)/5_detail_place.odb FORCE
	$(call update_hash,$(CLOCK_TREE_FILES) $(RESULTS)/5_detail_place.odb,Design Floorplan Timing Clock,)

$(HASHES)/route: $(RESULTS)/6_clock_tree.odb FORCE
	$(call update_hash,$(ROUTE_FILES) $(RESULTS)/6_clock_tree.odb,Design Floorplan Timing Routing,)

$(HASHES)/final: $(RESULTS)/7_route.odb FORCE
	$(call update_hash,$(FINAL_FILES) $(RESULTS)/7_route.odb,Design Floorplan Timing Clock Routing Finishing,)

.PHONY: clock_tree route final

clock_tree: $(RESULTS)/6_clock_tree.odb
route: $(RESULTS)/7_route.odb
final: $(RESULTS)/final.gds $(REPORTS)/final.png

$(RESULTS)/6_clock_tree.odb: $(HASHES)/clock_tree
	$(call run_stage,clock_tree,6_clock_tree)

$(RESULTS)/7_route.odb: $(HASHES)/route
	$(call run_stage,route,7_route)

$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(HASHES)/final
	$(call run_stage,finish,8_final)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACRO    := RM_IHPSG13_2P_512x32_c2_bm_bist
PYTHON_EXE   ?= python3

# The kit's cell and macro layouts take the place of the LEF views
GDS_VIEWS := --tech $(KIT_PLATFORM)/sg13g2.lyt \
             --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef \
             --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
             --lef $(KIT_SRAM)/lef/$(KIT_MACRO).lef \
             --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
             --gds $(KIT_SRAM)/gds/$(KIT_MACRO).gds

$(RESULTS)/final.gds: $(RESULTS)/final.def flow/merge_gds.py
	@mkdir -p $(LOGS)
	@echo "gds: running flow/merge_gds.py"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< $(GDS_VIEWS) --out $@ > $(LOGS)/merge_gds.log 2>&1 \
	    || { tail -n 25 $(LOGS)/merge_gds.log; echo "gds: failed, log in $(LOGS)/merge_gds.log"; rm -f $@; exit 1; }
	@tail -n 1 $(LOGS)/merge_gds.log

$(REPORTS)/final.png: $(RESULTS)/final.def flow/final_picture.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/final_picture.tcl \
	    > $(LOGS)/final_picture.log 2>&1 || { tail -n 25 $(LOGS)/final_picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image at $@"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff

SIGNOFF_JOBS ?= 6

# The sign-off configuration reads the files of build/$(DESIGN), so a run in
# another results folder would judge a stale layout.
# The project's own checks follow on the same layout, whatever the verdict,
# and the target fails if the sign-off run or any of them fails.
signoff: final
	@test "$(RESULTS)" = "build/$(DESIGN)" || { echo "signoff: signoff/$(DESIGN).toml reads build/$(DESIGN), not $(RESULTS)"; exit 1; }
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory activity || status=1; \
	for check in measure scan-sim reset-x; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: picture

picture: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(RESULTS)/5_detail_place.odb flow/picture.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=5_detail_place $(OPENROAD) -exit flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1 || { tail -n 25 $(LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image at $@"; exit 1; }

# Small copy for the README, reduced with ImageMagick
README_PICTURE_STAGE ?= placed

.PHONY: readme-picture
readme-picture:
	@test -s $(REPORTS)/$(README_PICTURE_STAGE).png || { echo "readme-picture: make the $(README_PICTURE_STAGE) picture first"; exit 1; }
	convert $(REPORTS)/$(README_PICTURE_STAGE).png -resize 800x -colors 64 doc/images/layout.png

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

CHECK_STAGE    ?= 4_global_place
BAD_CASE       := tests/cases/floorplan_bad.tcl
BAD_CASE_FAILS := macro_orientation keepouts pin_sides routing_layers scan_chains

check-floorplan: $(RESULTS)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	@FLOW_CHECK_STAGE=$(CHECK_STAGE) $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) |^check:' $(LOGS)/check_floorplan.log \
	    || { tail -n 25 $(LOGS)/check_floorplan.log; exit 1; }; exit $$status

# The bad case must fail, and fail on each item that it spoils
check-floorplan-bad: $(RESULTS)/$(CHECK_STAGE).odb $(BAD_CASE)
	@mkdir -p $(LOGS)
	@if FLOW_CHECK_STAGE=$(CHECK_STAGE) FLOW_CHECK_CASE=$(BAD_CASE) $(PNR) flow/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    grep -E '^(PASS|FAIL) ' $(LOGS)/check_floorplan_bad.log; \
	    echo "check-floorplan-bad: the check passed $(BAD_CASE)"; exit 1; fi
	@grep -E '^(PASS|FAIL) |^check:' $(LOGS)/check_floorplan_bad.log
	@for item in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL $$item " $(LOGS)/check_floorplan_bad.log \
	        || { echo "check-floorplan-bad: $$item was not caught"; exit 1; }; done
	@echo "check-floorplan-bad: failed as expected on $(BAD_CASE_FAILS)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci ci-flow ci-function ci-equivalence ci-early ci-checks

ci: ci-function ci-flow ci-equivalence ci-early ci-checks

# Bench, mutants and the lock, by the sign-off tool
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function

# Flow through global placement and the floorplan targets
ci-flow: gpl check-floorplan check-floorplan-bad

# Last netlist of that flow against the RTL
ci-equivalence: gpl
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/4_global_place.v

# Constraints in every mode and corner on the placed design
ci-early: gpl
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/4_global_place.def --out build/signoff/ci-early

# Own checks that need no clock tree, on the placed netlist, with their bad inputs
ci-checks: gpl
	$(MAKE) check-chains check-chains-bad MEASURE_STAGE=4_global_place
	$(MAKE) scan-sim scan-sim-bad reset-x reset-x-bad SIM_NETLIST=$(RESULTS)/4_global_place.v

# ------------------------------------------------------------------------------
# Scan and reset simulations
# ------------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-bad reset-x reset-x-bad

SIM_NETLIST     ?= $(RESULTS)/final.v
SIM_SEED        ?= 1
SIM_BUILD       := build/scan_sim
SIM_SECONDS     := 180
KIT_VERILOG     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS      := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

SCAN_BAD_CASE   := tests/cases/scan_netlist_bad.tcl
SCAN_BAD_FAILS  := order load flush capture unload
RESET_BAD_CASE  := tests/cases/reset_x_bad.patch
RESET_BAD_FAILS := reset known
SIM_RESULTS     := '^(PASS|FAIL) |^(scan-chains|scan-sim|reset-x|clock-to-q): |: chain [0-9]+ position |: [a-z_]+ is |flops change|change in some capture'

# Traces the chains of netlist $(1) in folder $(2) and simulates them where
# the tables were written. The run passes only on both PASS lines and a clean
# exit of the simulator, so a crash or a time-out fails.
define scan_run
mkdir -p $(2); rm -f $(2)/scan_chains.svh $(2)/clock_to_q.sdf; \
if [ ! -s $(1) ]; then echo "scan-sim: no netlist at $(1)" | tee $(2)/scan_sim.log; exit 1; fi; \
tclsh tests/scan_chains.tcl $(1) $(RESULTS)/scan_chains.tsv $(REPORTS)/scan_chains.rpt $(2) > $(2)/scan_sim.log 2>&1; \
tclsh tests/clock_to_q.tcl $(1) $(2)/clock_to_q.sdf >> $(2)/scan_sim.log 2>&1; \
status=1; \
if [ -s $(2)/scan_chains.svh ] && [ -s $(2)/clock_to_q.sdf ]; then \
    printf '%s\n' $(1) tests/scan_shift_tb.sv > $(2)/scan_shift.f; \
    timeout $(SIM_SECONDS) $(call simulate_netlist,$(2)/scan_shift.f,scan_shift_tb,$(SIM_SEED),$(KIT_MODELS),$(2)/clock_to_q.sdf,$(2)) \
        >> $(2)/scan_sim.log 2>&1; status=$$?; \
    [ $$status -ne 124 ] || echo "scan-sim: no result within $(SIM_SECONDS) s" >> $(2)/scan_sim.log; \
fi; \
grep -E $(SIM_RESULTS) $(2)/scan_sim.log; \
grep -qE '^scan-sim: (PASS|FAIL)' $(2)/scan_sim.log || tail -n 5 $(2)/scan_sim.log; \
[ $$status -eq 0 ] && grep -q '^scan-chains: PASS' $(2)/scan_sim.log && grep -q '^scan-sim: PASS' $(2)/scan_sim.log
endef

# Runs reset_x_tb on file list $(1) with log $(2), SDF $(3) for a netlist
define reset_run
mkdir -p $(SIM_BUILD); \
timeout $(SIM_SECONDS) $(if $(3),$(call simulate_netlist,$(1),reset_x_tb,$(SIM_SEED),$(KIT_MODELS),$(3),),$(call simulate_rtl,$(1),reset_x_tb,$(SIM_SEED),$(KIT_MODELS))) \
    > $(2) 2>&1; status=$$?; \
[ $$status -ne 124 ] || echo "reset-x: no result within $(SIM_SECONDS) s" >> $(2); \
grep -E $(SIM_RESULTS) $(2); \
grep -qE '^reset-x: (PASS|FAIL)' $(2) || tail -n 5 $(2); \
[ $$status -eq 0 ] && grep -q '^reset-x: PASS' $(2)
endef

scan-sim:
	@echo "scan-sim: $(SIM_NETLIST)"
	@$(call scan_run,$(SIM_NETLIST),$(SIM_BUILD)/netlist)

# The spoiled netlist must fail, and fail on each item that it spoils
scan-sim-bad: $(SCAN_BAD_CASE)
	@mkdir -p $(SIM_BUILD)/bad
	@tclsh $(SCAN_BAD_CASE) $(SIM_NETLIST) $(RESULTS)/scan_chains.tsv $(SIM_BUILD)/bad/netlist.v
	@if $(call scan_run,$(SIM_BUILD)/bad/netlist.v,$(SIM_BUILD)/bad); then \
	    echo "scan-sim-bad: the check passed the spoiled netlist"; exit 1; fi
	@for item in $(SCAN_BAD_FAILS); do \
	    grep -q "^FAIL $$item " $(SIM_BUILD)/bad/scan_sim.log \
	        || { echo "scan-sim-bad: $$item was not caught"; exit 1; }; done
	@echo "scan-sim-bad: failed as expected on $(SCAN_BAD_FAILS)"

reset-x:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(RTL_FILES) tests/reset_x_tb.sv > $(SIM_BUILD)/reset_x_rtl.f
	@echo "reset-x: RTL"
	@$(call reset_run,$(SIM_BUILD)/reset_x_rtl.f,$(SIM_BUILD)/reset_x_rtl.log,); rtl=$$?; \
	echo "reset-x: $(SIM_NETLIST)"; \
	if [ -s $(SIM_NETLIST) ] && tclsh tests/clock_to_q.tcl $(SIM_NETLIST) $(SIM_BUILD)/reset_x_netlist.sdf; then \
	    printf '%s\n' $(SIM_NETLIST) tests/reset_x_tb.sv > $(SIM_BUILD)/reset_x_netlist.f; \
	    $(call reset_run,$(SIM_BUILD)/reset_x_netlist.f,$(SIM_BUILD)/reset_x_netlist.log,$(SIM_BUILD)/reset_x_netlist.sdf); \
	    netlist=$$?; \
	else echo "reset-x: no netlist at $(SIM_NETLIST)"; netlist=1; fi; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# The patched RTL must fail on the output valid, during and after reset
reset-x-bad: $(RESET_BAD_CASE)
	@rm -rf $(SIM_BUILD)/reset_x_bad
	@mkdir -p $(SIM_BUILD)/reset_x_bad
	@cp -r rtl $(SIM_BUILD)/reset_x_bad/
	@patch -s -p1 -d $(SIM_BUILD)/reset_x_bad --no-backup-if-mismatch < $(RESET_BAD_CASE) \
	    || { echo "reset-x-bad: $(RESET_BAD_CASE) no longer applies"; exit 1; }
	@printf '%s\n' $(addprefix $(SIM_BUILD)/reset_x_bad/,$(RTL_FILES)) tests/reset_x_tb.sv > $(SIM_BUILD)/reset_x_bad/files.f
	@if $(call reset_run,$(SIM_BUILD)/reset_x_bad/files.f,$(SIM_BUILD)/reset_x_bad/reset_x.log,); then \
	    echo "reset-x-bad: the check passed $(RESET_BAD_CASE)"; exit 1; fi
	@for item in $(RESET_BAD_FAILS); do \
	    grep -qE "^FAIL $$item .*out_tvalid" $(SIM_BUILD)/reset_x_bad/reset_x.log \
	        || { echo "reset-x-bad: out_tvalid was not caught by $$item"; exit 1; }; done
	@echo "reset-x-bad: failed as expected on $(RESET_BAD_FAILS) (out_tvalid)"

# ==============================================================================
# Measurements
# ==============================================================================

# The project's own checks on a layout database: stagger, capture alignment,
# chains, hold-cell share, clock figures and IR drop of both loads. Each
# writes its report to $(REPORTS), and each -bad twin must fail on its case.
# They read the database as it stands and never rebuild it, so that a
# measurement cannot start a flow run. A missing database fails the check.

.PHONY: measure measure-bad check-stagger check-capture check-chains check-hold-share check-clocks ir ir-workload ir-shift \
        check-stagger-bad check-capture-bad check-chains-bad check-hold-share-bad check-clocks-bad ir-bad \
        activity shift-activity workload-activity

MEASURE_STAGE     ?= final
MEASURE_BEFORE    ?= 5_detail_place
MEASURE_DIR       := build/measure
MEASURE_LOGS      := $(MEASURE_DIR)/logs
MEASURE_DATABASE  := $(RESULTS)/$(MEASURE_STAGE).odb
# The IR loads take the dumps below when they exist, and say so, else a
# stated estimate. A dump is moved there only after a clean run, and one
# older than the database fails the check.
WORKLOAD_ACTIVITY ?= $(wildcard $(MEASURE_DIR)/workload.vcd)
SHIFT_ACTIVITY    ?= $(wildcard $(MEASURE_DIR)/ir_shift.vcd)
ACTIVITY_NETLIST  ?= $(RESULTS)/$(MEASURE_STAGE).v
BENCH_FILES       := tb/knapweed_model.sv tb/knapweed_scene.sv tb/knapweed_dsr_tb.sv

MEASURE_CHECKS := check-stagger check-capture check-chains check-hold-share check-clocks ir
MEASURE_BAD    := $(addsuffix -bad,$(MEASURE_CHECKS))

# Runs flow/measure_SCRIPT.tcl under the log name, with extra environment
define measure_run
	@mkdir -p $(MEASURE_LOGS)
	@echo "$(1): flow/measure_$(2).tcl on $(MEASURE_DATABASE)"
	@MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_WORK=$(MEASURE_DIR) $(3) $(PNR) flow/measure_$(2).tcl \
	    > $(MEASURE_LOGS)/$(1).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) |^MEASURE ERROR' $(MEASURE_LOGS)/$(1).log \
	    || { tail -n 25 $(MEASURE_LOGS)/$(1).log; echo "$(1): no verdict, log in $(MEASURE_LOGS)/$(1).log"; exit 1; }; \
	    exit $$status
endef

# The same on tests/cases/CASE.tcl, which must end in a verdict of FAIL
define measure_bad_run
	@mkdir -p $(MEASURE_LOGS) $(MEASURE_DIR)/bad
	@echo "$(1): flow/measure_$(2).tcl on $(MEASURE_DATABASE) with tests/cases/$(3).tcl"
	@if MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_WORK=$(MEASURE_DIR)/bad MEASURE_REPORTS=$(MEASURE_DIR)/bad \
	    MEASURE_CASE=tests/cases/$(3).tcl $(4) $(PNR) flow/measure_$(2).tcl > $(MEASURE_LOGS)/$(1).log 2>&1; then \
	    grep -E '^(PASS|FAIL) ' $(MEASURE_LOGS)/$(1).log; \
	    echo "$(1): the check passed tests/cases/$(3).tcl"; exit 1; fi
	@grep -E '^FAIL ' $(MEASURE_LOGS)/$(1).log \
	    || { tail -n 25 $(MEASURE_LOGS)/$(1).log; echo "$(1): stopped without a verdict"; exit 1; }
	@echo "$(1): failed as expected"
endef

measure:
	@status=0; for check in $(MEASURE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	    exit $$status

measure-bad:
	@status=0; for check in $(MEASURE_BAD); do $(MAKE) --no-print-directory $$check || status=1; done; \
	    exit $$status

check-stagger:
	$(call measure_run,check-stagger,stagger,)

check-capture:
	$(call measure_run,check-capture,capture,)

check-chains:
	$(call measure_run,check-chains,chains,)

check-hold-share:
	$(call measure_run,check-hold-share,hold_share,MEASURE_BEFORE=$(MEASURE_BEFORE))

check-clocks:
	$(call measure_run,check-clocks,clocks,)

ir:
	@status=0; for load in ir-workload ir-shift; do $(MAKE) --no-print-directory $$load || status=1; done; \
	    exit $$status

# A dump is used only with the netlist that it was simulated on
define same_netlist
	@if [ -n "$(1)" ]; then \
	    test -s $(1).netlist && [ "$$(cut -d' ' -f1 $(1).netlist)" = "$$(sha256sum < $(ACTIVITY_NETLIST) | cut -d' ' -f1)" ] \
	    || { echo "$(2): $(1) is not of $(ACTIVITY_NETLIST), run make activity"; exit 1; }; fi
endef

ir-workload:
	$(call same_netlist,$(WORKLOAD_ACTIVITY),ir-workload)
	$(call measure_run,ir-workload,ir,MEASURE_LOAD=workload MEASURE_ACTIVITY=$(WORKLOAD_ACTIVITY))

ir-shift:
	$(call same_netlist,$(SHIFT_ACTIVITY),ir-shift)
	$(call measure_run,ir-shift,ir,MEASURE_LOAD=shift MEASURE_ACTIVITY=$(SHIFT_ACTIVITY) MEASURE_ACTIVITY_SCOPE=ir_shift_tb/dut)

activity: shift-activity workload-activity

# Random fill shifted through the netlist, dumped for the shift load
shift-activity:
	@mkdir -p $(MEASURE_DIR)/shift_activity $(MEASURE_LOGS)
	@test -s $(ACTIVITY_NETLIST) || { echo "shift-activity: no netlist at $(ACTIVITY_NETLIST)"; exit 1; }
	@rm -f $(MEASURE_DIR)/ir_shift.vcd* $(MEASURE_DIR)/shift_activity/ir_shift.vcd*
	@tclsh tests/clock_to_q.tcl $(ACTIVITY_NETLIST) $(MEASURE_DIR)/shift_activity/clock_to_q.sdf > $(MEASURE_LOGS)/shift-activity.log 2>&1
	@printf '%s\n' $(ACTIVITY_NETLIST) tests/ir_shift_tb.sv > $(MEASURE_DIR)/shift_activity/files.f
	@echo "shift-activity: $(ACTIVITY_NETLIST)"
	@timeout 1200 $(call simulate_netlist,$(MEASURE_DIR)/shift_activity/files.f,ir_shift_tb,1,$(KIT_MODELS),$(MEASURE_DIR)/shift_activity/clock_to_q.sdf,) \
	    +vcd=$(abspath $(MEASURE_DIR))/shift_activity/ir_shift.vcd >> $(MEASURE_LOGS)/shift-activity.log 2>&1 \
	    || { tail -n 25 $(MEASURE_LOGS)/shift-activity.log; echo "shift-activity: the simulation failed"; exit 1; }
	@grep '^ir-shift: ' $(MEASURE_LOGS)/shift-activity.log && test -s $(MEASURE_DIR)/shift_activity/ir_shift.vcd \
	    && test -s $(MEASURE_DIR)/shift_activity/ir_shift.vcd.window || { echo "shift-activity: no dump from the run"; exit 1; }
	@mv $(MEASURE_DIR)/shift_activity/ir_shift.vcd.window $(MEASURE_DIR)/ir_shift.vcd.window
	@sha256sum $(ACTIVITY_NETLIST) > $(MEASURE_DIR)/ir_shift.vcd.netlist
	@mv $(MEASURE_DIR)/shift_activity/ir_shift.vcd $(MEASURE_DIR)/ir_shift.vcd

# The bench's workload on the netlist, dumped over two thousand cycles of its
# second frame
workload-activity:
	@mkdir -p $(MEASURE_DIR)/workload_activity $(MEASURE_LOGS)
	@test -s $(ACTIVITY_NETLIST) || { echo "workload-activity: no netlist at $(ACTIVITY_NETLIST)"; exit 1; }
	@rm -f $(MEASURE_DIR)/workload.vcd* $(MEASURE_DIR)/workload_activity/workload.vcd*
	@tclsh tests/clock_to_q.tcl $(ACTIVITY_NETLIST) $(MEASURE_DIR)/workload_activity/clock_to_q.sdf > $(MEASURE_LOGS)/workload-activity.log 2>&1
	@printf '%s\n' $(ACTIVITY_NETLIST) $(BENCH_FILES) tests/workload_dump.sv > $(MEASURE_DIR)/workload_activity/files.f
	@echo "workload-activity: $(ACTIVITY_NETLIST)"
	@timeout 3600 $(call simulate_netlist,$(MEASURE_DIR)/workload_activity/files.f,knapweed_dsr_tb,1,$(KIT_MODELS),$(MEASURE_DIR)/workload_activity/clock_to_q.sdf,) \
	    +test=workload +period_ns=8.695 +vcd=$(abspath $(MEASURE_DIR))/workload_activity/workload.vcd \
	    >> $(MEASURE_LOGS)/workload-activity.log 2>&1 \
	    || { tail -n 25 $(MEASURE_LOGS)/workload-activity.log; echo "workload-activity: the simulation failed"; exit 1; }
	@grep -E '^workload-dump: |^BENCH (PASS|FAIL)' $(MEASURE_LOGS)/workload-activity.log
	@grep -q '^BENCH PASS' $(MEASURE_LOGS)/workload-activity.log && test -s $(MEASURE_DIR)/workload_activity/workload.vcd \
	    && test -s $(MEASURE_DIR)/workload_activity/workload.vcd.window || { echo "workload-activity: no passing run with a dump"; exit 1; }
	@mv $(MEASURE_DIR)/workload_activity/workload.vcd.window $(MEASURE_DIR)/workload.vcd.window
	@sha256sum $(ACTIVITY_NETLIST) > $(MEASURE_DIR)/workload.vcd.netlist
	@mv $(MEASURE_DIR)/workload_activity/workload.vcd $(MEASURE_DIR)/workload.vcd

check-stagger-bad: tests/cases/stagger_bad.tcl
	$(call measure_bad_run,check-stagger-bad,stagger,stagger_bad,)

check-capture-bad: tests/cases/capture_bad.tcl
	$(call measure_bad_run,check-capture-bad,capture,capture_bad,)

check-chains-bad: tests/cases/chains_bad.tcl
	$(call measure_bad_run,check-chains-bad,chains,chains_bad,)

check-hold-share-bad: tests/cases/hold_share_bad.tcl
	$(call measure_bad_run,check-hold-share-bad,hold_share,hold_share_bad,MEASURE_BEFORE=$(MEASURE_BEFORE))

check-clocks-bad: tests/cases/clocks_bad.tcl
	$(call measure_bad_run,check-clocks-bad,clocks,clocks_bad,)

ir-bad: tests/cases/ir_bad.tcl
	$(call measure_bad_run,ir-bad,ir,ir_bad,MEASURE_LOAD=workload)

# ==============================================================================
# Kit DRC
# ==============================================================================

# The kit's KLayout deck on the merged GDS, with the SRAM layouts inside,
# beside the sign-off tool's DRC. Pin shapes are streamed on datatype 2 and
# on drawing datatype 0 alike, so the GDS goes to the deck unchanged.
# The extra rules run on a single core, so they are left out to fit the
# time-out. Density is left out because the layout carries no metal fill.

.PHONY: kit-drc kit-drc-bad

KIT_DRC_GDS     ?= $(RESULTS)/final.gds
KIT_DRC_DIR     ?= build/kit_drc/final
KIT_DRC_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DRC_OPTIONS := --mp=$(NUM_THREADS) --density_thr=$(NUM_THREADS) --disable_extra_rules --no_density
KIT_DRC_MINUTES ?= 120
KIT_DRC_BAD_DIR := build/kit_drc/bad
KIT_DRC_BAD_GDS := $(KIT_DRC_BAD_DIR)/kit_drc_bad.gds

# Runs the deck on GDS $(1) in folder $(2) and writes $(2)/summary.txt. The
# runner exits 1 on markers and on errors alike, so the summary judges the
# run from the database and the logs of every table.
define kit_drc_run
rm -rf $(2); mkdir -p $(2); \
test -s $(1) || { echo "kit-drc: no GDS at $(1)" | tee $(2)/summary.txt; exit 1; }; \
echo "kit-drc: $(1)"; \
start=$$(date +%s); \
(cd $(KIT_DRC_DECK) && timeout $(KIT_DRC_MINUTES)m $(PYTHON_EXE) run_drc.py --path=$(abspath $(1)) \
    --run_dir=$(abspath $(2)) $(KIT_DRC_OPTIONS)) > $(2)/kit_drc.log 2>&1; status=$$?; \
$(PYTHON_EXE) flow/kit_drc_summary.py --run-dir $(2) --gds $(1) --status $$status \
    --seconds $$(( $$(date +%s) - start )) --report $(2)/summary.txt
endef

kit-drc:
	@$(call kit_drc_run,$(KIT_DRC_GDS),$(KIT_DRC_DIR))

# Two Metal2 wires 0.14 um apart must fail, with M2.b counted
kit-drc-bad: tests/cases/kit_drc_bad.py
	@mkdir -p $(KIT_DRC_BAD_DIR)
	@$(PYTHON_EXE) tests/cases/kit_drc_bad.py $(KIT_DRC_BAD_GDS)
	@if $(call kit_drc_run,$(KIT_DRC_BAD_GDS),$(KIT_DRC_BAD_DIR)/run); then \
	    echo "kit-drc-bad: the deck passed $(KIT_DRC_BAD_GDS)"; exit 1; fi
	@grep -qE '^total M2\.b +[1-9]' $(KIT_DRC_BAD_DIR)/run/summary.txt \
	    || { echo "kit-drc-bad: M2.b was not counted"; exit 1; }
	@echo "kit-drc-bad: failed as expected on M2.b"
