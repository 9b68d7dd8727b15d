# ==============================================================================
# Makefile : flow stages of knapweed_dsr
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN               := knapweed_dsr
MEDIAN_TAPS          ?= 18
override NUM_THREADS := 4

# Speed grade. The 115 MHz grade is releases 1.0 and 1.1. The 135 MHz grade,
# release 1.2, is a full layout of release 1.1's patched sources in its own
# results folder, with its core period given to the constraints.
GRADE ?= 115

RELEASE_RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
PATCHED_SOURCES   := build/eco1/src

ifeq ($(GRADE),115)
RESULTS := build/$(DESIGN)
else ifeq ($(GRADE),135)
RESULTS               := build/$(DESIGN)_135
RTL_FILES             := $(addprefix $(PATCHED_SOURCES)/,$(RELEASE_RTL_FILES))
GRADE_SOURCES         := build/eco1/design.json
GRADE_OUTLINE         := flow/outline_135.tsv
export CORE_PERIOD_NS := 7.407
else
$(error GRADE=$(GRADE) is no speed grade, only 115 and 135)
endif

# Release 1.3 is release 1.2's netlist laid out again with islands of spare
# cells, in its own results folder.
SPARES ?= 0

ifeq ($(SPARES),1)
ifneq ($(GRADE),135)
$(error SPARES=1 is release 1.3 of the 135 MHz grade: give GRADE=135 with it)
endif
SPARES_SYNTH       := build/$(DESIGN)_135/1_synth.v
RESULTS            := build/$(DESIGN)_spares
export FLOW_SPARES := 1
else ifeq ($(SPARES),0)
export FLOW_SPARES := 0
else
$(error SPARES=$(SPARES) is neither 0 nor 1)
endif

# Release 2.0 is the grade with spare cells on single-port macros, each
# holding a line as pixel pairs, laid out on a die of its own from a full
# synthesis of release 1.4's sources with the single-port line store.
MEMORY ?= 2P

ifeq ($(MEMORY),1P)
ifneq ($(GRADE) $(SPARES),135 1)
$(error MEMORY=1P is release 2.0 of the 135 MHz grade with spare cells: give GRADE=135 SPARES=1 with it)
endif
SINGLE_PORT_FILES  := rtl/single_port/line_buffer_ram.sv rtl/single_port/line_store.sv
SINGLE_PORT_SOURCE := build/eco2/src
RESULTS            := build/$(DESIGN)_1p
RTL_FILES          := $(foreach file,$(RELEASE_RTL_FILES),$(or $(filter %/$(notdir $(file)),$(SINGLE_PORT_FILES)),$(SINGLE_PORT_SOURCE)/$(file)))
GRADE_SOURCES      := $(RESULTS)/design.json
GRADE_OUTLINE      :=
SETTINGS_FILES     := flow/settings.tcl flow/settings_1p.tcl
export FLOW_MACRO  := RM_IHPSG13_1P_256x64_c2_bm_bist
else ifeq ($(MEMORY),2P)
SETTINGS_FILES     := flow/settings.tcl
export FLOW_MACRO  := RM_IHPSG13_2P_512x32_c2_bm_bist
else
$(error MEMORY=$(MEMORY) is neither 2P nor 1P)
endif
export FLOW_MEMORY := $(MEMORY)

REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
HASHES  := $(RESULTS)/hashes

export FLOW_DESIGN  := $(DESIGN)
export FLOW_RESULTS := $(RESULTS)
export FLOW_GRADE   := $(GRADE)
export MEDIAN_TAPS
export NUM_THREADS

include tools/tools.mk

OPENROAD ?= openroad

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
HOOKS        := $(sort $(wildcard tools/hooks/*.tcl))
FLOW_COMMON  := flow/common.tcl flow/checks.tcl flow/spare_list.tcl flow/read_spares.tcl tools/tools.mk $(CONSTRAINTS) $(HOOKS)

SYNTH_FILES      := $(RTL_FILES) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)
FLOORPLAN_FILES  := flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON)
POWER_GRID_FILES := flow/power_grid.tcl $(FLOW_COMMON)
GPL_FILES        := flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
PLACE_FILES      := flow/detail_place.tcl flow/spares.tcl $(FLOW_COMMON)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date: its
# hash covers its files, its sections of the settings and the previous stage's
# output, and the hash file is rewritten only when that hash differs.
HASH        := \#
settings_of = awk '/^$(HASH) -+$$/ { ruled = 1; next } ruled && /^$(HASH) [A-Z]/ { section = $$2 } { ruled = 0 } \
                   $(foreach name,$(1),section == "$(name)" ||) 0' $(SETTINGS_FILES)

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

$(HASHES)/synth: $(GRADE_SOURCES) FORCE
	$(call update_hash,$(SYNTH_FILES),,MEDIAN_TAPS=$(MEDIAN_TAPS) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(HASHES)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call update_hash,$(FLOORPLAN_FILES) $(RESULTS)/1_synth.v $(GRADE_OUTLINE),Design Floorplan Checks,)

$(HASHES)/power_grid: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_hash,$(POWER_GRID_FILES) $(RESULTS)/2_floorplan.odb,Design Power,)

$(HASHES)/global_place: $(RESULTS)/3_power_grid.odb FORCE
	$(call update_hash,$(GPL_FILES) $(RESULTS)/3_power_grid.odb,Design Global,)

$(HASHES)/detail_place: $(RESULTS)/4_global_place.odb FORCE
	$(call update_hash,$(PLACE_FILES) $(RESULTS)/4_global_place.odb,Design Spares Detailed,)

# ------------------------------------------------------------------------------
# Results folder guard
# ------------------------------------------------------------------------------

# An ECO writes files of the stages' names into its own results folder, and
# its rules take the place of the stage rules for them. A stage target run
# with RESULTS set to that folder would then compare the patched netlist with
# itself and delete the ECO's list of changed endpoints. Each ECO section
# therefore calls refuse_results with its folder and its own targets that
# read release 1.0 through RESULTS, and make stops before any rule runs. The
# own checks read a folder as it stands and stay allowed.
STAGE_GOALS     := synth floorplan power_grid gpl place clock_tree route eco final picture \
                   check-floorplan check-floorplan-bad signoff ci ci-flow ci-equivalence ci-early ci-checks
REQUESTED_GOALS := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))

folder_of = $(abspath $(or $(realpath $(1)),$(1)))

# $(call refuse_results,FOLDER,TARGETS)
refuse_results = $(if $(filter $(call folder_of,$(1)),$(call folder_of,$(RESULTS))), \
    $(foreach goal,$(filter $(STAGE_GOALS) $(2) $(RESULTS)/%,$(REQUESTED_GOALS)), \
        $(error make $(goal) refused: RESULTS=$(RESULTS) names the results folder of an ECO, which only the ECO's own targets build)))

# The grade's folder holds a layout at 7.407 ns, which any target would read
# at release 1.0's period unless GRADE=135 gives the constraints theirs.
ifneq ($(GRADE),135)
ifeq ($(call folder_of,$(RESULTS)),$(call folder_of,build/$(DESIGN)_135))
$(error RESULTS=$(RESULTS) is the 135 MHz grade's results folder: give GRADE=135 in place of RESULTS)
endif
endif

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan power_grid gpl place

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
power_grid: $(RESULTS)/3_power_grid.odb
gpl: $(RESULTS)/4_global_place.odb
place: $(RESULTS)/5_detail_place.odb

ifeq ($(SPARES) $(MEMORY),1 2P)
# The netlist of release 1.2, built in its own folder and copied when it differs
$(RESULTS)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory GRADE=135 SPARES=0 synth
	@mkdir -p $(@D)
	@cmp -s $(SPARES_SYNTH) $@ || { cp $(SPARES_SYNTH) $@; echo "synth: $(SPARES_SYNTH) copied"; }
else
$(RESULTS)/1_synth.v: $(HASHES)/synth
	@mkdir -p $(LOGS)
	@echo "synth: MEDIAN_TAPS=$(MEDIAN_TAPS)"
	@$(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -n 25 $(LOGS)/1_synth.log; echo "synth: failed, log in $(LOGS)/1_synth.log"; exit 1; }
	@test -s $@ || { echo "synth: no netlist at $@"; exit 1; }
endif

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan
	$(call run_stage,floorplan,2_floorplan)

$(RESULTS)/3_power_grid.odb: $(HASHES)/power_grid
	$(call run_stage,power_grid,3_power_grid)

$(RESULTS)/4_global_place.odb: $(HASHES)/global_place
	$(call run_stage,global_place,4_global_place)

$(RESULTS)/5_detail_place.odb: $(HASHES)/detail_place
	$(call run_stage,detail_place,5_detail_place)

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and finishing
# ------------------------------------------------------------------------------

LATE_COMMON      := flow/after_place.tcl $(FLOW_COMMON)
CLOCK_TREE_FILES := flow/clock_tree.tcl $(LATE_COMMON)
ROUTE_FILES      := flow/route.tcl $(LATE_COMMON)
ECO_FILES        := flow/eco.tcl $(LATE_COMMON)
FINAL_FILES      := flow/finish.tcl $(LATE_COMMON)

$(HASHES)/clock_tree: $(RESULTS)/5_detail_place.odb FORCE
	$(call update_hash,$(CLOCK_TREE_FILES) $(RESULTS)/5_detail_place.odb,Design Floorplan Timing Clock,)

$(HASHES)/route: $(RESULTS)/6_clock_tree.odb FORCE
	$(call update_hash,$(ROUTE_FILES) $(RESULTS)/6_clock_tree.odb,Design Floorplan Timing Routing,)

$(HASHES)/eco: $(RESULTS)/7_route.odb FORCE
	$(call update_hash,$(ECO_FILES) $(RESULTS)/7_route.odb,Design Floorplan Timing Routing ECO Finishing,)

$(HASHES)/final: $(RESULTS)/8_eco.odb FORCE
	$(call update_hash,$(FINAL_FILES) $(RESULTS)/8_eco.odb,Design Floorplan Timing Clock Routing Finishing,)

.PHONY: clock_tree route eco final

clock_tree: $(RESULTS)/6_clock_tree.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/8_eco.odb
final: $(RESULTS)/final.gds $(REPORTS)/final.png

$(RESULTS)/6_clock_tree.odb: $(HASHES)/clock_tree
	$(call run_stage,clock_tree,6_clock_tree)

$(RESULTS)/7_route.odb: $(HASHES)/route
	$(call run_stage,route,7_route)

$(RESULTS)/8_eco.odb: $(HASHES)/eco
	$(call run_stage,eco,8_eco)

$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(HASHES)/final
	$(call run_stage,finish,9_final)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACRO    := $(FLOW_MACRO)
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

.PHONY: release-signoff release-checks check-taps check-taps-bad

SIGNOFF_JOBS ?= 5

# The sign-off configuration reads the files of build/$(DESIGN), so a run in
# another results folder would judge a stale layout. The supply taps are
# compared first, and the target fails if either fails. Like the own checks,
# it reads the layout as it stands: make signoff builds it first. The line
# holds no make call, so that make -n never starts the sign-off run.
release-signoff:
	@test "$(RESULTS)" = "build/$(DESIGN)" || { echo "release-signoff: signoff/$(DESIGN).toml reads build/$(DESIGN), not $(RESULTS)"; exit 1; }
	@status=0; \
	tclsh flow/check_taps.tcl $(TAPS_CONFIGURATION) $(TAPS_DEF) || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# The project's own checks on the same layout, each whatever the verdict of
# the others. The bad inputs of the scan and reset simulations and of the
# macro lead ceiling run here too, because CI leaves them out.
release-checks:
	@status=0; \
	$(MAKE) --no-print-directory activity || status=1; \
	for check in measure scan-sim scan-sim-bad reset-x reset-x-bad bench-flooded check-macro-leads-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The supply taps of the sign-off configuration are typed in, and must sit on
# the TopMetal1 straps of the final layout, read from its DEF as it stands.
TAPS_CONFIGURATION ?= signoff/$(DESIGN).toml
TAPS_DEF           ?= $(RESULTS)/final.def
TAPS_BAD_CASE      := tests/cases/taps_bad.toml

check-taps:
	@tclsh flow/check_taps.tcl $(TAPS_CONFIGURATION) $(TAPS_DEF)

# The moved tap must fail both as a source off the layout's taps and as a
# layout tap without a source
check-taps-bad: $(TAPS_BAD_CASE)
	@mkdir -p $(LOGS)
	@if tclsh flow/check_taps.tcl $(TAPS_BAD_CASE) $(TAPS_DEF) > $(LOGS)/check_taps_bad.log 2>&1; then \
	    cat $(LOGS)/check_taps_bad.log; echo "check-taps-bad: the check passed $(TAPS_BAD_CASE)"; exit 1; fi
	@grep -E '^FAIL |^check-taps:' $(LOGS)/check_taps_bad.log
	@grep -q '^FAIL VSS source ' $(LOGS)/check_taps_bad.log && grep -q '^FAIL VSS south ' $(LOGS)/check_taps_bad.log \
	    || { echo "check-taps-bad: the moved VSS tap was not caught"; exit 1; }
	@echo "check-taps-bad: failed as expected on the moved VSS tap"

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

# Small copy for the README, reduced with ImageMagick, and release 1.3's
# island map beside it
README_PICTURE_STAGE ?= placed

.PHONY: readme-picture
readme-picture:
	@test -s $(REPORTS)/$(README_PICTURE_STAGE).png || { echo "readme-picture: make the $(README_PICTURE_STAGE) picture first"; exit 1; }
	convert $(REPORTS)/$(README_PICTURE_STAGE).png -resize 800x -colors 64 doc/images/layout.png
	@if [ "$(SPARES)" = 1 ]; then test -s $(REPORTS)/spares.png || { echo "readme-picture: make spares-picture first"; exit 1; }; \
	    cp $(REPORTS)/spares.png doc/images/spares.png; echo "readme-picture: doc/images/spares.png from $(REPORTS)/spares.png"; fi

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

CHECK_STAGE    ?= 4_global_place
BAD_CASE       := tests/cases/floorplan_bad.tcl
BAD_CASE_FAILS := utilization macro_orientation keepouts pin_sides routing_layers scan_chains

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

.PHONY: ci ci-flow ci-function ci-eco1-function ci-equivalence ci-early ci-checks

# The branches are independent and .ci/run starts them side by side. The
# scan and reset simulations of the placed netlist and their bad cases run in
# make signoff, on the final netlists of both releases.
ci: ci-function ci-eco1-function ci-flow ci-equivalence ci-early ci-checks ci-grade ci-spares ci-eco2 ci-single-port

# Bench, mutants and the lock, by the sign-off tool
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function

# The patched bench on the patched RTL of release 1.1
ci-eco1-function: eco1-sources
	signoff run signoff/$(DESIGN)_$(ECO1).toml --only lock,design,bench -j 4 --out build/signoff/ci-eco1-function

# Flow through global placement and the floorplan targets
ci-flow: gpl check-floorplan check-floorplan-bad

# Last netlist of that flow against the RTL
ci-equivalence: gpl
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/4_global_place.v

# Constraints in every mode and corner on the placed design
ci-early: gpl
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/4_global_place.def --out build/signoff/ci-early

# Chain check on the placed netlist, with its bad input
ci-checks: gpl
	$(MAKE) check-chains check-chains-bad MEASURE_STAGE=4_global_place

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
                   $(KIT_VERILOG)/sg13g2_sram/verilog/$(if $(filter 1P,$(MEMORY)),RM_IHPSG13_1P_core_behavioral_bm_bist.v,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/$(FLOW_MACRO).v
KIT_LIBERTY     := $(KIT_VERILOG)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SCAN_BAD_CASE   := tests/cases/scan_netlist_bad.tcl
SPARES_BAD_CASE := tests/cases/spare_list_bad.tcl
SCAN_BAD_FAILS  := order load flush capture unload observe spares
RESET_BAD_CASE  := tests/cases/reset_x_bad.patch
RESET_BAD_FAILS := reset known
SIM_RESULTS     := '^(PASS|FAIL) |^(scan-chains|scan-sim|reset-x|clock-to-q): |: chain [0-9]+ position |: [a-z_]+ is |flops change|change in some capture'

# Traces the chains of netlist $(1) in folder $(2), with spare list $(3), and
# simulates them where the tables were written. The run passes only on both
# PASS lines and a clean exit of the simulator, so a crash or a time-out fails.
define scan_run
mkdir -p $(2); rm -f $(2)/scan_chains.svh $(2)/clock_to_q.sdf; \
if [ ! -s $(1) ]; then echo "scan-sim: no netlist at $(1)" | tee $(2)/scan_sim.log; exit 1; fi; \
tclsh tests/scan_chains.tcl $(1) $(RESULTS)/scan_chains.tsv $(REPORTS)/scan_chains.rpt $(KIT_LIBERTY) $(2) $(3) > $(2)/scan_sim.log 2>&1; \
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
	@$(call scan_run,$(SIM_NETLIST),$(SIM_BUILD)/netlist,$(RESULTS)/spares.tsv)

# The spoiled netlist must fail, and fail on each item that it spoils. The
# spoiled spare list names a flop that the netlist lacks.
scan-sim-bad: $(SCAN_BAD_CASE) $(SPARES_BAD_CASE)
	@mkdir -p $(SIM_BUILD)/bad
	@tclsh $(SCAN_BAD_CASE) $(SIM_NETLIST) $(RESULTS)/scan_chains.tsv $(SIM_BUILD)/bad/netlist.v
	@tclsh $(SPARES_BAD_CASE) $(RESULTS)/spares.tsv $(SIM_BUILD)/bad/spares.tsv
	@if $(call scan_run,$(SIM_BUILD)/bad/netlist.v,$(SIM_BUILD)/bad,$(SIM_BUILD)/bad/spares.tsv); then \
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

# The spoiled RTL runs copy rtl/ and patch the copy. A release whose sources
# are a patched copy names it in BAD_SOURCES, whose rtl/ then goes over the
# copy, and its files are read from there.
BAD_SOURCES   ?=
BAD_RTL_FILES  = $(if $(BAD_SOURCES),$(patsubst $(BAD_SOURCES)/%,%,$(RTL_FILES)),$(RTL_FILES))

# A frame of five 512-column stripes with every pixel flagged, so that the
# top bits of the flag and replacement counts are checked. It runs for over
# two million cycles, beyond the sign-off bench's time budget, so it stands
# here as its own run.
FLOODED_SECONDS  := 1200
FLOODED_BAD_CASE := tests/cases/flooded_bad.patch

# Runs +test=flooded on the RTL files listed in $(1), with log $(2)
define flooded_run
timeout $(FLOODED_SECONDS) $(call simulate_rtl,$(1),knapweed_dsr_tb,1,$(KIT_MODELS)) \
    +test=flooded +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1; status=$$?; \
[ $$status -ne 124 ] || echo "bench-flooded: no result within $(FLOODED_SECONDS) s" >> $(2); \
grep -E '^BENCH (PASS|FAIL)|flagged of|^summary|no result' $(2); \
[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2)
endef

.PHONY: bench-flooded bench-flooded-bad

bench-flooded:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $(SIM_BUILD)/flooded.f
	@echo "bench-flooded: RTL, +test=flooded"
	@$(call flooded_run,$(SIM_BUILD)/flooded.f,$(SIM_BUILD)/flooded.log)

# The count with its top bit held at zero must fail
bench-flooded-bad: $(FLOODED_BAD_CASE)
	@rm -rf $(SIM_BUILD)/flooded_bad
	@mkdir -p $(SIM_BUILD)/flooded_bad
	@cp -r rtl $(SIM_BUILD)/flooded_bad/$(if $(BAD_SOURCES), && cp -r $(BAD_SOURCES)/rtl/. $(SIM_BUILD)/flooded_bad/rtl/)
	@patch -s -p1 -d $(SIM_BUILD)/flooded_bad --no-backup-if-mismatch < $(FLOODED_BAD_CASE) \
	    || { echo "bench-flooded-bad: $(FLOODED_BAD_CASE) no longer applies"; exit 1; }
	@printf '%s\n' $(addprefix $(SIM_BUILD)/flooded_bad/,$(BAD_RTL_FILES)) $(BENCH_FILES) > $(SIM_BUILD)/flooded_bad/files.f
	@if $(call flooded_run,$(SIM_BUILD)/flooded_bad/files.f,$(SIM_BUILD)/flooded_bad/flooded.log); then \
	    echo "bench-flooded-bad: the run passed $(FLOODED_BAD_CASE)"; exit 1; fi
	@grep -q '^BENCH FAIL' $(SIM_BUILD)/flooded_bad/flooded.log \
	    || { echo "bench-flooded-bad: stopped without a bench verdict"; exit 1; }
	@echo "bench-flooded-bad: failed as expected"

# The patched RTL must fail on the output valid, during and after reset
reset-x-bad: $(RESET_BAD_CASE)
	@rm -rf $(SIM_BUILD)/reset_x_bad
	@mkdir -p $(SIM_BUILD)/reset_x_bad
	@cp -r rtl $(SIM_BUILD)/reset_x_bad/$(if $(BAD_SOURCES), && cp -r $(BAD_SOURCES)/rtl/. $(SIM_BUILD)/reset_x_bad/rtl/)
	@patch -s -p1 -d $(SIM_BUILD)/reset_x_bad --no-backup-if-mismatch < $(RESET_BAD_CASE) \
	    || { echo "reset-x-bad: $(RESET_BAD_CASE) no longer applies"; exit 1; }
	@printf '%s\n' $(addprefix $(SIM_BUILD)/reset_x_bad/,$(BAD_RTL_FILES)) tests/reset_x_tb.sv > $(SIM_BUILD)/reset_x_bad/files.f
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
        check-spare-list-bad check-clock-tied-bad check-constrained check-constrained-bad \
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
# Core period of the bench runs, that of the speed grade
BENCH_PERIOD_NS   ?= $(or $(CORE_PERIOD_NS),8.695)

MEASURE_CHECKS := check-stagger check-capture check-chains check-hold-share check-clocks check-constrained ir
MEASURE_BAD    := $(addsuffix -bad,$(MEASURE_CHECKS)) check-spare-list-bad check-clock-tied-bad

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

# The same, where the case must also fail the spare census with a fault that
# matches pattern $(4)
define measure_spares_bad_run
$(call measure_bad_run,$(1),$(2),$(3),$(5))
	@grep -qE '^spare fault .*$(4)' $(MEASURE_LOGS)/$(1).log \
	    || { echo "$(1): no spare fault '$(4)' in $(MEASURE_LOGS)/$(1).log"; exit 1; }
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
	    +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$(abspath $(MEASURE_DIR))/workload_activity/workload.vcd \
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

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------

# The clock tree stage's bounds on the macro lead, checked again on its
# database as it stands. The bad case sets a ceiling under the leads of
# both grades, 0.42 ns and more at fast, and must fail on it.
.PHONY: check-macro-leads check-macro-leads-bad

LEADS_DATABASE     := $(RESULTS)/6_clock_tree.odb
LEADS_BAD_CEILING  := 0.3

check-macro-leads:
	@test -s $(LEADS_DATABASE) || { echo "check-macro-leads: no database at $(LEADS_DATABASE)"; exit 1; }
	@mkdir -p $(MEASURE_LOGS)
	@$(PNR) flow/check_macro_leads.tcl > $(MEASURE_LOGS)/check-macro-leads.log 2>&1; status=$$?; \
	    grep -E '^flow: (macro|func mode)|^FLOW ERROR' $(MEASURE_LOGS)/check-macro-leads.log; exit $$status

check-macro-leads-bad:
	@test -s $(LEADS_DATABASE) || { echo "check-macro-leads-bad: no database at $(LEADS_DATABASE)"; exit 1; }
	@mkdir -p $(MEASURE_LOGS)
	@if MACRO_LEAD_CEILING=$(LEADS_BAD_CEILING) $(PNR) flow/check_macro_leads.tcl \
	    > $(MEASURE_LOGS)/check-macro-leads-bad.log 2>&1; then \
	    grep -E '^flow: mac' $(MEASURE_LOGS)/check-macro-leads-bad.log; \
	    echo "check-macro-leads-bad: the check passed a ceiling of $(LEADS_BAD_CEILING) ns"; exit 1; fi
	@grep -E '^FLOW ERROR: macro .* over the ceiling of $(LEADS_BAD_CEILING) ns' $(MEASURE_LOGS)/check-macro-leads-bad.log \
	    || { tail -n 25 $(MEASURE_LOGS)/check-macro-leads-bad.log; echo "check-macro-leads-bad: stopped without the ceiling's fault"; exit 1; }
	@echo "check-macro-leads-bad: failed as expected"

# ------------------------------------------------------------------------------
# Spare cells in the constraint and measurement checks
# ------------------------------------------------------------------------------

# The stages' constraint check of every mode, run again on the database in a
# folder of its own that links the database and the spare list, so that its
# reports stay out of the results folder. The bad case spoils the list.
CONSTRAINED_DIR := $(MEASURE_DIR)/constrained

# $(call constrained_run,FOLDER,LOG,ENVIRONMENT)
define constrained_run
FLOW_RESULTS=$(1) CHECK_STAGE=$(MEASURE_STAGE) $(3) $(PNR) flow/check_constrained.tcl > $(2) 2>&1
endef

check-constrained:
	@rm -rf $(CONSTRAINED_DIR)/good && mkdir -p $(CONSTRAINED_DIR)/good $(MEASURE_LOGS)
	@ln -s $(abspath $(MEASURE_DATABASE)) $(CONSTRAINED_DIR)/good/$(MEASURE_STAGE).odb
	@if [ -e $(RESULTS)/spares.tsv ]; then ln -s $(abspath $(RESULTS)/spares.tsv) $(CONSTRAINED_DIR)/good/spares.tsv; fi
	@echo "check-constrained: flow/check_constrained.tcl on $(MEASURE_DATABASE)"
	@$(call constrained_run,$(CONSTRAINED_DIR)/good,$(MEASURE_LOGS)/check-constrained.log); status=$$?; \
	    grep -E '^constraints: |^check-constrained: |^FLOW ERROR' $(MEASURE_LOGS)/check-constrained.log; exit $$status

check-constrained-bad: $(SPARES_BAD_CASE)
	@rm -rf $(CONSTRAINED_DIR)/bad && mkdir -p $(CONSTRAINED_DIR)/bad $(MEASURE_LOGS)
	@ln -s $(abspath $(MEASURE_DATABASE)) $(CONSTRAINED_DIR)/bad/$(MEASURE_STAGE).odb
	@tclsh $(SPARES_BAD_CASE) $(RESULTS)/spares.tsv $(CONSTRAINED_DIR)/bad/spares.tsv
	@echo "check-constrained-bad: flow/check_constrained.tcl on $(MEASURE_DATABASE) with a spoiled spare list"
	@if $(call constrained_run,$(CONSTRAINED_DIR)/bad,$(MEASURE_LOGS)/check-constrained-bad.log); then \
	    echo "check-constrained-bad: the check passed the spoiled list"; exit 1; fi
	@grep -E '^FLOW ERROR' $(MEASURE_LOGS)/check-constrained-bad.log
	@grep -q '^FLOW ERROR: constraints: spare cells differ from the list, 1 listed spare flops missing or clocked (spare_case_missing_dfrbpq_0)' \
	    $(MEASURE_LOGS)/check-constrained-bad.log || { echo "check-constrained-bad: the invented spare was not caught"; exit 1; }
	@if [ -s $(RESULTS)/spares.tsv ]; then grep -q '^FLOW ERROR: .*, [1-9][0-9]* gaps on unlisted spare cells' \
	    $(MEASURE_LOGS)/check-constrained-bad.log || { echo "check-constrained-bad: the flop left off the list was not caught"; exit 1; }; fi
	@rm -f $(CONSTRAINED_DIR)/bad/spares.tsv
	@if [ -e $(RESULTS)/spares.tsv ]; then ln -s $(abspath $(RESULTS)/spares.tsv) $(CONSTRAINED_DIR)/bad/spares.tsv; fi
	@echo "check-constrained-bad: flow/check_constrained.tcl on $(MEASURE_DATABASE) with tests/cases/clock_tied_bad.tcl"
	@if $(call constrained_run,$(CONSTRAINED_DIR)/bad,$(MEASURE_LOGS)/check-constrained-tied-bad.log,CHECK_CASE=tests/cases/clock_tied_bad.tcl); then \
	    echo "check-constrained-bad: the check passed the tied flop"; exit 1; fi
	@grep -E '^FLOW ERROR' $(MEASURE_LOGS)/check-constrained-tied-bad.log
	@grep -qE '^constraints: func: unclocked register/latch pins?: ' $(MEASURE_LOGS)/check-constrained-tied-bad.log \
	    || { echo "check-constrained-bad: the tied flop was not caught"; exit 1; }
	@echo "check-constrained-bad: failed as expected"

# A listed spare that the layout lacks fails every census, and so does a
# spare flop left off the list
SPARES_BAD_FAULT := listed spare spare_case_missing_dfrbpq_0 is missing

check-spare-list-bad: tests/cases/spare_list_bad.tcl
	$(call measure_spares_bad_run,check-spares-bad-clocks,clocks,spare_list_bad,$(SPARES_BAD_FAULT),)
	$(call measure_spares_bad_run,check-spares-bad-stagger,stagger,spare_list_bad,$(SPARES_BAD_FAULT),)
	$(call measure_spares_bad_run,check-spares-bad-capture,capture,spare_list_bad,$(SPARES_BAD_FAULT),)
	$(call measure_spares_bad_run,check-spares-bad-chains,chains,spare_list_bad,$(SPARES_BAD_FAULT),)
	$(call measure_spares_bad_run,check-spares-bad-hold-share,hold_share,spare_list_bad,$(SPARES_BAD_FAULT),MEASURE_BEFORE=$(MEASURE_BEFORE))
	@if [ -s $(RESULTS)/spares.tsv ]; then \
	    grep -qE '^spare fault .* is no listed spare' $(MEASURE_LOGS)/check-spares-bad-clocks.log \
	    || { echo "check-spare-list-bad: the flop left off the list was not caught"; exit 1; }; fi
	@echo "check-spare-list-bad: every census failed on the spoiled list"

# A functional flop with its clock tied low, as a spare flop's is
check-clock-tied-bad: tests/cases/clock_tied_bad.tcl
	$(call measure_spares_bad_run,check-clock-tied-bad-clocks,clocks,clock_tied_bad,has its clock tied and is no listed spare,)
	$(call measure_spares_bad_run,check-clock-tied-bad-stagger,stagger,clock_tied_bad,has its clock tied and is no listed spare,)
	$(call measure_spares_bad_run,check-clock-tied-bad-capture,capture,clock_tied_bad,has its clock tied and is no listed spare,)
	@echo "check-clock-tied-bad: clocks, stagger and capture failed on the tied flop"

# ==============================================================================
# Hand-off views
# ==============================================================================

# GDS, netlists, abstract, timing models, parasitics, constraints and the IR
# reports of the final database, each read back once by the tool that takes
# it, and the timing models compared with the netlist. Like the
# measurements, the target reads the database as it stands and never
# rebuilds it: run make final first. Another results folder (RESULTS=) gets
# its views in its own handoff folder unless HANDOFF is given.

.PHONY: handoff handoff-bad

HANDOFF         := $(if $(filter build/$(DESIGN),$(RESULTS)),build/handoff,$(RESULTS)/handoff)
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_THREADS ?= $(NUM_THREADS)
HANDOFF_RESULTS := $(addprefix $(RESULTS)/,final.odb final.def final.v final.gds) $(REPORTS)/supply_taps.txt
IR_REPORTS      ?= $(REPORTS)
IR_VOLTAGES     ?= $(MEASURE_DIR)

# Runs a layout script of the hand-off under a log name, with extra environment
define handoff_run
	@echo "handoff: $(1)"
	@NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) $(3) $(PNR) flow/$(2).tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	    || { tail -n 25 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

handoff:
	@for file in $(HANDOFF_RESULTS) $(IR_REPORTS)/ir_workload.rpt $(IR_REPORTS)/ir_shift.rpt; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF)/ir
	@date +%s > $(HANDOFF_WORK)/start

	$(call handoff_run,views,views,)
	$(call handoff_run,timing-model-slow,timing_model,VIEWS_CORNER=slow)
	$(call handoff_run,timing-model-fast,timing_model,VIEWS_CORNER=fast)
	$(call handoff_run,timing-model-shift-slow,timing_model,VIEWS_MODE=shift VIEWS_CORNER=slow)
	$(call handoff_run,timing-model-shift-fast,timing_model,VIEWS_MODE=shift VIEWS_CORNER=fast)
	$(call handoff_run,timing-model-capture-slow,timing_model,VIEWS_MODE=capture VIEWS_CORNER=slow)
	$(call handoff_run,timing-model-capture-fast,timing_model,VIEWS_MODE=capture VIEWS_CORNER=fast)
	@cp $(RESULTS)/final.gds $(HANDOFF)/$(DESIGN).gds

	@# IR reports, and a drop map of each where the drop run left its voltages
	@for load in workload shift; do \
	    cp $(IR_REPORTS)/ir_$$load.rpt $(HANDOFF)/ir/; \
	    if [ -s $(IR_VOLTAGES)/ir_$${load}_VDD.csv ] && [ -s $(IR_VOLTAGES)/ir_$${load}_VSS.csv ]; then \
	        $(PYTHON_EXE) flow/ir_picture.py --load $$load --def $(RESULTS)/final.def --report $(IR_REPORTS)/ir_$$load.rpt \
	            --voltages $(IR_VOLTAGES) --out $(HANDOFF)/ir/ir_$$load.png > $(HANDOFF_LOGS)/ir-picture-$$load.log 2>&1 \
	            || { cat $(HANDOFF_LOGS)/ir-picture-$$load.log; exit 1; }; \
	        echo "ir          ir_$$load.rpt, $$(grep -o 'VDD worst.*' $(HANDOFF_LOGS)/ir-picture-$$load.log), map ir_$$load.png"; \
	    else \
	        echo "ir          ir_$$load.rpt, no drop map: $(IR_VOLTAGES) holds no voltages of this load (make ir writes them)"; \
	    fi; \
	    grep -E '^(PASS|FAIL) ' $(IR_REPORTS)/ir_$$load.rpt | sed 's/^/ir          report verdict /'; \
	done > $(HANDOFF_WORK)/readback_ir.txt

	@echo "handoff: read-back"
	@status=0; \
	for view in abstract models constraints; do \
	    NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) READBACK_VIEW=$$view $(PNR) flow/readback.tcl \
	        > $(HANDOFF_LOGS)/readback-$$view.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/readback-$$view.log; status=1; }; \
	done; \
	for corner in min max; do \
	    NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) READBACK_VIEW=parasitics READBACK_CORNER=$$corner \
	        $(PNR) flow/readback.tcl > $(HANDOFF_LOGS)/readback-parasitics-$$corner.log 2>&1 \
	        || { tail -n 5 $(HANDOFF_LOGS)/readback-parasitics-$$corner.log; status=1; }; \
	done; \
	$(PYTHON_EXE) flow/readback_gds.py --gds $(HANDOFF)/$(DESIGN).gds --def $(RESULTS)/final.def --top $(DESIGN) \
	    --macro $(KIT_MACRO) --fill sg13g2_fill_ > $(HANDOFF_WORK)/readback_gds.txt 2>&1 || status=1; \
	for netlist in $(DESIGN) $(DESIGN)_power; do \
	    verdict=$$( ( $(call compare_netlists,$(RESULTS)/final.v,$(HANDOFF)/$$netlist.v,$(HANDOFF_WORK)/equivalence_$$netlist) ) ) \
	        || status=1; \
	    echo "netlist     $$netlist.v against $(RESULTS)/final.v: $$verdict"; \
	done > $(HANDOFF_WORK)/readback_netlists.txt; \
	cat $(HANDOFF_WORK)/readback_gds.txt $(HANDOFF_WORK)/readback_netlists.txt $(HANDOFF_WORK)/readback_abstract.txt \
	    $(HANDOFF_WORK)/readback_models.txt $(HANDOFF_WORK)/readback_parasitics_min.txt \
	    $(HANDOFF_WORK)/readback_parasitics_max.txt $(HANDOFF_WORK)/readback_constraints.txt \
	    $(HANDOFF_WORK)/readback_ir.txt > $(HANDOFF)/readback.txt 2>/dev/null || status=1; \
	grep -q '^fault' $(HANDOFF)/readback.txt && status=1; \
	( echo "sizes"; cd $(HANDOFF) && find . -path ./work -prune -o -path ./logs -prune -o -type f ! -name readback.txt -printf '%s %p\n' \
	    | sort -k2 | awk '{ printf "  %-32s %10.0f kB\n", substr($$2, 3), $$1 / 1e3 }' ) >> $(HANDOFF)/readback.txt; \
	echo "handoff took $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s, from $(RESULTS)/final.odb" >> $(HANDOFF)/readback.txt; \
	cat $(HANDOFF)/readback.txt; \
	[ $$status -eq 0 ] || { echo "handoff: read-back failed, logs in $(HANDOFF_LOGS)"; exit 1; }
	@$(MAKE) --no-print-directory model-check
	@$(MAKE) --no-print-directory check-reset-release RESET_RELEASE_STAGE=final \
	    RESET_RELEASE_MODELS="$(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_fast.lib"

# The spoiled abstract must fail its read-back on each item that it spoils.
# The strap that it drops lies under the middle VDD taps of the tap record,
# at 1230.400 um on the dies of releases 1.0 to 1.4.
HANDOFF_BAD       := build/handoff_bad
HANDOFF_BAD_CASE  := tests/cases/abstract_bad.tcl
HANDOFF_BAD_TAP    = $(shell awk '$$1 == "VDD" && $$2 == "south" { print $$3 }' $(REPORTS)/supply_taps.txt 2> /dev/null | sort -n | sed -n 2p)
HANDOFF_BAD_FAILS  = 'abstract: size' 'pins, the layout has' 'shapes on TopMetal2' 'VDD tap at $(HANDOFF_BAD_TAP) '

handoff-bad: $(HANDOFF_BAD_CASE)
	@test -s $(HANDOFF)/$(DESIGN).lef || { echo "handoff-bad: no abstract in $(HANDOFF), run make handoff"; exit 1; }
	@test -n "$(HANDOFF_BAD_TAP)" || { echo "handoff-bad: no middle VDD tap in $(REPORTS)/supply_taps.txt"; exit 1; }
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/work
	@tclsh $(HANDOFF_BAD_CASE) $(HANDOFF)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN).lef $(HANDOFF_BAD_TAP)
	@if HANDOFF_DIR=$(HANDOFF_BAD) READBACK_VIEW=abstract $(PNR) flow/readback.tcl > $(HANDOFF_BAD)/readback.log 2>&1; then \
	    grep '^abstract' $(HANDOFF_BAD)/readback.log; echo "handoff-bad: the read-back passed $(HANDOFF_BAD_CASE)"; exit 1; fi
	@grep '^fault' $(HANDOFF_BAD)/readback.log || { tail -n 25 $(HANDOFF_BAD)/readback.log; echo "handoff-bad: stopped without a fault"; exit 1; }
	@for item in $(HANDOFF_BAD_FAILS); do \
	    grep -q "^fault.*$$item" $(HANDOFF_BAD)/readback.log || { echo "handoff-bad: '$$item' was not caught"; exit 1; }; done
	@echo "handoff-bad: failed as expected"

# The written constraints with a core period of neither grade and a scan
# clock that lost its stagger must fail their read-back on both clocks
HANDOFF_SDC_BAD       := $(HANDOFF_WORK)/constraints_bad
HANDOFF_SDC_BAD_CASE  := tests/cases/constraints_bad.tcl
HANDOFF_SDC_BAD_FAILS := 'core_clk period 8.0000 ns' 'scan_clk_2 waveform'

.PHONY: handoff-constraints-bad

handoff-constraints-bad: $(HANDOFF_SDC_BAD_CASE)
	@test -s $(HANDOFF)/$(DESIGN)_func.sdc || { echo "handoff-constraints-bad: no constraints in $(HANDOFF), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_SDC_BAD)
	@mkdir -p $(HANDOFF_SDC_BAD)/work
	@tclsh $(HANDOFF_SDC_BAD_CASE) $(DESIGN) $(HANDOFF) $(HANDOFF_SDC_BAD)
	@if HANDOFF_DIR=$(HANDOFF_SDC_BAD) READBACK_VIEW=constraints $(PNR) flow/readback.tcl > $(HANDOFF_SDC_BAD)/readback.log 2>&1; then \
	    grep '^constraints' $(HANDOFF_SDC_BAD)/readback.log; \
	    echo "handoff-constraints-bad: the read-back passed $(HANDOFF_SDC_BAD_CASE)"; exit 1; fi
	@grep '^fault' $(HANDOFF_SDC_BAD)/readback.log \
	    || { tail -n 25 $(HANDOFF_SDC_BAD)/readback.log; echo "handoff-constraints-bad: stopped without a fault"; exit 1; }
	@for item in $(HANDOFF_SDC_BAD_FAILS); do \
	    grep -q "^fault.*$$item" $(HANDOFF_SDC_BAD)/readback.log \
	        || { echo "handoff-constraints-bad: '$$item' was not caught"; exit 1; }; done
	@echo "handoff-constraints-bad: failed as expected"

# ==============================================================================
# Spare cells
# ==============================================================================

# The spare list against a database, the islands, their coverage of the logic
# and the tree nets where a spare flop can be clocked. The check reads the
# database as it stands.
.PHONY: check-spares check-spares-bad

SPARES_STAGE       ?= final
SPARES_BAD         := $(RESULTS)_checks/spares_bad
SPARES_BAD_CASES   := spares_bad:list coverage_bad:coverage islands_bad:islands taps_bad:taps
SPARES_BAD_REMOVED := spare_unit_registers_xor2_0
SPARES_BAD_MOVED   := spare_grid_a_0_05_nand2_0
SPARES_LIST_CASE    = $(firstword $(subst :, ,$(firstword $(SPARES_BAD_CASES))))

check-spares:
	@mkdir -p $(LOGS)
	@test -s $(RESULTS)/$(SPARES_STAGE).odb || { echo "check-spares: no database $(RESULTS)/$(SPARES_STAGE).odb"; exit 1; }
	@echo "check-spares: $(RESULTS)/$(SPARES_STAGE).odb"
	@SPARES_STAGE=$(SPARES_STAGE) $(PNR) flow/check_spares.tcl > $(LOGS)/check_spares_$(SPARES_STAGE).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|fault) |^check:' $(LOGS)/check_spares_$(SPARES_STAGE).log \
	    || { tail -n 25 $(LOGS)/check_spares_$(SPARES_STAGE).log; echo "check-spares: no verdict"; exit 1; }; \
	    exit $$status

# A removed and a moved spare must fail the list, a dropped island the
# coverage, an overloaded tie the islands and a missing tree the taps
check-spares-bad: $(foreach case,$(SPARES_BAD_CASES),tests/cases/$(firstword $(subst :, ,$(case))).tcl)
	@mkdir -p $(SPARES_BAD)
	@for entry in $(SPARES_BAD_CASES); do \
	    case=$${entry%%:*}; item=$${entry##*:}; log=$(SPARES_BAD)/$$case.log; \
	    if SPARES_STAGE=$(SPARES_STAGE) SPARES_CASE=tests/cases/$$case.tcl SPARES_REPORT=$(SPARES_BAD)/$$case.rpt \
	        $(PNR) flow/check_spares.tcl > $$log 2>&1; then \
	        grep -E '^(PASS|FAIL) ' $$log; echo "check-spares-bad: the check passed tests/cases/$$case.tcl"; exit 1; fi; \
	    grep -E "^FAIL $$item " $$log || { tail -n 25 $$log; echo "check-spares-bad: $$case did not fail $$item"; exit 1; }; \
	done
	@grep -h '^fault' $(SPARES_BAD)/$(SPARES_LIST_CASE).log
	@grep -q '$(SPARES_BAD_REMOVED) is missing' $(SPARES_BAD)/$(SPARES_LIST_CASE).log \
	    && grep -q '$(SPARES_BAD_MOVED) is .*, listed as' $(SPARES_BAD)/$(SPARES_LIST_CASE).log \
	    || { echo "check-spares-bad: the removed or the moved spare was not caught"; exit 1; }
	@echo "check-spares-bad: failed as expected on $(SPARES_BAD_CASES)"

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
    --seconds $$(( $$(date +%s) - start )) --report $(2)/summary.txt $(KIT_DRC_SUMMARY_OPTIONS)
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

# ==============================================================================
# ECO 1: release 1.1
# ==============================================================================

# Release 1.0's sources stay as released. The patches in eco/ are applied to
# a copy in the ECO's build folder, which then holds the patched sources, the
# sign-off design file that names them, the netlist of the patched RTL and
# the ECO layout. The ECO starts from release 1.0's final database.

.PHONY: eco1-sources eco1-synth

ECO1             := eco1
ECO1_RESULTS     := build/$(ECO1)
ECO1_SOURCES     := $(ECO1_RESULTS)/src
ECO1_HASHES      := $(ECO1_RESULTS)/hashes
ECO1_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES   := $(addprefix $(ECO1_SOURCES)/,$(RELEASE_RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1_SOURCES)/,$(BENCH_FILES))

# Stage targets and the ECO's own targets that read release 1.0 through
# RESULTS stop at once when it names the ECO's folder
$(call refuse_results,$(ECO1_RESULTS),eco1 eco1-endpoints eco1-endpoints-bad eco1-checks eco1-checks-bad eco1-floorplan eco1-floorplan-bad)

$(ECO1_HASHES)/sources: FORCE
	@mkdir -p $(ECO1_HASHES)
	@{ sha256sum $(ECO1_PATCHES) $(RELEASE_RTL_FILES) $(BENCH_FILES) design.json; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1) sources: inputs changed"; fi

eco1-sources: $(ECO1_RESULTS)/design.json

$(ECO1_RESULTS)/design.json: $(ECO1_HASHES)/sources
	@rm -rf $(ECO1_SOURCES)
	@mkdir -p $(ECO1_SOURCES)
	@cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SOURCES) --no-backup-if-mismatch < $$patch \
	        || { echo "$(ECO1): $$patch does not apply to the release sources"; exit 1; }; done
	@sed -E 's#"((rtl|tb)/[a-z_]+\.sv)"#"$(ECO1_SOURCES)/\1"#' design.json > $@
	@echo "$(ECO1): patched $(notdir $(ECO1_PATCHES)) into $(ECO1_SOURCES)"

eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_synth.v: $(ECO1_RESULTS)/design.json $(SYNTHESIS_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO1_RESULTS)/logs
	@echo "$(ECO1) synth: patched RTL"
	@FLOW_RESULTS=$(ECO1_RESULTS) RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTHESIS) > $(ECO1_RESULTS)/logs/1_synth.log 2>&1 \
	    || { tail -n 25 $(ECO1_RESULTS)/logs/1_synth.log; echo "$(ECO1) synth: failed, log in $(ECO1_RESULTS)/logs/1_synth.log"; exit 1; }
	@test -s $@ || { echo "$(ECO1) synth: no netlist at $@"; exit 1; }

# ==============================================================================
# ECO 1: layout
# ==============================================================================

# The ECO layout reads release 1.0's final database, netlist and chain table
# as they stand and never rebuilds them, so that a change of the release
# sources cannot start a release run from here. The endpoints whose function
# the patch changed are found by comparing the two synthesized netlists, and
# their fan-in cones in the patched netlist become the patch of the layout,
# less the gates whose logic the released layout already holds.

include tools/eco.mk

.PHONY: eco1 eco1-endpoints eco1-endpoints-bad

ECO1_THREADS      ?= $(NUM_THREADS)
ECO1_START        := $(RESULTS)/final.odb
ECO1_START_NET    := $(RESULTS)/final.v
ECO1_CHAINS       := $(RESULTS)/scan_chains.tsv
ECO1_ENDPOINTS    := $(ECO1_RESULTS)/changed_endpoints.tsv
ECO1_EXPECTED     := eco/changed_endpoints.txt
ECO1_PATCH        := $(ECO1_RESULTS)/eco1_patch.tsv
ECO1_LAYOUT_FILES := flow/eco1.tcl flow/eco_cones.py $(LATE_COMMON)
ECO1_SECTIONS     := Design Floorplan Timing Routing ECO Finishing Checks Functional
ECO1_LOGS         := $(ECO1_RESULTS)/logs

eco1-endpoints: $(ECO1_ENDPOINTS)
eco1: $(ECO1_RESULTS)/final.gds

# Compares netlists $(1) and $(2) in folder $(3) and holds the list to the
# committed one ($(5) if given, and label $(6) in its lines). A list that
# gains or misses a point against it names each such point and fails, and
# only a list equal to it is written to $(4).
define eco1_endpoints_run
rm -f $(4); \
$(call changed_endpoints,$(1),$(2),$(3),$(3)/changed_endpoints.tsv) || exit 1; \
awk -F'\t' 'FILENAME == ARGV[1] { if (!/^(#|$$)/) expected[$$0] = 1; next } \
    { listed[$$0] = 1; if (!($$0 in expected)) print "$(or $(6),$(ECO1)) endpoints: gained " $$1 " " $$2 } \
    END { for (row in expected) if (!(row in listed)) { split(row, field, "\t"); print "$(or $(6),$(ECO1)) endpoints: missing " field[1] " " field[2] } }' \
    $(or $(5),$(ECO1_EXPECTED)) $(3)/changed_endpoints.tsv | sort > $(3)/difference.txt \
    || { echo "$(or $(6),$(ECO1)) endpoints: no comparison with $(or $(5),$(ECO1_EXPECTED))"; exit 1; }; \
if [ -s $(3)/difference.txt ]; then \
    cat $(3)/difference.txt; \
    echo "$(or $(6),$(ECO1)) endpoints: the list differs from $(or $(5),$(ECO1_EXPECTED)) as above, so none is written"; exit 1; fi; \
echo "$(or $(6),$(ECO1)) endpoints: equal to $(or $(5),$(ECO1_EXPECTED))"; \
cp $(3)/changed_endpoints.tsv $(4)
endef

$(ECO1_HASHES)/endpoints: $(ECO1_RESULTS)/1_synth.v FORCE
	@mkdir -p $(ECO1_HASHES)
	@test "$(call folder_of,$(RESULTS))" != "$(call folder_of,$(ECO1_RESULTS))" \
	    || { echo "$(ECO1) endpoints: RESULTS names the ECO's own folder, not release 1.0's"; exit 1; }
	@test -s $(RESULTS)/1_synth.v || { echo "$(ECO1) endpoints: no released netlist at $(RESULTS)/1_synth.v"; exit 1; }
	$(call update_hash,$(RESULTS)/1_synth.v $(ECO1_RESULTS)/1_synth.v $(ECO1_EXPECTED) $(ECO_POINTS_INPUTS),,)

$(ECO1_ENDPOINTS): $(ECO1_HASHES)/endpoints
	@mkdir -p $(ECO1_LOGS)
	@echo "$(ECO1) endpoints: released and patched netlists compared"
	@$(call eco1_endpoints_run,$(RESULTS)/1_synth.v,$(ECO1_RESULTS)/1_synth.v,$(ECO1_RESULTS)/changes,$@)

# A copy of the patched netlist with a register input inverted outside the
# patch and a reset of the patch taken off must fail on exactly these two
# points, in a folder of its own, and write no list.
ECO1_ENDPOINTS_BAD       := $(ECO1_RESULTS)_endpoints_bad
ECO1_ENDPOINTS_BAD_CASE  := tests/cases/endpoints_bad.py
ECO1_ENDPOINTS_BAD_FAILS := 'gained data u_output.head[5]' 'missing clear u_density.last_flag_count[0]'

eco1-endpoints-bad: $(ECO1_ENDPOINTS_BAD_CASE)
	@for netlist in $(RESULTS)/1_synth.v $(ECO1_RESULTS)/1_synth.v; do \
	    test -s $$netlist || { echo "eco1-endpoints-bad: no netlist at $$netlist"; exit 1; }; done
	@rm -rf $(ECO1_ENDPOINTS_BAD)
	@mkdir -p $(ECO1_ENDPOINTS_BAD)
	@$(PYTHON_EXE) $(ECO1_ENDPOINTS_BAD_CASE) $(ECO1_RESULTS)/1_synth.v $(ECO1_ENDPOINTS_BAD)/1_synth.v
	@echo "eco1-endpoints-bad: released netlist against $(ECO1_ENDPOINTS_BAD)/1_synth.v"
	@if ( $(call eco1_endpoints_run,$(RESULTS)/1_synth.v,$(ECO1_ENDPOINTS_BAD)/1_synth.v,$(ECO1_ENDPOINTS_BAD)/changes,$(ECO1_ENDPOINTS_BAD)/changed_endpoints.tsv) ) \
	    > $(ECO1_ENDPOINTS_BAD)/endpoints.log 2>&1; then \
	    cat $(ECO1_ENDPOINTS_BAD)/endpoints.log; echo "eco1-endpoints-bad: the step passed $(ECO1_ENDPOINTS_BAD_CASE)"; exit 1; fi
	@cat $(ECO1_ENDPOINTS_BAD)/endpoints.log
	@test -s $(ECO1_ENDPOINTS_BAD)/changes/difference.txt || { echo "eco1-endpoints-bad: stopped before the comparison"; exit 1; }
	@caught=0; \
	for item in $(ECO1_ENDPOINTS_BAD_FAILS); do \
	    grep -qxF "$(ECO1) endpoints: $$item" $(ECO1_ENDPOINTS_BAD)/changes/difference.txt \
	        || { echo "eco1-endpoints-bad: '$$item' was not caught"; exit 1; }; caught=$$((caught + 1)); done; \
	[ $$(wc -l < $(ECO1_ENDPOINTS_BAD)/changes/difference.txt) -eq $$caught ] \
	    || { echo "eco1-endpoints-bad: more points differ than the case changed"; exit 1; }
	@test ! -e $(ECO1_ENDPOINTS_BAD)/changed_endpoints.tsv || { echo "eco1-endpoints-bad: a list was written"; exit 1; }
	@echo "eco1-endpoints-bad: failed as expected on the gained and the missing point"

$(ECO1_HASHES)/layout: $(ECO1_ENDPOINTS) FORCE
	@for file in $(ECO1_START) $(ECO1_START_NET) $(ECO1_CHAINS); do \
	    test -s $$file || { echo "$(ECO1) layout: no released $$file"; exit 1; }; done
	$(call update_hash,$(ECO1_LAYOUT_FILES) $(ECO1_ENDPOINTS) $(ECO1_RESULTS)/1_synth.v $(ECO1_START) $(ECO1_START_NET) $(ECO1_CHAINS),$(ECO1_SECTIONS),)

$(ECO1_RESULTS)/final.odb $(ECO1_RESULTS)/final.def $(ECO1_RESULTS)/final.v &: $(ECO1_HASHES)/layout
	@mkdir -p $(ECO1_LOGS)
	@$(PYTHON_EXE) flow/eco_cones.py --netlist $(ECO1_RESULTS)/1_synth.v --endpoints $(ECO1_ENDPOINTS) \
	    --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(KIT_SRAM)/lef/$(KIT_MACRO).lef \
	    --layout $(ECO1_START_NET) --out $(ECO1_PATCH)
	@echo "$(ECO1) layout: running flow/eco1.tcl on $(ECO1_START)"
	@FLOW_RESULTS=$(ECO1_RESULTS) NUM_THREADS=$(ECO1_THREADS) ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1_PATCH) \
	    ECO_CHAINS=$(ECO1_CHAINS) $(PNR) flow/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 \
	    || { tail -n 25 $(ECO1_LOGS)/eco1.log; echo "$(ECO1) layout: failed, log in $(ECO1_LOGS)/eco1.log"; \
	         rm -f $(ECO1_RESULTS)/final.odb $(ECO1_RESULTS)/final.def $(ECO1_RESULTS)/final.v; exit 1; }
	@sed -n '/^cells_added/,/^repair/p' $(ECO1_RESULTS)/reports/eco1.rpt
	@# The ECO keeps the power grid and its taps, which the IR and hand-off steps read
	@cp $(REPORTS)/supply_taps.txt $(ECO1_RESULTS)/reports/supply_taps.txt

$(ECO1_RESULTS)/final.gds: $(ECO1_RESULTS)/final.def flow/merge_gds.py
	@mkdir -p $(ECO1_LOGS)
	@echo "$(ECO1) gds: running flow/merge_gds.py"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< $(GDS_VIEWS) --out $@ > $(ECO1_LOGS)/merge_gds.log 2>&1 \
	    || { tail -n 25 $(ECO1_LOGS)/merge_gds.log; echo "$(ECO1) gds: failed, log in $(ECO1_LOGS)/merge_gds.log"; rm -f $@; exit 1; }
	@tail -n 1 $(ECO1_LOGS)/merge_gds.log

# A start that holds a spare cell and no spare list beside it must stop the
# ECO before its sweep of gates without loads
ECO1_SPARES_BAD      := build/eco1_spares_bad
ECO1_SPARES_BAD_CASE := tests/cases/eco1_spares_bad.tcl

.PHONY: eco1-spares-bad

eco1-spares-bad: $(ECO1_SPARES_BAD_CASE)
	@for file in $(ECO1_START) $(ECO1_PATCH) $(ECO1_CHAINS); do \
	    test -s $$file || { echo "eco1-spares-bad: $$file is missing, run make eco1"; exit 1; }; done
	@rm -rf $(ECO1_SPARES_BAD) && mkdir -p $(ECO1_SPARES_BAD)/start $(ECO1_SPARES_BAD)/eco
	@SPARES_BAD_START=$(ECO1_START) SPARES_BAD_OUT=$(ECO1_SPARES_BAD)/start/final.odb $(PNR) $(ECO1_SPARES_BAD_CASE) \
	    > $(ECO1_SPARES_BAD)/case.log 2>&1 || { tail -n 25 $(ECO1_SPARES_BAD)/case.log; exit 1; }
	@if FLOW_RESULTS=$(ECO1_SPARES_BAD)/eco NUM_THREADS=$(ECO1_THREADS) ECO_START=$(ECO1_SPARES_BAD)/start/final.odb \
	    ECO_PATCH=$(ECO1_PATCH) ECO_CHAINS=$(ECO1_CHAINS) $(PNR) flow/eco1.tcl > $(ECO1_SPARES_BAD)/eco1.log 2>&1; then \
	    echo "eco1-spares-bad: the ECO ran on a start with a spare and no list"; exit 1; fi
	@grep -E '^FLOW ERROR' $(ECO1_SPARES_BAD)/eco1.log
	@grep -q '^FLOW ERROR: spare_probe_inv2_0 stands in the start database' $(ECO1_SPARES_BAD)/eco1.log \
	    || { echo "eco1-spares-bad: stopped elsewhere"; exit 1; }
	@echo "eco1-spares-bad: failed as expected on the spare without a list"

# ==============================================================================
# Timing model check
# ==============================================================================

# Each mode's and corner's Liberty model of the hand-off against the final
# netlist, timed with the hand-off parasitics of that corner and the same
# constraints, one mode and corner per session. The per-arc table goes to
# $(HANDOFF)/model_check.txt, with the largest difference of each model in
# its last lines. Like the hand-off, it reads the views as they stand.

.PHONY: model-check model-check-bad

MODEL_MODES         := func shift capture
MODEL_CORNERS       := slow fast
MODEL_RUNS          := $(foreach mode,$(MODEL_MODES),$(addprefix $(mode)_,$(MODEL_CORNERS)))
MODEL_CHECK         := $(HANDOFF)/model_check.txt
MODEL_BAD           := $(HANDOFF_WORK)/model_bad
MODEL_BAD_CASE      := tests/cases/model_bad.tcl
MODEL_BAD_FAILS     := 'hwdata\[5\] +fabric_clk +setup +rise .* FAIL' 'cur_tvalid +core_clk +hold +rise .* FAIL no arc in the model' \
                       'hrdata\[3\] +fabric_clk +delay_late +fall .* FAIL'

# Compares mode $(1) at corner $(2) into table $(3), with extra environment
# $(4). A session that ends without its table leaves a line that says so.
define model_run
rm -f $(3); \
MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_REPORT=$(3) NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) $(4) \
    $(PNR) flow/compare_model.tcl > $(basename $(3)).log 2>&1; \
test -s $(3) || { tail -n 5 $(basename $(3)).log; echo "largest $(1) $(2): no result, log in $(basename $(3)).log, FAIL" > $(3); }
endef

model-check:
	@test -d $(HANDOFF) || { echo "model-check: no views in $(HANDOFF), run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@echo "model-check: $(words $(MODEL_RUNS)) models against $(RESULTS)/final.v"
	@for mode in $(MODEL_MODES); do for corner in $(MODEL_CORNERS); do \
	    $(call model_run,$$mode,$$corner,$(HANDOFF_WORK)/model_check_$${mode}_$$corner.txt,); done; done
	@tables="$(foreach run,$(MODEL_RUNS),$(HANDOFF_WORK)/model_check_$(run).txt)"; \
	{ grep -h -E '^[a-z]+ [a-z]+: ' $$tables; grep -h -m 1 '^mode ' $$tables | head -n 1; \
	  grep -h -v -E '^[a-z]+ [a-z]+: |^mode |^largest ' $$tables; grep -h '^largest ' $$tables; } > $(MODEL_CHECK)
	@{ grep -E ' FAIL' $(MODEL_CHECK) || true; } | { grep -v '^largest ' || true; } | head -n 20
	@tail -n $(words $(MODEL_RUNS)) $(MODEL_CHECK)
	@test $$(grep -c -E '^largest .*, PASS$$' $(MODEL_CHECK)) -eq $(words $(MODEL_RUNS)) \
	    || { echo "model-check: failed, table in $(MODEL_CHECK)"; exit 1; }

# The spoiled slow model must fail on its shifted arcs and on its missing arc
model-check-bad: $(MODEL_BAD_CASE)
	@test -s $(HANDOFF)/$(DESIGN)_slow.lib || { echo "model-check-bad: no slow model in $(HANDOFF), run make handoff"; exit 1; }
	@rm -rf $(MODEL_BAD)
	@mkdir -p $(MODEL_BAD)
	@tclsh $(MODEL_BAD_CASE) $(HANDOFF)/$(DESIGN)_slow.lib $(MODEL_BAD)/$(DESIGN)_slow.lib
	@$(call model_run,func,slow,$(MODEL_BAD)/model_check_slow.txt,MODEL_LIBERTY=$(MODEL_BAD)/$(DESIGN)_slow.lib)
	@if grep -q '^largest .*, PASS$$' $(MODEL_BAD)/model_check_slow.txt; then \
	    echo "model-check-bad: the check passed $(MODEL_BAD_CASE)"; exit 1; fi
	@for item in $(MODEL_BAD_FAILS); do \
	    grep -E "^func +slow +$$item" $(MODEL_BAD)/model_check_slow.txt \
	        || { echo "model-check-bad: '$$item' was not caught"; exit 1; }; done
	@echo "model-check-bad: failed as expected"

# ==============================================================================
# Worst paths of a sign-off run
# ==============================================================================

# Worst setup path at the slow corner and worst hold path at the fast corner
# of every mode, read from the timing reports of a sign-off output folder.

.PHONY: worst-paths worst-paths-bad

SIGNOFF_OUT           ?= build/signoff/$(DESIGN)
WORST_PATHS_BAD       := build/worst_paths_bad
WORST_PATHS_BAD_CASE  := tests/cases/worst_paths_bad.py
WORST_PATHS_BAD_FAILS := 'mode capture has no timing folder' 'hold.rpt is missing' 'setup.rpt:[0-9]*: cannot parse'

worst-paths:
	@$(PYTHON_EXE) flow/worst_paths.py --signoff-out $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml

# The copy without mode capture, without one hold report and with a row cut
# short must fail on each of the three
worst-paths-bad: $(WORST_PATHS_BAD_CASE)
	@rm -rf $(WORST_PATHS_BAD)
	@mkdir -p $(WORST_PATHS_BAD)
	@$(PYTHON_EXE) $(WORST_PATHS_BAD_CASE) $(SIGNOFF_OUT) $(WORST_PATHS_BAD)/out
	@if $(PYTHON_EXE) flow/worst_paths.py --signoff-out $(WORST_PATHS_BAD)/out --config signoff/$(DESIGN).toml \
	    > $(WORST_PATHS_BAD)/worst_paths.log 2>&1; then \
	    cat $(WORST_PATHS_BAD)/worst_paths.log; echo "worst-paths-bad: the script passed $(WORST_PATHS_BAD_CASE)"; exit 1; fi
	@grep '^worst-paths: ' $(WORST_PATHS_BAD)/worst_paths.log
	@for item in $(WORST_PATHS_BAD_FAILS); do \
	    grep -q "^worst-paths: FAIL .*$$item" $(WORST_PATHS_BAD)/worst_paths.log \
	        || { echo "worst-paths-bad: '$$item' was not caught"; exit 1; }; done
	@echo "worst-paths-bad: failed as expected"

# ECO 1: own checks on the ECO layout
# ==============================================================================

# The release targets run again on the ECO's results folder and patched
# sources, with work and output folders of their own beside it, so that
# release 1.0's figures stay. The measurement reports go to the reports
# folder of the checked layout, as release 1.0's do. ECO1_CHECKED may name
# any folder that holds the same final files.

.PHONY: eco1-checks eco1-checks-bad eco1-kit-drc eco1-floorplan eco1-floorplan-bad

ECO1_CHECKED       ?= $(ECO1_RESULTS)
ECO1_CHECKS        ?= $(ECO1_CHECKED)_checks
ECO1_CONFIGURATION ?= signoff/$(DESIGN)_$(ECO1).toml
ECO1_CHECK_LIST    := check-taps activity measure scan-sim reset-x bench-flooded
ECO1_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad

# Hold cells are counted from release 1.0's placement, which the ECO keeps,
# so the repairs of both levels count and the ECO's own cells are new.
ECO1_OVERRIDES = RESULTS=$(ECO1_CHECKED) LOGS=$(ECO1_CHECKS)/logs \
                 RTL_FILES="$(ECO1_RTL_FILES)" BENCH_FILES="$(ECO1_BENCH_FILES)" \
                 TAPS_CONFIGURATION=$(ECO1_CONFIGURATION) \
                 MEASURE_DIR=$(ECO1_CHECKS)/measure MEASURE_BEFORE=$(abspath $(RESULTS))/$(MEASURE_BEFORE) \
                 SIM_BUILD=$(ECO1_CHECKS)/scan_sim

eco1-checks: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(ECO1_CHECK_LIST); do $(MAKE) --no-print-directory $$check $(ECO1_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory eco1-floorplan || status=1; \
	$(MAKE) --no-print-directory eco1-bench-release || status=1; \
	exit $$status

# The cases spoil the layout or its netlist, so they run on the ECO layout.
# The spoiled RTL, bench and GDS cases do not read a layout and stay with
# release 1.0. The changed-endpoint case spoils the patched synthesized
# netlist.
eco1-checks-bad: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(ECO1_BAD_LIST); do $(MAKE) --no-print-directory $$check $(ECO1_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory eco1-floorplan-bad || status=1; \
	$(MAKE) --no-print-directory eco1-endpoints-bad || status=1; \
	exit $$status

eco1-kit-drc:
	@$(MAKE) --no-print-directory kit-drc KIT_DRC_GDS=$(ECO1_CHECKED)/final.gds KIT_DRC_DIR=$(ECO1_CHECKS)/kit_drc

# The floorplan check holds the placed design to the utilization band, and
# the ECO has no placed stage of its own. Release 1.0's placed and final
# databases are checked beside the ECO's final one, each through a folder of
# links so that no results folder gets a report, and the ECO's change of cell
# area is carried onto the placed figure.
ECO1_PLACED    ?= 5_detail_place
ECO1_FLOORPLAN  = $(ECO1_CHECKS)/floorplan

# Runs the floorplan check on database $(1) in folder $(2), with extra environment $(3)
define floorplan_run
rm -rf $(2); mkdir -p $(2); \
test -s $(1) || { echo "$@: no database at $(1)"; exit 1; }; \
ln -s $(abspath $(1)) $(2)/$(notdir $(1)); \
if [ -e $(dir $(1))spares.tsv ]; then ln -s $(abspath $(dir $(1))spares.tsv) $(2)/spares.tsv; fi; \
FLOW_RESULTS=$(2) FLOW_CHECK_STAGE=$(basename $(notdir $(1))) $(3) $(PNR) flow/check_floorplan.tcl \
    > $(2)/check_floorplan.log 2>&1; \
test -s $(2)/reports/check_floorplan.rpt || { tail -n 25 $(2)/check_floorplan.log; echo "$@: no report from $(1)"; exit 1; }
endef

eco1-floorplan:
	@echo "eco1-floorplan: $(ECO1_CHECKED)/final.odb against $(RESULTS)/$(ECO1_PLACED).odb"
	@$(call floorplan_run,$(RESULTS)/$(ECO1_PLACED).odb,$(ECO1_FLOORPLAN)/release_placed,)
	@$(call floorplan_run,$(RESULTS)/final.odb,$(ECO1_FLOORPLAN)/release_final,)
	@$(call floorplan_run,$(ECO1_CHECKED)/final.odb,$(ECO1_FLOORPLAN)/eco,)
	@tclsh flow/eco_floorplan.tcl $(ECO1_FLOORPLAN)/release_placed/reports/check_floorplan.rpt \
	    $(ECO1_FLOORPLAN)/release_final/reports/check_floorplan.rpt $(ECO1_FLOORPLAN)/eco/reports/check_floorplan.rpt \
	    | tee $(ECO1_FLOORPLAN)/eco_floorplan.rpt

# The floorplan case spoils the ECO layout, and must fail on each item
eco1-floorplan-bad: $(BAD_CASE)
	@echo "eco1-floorplan-bad: $(ECO1_CHECKED)/final.odb with $(BAD_CASE)"
	@$(call floorplan_run,$(RESULTS)/$(ECO1_PLACED).odb,$(ECO1_FLOORPLAN)/release_placed,)
	@$(call floorplan_run,$(RESULTS)/final.odb,$(ECO1_FLOORPLAN)/release_final,)
	@$(call floorplan_run,$(ECO1_CHECKED)/final.odb,$(ECO1_FLOORPLAN)/bad,FLOW_CHECK_CASE=$(abspath $(BAD_CASE)))
	@if tclsh flow/eco_floorplan.tcl $(ECO1_FLOORPLAN)/release_placed/reports/check_floorplan.rpt \
	    $(ECO1_FLOORPLAN)/release_final/reports/check_floorplan.rpt $(ECO1_FLOORPLAN)/bad/reports/check_floorplan.rpt \
	    > $(ECO1_FLOORPLAN)/eco_floorplan_bad.rpt; then \
	    cat $(ECO1_FLOORPLAN)/eco_floorplan_bad.rpt; echo "eco1-floorplan-bad: the check passed $(BAD_CASE)"; exit 1; fi
	@grep -E '^FAIL |^check:' $(ECO1_FLOORPLAN)/eco_floorplan_bad.rpt
	@for item in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL $$item " $(ECO1_FLOORPLAN)/eco_floorplan_bad.rpt \
	        || { echo "eco1-floorplan-bad: $$item was not caught"; exit 1; }; done
	@echo "eco1-floorplan-bad: failed as expected on $(BAD_CASE_FAILS)"

# ==============================================================================
# Sign-off of six releases
# ==============================================================================

# The patched sources and the grade's design file are written first. Nine
# lanes then run side by side, each a sequence of steps that goes on after a
# failed step, and the target fails if any step fails. A step that reads
# another step's results waits for it and is recorded as not run if that
# failed. Release 1.0's flow (final), the grade's flow (grade-final) and
# release 2.0's flow (single-port-final) start at once, since the last two
# read only the patched sources. Release 1.3's flow copies the grade's
# netlist and follows it, and release 1.4's stage starts once release 1.3's
# rebuild equals its sums.
#
#   lane         steps
#   release      final, then release-signoff
#   eco1         eco1 and outline-table, then eco1-signoff
#   grade        grade-final, release-checksums (with its bad case) once eco1 has passed,
#                then grade-signoff
#   spares       spares-final once grade-final has passed, spares-checksums,
#                eco-metal-trial (the trial with the stage's bad cases), then spares-signoff
#   eco2         eco2 once both checksum steps have passed, eco2-checksums, then eco2-signoff
#   single-port  single-port-final, single-port-signoff, then single-port-eco-trial
#                (release 2.0's own trial with its bad cases)
#   checks       line-store-test (with its bad case), release-checks, eco1-checks,
#                eco1-checks-bad, grade-checks, grade-checks-bad, spares-checks,
#                spares-checks-bad, eco2-checks, eco2-checks-bad, eco2-bench-release,
#                single-port-checks, single-port-checks-bad
#   drc          kit-drc, grade-kit-drc, mask-changes-bad once eco2 has passed,
#                single-port-kit-drc
#   eco1-drc     eco1-kit-drc once eco1 has passed, spares-kit-drc, eco2-kit-drc
#
# Every heavy step passes a gate first: the flows and stages, the own checks
# with their gate-level simulations, the gate-level bench run, the mask
# comparison, kit DRC and the sign-offs. Each running heavy step holds a
# share of SIGNOFF_BUDGET_GB, sized from run 10's memory log and steps: a
# sign-off about 15 GB at its peak (three of them and the gate-level bench
# left 6 of 47 GB), kit DRC and the own checks 5 GB, a flow 4 GB, the bench
# run and the mask comparison 3 GB. Two sign-off places of 15 GB are kept
# apart, so a sign-off starts whenever fewer than two run and at most two
# are ever at their peak. The other steps share what is left
# (SIGNOFF_WORK_GB), and a step starts only when its share fits beside
# theirs, or on an empty machine. When the sign-offs shared the whole
# budget with the other steps, these took each freed gigabyte and the
# sign-offs ran one at a time. The gate reads and writes its marks under a
# lock, so that two steps cannot take one place.
#
# Run 10 took 2 h 2 min with five sign-offs of 41 to 61 minutes. Six, two at
# a time, take about 2 h 45 min to 3 h. The memory log of the steps folder
# gives the available memory each minute, and the target ends with its
# lowest figure.

.PHONY: signoff eco1-signoff signoff-lane-release signoff-lane-eco1 signoff-lane-checks signoff-lane-drc \
        signoff-lane-eco1-drc signoff-lane-grade signoff-lane-spares signoff-lane-eco2 signoff-lane-single-port

ECO1_SIGNOFF_JOBS     ?= 5
ECO1_SIGNOFF_OUT      := build/signoff/$(DESIGN)-$(ECO1)
SIGNOFF_STEPS         := build/signoff_steps
SIGNOFF_BUDGET_GB     ?= 44
SIGNOFF_SHARE_GB      := signoff:15 drc:5 checks:5 flow:4 bench:3 masks:3
SIGNOFF_WORK_GB       := $(shell echo $$(( $(SIGNOFF_BUDGET_GB) - 2 * 15 )))
SIGNOFF_LANES         := signoff-lane-release signoff-lane-eco1 signoff-lane-checks signoff-lane-drc \
                         signoff-lane-eco1-drc signoff-lane-grade signoff-lane-spares signoff-lane-eco2 \
                         signoff-lane-single-port
SIGNOFF_STEP_NAMES    := final release-signoff eco1 release-checksums outline-table eco1-signoff \
                         release-checks eco1-checks eco1-checks-bad kit-drc eco1-kit-drc \
                         grade-final grade-signoff grade-checks grade-checks-bad grade-kit-drc \
                         spares-final spares-checksums eco-metal-trial spares-signoff spares-checks spares-checks-bad \
                         spares-kit-drc eco2 eco2-checksums eco2-signoff eco2-checks eco2-checks-bad eco2-bench-release \
                         eco2-kit-drc mask-changes-bad line-store-test single-port-final single-port-eco-trial \
                         single-port-signoff single-port-checks single-port-checks-bad single-port-kit-drc

# The configuration names the run $(DESIGN)-$(ECO1), and its folder is
# given so that it stays apart from release 1.0's whatever the name.
eco1-signoff:
	@test -s $(ECO1_CONFIGURATION) || { echo "eco1-signoff: no configuration $(ECO1_CONFIGURATION)"; exit 1; }
	signoff run $(ECO1_CONFIGURATION) -j $(ECO1_SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT)

# Runs target $(2) as step $(1) with its own log, and records the verdict
# and the minutes taken
define signoff_step
echo "$$(date +%H:%M) $(1): started"; touch $(SIGNOFF_STEPS)/$(1).started; \
start=$$(date +%s); \
if $(MAKE) --no-print-directory -j 1 $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
echo "$$verdict $$minutes min" > $(SIGNOFF_STEPS)/$(1).done; \
echo "$$(date +%H:%M) $(1): $$verdict after $$minutes min"
endef

# Runs step $(2) on target $(3) once every step of $(1) has passed, and
# records it as not run if one failed
define signoff_after
for before in $(1); do until [ -e $(SIGNOFF_STEPS)/$$before.done ]; do sleep 30; done; done; \
failed=$$(for before in $(1); do grep -q '^PASS' $(SIGNOFF_STEPS)/$$before.done || echo $$before; done | xargs); \
if [ -z "$$failed" ]; then $(call signoff_step,$(2),$(3)); \
else echo "FAIL not run, $$failed failed" > $(SIGNOFF_STEPS)/$(2).done; echo "$$(date +%H:%M) $(2): not run, $$failed failed"; fi
endef

# $(call heavy_after,BEFORE,NAME,TARGET,KIND) runs step NAME as signoff_after
# does, once the gate gives a heavy step of KIND (a key of SIGNOFF_SHARE_GB)
# its share
define heavy_after
for before in $(1); do until [ -e $(SIGNOFF_STEPS)/$$before.done ]; do sleep 30; done; done; \
failed=$$(for before in $(1); do grep -q '^PASS' $(SIGNOFF_STEPS)/$$before.done || echo $$before; done | xargs); \
if [ -n "$$failed" ]; then echo "FAIL not run, $$failed failed" > $(SIGNOFF_STEPS)/$(2).done; \
    echo "$$(date +%H:%M) $(2): not run, $$failed failed"; \
else \
    share=$(patsubst $(4):%,%,$(filter $(4):%,$(SIGNOFF_SHARE_GB))); \
    while :; do \
        until mkdir $(SIGNOFF_STEPS)/gate.lock 2>/dev/null; do sleep 1; done; \
        held=$$(cat $(SIGNOFF_STEPS)/*.share 2>/dev/null | awk '{ total += $$1 } END { print total + 0 }'); \
        signoffs=$$(ls $(SIGNOFF_STEPS) | grep -c '\.signoff$$'); \
        work=$$((held - 15 * signoffs)); \
        go=0; \
        if [ "$(4)" = signoff ]; then \
            if [ $$signoffs -lt 2 ]; then go=1; fi; \
        elif [ $$((work + share)) -le $(SIGNOFF_WORK_GB) ] || [ $$held -eq 0 ]; then go=1; fi; \
        if [ $$go -eq 1 ]; then echo $$share > $(SIGNOFF_STEPS)/$(2).share; \
            if [ "$(4)" = signoff ]; then touch $(SIGNOFF_STEPS)/$(2).signoff; fi; fi; \
        rmdir $(SIGNOFF_STEPS)/gate.lock; \
        if [ $$go -eq 1 ]; then break; fi; \
        sleep 20; \
    done; \
    echo "$$(date +%H:%M) $(2): gate open with $$held of $(SIGNOFF_BUDGET_GB) GB held and $$signoffs sign-offs running"; \
    $(call signoff_step,$(2),$(3)); \
    rm -f $(SIGNOFF_STEPS)/$(2).share $(SIGNOFF_STEPS)/$(2).signoff; \
fi
endef

# Memory available, in whole GB
available_gb = $$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo)

signoff:
	@test "$(RESULTS)" = "build/$(DESIGN)" || { echo "signoff: release 1.0 is signed off in build/$(DESIGN), not $(RESULTS)"; exit 1; }
	@$(MAKE) --no-print-directory grade-design
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/began
	@{ while [ ! -e $(SIGNOFF_STEPS)/ended ]; do echo "$$(date +%H:%M) $(available_gb) GB available"; sleep 60; done \
	    > $(SIGNOFF_STEPS)/memory.log & }; \
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LANES)) $(SIGNOFF_LANES); touch $(SIGNOFF_STEPS)/ended
	@echo "signoff: steps, logs in $(SIGNOFF_STEPS)"
	@for step in $(SIGNOFF_STEP_NAMES); do \
	    printf '  %-22s %s\n' $$step "$$(cat $(SIGNOFF_STEPS)/$$step.done 2>/dev/null || echo 'FAIL no record')"; done
	@minutes=$$(( ($$(date +%s) - $$(cat $(SIGNOFF_STEPS)/began) + 30) / 60 )); \
	echo "signoff: wall time $$((minutes / 60)) h $$((minutes % 60)) min"
	@sort -k2 -n $(SIGNOFF_STEPS)/memory.log | head -n 1 | awk '{ print "signoff: lowest available memory " $$2 " GB at " $$1 }'
	@for step in $(SIGNOFF_STEP_NAMES); do \
	    if ! grep -qs '^PASS' $(SIGNOFF_STEPS)/$$step.done && [ -s $(SIGNOFF_STEPS)/$$step.log ]; then \
	        echo "$$step:"; grep -E 'FAIL|ERROR|failed|[Ee]rror' $(SIGNOFF_STEPS)/$$step.log | head -n 12 | sed 's/^/  /'; fi; done
	@for step in $(SIGNOFF_STEP_NAMES); do grep -qs '^PASS' $(SIGNOFF_STEPS)/$$step.done || exit 1; done

signoff-lane-release:
	@$(call heavy_after,,final,final,flow); \
	$(call heavy_after,final,release-signoff,release-signoff,signoff)

signoff-lane-eco1:
	@$(call heavy_after,final,eco1,eco1,flow); \
	$(call signoff_after,eco1,outline-table,outline-table); \
	$(call heavy_after,eco1,eco1-signoff,eco1-signoff,signoff)

signoff-lane-grade:
	@$(call heavy_after,,grade-final,GRADE=135 final,flow); \
	$(call signoff_after,grade-final eco1,release-checksums,release-checksums release-checksums-bad); \
	$(call heavy_after,grade-final eco1,grade-signoff,grade-signoff,signoff)

# Release 1.3 copies the grade's netlist, so its flow waits for the grade's.
# Its sums are checked once it is built, and release 1.4's stage starts from
# it only after that check has passed.
signoff-lane-spares:
	@$(call heavy_after,grade-final,spares-final,GRADE=135 SPARES=1 final,flow); \
	$(call signoff_after,spares-final,spares-checksums,spares-checksums); \
	$(call heavy_after,spares-final,eco-metal-trial,GRADE=135 SPARES=1 eco-metal-trial eco-metal-bad eco-metal-reuse-bad,flow); \
	$(call heavy_after,spares-final grade-final,spares-signoff,spares-signoff,signoff)

signoff-lane-eco2:
	@$(call heavy_after,spares-checksums release-checksums,eco2,GRADE=135 SPARES=1 eco2,flow); \
	$(call signoff_after,eco2,eco2-checksums,eco2-checksums); \
	$(call heavy_after,eco2,eco2-signoff,eco2-signoff,signoff)

signoff-lane-single-port:
	@$(call heavy_after,,single-port-final,GRADE=135 SPARES=1 MEMORY=1P final,flow); \
	$(call heavy_after,single-port-final,single-port-signoff,single-port-signoff,signoff); \
	$(call heavy_after,single-port-final,single-port-eco-trial,single-port-eco-trial single-port-eco-trial-bad,flow)

signoff-lane-checks:
	@$(call signoff_after,,line-store-test,line-store-test line-store-test-bad); \
	$(call heavy_after,final,release-checks,release-checks,checks); \
	$(call heavy_after,eco1,eco1-checks,eco1-checks,checks); \
	$(call heavy_after,eco1,eco1-checks-bad,eco1-checks-bad,checks); \
	$(call heavy_after,grade-final,grade-checks,grade-checks,checks); \
	$(call heavy_after,grade-final,grade-checks-bad,grade-checks-bad,checks); \
	$(call heavy_after,spares-final,spares-checks,spares-checks,checks); \
	$(call heavy_after,spares-final,spares-checks-bad,spares-checks-bad,checks); \
	$(call heavy_after,eco2,eco2-checks,GRADE=135 SPARES=1 eco2-checks,checks); \
	$(call heavy_after,eco2,eco2-checks-bad,GRADE=135 SPARES=1 eco2-checks-bad,checks); \
	$(call heavy_after,eco2,eco2-bench-release,eco2-bench-release,bench); \
	$(call heavy_after,single-port-final,single-port-checks,single-port-checks,checks); \
	$(call heavy_after,single-port-final,single-port-checks-bad,single-port-checks-bad,checks)

signoff-lane-drc:
	@$(call heavy_after,final,kit-drc,kit-drc,drc); \
	$(call heavy_after,grade-final,grade-kit-drc,grade-kit-drc,drc); \
	$(call heavy_after,eco2,mask-changes-bad,mask-changes-bad,masks); \
	$(call heavy_after,single-port-final,single-port-kit-drc,single-port-kit-drc single-port-kit-drc-bad,drc)

signoff-lane-eco1-drc:
	@$(call heavy_after,eco1,eco1-kit-drc,eco1-kit-drc,drc); \
	$(call heavy_after,spares-final,spares-kit-drc,spares-kit-drc,drc); \
	$(call heavy_after,eco2,eco2-kit-drc,eco2-kit-drc,drc)

# ------------------------------------------------------------------------------
# ECO 1 bench on release 1.0
# ------------------------------------------------------------------------------

# Every run of the patched bench on release 1.0's RTL. The phases of the
# change must fail there (the ID, error-only transfers, frame fields cleared
# by the core reset and frame ends delayed behind a transfer) and every other
# phase must pass, so the target fails if any run ends without a verdict, a
# listed phase passes or another phase fails.
.PHONY: eco1-bench-release

ECO1_RELEASE         := $(ECO1_RESULTS)/bench_release
ECO1_RELEASE_FAILS   := id core_reset_in_transfer fabric_reset_in_transfer stopped_fabric_clock \
                        core_reset_waiting_frame_end fabric_reset_error \
                        broken_first_frame capture_cycle_errors rapid_errors stalled_error_bound
ECO1_RELEASE_SECONDS := 300

eco1-bench-release: $(ECO1_RESULTS)/design.json
	@rm -rf $(ECO1_RELEASE)
	@mkdir -p $(ECO1_RELEASE)
	@printf '%s\n' $(RTL_FILES) $(ECO1_BENCH_FILES) > $(ECO1_RELEASE)/files.f
	@$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO1_RESULTS)/design.json > $(ECO1_RELEASE)/runs.txt
	@echo "eco1-bench-release: patched bench on release 1.0's RTL, $$(wc -l < $(ECO1_RELEASE)/runs.txt) runs"
	@status=0; \
	while read -r plusargs; do \
	    run=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); log=$(ECO1_RELEASE)/$$run.log; \
	    timeout $(ECO1_RELEASE_SECONDS) $(call simulate_rtl,$(ECO1_RELEASE)/files.f,knapweed_dsr_tb,1,$(KIT_MODELS)) \
	        $$plusargs +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; code=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	    if ! { [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ]; } && ! { [ "$$verdict" = "BENCH FAIL" ] && [ $$code -eq 1 ]; }; then \
	        tail -n 5 $$log; echo "eco1-bench-release: $$run ended without a verdict (exit $$code), log in $$log"; status=1; fi; \
	    failing=$$(sed -n 's/^phase \([a-z_]*\): FAIL.*/\1/p' $$log | xargs); \
	    echo "eco1-bench-release: $$run: $${verdict:-no verdict}$${failing:+, failing phases $$failing}"; \
	done < $(ECO1_RELEASE)/runs.txt; \
	failed=$$(cat $(ECO1_RELEASE)/*.log | sed -n 's/^phase \([a-z_]*\): FAIL.*/\1/p' | sort -u); \
	for name in $(ECO1_RELEASE_FAILS); do \
	    echo "$$failed" | grep -qx $$name || { echo "eco1-bench-release: phase $$name passed on release 1.0"; status=1; }; done; \
	for name in $$failed; do \
	    echo " $(ECO1_RELEASE_FAILS) " | grep -q " $$name " || { echo "eco1-bench-release: phase $$name failed on release 1.0"; status=1; }; done; \
	[ $$status -eq 0 ] || exit 1; \
	echo "eco1-bench-release: failed as expected on $(ECO1_RELEASE_FAILS), every other phase passed"

# ------------------------------------------------------------------------------
# ECO 1 hand-off
# ------------------------------------------------------------------------------

# The views of release 1.1, from the ECO layout and the IR runs of its own
# checks, into build/eco1/handoff
.PHONY: eco1-handoff

eco1-handoff:
	@$(MAKE) --no-print-directory handoff RESULTS=$(ECO1_RESULTS) IR_VOLTAGES=$(ECO1_CHECKS)/measure

# ==============================================================================
# Slack by path group
# ==============================================================================

# Worst setup slack at the slow corner and hold slack at the fast corner of
# each path group in the functional mode, with setup projected to the core
# period GROUP_PERIOD. path-groups reads a sign-off output folder, and
# path-groups-flow times RESULTS/final.odb as the ECO stage does, margins
# included, into GROUP_FLOW. Both group with flow/path_groups.py.

.PHONY: path-groups path-groups-flow path-groups-bad

GROUP_PERIOD     ?= 7.407
GROUP_DIR        := build/path_groups
GROUP_FLOW       ?= $(GROUP_DIR)/flow
GROUP_BAD        := $(GROUP_DIR)/bad
GROUP_BAD_CASE   := tests/cases/path_groups_bad.py
GROUP_BAD_FAILS  := 'sta.tsv:[0-9]*: cannot parse' 'sta.tsv stops before its end row' 'hold.rpt is missing' \
                    'group macro read has no setup endpoint'

path-groups:
	@$(PYTHON_EXE) flow/path_groups.py --signoff-out $(SIGNOFF_OUT) --period $(GROUP_PERIOD)

# The session writes its table, constraints and check reports into
# GROUP_FLOW, never into the results folder.
path-groups-flow:
	@test -s $(RESULTS)/final.odb || { echo "path-groups-flow: no database $(RESULTS)/final.odb"; exit 1; }
	@case "$(abspath $(GROUP_FLOW))/" in "$(abspath $(RESULTS))/"*) \
	    echo "path-groups-flow: GROUP_FLOW lies in $(RESULTS)"; exit 1;; esac
	@rm -rf $(GROUP_FLOW)
	@mkdir -p $(GROUP_FLOW)
	@if [ -e $(RESULTS)/spares.tsv ]; then cp $(RESULTS)/spares.tsv $(GROUP_FLOW)/spares.tsv; fi
	@echo "path-groups-flow: flow/path_groups.tcl on $(RESULTS)/final.odb"
	@GROUP_DATABASE=$(abspath $(RESULTS))/final.odb GROUP_OUT=$(GROUP_FLOW) FLOW_RESULTS=$(GROUP_FLOW) \
	    $(PNR) flow/path_groups.tcl > $(GROUP_FLOW)/path_groups.log 2>&1 \
	    || { tail -n 25 $(GROUP_FLOW)/path_groups.log; echo "path-groups-flow: failed, log in $(GROUP_FLOW)/path_groups.log"; exit 1; }
	@$(PYTHON_EXE) flow/path_groups.py --flow-out $(GROUP_FLOW) --period $(GROUP_PERIOD)

# The copy without the fast hold report, with the fast table cut before its
# end, a setup row cut short and no macro read path must fail on each of the
# four
path-groups-bad: $(GROUP_BAD_CASE)
	@rm -rf $(GROUP_BAD)
	@mkdir -p $(GROUP_BAD)
	@$(PYTHON_EXE) $(GROUP_BAD_CASE) $(SIGNOFF_OUT) $(GROUP_BAD)/out
	@if $(PYTHON_EXE) flow/path_groups.py --signoff-out $(GROUP_BAD)/out --period $(GROUP_PERIOD) \
	    > $(GROUP_BAD)/path_groups.log 2>&1; then \
	    cat $(GROUP_BAD)/path_groups.log; echo "path-groups-bad: the script passed $(GROUP_BAD_CASE)"; exit 1; fi
	@grep '^path-groups: ' $(GROUP_BAD)/path_groups.log
	@for item in $(GROUP_BAD_FAILS); do \
	    grep -q "^path-groups: FAIL .*$$item" $(GROUP_BAD)/path_groups.log \
	        || { echo "path-groups-bad: '$$item' was not caught"; exit 1; }; done
	@echo "path-groups-bad: failed as expected"

# ==============================================================================
# Speed grade of 135 MHz: release 1.2
# ==============================================================================

# make GRADE=135 final builds release 1.2 in build/$(DESIGN)_135 with the
# stage rules above. Its sign-off design file is release 1.1's with the
# grade's core period, at which the bench then runs.

.PHONY: grade-design outline-table release-checksums release-checksums-bad spares-checksums eco2-checksums

GRADE_RESULTS := build/$(DESIGN)_135
GRADE_DESIGN  := $(GRADE_RESULTS)/design.json

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO1_RESULTS)/design.json
	@mkdir -p $(GRADE_RESULTS)
	@$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [clock.update(period_ns=7.407, target_ns=7.407) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@
	@echo "grade 135: $@ from $< with core_clk at 7.407 ns"

# The grade's outline table is written from release 1.1's final DEF and
# committed. This target writes it again from the DEF as built and fails
# where it differs.
OUTLINE_CHECK := build/outline_check

outline-table:
	@mkdir -p $(OUTLINE_CHECK)
	@tclsh flow/outline_table.tcl $(ECO1_RESULTS)/final.def $(OUTLINE_CHECK)/outline_135.tsv
	@diff flow/outline_135.tsv $(OUTLINE_CHECK)/outline_135.tsv \
	    && echo "outline-table: flow/outline_135.tsv equals the table of $(ECO1_RESULTS)/final.def" \
	    || { echo "outline-table: flow/outline_135.tsv differs from $(ECO1_RESULTS)/final.def"; exit 1; }

# Netlists, DEF and GDS of releases 1.0, 1.1 and 1.2 as rebuilt, against
# the checksums of their release runs. The GDS writer stamps the time into
# every library and cell record, so the GDS sums are taken with those stamps
# set to zero.
RELEASE_CHECKSUMS := runs/release_checksums.sha256
RELEASE_GDS_SUMS  := runs/release_gds_zeroed.sha256
GDS_SUMS_BAD      := build/gds_sums_bad

# Release 1.3's sums are checked apart, once its own rebuild has ended.
# spares-checksums takes them for the files in SPARES_CHECKSUM_FOLDER, the
# start of release 1.4. Release 1.4's are checked once its stage has ended.
CHECKSUM_WORK          := build/checksums
SPARES_CHECKSUM_FOLDER ?= build/$(DESIGN)_spares
LATER_RELEASES         := build/$(DESIGN)_(spares|eco2)/

# $(call checksums_run,GREP_OPTIONS,PATTERN,FOLDER,TO,WORK) checks the sums
# whose paths the extended pattern matches (-E) or does not (-v -E), with
# FOLDER put in place of TO
define checksums_run
rm -rf $(5); mkdir -p $(5); status=0; \
for file in $(RELEASE_CHECKSUMS) $(RELEASE_GDS_SUMS); do \
    grep -v '^#' $$file | grep $(1) ' $(2)' | sed 's#  $(3)/#  $(4)/#' \
        > $(5)/$$(basename $$file) || true; \
    test -s $(5)/$$(basename $$file) || { echo "checksums: no sums selected from $$file"; status=1; }; done; \
[ $$status -eq 0 ] || exit 1; \
sha256sum --check --strict $(5)/$$(basename $(RELEASE_CHECKSUMS)) || status=1; \
$(PYTHON_EXE) flow/gds_sums.py --check $(5)/$$(basename $(RELEASE_GDS_SUMS)) || status=1; \
exit $$status
endef

release-checksums:
	@$(call checksums_run,-v -E,$(LATER_RELEASES),build/$(DESIGN),build/$(DESIGN),$(CHECKSUM_WORK)/releases)

spares-checksums:
	@$(call checksums_run,-E,build/$(DESIGN)_spares/,build/$(DESIGN)_spares,$(SPARES_CHECKSUM_FOLDER),$(CHECKSUM_WORK)/spares)

eco2-checksums:
	@$(call checksums_run,-E,build/$(DESIGN)_eco2/,build/$(DESIGN)_eco2,build/$(DESIGN)_eco2,$(CHECKSUM_WORK)/eco2)

# The GDS of the build with new time stamps must match its own zeroed sum,
# and with one vertex moved by one database unit must not
release-checksums-bad: tests/cases/gds_sums_bad.py
	@rm -rf $(GDS_SUMS_BAD)
	@mkdir -p $(GDS_SUMS_BAD)
	@$(PYTHON_EXE) flow/gds_sums.py $(RESULTS)/final.gds | tee $(GDS_SUMS_BAD)/final.sha256
	@$(PYTHON_EXE) tests/cases/gds_sums_bad.py $(RESULTS)/final.gds $(GDS_SUMS_BAD)/restamped.gds $(GDS_SUMS_BAD)/moved.gds
	@for copy in restamped moved; do \
	    sed "s|  .*|  $(GDS_SUMS_BAD)/$$copy.gds|" $(GDS_SUMS_BAD)/final.sha256 > $(GDS_SUMS_BAD)/$$copy.sha256; done
	@$(PYTHON_EXE) flow/gds_sums.py --check $(GDS_SUMS_BAD)/restamped.sha256 \
	    || { echo "release-checksums-bad: new time stamps alone failed the comparison"; exit 1; }
	@if $(PYTHON_EXE) flow/gds_sums.py --check $(GDS_SUMS_BAD)/moved.sha256 | tee $(GDS_SUMS_BAD)/moved.log; then \
	    echo "release-checksums-bad: a moved vertex passed the comparison"; exit 1; fi
	@grep -qx '$(GDS_SUMS_BAD)/moved.gds: FAILED' $(GDS_SUMS_BAD)/moved.log \
	    || { echo "release-checksums-bad: the moved copy failed without a sum to compare"; exit 1; }
	@echo "release-checksums-bad: failed as expected on the moved vertex, passed new time stamps"

# ==============================================================================
# Release 1.2: own checks on the grade's layout
# ==============================================================================

# The release targets run again under GRADE=135, which names the grade's
# results folder, the patched RTL and the core period, with work folders of
# their own beside it, so that the figures of releases 1.0 and 1.1 stay. The
# measurement reports go to the grade's reports folder. Like release 1.1's
# checks, they read the layout as it stands and never rebuild it.

.PHONY: grade-checks grade-checks-bad grade-kit-drc grade-floorplan grade-floorplan-bad

GRADE_CONFIGURATION := signoff/$(DESIGN)_135.toml
GRADE_CHECKS        := $(GRADE_RESULTS)_checks
GRADE_CHECK_LIST    := check-taps activity measure scan-sim reset-x bench-flooded
GRADE_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad check-macro-leads-bad

GRADE_OVERRIDES = GRADE=135 LOGS=$(GRADE_CHECKS)/logs BENCH_FILES="$(ECO1_BENCH_FILES)" \
                  TAPS_CONFIGURATION=$(GRADE_CONFIGURATION) \
                  MEASURE_DIR=$(GRADE_CHECKS)/measure SIM_BUILD=$(GRADE_CHECKS)/scan_sim

grade-checks: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(GRADE_CHECK_LIST); do $(MAKE) --no-print-directory $$check $(GRADE_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory grade-floorplan || status=1; \
	exit $$status

# The cases that spoil a layout or a netlist. The spoiled RTL, bench and GDS
# cases read no layout and stay with release 1.0.
grade-checks-bad: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(GRADE_BAD_LIST); do $(MAKE) --no-print-directory $$check $(GRADE_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory grade-floorplan-bad || status=1; \
	exit $$status

grade-kit-drc:
	@$(MAKE) --no-print-directory kit-drc KIT_DRC_GDS=$(GRADE_RESULTS)/final.gds KIT_DRC_DIR=$(GRADE_CHECKS)/kit_drc

# The placed database is held to every item. Clock tree, hold and timing
# repair add cell area after placement (release 1.0's final layout stood at
# 58.4%), so the final database is held to every item but utilization, which
# its report gives as info.
GRADE_FLOORPLAN       := $(GRADE_CHECKS)/floorplan
GRADE_PLACED          := $(GRADE_RESULTS)/5_detail_place.odb
GRADE_PLACED_ITEMS    := outline utilization macro_legal macro_orientation macro_rows keepouts pin_sides \
                         routing_layers scan_chains

# Judges the reports of the placed and final checks in folders $(1) and $(2)
# into $(3), and fails on any item that is missing or fails. Items $(4) are
# held on the placed database, release 1.2's by default, and all of them but
# utilization on the final one.
define grade_floorplan_judge
{ sed 's/^/placed  /' $(1)/reports/check_floorplan.rpt; \
  sed -E 's/^(PASS|FAIL) utilization /info utilization /; s/^/final   /' $(2)/reports/check_floorplan.rpt; \
  status=0; \
  for item in $(or $(4),$(GRADE_PLACED_ITEMS)); do \
      grep -q "^PASS $$item " $(1)/reports/check_floorplan.rpt || { echo "FAIL placed $$item"; status=1; }; done; \
  for item in $(filter-out utilization,$(or $(4),$(GRADE_PLACED_ITEMS))); do \
      grep -q "^PASS $$item " $(2)/reports/check_floorplan.rpt || { echo "FAIL final $$item"; status=1; }; done; \
  [ $$status -eq 0 ] && echo "check: PASS" || echo "check: FAIL"; } > $(3); \
grep -q '^check: PASS' $(3)
endef

grade-floorplan:
	@echo "grade-floorplan: $(GRADE_PLACED) and $(GRADE_RESULTS)/final.odb"
	@$(call floorplan_run,$(GRADE_PLACED),$(GRADE_FLOORPLAN)/placed,FLOW_GRADE=135)
	@$(call floorplan_run,$(GRADE_RESULTS)/final.odb,$(GRADE_FLOORPLAN)/final,FLOW_GRADE=135)
	@$(call grade_floorplan_judge,$(GRADE_FLOORPLAN)/placed,$(GRADE_FLOORPLAN)/final,$(GRADE_FLOORPLAN)/grade_floorplan.rpt); \
	    status=$$?; cat $(GRADE_FLOORPLAN)/grade_floorplan.rpt; exit $$status

# The floorplan case spoils both databases, and each item that it spoils must
# fail on both, utilization on the placed one
grade-floorplan-bad: $(BAD_CASE)
	@echo "grade-floorplan-bad: $(GRADE_PLACED) and $(GRADE_RESULTS)/final.odb with $(BAD_CASE)"
	@$(call floorplan_run,$(GRADE_PLACED),$(GRADE_FLOORPLAN)/bad_placed,FLOW_GRADE=135 FLOW_CHECK_CASE=$(abspath $(BAD_CASE)))
	@$(call floorplan_run,$(GRADE_RESULTS)/final.odb,$(GRADE_FLOORPLAN)/bad_final,FLOW_GRADE=135 FLOW_CHECK_CASE=$(abspath $(BAD_CASE)))
	@if $(call grade_floorplan_judge,$(GRADE_FLOORPLAN)/bad_placed,$(GRADE_FLOORPLAN)/bad_final,$(GRADE_FLOORPLAN)/grade_floorplan_bad.rpt); then \
	    cat $(GRADE_FLOORPLAN)/grade_floorplan_bad.rpt; echo "grade-floorplan-bad: the check passed $(BAD_CASE)"; exit 1; fi
	@grep -E '^FAIL |^check:' $(GRADE_FLOORPLAN)/grade_floorplan_bad.rpt
	@for item in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL placed $$item$$" $(GRADE_FLOORPLAN)/grade_floorplan_bad.rpt \
	        || { echo "grade-floorplan-bad: $$item was not caught on the placed database"; exit 1; }; done
	@for item in $(filter-out utilization,$(BAD_CASE_FAILS)); do \
	    grep -q "^FAIL final $$item$$" $(GRADE_FLOORPLAN)/grade_floorplan_bad.rpt \
	        || { echo "grade-floorplan-bad: $$item was not caught on the final database"; exit 1; }; done
	@echo "grade-floorplan-bad: failed as expected on $(BAD_CASE_FAILS)"

# ------------------------------------------------------------------------------
# Release 1.2 hand-off
# ------------------------------------------------------------------------------

# The views of release 1.2, timed at the grade's core period, from its final
# layout and the IR runs of its own checks, into build/knapweed_dsr_135/handoff.
# The bad cases of the read-back and of the model check then run on these
# views, in folders of their own.
.PHONY: grade-handoff grade-handoff-bad

grade-handoff:
	@$(MAKE) --no-print-directory handoff GRADE=135 IR_VOLTAGES=$(GRADE_CHECKS)/measure

grade-handoff-bad:
	@status=0; \
	$(MAKE) --no-print-directory handoff-bad GRADE=135 HANDOFF_BAD=$(GRADE_CHECKS)/handoff_bad || status=1; \
	$(MAKE) --no-print-directory handoff-constraints-bad GRADE=135 || status=1; \
	$(MAKE) --no-print-directory model-check-bad GRADE=135 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.2 sign-off
# ------------------------------------------------------------------------------

# The configuration names the run $(DESIGN)-135, and its folder is given so
# that it stays apart from the other releases' whatever the name. Its
# frozen table reads release 1.1's final DEF, which make eco1 writes.
.PHONY: grade-signoff

GRADE_SIGNOFF_JOBS ?= 5
GRADE_SIGNOFF_OUT  := build/signoff/$(DESIGN)-135

grade-signoff:
	@for file in $(GRADE_CONFIGURATION) $(GRADE_DESIGN) $(ECO1_RESULTS)/final.def; do \
	    test -s $$file || { echo "grade-signoff: $$file is missing"; exit 1; }; done
	signoff run $(GRADE_CONFIGURATION) -j $(GRADE_SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT)

# ------------------------------------------------------------------------------
# Release 1.2 continuous integration
# ------------------------------------------------------------------------------

# The grade's flow through global placement, the floorplan targets on it and
# its constraints in every mode and corner, beside release 1.0's branches.
# It reads only the patched sources, not release 1.1's layout. It took about
# a minute from a clean checkout at 4 threads, so CI stays bound by the two
# bench branches, about 13 minutes.
.PHONY: ci-grade

ci-grade: $(GRADE_DESIGN)
	$(MAKE) GRADE=135 gpl
	@status=0; \
	$(MAKE) GRADE=135 check-floorplan || status=1; \
	signoff run $(GRADE_CONFIGURATION) --early $(GRADE_RESULTS)/4_global_place.def --out build/signoff/ci-early-135 || status=1; \
	exit $$status

# ==============================================================================
# Release 1.3: the grade with spare cells
# ==============================================================================

# make GRADE=135 SPARES=1 final builds release 1.3 in build/$(DESIGN)_spares
# from release 1.2's netlist. Its own checks run as release 1.2's do, with the
# spare checks beside them, in work folders of their own. The bench on the
# RTL is release 1.2's and is not run again.

.PHONY: spares-checks spares-checks-bad spares-kit-drc spares-floorplan spares-floorplan-bad \
        spares-picture spares-handoff spares-handoff-bad spares-signoff ci-spares

SPARES_RESULTS       := build/$(DESIGN)_spares
SPARES_CONFIGURATION := signoff/$(DESIGN)_spares.toml
SPARES_CHECKS        := $(SPARES_RESULTS)_checks
SPARES_CHECK_LIST    := check-taps activity measure scan-sim reset-x check-spares
SPARES_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad check-spares-bad

SPARES_OVERRIDES = GRADE=135 SPARES=1 LOGS=$(SPARES_CHECKS)/logs BENCH_FILES="$(ECO1_BENCH_FILES)" \
                   TAPS_CONFIGURATION=$(SPARES_CONFIGURATION) \
                   MEASURE_DIR=$(SPARES_CHECKS)/measure SIM_BUILD=$(SPARES_CHECKS)/scan_sim

# The floorplan targets of release 1.2 read the folders that these name
SPARES_FLOORPLAN_OVERRIDES = GRADE=135 SPARES=1 GRADE_RESULTS=$(SPARES_RESULTS) GRADE_CHECKS=$(SPARES_CHECKS)

spares-checks: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(SPARES_CHECK_LIST); do $(MAKE) --no-print-directory $$check $(SPARES_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory check-spares SPARES_STAGE=5_detail_place $(SPARES_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory spares-floorplan || status=1; \
	exit $$status

spares-checks-bad: $(ECO1_RESULTS)/design.json
	@status=0; \
	for check in $(SPARES_BAD_LIST); do $(MAKE) --no-print-directory $$check $(SPARES_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory spares-floorplan-bad || status=1; \
	exit $$status

spares-kit-drc:
	@$(MAKE) --no-print-directory kit-drc KIT_DRC_GDS=$(SPARES_RESULTS)/final.gds KIT_DRC_DIR=$(SPARES_CHECKS)/kit_drc

spares-floorplan:
	@$(MAKE) --no-print-directory grade-floorplan $(SPARES_FLOORPLAN_OVERRIDES)

spares-floorplan-bad:
	@$(MAKE) --no-print-directory grade-floorplan-bad $(SPARES_FLOORPLAN_OVERRIDES)

# Map of the islands over the floorplan, from the final DEF and the list
SPARES_PICTURE         := $(SPARES_RESULTS)/reports/spares.png
SPARES_PICTURE_OPTIONS ?=

spares-picture:
	@$(PYTHON_EXE) flow/spares_picture.py --def $(SPARES_RESULTS)/final.def --spares $(SPARES_RESULTS)/spares.tsv \
	    --macro $(KIT_MACRO) --lef $(KIT_SRAM)/lef/$(KIT_MACRO).lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(SPARES_PICTURE_OPTIONS) --out $(SPARES_PICTURE)

# Views of release 1.3, the spare list and its map among them
spares-handoff:
	@$(MAKE) --no-print-directory handoff GRADE=135 SPARES=1 IR_VOLTAGES=$(SPARES_CHECKS)/measure
	@$(MAKE) --no-print-directory spares-picture
	@cp $(SPARES_RESULTS)/spares.tsv $(SPARES_RESULTS)/handoff/$(DESIGN)_spares.tsv
	@cp $(SPARES_PICTURE) $(SPARES_RESULTS)/handoff/$(DESIGN)_spares.png
	@echo "handoff: spare list $(SPARES_RESULTS)/handoff/$(DESIGN)_spares.tsv and map $(DESIGN)_spares.png"

spares-handoff-bad:
	@status=0; \
	$(MAKE) --no-print-directory handoff-bad GRADE=135 SPARES=1 HANDOFF_BAD=$(SPARES_CHECKS)/handoff_bad || status=1; \
	$(MAKE) --no-print-directory model-check-bad GRADE=135 SPARES=1 || status=1; \
	exit $$status

# The frozen table reads release 1.2's final DEF
SPARES_SIGNOFF_JOBS    ?= 5
SPARES_SIGNOFF_OUT     := build/signoff/$(DESIGN)-spares
SPARES_SIGNOFF_FREE_GB ?= 25
SPARES_SIGNOFF_CALM    ?= 5

spares-signoff:
	@for file in $(SPARES_CONFIGURATION) $(GRADE_DESIGN) $(GRADE_RESULTS)/final.def; do \
	    test -s $$file || { echo "spares-signoff: $$file is missing"; exit 1; }; done
	signoff run $(SPARES_CONFIGURATION) -j $(SPARES_SIGNOFF_JOBS) --out $(SPARES_SIGNOFF_OUT)

# Release 1.3's flow through detailed placement, where the islands are made,
# the spare check with its bad cases and the constraints on the placed design.
# It follows the grade's branch, whose synthesis it copies.
ci-spares: ci-grade
	$(MAKE) GRADE=135 SPARES=1 place
	@status=0; \
	$(MAKE) GRADE=135 SPARES=1 check-spares check-spares-bad SPARES_STAGE=5_detail_place || status=1; \
	$(MAKE) GRADE=135 SPARES=1 check-floorplan CHECK_STAGE=5_detail_place || status=1; \
	signoff run $(SPARES_CONFIGURATION) --early $(SPARES_RESULTS)/5_detail_place.def --out build/signoff/ci-early-spares || status=1; \
	exit $$status

# ==============================================================================
# Metal-only ECO on the spare cells of release 1.3
# ==============================================================================

# make GRADE=135 SPARES=1 eco-metal ECO_METAL_CHANGES=LIST ECO_METAL_OUT=FOLDER
# rewires the listed spare pins of the release's final layout into FOLDER. It
# places, fills and repairs nothing. The router on a routed database moves
# neighbouring nets whatever their wire type, so the pin changes are made and
# routed in a scratch session read from the release's DEF, in which every
# other net is held as special wiring, and the touched nets' wiring is
# spliced into the release's DEF. The final database is read from that DEF,
# its spares and tie loads checked against the list, the changed paths timed
# in every scene, and its DEF compared net by net with the start. The
# release's folder is read as it stands and never written.
.PHONY: eco-metal eco-metal-bad eco-metal-reuse-bad eco-metal-trial eco-metal-id eco-metal-frozen

ECO_METAL_START   ?= $(RESULTS)/final.def
ECO_METAL_SPARES  ?= $(dir $(ECO_METAL_START))spares.tsv
ECO_METAL_CHANGES ?=
ECO_METAL_OUT     ?=
ECO_METAL_RESULTS := final.odb final.def final.v final.gds final_min.spef final_max.spef spares.tsv patched.def \
                     eco_metal_scratch.def eco_metal_nets.txt

# Runs the stage with change list $(1) into folder $(2), with bad case $(3)
# in the scratch session and bad case $(4) in the final one
define eco_metal_run
test -s $(ECO_METAL_START) || { echo "eco-metal: no start DEF at $(ECO_METAL_START)"; exit 1; }; \
test -s $(ECO_METAL_SPARES) || { echo "eco-metal: no spare list at $(ECO_METAL_SPARES)"; exit 1; }; \
test -s "$(1)" || { echo "eco-metal: no change list at '$(1)'"; exit 1; }; \
test -n "$(2)" || { echo "eco-metal: give ECO_METAL_OUT, a folder of its own"; exit 1; }; \
[ "$(call folder_of,$(2))" != "$(call folder_of,$(dir $(ECO_METAL_START)))" ] \
    || { echo "eco-metal: $(2) holds the start, which is never written"; exit 1; }; \
mkdir -p $(2)/logs $(2)/reports; rm -f $(addprefix $(2)/,$(ECO_METAL_RESULTS)); \
failed() { tail -n 25 $$1; echo "eco-metal: failed, log in $$1"; rm -f $(addprefix $(2)/,$(ECO_METAL_RESULTS)); exit 1; }; \
echo "eco-metal: scratch session, flow/eco_metal.tcl on $(ECO_METAL_START) with $(1)"; \
FLOW_RESULTS=$(2) ECO_METAL_START=$(ECO_METAL_START) ECO_METAL_SPARES=$(ECO_METAL_SPARES) \
    ECO_METAL_CHANGES=$(1) ECO_METAL_CASE=$(3) $(PNR) flow/eco_metal.tcl > $(2)/logs/eco_metal.log 2>&1 \
    || failed $(2)/logs/eco_metal.log; \
echo "eco-metal: splice, flow/def_nets.py"; \
$(PYTHON_EXE) flow/def_nets.py splice --start $(ECO_METAL_START) --scratch $(2)/eco_metal_scratch.def \
    --nets $(2)/eco_metal_nets.txt --out $(2)/patched.def > $(2)/logs/splice.log 2>&1 || failed $(2)/logs/splice.log; \
echo "eco-metal: final database, flow/eco_metal_final.tcl"; \
FLOW_RESULTS=$(2) ECO_METAL_LAYOUT=$(2)/patched.def ECO_METAL_NETS=$(2)/eco_metal_nets.txt ECO_METAL_CASE=$(4) \
    $(PNR) flow/eco_metal_final.tcl > $(2)/logs/eco_metal_final.log 2>&1 || failed $(2)/logs/eco_metal_final.log; \
echo "eco-metal: nets compared with the start, flow/def_nets.py"; \
$(PYTHON_EXE) flow/def_nets.py compare --before $(ECO_METAL_START) --after $(2)/final.def --nets $(2)/eco_metal_nets.txt \
    --out $(2)/reports/eco_metal_nets.rpt > $(2)/logs/compare.log 2>&1 || failed $(2)/logs/compare.log; \
tail -n 1 $(2)/logs/compare.log
endef

# GDS of folder $(1) from its final DEF
define eco_metal_gds
echo "eco-metal gds: running flow/merge_gds.py"; \
$(PYTHON_EXE) flow/merge_gds.py --def $(1)/final.def $(GDS_VIEWS) --out $(1)/final.gds > $(1)/logs/merge_gds.log 2>&1 \
    || { tail -n 25 $(1)/logs/merge_gds.log; echo "eco-metal gds: failed"; rm -f $(1)/final.gds; exit 1; }; \
tail -n 1 $(1)/logs/merge_gds.log
endef

eco-metal:
	@$(call eco_metal_run,$(ECO_METAL_CHANGES),$(ECO_METAL_OUT),,)
	@sed -n '/^function_checks/,/^cells_left/p' $(ECO_METAL_OUT)/reports/eco_metal.rpt
	@sed -n '/^pins_timed/,/^untimed/p' $(ECO_METAL_OUT)/reports/eco_metal_final.rpt
	@$(call eco_metal_gds,$(ECO_METAL_OUT))

# The trial's change list with a spare moved and a buffer added must fail on
# both, before routing, and write no layout
ECO_METAL_TRIAL    ?= tests/cases/eco_metal_trial.txt
ECO_METAL_BAD      ?= build/eco_metal_bad
ECO_METAL_BAD_CASE := tests/cases/eco_metal_bad.tcl

eco-metal-bad: $(ECO_METAL_BAD_CASE)
	@if ( $(call eco_metal_run,$(ECO_METAL_TRIAL),$(ECO_METAL_BAD),$(abspath $(ECO_METAL_BAD_CASE)),) ); then \
	    echo "eco-metal-bad: the stage passed $(ECO_METAL_BAD_CASE)"; exit 1; fi
	@grep -E '^eco-metal: |^FLOW ERROR' $(ECO_METAL_BAD)/logs/eco_metal.log
	@grep -q '^FLOW ERROR: the change moved, added, removed or retyped cells' $(ECO_METAL_BAD)/logs/eco_metal.log \
	    || { echo "eco-metal-bad: the stage did not stop on the cell comparison"; exit 1; }
	@grep -q '^eco-metal: moved spare_' $(ECO_METAL_BAD)/logs/eco_metal.log \
	    || { echo "eco-metal-bad: the moved spare was not caught"; exit 1; }
	@grep -q '^eco-metal: added eco_metal_bad_buffer ' $(ECO_METAL_BAD)/logs/eco_metal.log \
	    || { echo "eco-metal-bad: the added buffer was not caught"; exit 1; }
	@test ! -e $(ECO_METAL_BAD)/final.odb || { echo "eco-metal-bad: a layout was written"; exit 1; }
	@echo "eco-metal-bad: failed as expected on the moved spare and the added buffer"

# A change on the trial's own layout that takes an input of a spare that
# the trial put to use must fail
ECO_METAL_REUSE_BAD ?= build/eco_metal_reuse_bad

eco-metal-reuse-bad: tests/cases/eco_metal_reuse_bad.txt
	@test -s $(ECO_METAL_TRIAL_OUT)/final.def || { echo "eco-metal-reuse-bad: no trial layout, run make eco-metal-trial"; exit 1; }
	@if ( $(MAKE) --no-print-directory eco-metal ECO_METAL_START=$(ECO_METAL_TRIAL_OUT)/final.def \
	    ECO_METAL_CHANGES=tests/cases/eco_metal_reuse_bad.txt ECO_METAL_OUT=$(ECO_METAL_REUSE_BAD) ) > $(ECO_METAL_REUSE_BAD).log 2>&1; then \
	    echo "eco-metal-reuse-bad: the stage rewired spares in use"; exit 1; fi
	@grep -E '^FLOW ERROR' $(ECO_METAL_REUSE_BAD)/logs/eco_metal.log
	@grep -q 'so an earlier change uses it' $(ECO_METAL_REUSE_BAD)/logs/eco_metal.log \
	    || { echo "eco-metal-reuse-bad: the spare in use was not caught"; exit 1; }
	@echo "eco-metal-reuse-bad: failed as expected on a spare in use"

# ------------------------------------------------------------------------------
# Trial change: the 135 MHz grade's own ID
# ------------------------------------------------------------------------------

# The trial list sets the version byte of ID from 0x02 to 0x13 on a copy of
# the release's layout in build/eco_metal_trial. The AHB reads of both final
# netlists must give each its own ID and the same read-back elsewhere, and
# sign-off's frozen check holds the base layers, ports, pins, pin order and
# outline to the release's final DEF.
ECO_METAL_TRIAL_OUT ?= build/eco_metal_trial
ECO_METAL_RELEASE   ?= $(dir $(ECO_METAL_START))
ECO_METAL_RELEASE_ID = 4b440212
ECO_METAL_TRIAL_ID   = 4b441312
ECO_METAL_SIM        = $(ECO_METAL_TRIAL_OUT)/ahb_id
ECO_METAL_FROZEN     = signoff/knapweed_dsr_spares_eco_trial.toml

eco-metal-trial:
	@$(MAKE) --no-print-directory eco-metal ECO_METAL_CHANGES=$(ECO_METAL_TRIAL) ECO_METAL_OUT=$(ECO_METAL_TRIAL_OUT)
	@status=0; \
	$(MAKE) --no-print-directory eco-metal-id || status=1; \
	$(MAKE) --no-print-directory eco-metal-frozen || status=1; \
	exit $$status

# Runs tests/ahb_id_tb.sv on netlist $(1) expecting ID $(2), log $(3)
define ahb_id_run
mkdir -p $(dir $(3)); \
tclsh tests/clock_to_q.tcl $(1) $(3).sdf > $(3) 2>&1 || { cat $(3); exit 1; }; \
printf '%s\n' $(1) tests/ahb_id_tb.sv > $(3).f; \
timeout $(SIM_SECONDS) $(call simulate_netlist,$(3).f,ahb_id_tb,$(SIM_SEED),$(KIT_MODELS),$(3).sdf,) +id=$(2) >> $(3) 2>&1; \
status=$$?; [ $$status -ne 124 ] || echo "ahb-id: no result within $(SIM_SECONDS) s" >> $(3); \
grep -E '^(PASS|FAIL) |^ahb-id: ' $(3); \
[ $$status -eq 0 ] && grep -q '^ahb-id: PASS' $(3)
endef

# Each netlist must read its own ID and fail on the other's, which shows
# that ID is the read that differs
eco-metal-id:
	@status=0; \
	for netlist in release:$(ECO_METAL_RELEASE)final.v:$(ECO_METAL_RELEASE_ID):$(ECO_METAL_TRIAL_ID) \
	               trial:$(ECO_METAL_TRIAL_OUT)/final.v:$(ECO_METAL_TRIAL_ID):$(ECO_METAL_RELEASE_ID); do \
	    IFS=: read name file own other <<< "$$netlist"; \
	    echo "eco-metal-id: $$file expecting $$own"; \
	    ( $(call ahb_id_run,$$file,$$own,$(ECO_METAL_SIM)/$${name}_own.log) ) || status=1; \
	    echo "eco-metal-id: $$file expecting $$other, which must fail on ID alone"; \
	    if ( $(call ahb_id_run,$$file,$$other,$(ECO_METAL_SIM)/$${name}_other.log) ) > /dev/null; then \
	        echo "eco-metal-id: $$file read $$other"; status=1; \
	    elif [ "$$(grep -c '^FAIL ID' $(ECO_METAL_SIM)/$${name}_other.log)" -ne 2 ] \
	         || [ "$$(grep -c '^FAIL ' $(ECO_METAL_SIM)/$${name}_other.log)" -ne 2 ]; then \
	        grep -E '^(PASS|FAIL) |^ahb-id: ' $(ECO_METAL_SIM)/$${name}_other.log; \
	        echo "eco-metal-id: $$file failed on more than ID"; status=1; \
	    else echo "eco-metal-id: failed as expected on ID alone"; fi; \
	done; \
	exit $$status

eco-metal-frozen:
	signoff run $(ECO_METAL_FROZEN) --only frozen -D release=$(patsubst %/,%,$(ECO_METAL_RELEASE)) \
	    -D trial=$(ECO_METAL_TRIAL_OUT) --out build/signoff/eco-metal-trial

# ==============================================================================
# Release 1.4: the 135 MHz grade's own ID by a metal-only change
# ==============================================================================

# The grade's ID patch and its bench patch stand in eco/grade_id/, which
# release 1.1's wildcard over eco/*.patch does not match. They are applied to
# a copy of release 1.1's patched sources in build/eco2/src, so that releases
# 1.0 to 1.3 never see them. build/eco2 holds the patched sources, their
# sign-off design file (release 1.2's, with these sources), the netlist of the
# patched RTL and the changed-endpoint list; the layout is built into
# build/$(DESIGN)_eco2 by make GRADE=135 SPARES=1 eco2.

.PHONY: eco2-sources eco2-synth eco2-endpoints eco2-endpoints-bad eco2-equivalence

ECO2                := eco2
ECO2_BUILD          := build/$(ECO2)
ECO2_SOURCES        := $(ECO2_BUILD)/src
ECO2_HASHES         := $(ECO2_BUILD)/hashes
ECO2_PATCHES        := $(sort $(wildcard eco/grade_id/*.patch))
ECO2_RTL_FILES      := $(addprefix $(ECO2_SOURCES)/,$(RELEASE_RTL_FILES))
ECO2_BENCH_FILES    := $(addprefix $(ECO2_SOURCES)/,$(BENCH_FILES))
ECO2_DESIGN         := $(ECO2_BUILD)/design.json
ECO2_EXPECTED       := eco/grade_id/changed_endpoints.txt
ECO2_ENDPOINTS      := $(ECO2_BUILD)/changed_endpoints.tsv
ECO2_RELEASED_SYNTH := build/$(DESIGN)_135/1_synth.v

$(ECO2_HASHES)/sources: $(ECO1_RESULTS)/design.json $(GRADE_DESIGN) FORCE
	@mkdir -p $(ECO2_HASHES)
	@{ sha256sum $(ECO2_PATCHES) $(ECO1_RTL_FILES) $(ECO1_BENCH_FILES) $(GRADE_DESIGN); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO2) sources: inputs changed"; fi

eco2-sources: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_HASHES)/sources $(GRADE_DESIGN)
	@rm -rf $(ECO2_SOURCES)
	@mkdir -p $(ECO2_SOURCES)
	@cp -r $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO2_SOURCES)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SOURCES) --no-backup-if-mismatch < $$patch \
	        || { echo "$(ECO2): $$patch does not apply to release 1.1's patched sources"; exit 1; }; done
	@sed 's#$(ECO1_SOURCES)/#$(ECO2_SOURCES)/#g' $(GRADE_DESIGN) > $@
	@! grep -q '$(ECO1_SOURCES)/' $@ || { echo "$(ECO2): $@ still names $(ECO1_SOURCES)"; exit 1; }
	@echo "$(ECO2): patched $(notdir $(ECO2_PATCHES)) into $(ECO2_SOURCES)"

eco2-synth: $(ECO2_BUILD)/1_synth.v

$(ECO2_BUILD)/1_synth.v: $(ECO2_DESIGN) $(SYNTHESIS_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO2_BUILD)/logs
	@echo "$(ECO2) synth: patched RTL at 7.407 ns"
	@FLOW_RESULTS=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL_FILES)" CORE_PERIOD_NS=7.407 $(SYNTHESIS) \
	    > $(ECO2_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -n 25 $(ECO2_BUILD)/logs/1_synth.log; echo "$(ECO2) synth: failed, log in $(ECO2_BUILD)/logs/1_synth.log"; exit 1; }
	@test -s $@ || { echo "$(ECO2) synth: no netlist at $@"; exit 1; }

# The patched netlist against the RTL that it was synthesized from
eco2-equivalence: $(ECO2_BUILD)/1_synth.v
	$(MAKE) --no-print-directory equivalence FLOW_RESULTS=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL_FILES)"

# The released netlist of the grade (release 1.2's, which release 1.3 lays
# out) against the patched one: the list must be the committed one, which
# names hrdata[12] alone.
eco2-endpoints: $(ECO2_ENDPOINTS)

$(ECO2_ENDPOINTS): $(ECO2_BUILD)/1_synth.v $(ECO2_RELEASED_SYNTH) $(ECO2_EXPECTED) $(ECO_POINTS_INPUTS)
	@test -s $(ECO2_RELEASED_SYNTH) || { echo "$(ECO2) endpoints: no released netlist at $(ECO2_RELEASED_SYNTH)"; exit 1; }
	@echo "$(ECO2) endpoints: $(ECO2_RELEASED_SYNTH) against $(ECO2_BUILD)/1_synth.v"
	@$(call eco1_endpoints_run,$(ECO2_RELEASED_SYNTH),$(ECO2_BUILD)/1_synth.v,$(ECO2_BUILD)/changes,$@,$(ECO2_EXPECTED),$(ECO2))

# A copy of the patched netlist with hrdata[13] inverted at its port cell
# must fail on exactly that point and write no list
ECO2_ENDPOINTS_BAD       := $(ECO2_BUILD)_endpoints_bad
ECO2_ENDPOINTS_BAD_CASE  := tests/cases/endpoints_grade_bad.py
ECO2_ENDPOINTS_BAD_FAILS := 'gained output hrdata[13]'

eco2-endpoints-bad: $(ECO2_ENDPOINTS_BAD_CASE) $(ECO2_BUILD)/1_synth.v
	@rm -rf $(ECO2_ENDPOINTS_BAD)
	@mkdir -p $(ECO2_ENDPOINTS_BAD)
	@$(PYTHON_EXE) $(ECO2_ENDPOINTS_BAD_CASE) $(ECO2_BUILD)/1_synth.v $(ECO2_ENDPOINTS_BAD)/1_synth.v
	@if ( $(call eco1_endpoints_run,$(ECO2_RELEASED_SYNTH),$(ECO2_ENDPOINTS_BAD)/1_synth.v,$(ECO2_ENDPOINTS_BAD)/changes,$(ECO2_ENDPOINTS_BAD)/changed_endpoints.tsv,$(ECO2_EXPECTED),$(ECO2)) ) \
	    > $(ECO2_ENDPOINTS_BAD)/endpoints.log 2>&1; then \
	    cat $(ECO2_ENDPOINTS_BAD)/endpoints.log; echo "eco2-endpoints-bad: the step passed $(ECO2_ENDPOINTS_BAD_CASE)"; exit 1; fi
	@cat $(ECO2_ENDPOINTS_BAD)/endpoints.log
	@test -s $(ECO2_ENDPOINTS_BAD)/changes/difference.txt || { echo "eco2-endpoints-bad: stopped before the comparison"; exit 1; }
	@caught=0; \
	for item in $(ECO2_ENDPOINTS_BAD_FAILS); do \
	    grep -qxF "$(ECO2) endpoints: $$item" $(ECO2_ENDPOINTS_BAD)/changes/difference.txt \
	        || { echo "eco2-endpoints-bad: '$$item' was not caught"; exit 1; }; caught=$$((caught + 1)); done; \
	[ $$(wc -l < $(ECO2_ENDPOINTS_BAD)/changes/difference.txt) -eq $$caught ] \
	    || { echo "eco2-endpoints-bad: more points differ than the case changed"; exit 1; }
	@test ! -e $(ECO2_ENDPOINTS_BAD)/changed_endpoints.tsv || { echo "eco2-endpoints-bad: a list was written"; exit 1; }
	@echo "eco2-endpoints-bad: failed as expected on the gained point"

# ------------------------------------------------------------------------------
# Release 1.4 layout
# ------------------------------------------------------------------------------

# make GRADE=135 SPARES=1 eco2 builds release 1.4 in build/$(DESIGN)_eco2 from
# release 1.3's layout in ECO2_START, which must first equal release 1.3's
# sums, so that the change list's names point where they were traced. The
# stage is the metal-only stage above with the committed change list. The
# placed database, chain table and repair lists that the own checks read are
# release 1.3's, copied, since a metal-only change alters none of them.
.PHONY: eco2 eco2-masks

ECO2_RESULTS  ?= build/$(DESIGN)_eco2
ECO2_START    ?= $(SPARES_RESULTS)
ECO2_CHANGES  := eco/grade_id/changes.txt
ECO2_LAYOUT   := flow/eco_metal.tcl flow/eco_metal_final.tcl flow/eco_metal_common.tcl flow/def_nets.py flow/merge_gds.py \
                 $(LATE_COMMON) $(ECO2_CHANGES)
ECO2_COPIED   := 5_detail_place.odb 5_detail_place.def scan_chains.tsv reports/scan_chains.rpt reports/supply_taps.txt \
                 reports/6_clock_tree_hold_cells.txt reports/7_route_hold_cells.txt reports/8_eco_hold_cells.txt
ECO2_SECTIONS := Design Routing Finishing Metal-only

$(call refuse_results,$(ECO2_RESULTS),eco2)

ECO2_LAYOUT_HASH = $(ECO2_RESULTS)/hashes/layout

eco2: $(ECO2_RESULTS)/final.gds

# The own checks name the folder as RESULTS, whose stage rules then stand
ifneq ($(call folder_of,$(RESULTS)),$(call folder_of,$(ECO2_RESULTS)))

$(ECO2_LAYOUT_HASH): FORCE
	@test "$(GRADE) $(SPARES)" = "135 1" || { echo "eco2: give GRADE=135 SPARES=1"; exit 1; }
	@$(MAKE) --no-print-directory spares-checksums SPARES_CHECKSUM_FOLDER=$(ECO2_START) \
	    || { echo "eco2: $(ECO2_START) differs from release 1.3's sums, so the stage does not start"; exit 1; }
	@$(MAKE) --no-print-directory eco2-endpoints
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO2_LAYOUT) $(ECO2_START)/final.def $(ECO2_START)/spares.tsv $(ECO2_ENDPOINTS) \
	      $(addprefix $(ECO2_START)/,$(ECO2_COPIED)); $(call settings_of,$(ECO2_SECTIONS)); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -s $(ECO2_RESULTS)/final.gds; then rm $@.new; \
	    else mv $@.new $@; echo "eco2 layout: inputs changed"; fi

$(ECO2_RESULTS)/final.gds: $(ECO2_LAYOUT_HASH)
	@rm -f $@
	@$(MAKE) --no-print-directory eco-metal ECO_METAL_START=$(ECO2_START)/final.def ECO_METAL_SPARES=$(ECO2_START)/spares.tsv \
	    ECO_METAL_CHANGES=$(ECO2_CHANGES) ECO_METAL_OUT=$(ECO2_RESULTS)
	@echo "eco2: changed paths of release 1.3, for comparison"
	@FLOW_RESULTS=$(ECO2_RESULTS) ECO_METAL_TIMING_ONLY=1 ECO_METAL_LAYOUT=$(ECO2_START)/final.def \
	    ECO_METAL_NETS=$(ECO2_RESULTS)/eco_metal_nets.txt $(PNR) flow/eco_metal_final.tcl \
	    > $(ECO2_RESULTS)/logs/eco_metal_start.log 2>&1 \
	    || { tail -n 25 $(ECO2_RESULTS)/logs/eco_metal_start.log; echo "eco2: failed, log in $(ECO2_RESULTS)/logs/eco_metal_start.log"; \
	         rm -f $@; exit 1; }
	@for file in $(ECO2_COPIED); do mkdir -p $(ECO2_RESULTS)/$$(dirname $$file); cp $(ECO2_START)/$$file $(ECO2_RESULTS)/$$file; done
	@$(MAKE) --no-print-directory eco2-masks || { rm -f $@; exit 1; }
endif

# ------------------------------------------------------------------------------
# Release 1.4 bad cases
# ------------------------------------------------------------------------------

# Each spoils one input of the stage and must stop it with its own message:
# a start that differs from release 1.3's sums (one DEF coordinate moved by
# 5 nm), a change list whose bit 30 net is the read net of hrdata[12], a
# final layout with a stub on a net outside the change, a change list that
# also moves the input of hrdata[30]'s port cell onto a spare tie, and a
# setup margin of 5 ns, which the changed path to hrdata[12] cannot meet.
# None may leave a layout.
.PHONY: eco2-bad eco2-start-bad eco2-function-bad eco2-wires-bad eco2-ties-bad eco2-timing-bad

ECO2_BAD := build/eco2_bad

eco2-bad:
	@status=0; \
	for case in start function wires ties timing; do $(MAKE) --no-print-directory eco2-$$case-bad || status=1; done; \
	exit $$status

# $(call eco2_bad_judge,NAME,LOG,MESSAGE,FOLDER) passes when the log holds the message and no layout was left
define eco2_bad_judge
grep -E '^FLOW ERROR|^eco-metal: |^eco2: |^def-compare: |^spares: ' $(2) | head -n 8; \
grep -qF -- "$(3)" $(2) || { echo "eco2-$(1)-bad: the stage did not stop on '$(3)'"; exit 1; }; \
test ! -e $(4)/final.def || { echo "eco2-$(1)-bad: a layout was left in $(4)"; exit 1; }; \
echo "eco2-$(1)-bad: failed as expected"
endef

eco2-start-bad:
	@rm -rf $(ECO2_BAD)/start
	@mkdir -p $(ECO2_BAD)/start/release
	@for file in final.v final.gds spares.tsv $(ECO2_COPIED); do \
	    mkdir -p $(ECO2_BAD)/start/release/$$(dirname $$file); cp $(SPARES_RESULTS)/$$file $(ECO2_BAD)/start/release/$$file; done
	@awk '!done && /^    - spare_mouth_b_0_xor2_0 / { sub(/\( 805440 /, "( 805445 "); done = 1 } { print }' \
	    $(SPARES_RESULTS)/final.def > $(ECO2_BAD)/start/release/final.def
	@! cmp -s $(SPARES_RESULTS)/final.def $(ECO2_BAD)/start/release/final.def || { echo "eco2-start-bad: the DEF was not spoiled"; exit 1; }
	@if $(MAKE) --no-print-directory GRADE=135 SPARES=1 eco2 ECO2_START=$(ECO2_BAD)/start/release \
	    ECO2_RESULTS=$(ECO2_BAD)/start/out > $(ECO2_BAD)/start/eco2.log 2>&1; then \
	    echo "eco2-start-bad: the stage ran on a changed start"; exit 1; fi
	@grep -E 'FAILED|^eco2: ' $(ECO2_BAD)/start/eco2.log
	@grep -q 'final.def: FAILED' $(ECO2_BAD)/start/eco2.log || { echo "eco2-start-bad: the DEF was not caught"; exit 1; }
	@$(call eco2_bad_judge,start,$(ECO2_BAD)/start/eco2.log,differs from release 1.3's sums,$(ECO2_BAD)/start/out)

eco2-function-bad:
	@rm -rf $(ECO2_BAD)/function
	@mkdir -p $(ECO2_BAD)/function
	@sed -E 's/^(chain +)net12865( +hrdata\[30\])/\1net12845\2/' $(ECO2_CHANGES) > $(ECO2_BAD)/function/changes.txt
	@! cmp -s $(ECO2_CHANGES) $(ECO2_BAD)/function/changes.txt || { echo "eco2-function-bad: the list was not spoiled"; exit 1; }
	@if ( $(MAKE) --no-print-directory eco-metal ECO_METAL_START=$(ECO2_START)/final.def ECO_METAL_SPARES=$(ECO2_START)/spares.tsv \
	    ECO_METAL_CHANGES=$(ECO2_BAD)/function/changes.txt ECO_METAL_OUT=$(ECO2_BAD)/function/out ) > $(ECO2_BAD)/function/eco2.log 2>&1; then \
	    echo "eco2-function-bad: the stage ran with the wrong bit 30 net"; exit 1; fi
	@$(call eco2_bad_judge,function,$(ECO2_BAD)/function/out/logs/eco_metal.log,net12845 reaches hrdata[12],$(ECO2_BAD)/function/out)

eco2-wires-bad eco2-ties-bad eco2-timing-bad: ECO_METAL_START = $(ECO2_START)/final.def
eco2-wires-bad eco2-ties-bad eco2-timing-bad: ECO_METAL_SPARES = $(ECO2_START)/spares.tsv
eco2-timing-bad: export ECO_METAL_SETUP_MARGIN = 5.0

eco2-wires-bad: tests/cases/eco_metal_wires_bad.tcl
	@rm -rf $(ECO2_BAD)/wires
	@if ( $(call eco_metal_run,$(ECO2_CHANGES),$(ECO2_BAD)/wires,,$(abspath tests/cases/eco_metal_wires_bad.tcl)) ) \
	    > $(ECO2_BAD)/wires.log 2>&1; then echo "eco2-wires-bad: the stage passed a net moved outside the change"; exit 1; fi
	@$(call eco2_bad_judge,wires,$(ECO2_BAD)/wires/logs/compare.log,def-compare: net net12845 has other wires or pins,$(ECO2_BAD)/wires)

eco2-ties-bad:
	@rm -rf $(ECO2_BAD)/ties
	@mkdir -p $(ECO2_BAD)/ties
	@{ cat $(ECO2_CHANGES); echo "move    output12889/A                  spare_mouth_b_0_low_1"; } > $(ECO2_BAD)/ties_changes.txt
	@if ( $(call eco_metal_run,$(ECO2_BAD)/ties_changes.txt,$(ECO2_BAD)/ties,,) ) \
	    > $(ECO2_BAD)/ties.log 2>&1; then echo "eco2-ties-bad: the stage passed a design pin on a spare tie"; exit 1; fi
	@$(call eco2_bad_judge,ties,$(ECO2_BAD)/ties/logs/eco_metal_final.log,spares: tie net spare_mouth_b_0_low_1 loads,$(ECO2_BAD)/ties)

eco2-timing-bad:
	@rm -rf $(ECO2_BAD)/timing
	@if ( $(call eco_metal_run,$(ECO2_CHANGES),$(ECO2_BAD)/timing,,) ) > $(ECO2_BAD)/timing.log 2>&1; then \
	    echo "eco2-timing-bad: the stage passed changed paths below a 5 ns margin"; exit 1; fi
	@$(call eco2_bad_judge,timing,$(ECO2_BAD)/timing/logs/eco_metal_final.log,changed paths below the flow's margins: output12869/A func_slow max,$(ECO2_BAD)/timing)

# ------------------------------------------------------------------------------
# Release 1.4 own checks, kit DRC and hand-off
# ------------------------------------------------------------------------------

# As release 1.3's, on release 1.4's layout, with make bench-flooded on the
# patched RTL. The spare check runs on the final database, where the used
# spare counts as used; the placed database is release 1.3's and was checked
# there.
.PHONY: eco2-checks eco2-checks-bad eco2-kit-drc eco2-floorplan eco2-floorplan-bad eco2-picture eco2-handoff \
        eco2-handoff-bad eco2-signoff ci-eco2

ECO2_CONFIGURATION := signoff/$(DESIGN)_eco2.toml
ECO2_CHECKS        := $(ECO2_RESULTS)_checks
ECO2_CHECK_LIST    := check-taps activity measure scan-sim reset-x bench-flooded check-spares
ECO2_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad check-spares-bad

ECO2_OVERRIDES = GRADE=135 SPARES=1 RESULTS=$(ECO2_RESULTS) LOGS=$(ECO2_CHECKS)/logs \
                 RTL_FILES="$(ECO2_RTL_FILES)" BENCH_FILES="$(ECO2_BENCH_FILES)" \
                 TAPS_CONFIGURATION=$(ECO2_CONFIGURATION) \
                 MEASURE_DIR=$(ECO2_CHECKS)/measure SIM_BUILD=$(ECO2_CHECKS)/scan_sim

ECO2_FLOORPLAN_OVERRIDES = GRADE=135 SPARES=1 GRADE_RESULTS=$(ECO2_RESULTS) GRADE_CHECKS=$(ECO2_CHECKS)

eco2-checks: $(ECO2_DESIGN)
	@status=0; \
	for check in $(ECO2_CHECK_LIST); do $(MAKE) --no-print-directory $$check $(ECO2_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory eco2-floorplan || status=1; \
	exit $$status

eco2-checks-bad: $(ECO2_DESIGN)
	@status=0; \
	for check in $(ECO2_BAD_LIST); do $(MAKE) --no-print-directory $$check $(ECO2_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory eco2-floorplan-bad || status=1; \
	$(MAKE) --no-print-directory eco2-bad || status=1; \
	$(MAKE) --no-print-directory eco2-masks-bad || status=1; \
	$(MAKE) --no-print-directory eco2-signoff-start-bad || status=1; \
	$(MAKE) --no-print-directory eco2-endpoints-bad || status=1; \
	exit $$status

eco2-kit-drc:
	@$(MAKE) --no-print-directory kit-drc KIT_DRC_GDS=$(ECO2_RESULTS)/final.gds KIT_DRC_DIR=$(ECO2_CHECKS)/kit_drc

eco2-floorplan:
	@$(MAKE) --no-print-directory grade-floorplan $(ECO2_FLOORPLAN_OVERRIDES)

eco2-floorplan-bad:
	@$(MAKE) --no-print-directory grade-floorplan-bad $(ECO2_FLOORPLAN_OVERRIDES)

# Map of the islands with the used spare, from the final DEF and the list
ECO2_PICTURE := $(ECO2_RESULTS)/reports/spares.png

eco2-picture:
	@$(MAKE) --no-print-directory spares-picture SPARES_RESULTS=$(ECO2_RESULTS) SPARES_PICTURE=$(ECO2_PICTURE)

# Views of release 1.4, with the spare list as it now stands, its map and the
# list of masks to re-spin
eco2-handoff:
	@$(MAKE) --no-print-directory handoff GRADE=135 SPARES=1 RESULTS=$(ECO2_RESULTS) IR_VOLTAGES=$(ECO2_CHECKS)/measure
	@$(MAKE) --no-print-directory eco2-picture
	@cp $(ECO2_RESULTS)/spares.tsv $(ECO2_RESULTS)/handoff/$(DESIGN)_spares.tsv
	@cp $(ECO2_PICTURE) $(ECO2_RESULTS)/handoff/$(DESIGN)_spares.png
	@cp $(ECO2_RESULTS)/reports/mask_changes.rpt $(ECO2_RESULTS)/handoff/$(DESIGN)_masks.txt
	@echo "handoff: spare list, its map and the masks to re-spin in $(ECO2_RESULTS)/handoff"

eco2-handoff-bad:
	@status=0; \
	$(MAKE) --no-print-directory handoff-bad GRADE=135 SPARES=1 RESULTS=$(ECO2_RESULTS) HANDOFF_BAD=$(ECO2_CHECKS)/handoff_bad || status=1; \
	$(MAKE) --no-print-directory model-check-bad GRADE=135 SPARES=1 RESULTS=$(ECO2_RESULTS) || status=1; \
	exit $$status

# The frozen table reads release 1.3's final DEF
ECO2_SIGNOFF_JOBS ?= 5
ECO2_SIGNOFF_OUT  := build/signoff/$(DESIGN)-eco2

eco2-signoff:
	@test "$(call folder_of,$(ECO2_START))" = "$(call folder_of,$(SPARES_RESULTS))" \
	    || { echo "eco2-signoff: the frozen check starts from $(SPARES_RESULTS), not ECO2_START=$(ECO2_START)"; exit 1; }
	@for file in $(ECO2_CONFIGURATION) $(ECO2_DESIGN) $(ECO2_BUILD)/1_synth.v $(SPARES_RESULTS)/final.def \
	    $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.gds; do \
	    test -s $$file || { echo "eco2-signoff: $$file is missing"; exit 1; }; done
	signoff run $(ECO2_CONFIGURATION) -j $(ECO2_SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT)

# The sign-off must refuse a start folder other than release 1.3's, whose
# DEF its frozen table reads
.PHONY: eco2-signoff-start-bad

eco2-signoff-start-bad:
	@if $(MAKE) --no-print-directory eco2-signoff ECO2_START=$(ECO2_BAD)/start/release > $(ECO2_BAD)/signoff_start.log 2>&1; then \
	    echo "eco2-signoff-start-bad: the sign-off ran from another start"; exit 1; fi
	@grep -q '^eco2-signoff: the frozen check starts from' $(ECO2_BAD)/signoff_start.log \
	    || { cat $(ECO2_BAD)/signoff_start.log; echo "eco2-signoff-start-bad: it stopped for another reason"; exit 1; }
	@echo "eco2-signoff-start-bad: failed as expected"

# The patched RTL's design and bench items, the equivalence of its
# synthesized netlist with it and the changed-endpoint list with its bad
# case. The list compares with the grade's synthesized netlist, which the
# grade's branch builds first.
ci-eco2: $(ECO2_DESIGN) ci-grade
	@status=0; \
	signoff run $(ECO2_CONFIGURATION) --only lock,design,bench -j 4 --out build/signoff/ci-eco2-function || status=1; \
	$(MAKE) --no-print-directory eco2-equivalence || status=1; \
	$(MAKE) --no-print-directory eco2-endpoints eco2-endpoints-bad || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.4 bench on release 1.3
# ------------------------------------------------------------------------------

# Release 1.4's bench at gate level on release 1.3's final netlist, through
# the sign-off's netlist simulation, which also runs every run on the patched
# RTL's netlist. Release 1.3 reads the ID of grade 0, so the final netlist
# must fail, and every error that a run prints must be an ID read. The
# target fails if the run does not start, if a log is missing or ends without
# a verdict, if a run of the patched netlist fails, if a failing run prints
# any other error line, or if nothing fails.
.PHONY: eco2-bench-release

ECO2_RELEASE         := build/signoff/eco2-bench-release
ECO2_RELEASE_LAYOUT  ?= build/$(DESIGN)_spares
ECO2_RELEASE_STARTS  := 4
ECO2_RELEASE_ID      := ^BENCH ERROR at [0-9.]+ ns, core cycle [0-9]+: ID( after a write)? (\(000\) )?reads [0-9a-f]{8}(, expected [0-9a-f]{8})?$$
ECO2_RELEASE_ERROR   := ^BENCH ERROR|^BENCH FAIL|^phase [a-z_]+: FAIL|%Error|Assertion|Abort|Segmentation|[Tt]ime-?out
ECO2_RELEASE_VERDICT := ^BENCH FAIL(: [0-9]+ errors)?$$|^phase [a-z_]+: FAIL, [0-9]+ errors$$|^\[[0-9]+\] %Error: [^ ]+: Assertion failed in knapweed_dsr_tb\.finish_run: [0-9]+ checks failed$$|^%Error: [^ ]+: Verilog \$$stop$$|^Aborting\.\.\.$$

# Judges the run folder $(1) with $(2) runs per netlist
define eco2_release_judge
status=0; failing=0; \
for netlist in synth final; do \
    count=$$(ls $(1)/gatesim/$$netlist/run.*.log 2>/dev/null | wc -l); \
    [ $$count -eq $(2) ] || { echo "eco2-bench-release: $$count run logs on the $$netlist netlist, expected $(2)"; status=1; }; \
    for log in $(1)/gatesim/$$netlist/run.*.log; do \
        [ -e $$log ] || continue; \
        run=$$netlist/$$(basename $$log .log | sed 's/^run\.//'); \
        if ! grep -qE '$(ECO2_RELEASE_ERROR)' $$log; then \
            grep -qx 'BENCH PASS' $$log || { echo "eco2-bench-release: $$run ended without a verdict"; status=1; }; \
            continue; fi; \
        if [ $$netlist = synth ]; then echo "eco2-bench-release: $$run failed on the patched netlist"; status=1; fi; \
        failing=$$((failing + 1)); \
        grep -qx 'BENCH FAIL' $$log || { echo "eco2-bench-release: $$run failed without a bench verdict"; status=1; }; \
        other=$$(grep -E '$(ECO2_RELEASE_ERROR)' $$log | grep -vE '$(ECO2_RELEASE_ID)' | grep -vE '$(ECO2_RELEASE_VERDICT)'); \
        [ -z "$$other" ] || { echo "$$other" | head -n 5; echo "eco2-bench-release: $$run failed on more than the ID"; status=1; }; \
        reads=$$(grep -cE '$(ECO2_RELEASE_ID)' $$log); \
        errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log); \
        [ $$reads -gt 0 ] && [ "$$errors" = "$$reads" ] \
            || { echo "eco2-bench-release: $$run counts $${errors:-no} errors against $$reads ID reads"; status=1; }; \
        echo "eco2-bench-release: $$run: $$(grep -E '$(ECO2_RELEASE_ID)' $$log | head -n 1 | sed 's/^BENCH ERROR at [^:]*: //')"; \
    done; \
done; \
[ $$failing -gt 0 ] || { echo "eco2-bench-release: no run failed on release 1.3"; status=1; }; \
[ $$status -eq 0 ]
endef

eco2-bench-release: $(ECO2_DESIGN) $(ECO2_BUILD)/1_synth.v
	@test -s $(ECO2_RELEASE_LAYOUT)/final.def || { echo "eco2-bench-release: no layout at $(ECO2_RELEASE_LAYOUT)"; exit 1; }
	@echo "eco2-bench-release: release 1.4's bench at gate level on $(ECO2_RELEASE_LAYOUT)"
	@signoff run signoff/$(DESIGN)_$(ECO2).toml --only gatesim -D layout=$(ECO2_RELEASE_LAYOUT) -j 4 --out $(ECO2_RELEASE) \
	    > $(ECO2_RELEASE).log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(ECO2_RELEASE).log | cut -c 1-160; \
	[ $$code -eq 1 ] && grep -qE '^FAIL +gatesim ' $(ECO2_RELEASE).log \
	    || { tail -n 5 $(ECO2_RELEASE).log; echo "eco2-bench-release: the gate-level run did not fail as a bench (exit $$code)"; exit 1; }
	@runs=$$($(PYTHON_EXE) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO2_DESIGN)) \
	    || { echo "eco2-bench-release: no bench runs in $(ECO2_DESIGN)"; exit 1; }; \
	$(call eco2_release_judge,$(ECO2_RELEASE),$$((runs * $(ECO2_RELEASE_STARTS))))
	@echo "eco2-bench-release: failed as expected, on the ID alone"

# ------------------------------------------------------------------------------
# Masks to re-spin
# ------------------------------------------------------------------------------

# Per-layer XOR of two GDS files, flattened from their top cells, with the
# kit's layer names. Metal1 to Metal4 and Via1 to Via3 may change, Metal5 and
# Via4 only when MASK_ALLOW names them (comma-separated), and no other layer.
# The report ends with the masks to re-spin.
.PHONY: mask-changes mask-changes-bad

MASK_BEFORE ?= $(SPARES_RESULTS)/final.gds
MASK_AFTER  ?= $(ECO2_RESULTS)/final.gds
MASK_ALLOW  ?=
MASK_REPORT ?= $(ECO2_RESULTS)/reports/mask_changes.rpt
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

mask-changes: flow/mask_changes.py
	@mkdir -p $(dir $(MASK_REPORT))
	@echo "mask-changes: $(MASK_BEFORE) against $(MASK_AFTER), allowed '$(MASK_ALLOW)'"
	@$(PYTHON_EXE) flow/mask_changes.py --before $(MASK_BEFORE) --after $(MASK_AFTER) --layers $(MASK_LAYERS) \
	    --allow "$(MASK_ALLOW)" --threads $(NUM_THREADS) --out $(MASK_REPORT) > $(MASK_REPORT).log 2>&1; status=$$?; \
	grep -E '^(masks|fault): |^mask-changes: (PASS|FAIL|[0-9]+ layers)' $(MASK_REPORT).log; \
	[ $$status -eq 0 ] || grep -q '^mask-changes: FAIL' $(MASK_REPORT).log || tail -n 20 $(MASK_REPORT).log; \
	exit $$status

# Copies of MASK_BEFORE with one 2 um square each must fail on that layer
# alone: TopMetal1 and Activ with Metal5 and Via4 allowed, Metal5 with
# nothing allowed, and layer 255/99, which the kit does not name
MASK_BAD       ?= build/mask_changes_bad
MASK_BAD_CASE  := tests/cases/mask_changes_bad.py
MASK_BAD_CASES := topmetal1:Metal5,Via4:126/0 activ:Metal5,Via4:1/0 metal5::67/0 unmapped:Metal5,Via4:255/99 \
                  renamed:Metal5,Via4:top

mask-changes-bad: $(MASK_BAD_CASE) flow/mask_changes.py
	@rm -rf $(MASK_BAD)
	@$(PYTHON_EXE) $(MASK_BAD_CASE) $(MASK_BEFORE) $(MASK_BAD)
	@for case in $(MASK_BAD_CASES); do \
	    IFS=: read name allow layer <<< "$$case"; \
	    if $(MAKE) --no-print-directory mask-changes MASK_AFTER=$(MASK_BAD)/$$name.gds MASK_ALLOW=$$allow \
	        MASK_REPORT=$(MASK_BAD)/$$name.rpt > $(MASK_BAD)/$$name.log 2>&1; then \
	        cat $(MASK_BAD)/$$name.log; echo "mask-changes-bad: $$name.gds passed"; exit 1; fi; \
	    grep -q '^mask-changes: FAIL' $(MASK_BAD)/$$name.rpt \
	        || { cat $(MASK_BAD)/$$name.log; echo "mask-changes-bad: $$name.gds stopped before its report"; exit 1; }; \
	    grep '^fault: ' $(MASK_BAD)/$$name.rpt; \
	    [ "$$(grep -c '^fault: ' $(MASK_BAD)/$$name.rpt)" -eq 1 ] && grep -q "^fault: $$layer " $(MASK_BAD)/$$name.rpt \
	        || { echo "mask-changes-bad: $$name.gds did not fail on $$layer alone"; exit 1; }; \
	    echo "mask-changes-bad: $$name.gds failed as expected on $$layer"; done
	@echo "mask-changes-bad: failed as expected on TopMetal1, Activ, Metal5 not allowed, an unnamed layer and a renamed top cell"

# Metal5 and Via4 may change only where a touched net had wires there in
# release 1.3, as the stage's net list gives
ECO2_MASK_ALLOW = $(shell awk '$$1 == "touched" && $$4 == "start" { count = split($$5, layer, ","); \
    for (i = 1; i <= count; i++) { sub(/_.*/, "", layer[i]); if (layer[i] == "Metal5" || layer[i] == "Via4") allow[layer[i]] = 1 } } \
    END { for (name in allow) { printf "%s%s", separator, name; separator = "," } }' $(ECO2_RESULTS)/eco_metal_nets.txt)

eco2-masks:
	@test -s $(ECO2_RESULTS)/eco_metal_nets.txt || { echo "eco2-masks: no net list in $(ECO2_RESULTS)"; exit 1; }
	@$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(ECO2_START)/final.gds MASK_AFTER=$(ECO2_RESULTS)/final.gds \
	    MASK_ALLOW='$(ECO2_MASK_ALLOW)' MASK_REPORT=$(ECO2_RESULTS)/reports/mask_changes.rpt
	@$(call mask_list_check,$(ECO2_RESULTS)/reports/mask_changes.rpt,$(ECO2_RESULTS)/eco_metal_nets.txt)

# $(call mask_list_check,REPORT,NETS) holds the mask list to the stage: every
# layer and via layer that a touched net was routed on must be among the
# masks, and no layer that sign-off's frozen table holds may be
define mask_list_check
masks=$$(sed -n 's/^masks: //p' $(1)); \
test -n "$$masks" || { echo "mask-list: no mask line in $(1)"; exit 1; }; \
routed=$$(awk '$$1 == "touched" { for (i = 1; i < NF; i++) if ($$i == "routed") print $$(i + 1) }' $(2) \
    | tr ',' '\n' | sed 's/_.*//' | grep -E '^(Metal|Via)[0-9]$$' | sort -u); \
test -n "$$routed" || { echo "mask-list: no routed layers in $(2)"; exit 1; }; \
held=$$(sed -n 's/^layers *= *\[\(.*\)\]/\1/p' $(ECO2_CONFIGURATION) | tr -d '" ' | tr ',' '\n'); \
test -n "$$held" || { echo "mask-list: no frozen layers in $(ECO2_CONFIGURATION)"; exit 1; }; \
status=0; \
for layer in $$routed; do \
    echo " $$masks " | grep -q " $$layer " || { echo "mask-list: $$layer carries new wires but is not among the masks"; status=1; }; done; \
for layer in $$held; do \
    echo " $$masks " | grep -q " $$layer " && { echo "mask-list: $$layer is held by the frozen table but changed"; status=1; }; done; \
[ $$status -eq 0 ] && echo "mask-list: PASS, masks $$masks cover the routed layers $$(echo $$routed) and none of the held $$(echo $$held)"; \
exit $$status
endef

# A report with no changed mask, and one that also names Metal5, must fail
.PHONY: eco2-masks-bad

eco2-masks-bad:
	@mkdir -p $(ECO2_BAD)/masks
	@sed 's/^masks: .*/masks: none/' $(ECO2_RESULTS)/reports/mask_changes.rpt > $(ECO2_BAD)/masks/none.rpt
	@sed 's/^masks: .*/& Metal5/' $(ECO2_RESULTS)/reports/mask_changes.rpt > $(ECO2_BAD)/masks/metal5.rpt
	@for case in none metal5; do \
	    if ( $(call mask_list_check,$(ECO2_BAD)/masks/$$case.rpt,$(ECO2_RESULTS)/eco_metal_nets.txt) ); then \
	        echo "eco2-masks-bad: the $$case report passed"; exit 1; fi; done
	@echo "eco2-masks-bad: failed as expected on a report without the routed masks and on a held layer"

# ==============================================================================
# Release 2.0: single-port line buffers on a die of its own
# ==============================================================================

# make GRADE=135 SPARES=1 MEMORY=1P final builds release 2.0 in
# build/$(DESIGN)_1p: release 1.4's sources with the single-port line store,
# synthesized in full and laid out with the settings of flow/settings_1p.tcl.

SINGLE_PORT_RESULTS := build/$(DESIGN)_1p
SINGLE_PORT_DESIGN  := $(SINGLE_PORT_RESULTS)/design.json

# Release 1.4's description with the two files swapped and the macro renamed
$(SINGLE_PORT_DESIGN): $(ECO2_DESIGN) rtl/single_port/line_buffer_ram.sv rtl/single_port/line_store.sv
	@mkdir -p $(@D)
	@sed -e 's#$(ECO2_SOURCES)/rtl/line_buffer_ram.sv#rtl/single_port/line_buffer_ram.sv#' \
	     -e 's#$(ECO2_SOURCES)/rtl/line_store.sv#rtl/single_port/line_store.sv#' \
	     -e 's#RM_IHPSG13_2P_512x32_c2_bm_bist#RM_IHPSG13_1P_256x64_c2_bm_bist#' $(ECO2_DESIGN) > $@.new
	@for file in rtl/single_port/line_buffer_ram.sv rtl/single_port/line_store.sv RM_IHPSG13_1P_256x64_c2_bm_bist; do \
	    grep -q "\"$$file\"" $@.new || { echo "single-port sources: $@ does not name $$file"; rm -f $@.new; exit 1; }; done
	@mv $@.new $@
	@echo "single-port sources: $@ written from $(ECO2_DESIGN)"

# Judging the floorplan at placement: worst slack of each stream's port paths,
# nets crossing between bands and a trial global routing of the placement
.PHONY: placement-review

placement-review: $(RESULTS)/5_detail_place.odb
	@mkdir -p $(LOGS)
	@$(PNR) flow/placement_review.tcl > $(LOGS)/placement_review.log 2>&1 \
	    || { tail -n 25 $(LOGS)/placement_review.log; echo "placement-review: failed, log in $(LOGS)/placement_review.log"; exit 1; }
	@cat $(REPORTS)/placement_review.rpt

# ------------------------------------------------------------------------------
# Line store test
# ------------------------------------------------------------------------------

# The line store alone against the plain model of tests/line_store_tb.sv.
# Release 1.4's two-port line store runs first, since the model must pass
# there before it can judge release 2.0's single-port line store.
.PHONY: line-store-test line-store-test-bad

LINE_STORE_BUILD     := build/line_store
LINE_STORE_SECONDS   := 120
LINE_STORE_BAD_CASE  := tests/cases/line_store_bad.patch
LINE_STORE_RTL_2P    := rtl/clock_gate.sv rtl/line_buffer_ram.sv rtl/line_store.sv
LINE_STORE_RTL_1P    := rtl/clock_gate.sv rtl/single_port/line_buffer_ram.sv rtl/single_port/line_store.sv
LINE_STORE_CELLS     := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LINE_STORE_MODELS_2P := $(LINE_STORE_CELLS) \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
LINE_STORE_MODELS_1P := $(LINE_STORE_CELLS) \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Runs line_store_tb on file list $(1) with models $(2), log $(3). A crash,
# a time-out or a log without the verdict line fails.
define line_store_run
timeout $(LINE_STORE_SECONDS) $(call simulate_rtl,$(1),line_store_tb,$(SIM_SEED),$(2)) > $(3) 2>&1; status=$$?; \
[ $$status -ne 124 ] || echo "line-store: no result within $(LINE_STORE_SECONDS) s" >> $(3); \
grep -E '^line-store: ' $(3); \
grep -qE '^line-store: (PASS|FAIL)' $(3) || tail -n 5 $(3); \
[ $$status -eq 0 ] && grep -q '^line-store: PASS' $(3)
endef

line-store-test:
	@mkdir -p $(LINE_STORE_BUILD)
	@printf '%s\n' $(LINE_STORE_RTL_2P) tests/line_store_tb.sv > $(LINE_STORE_BUILD)/two_port.f
	@printf '%s\n' $(LINE_STORE_RTL_1P) tests/line_store_tb.sv > $(LINE_STORE_BUILD)/single_port.f
	@echo "line-store-test: release 1.4, two-port line store"
	@$(call line_store_run,$(LINE_STORE_BUILD)/two_port.f,$(LINE_STORE_MODELS_2P),$(LINE_STORE_BUILD)/two_port.log); \
	two_port=$$?; \
	echo "line-store-test: release 2.0, single-port line store"; \
	$(call line_store_run,$(LINE_STORE_BUILD)/single_port.f,$(LINE_STORE_MODELS_1P),$(LINE_STORE_BUILD)/single_port.log); \
	single_port=$$?; \
	[ $$two_port -eq 0 ] || echo "line-store-test: the model fails release 1.4's line store"; \
	[ $$two_port -eq 0 ] && [ $$single_port -eq 0 ]

# The single-port line store without the held write of odd stripes must fail,
# and name a pixel of the last stored pair (columns w - 3 and w - 2) of an odd
# stripe, which the unpatched line store never does
line-store-test-bad: $(LINE_STORE_BAD_CASE)
	@rm -rf $(LINE_STORE_BUILD)/bad
	@mkdir -p $(LINE_STORE_BUILD)/bad
	@cp -r rtl $(LINE_STORE_BUILD)/bad/
	@patch -s -p1 -d $(LINE_STORE_BUILD)/bad --no-backup-if-mismatch < $(LINE_STORE_BAD_CASE) \
	    || { echo "line-store-test-bad: $(LINE_STORE_BAD_CASE) no longer applies"; exit 1; }
	@printf '%s\n' $(addprefix $(LINE_STORE_BUILD)/bad/,$(LINE_STORE_RTL_1P)) tests/line_store_tb.sv > $(LINE_STORE_BUILD)/bad/files.f
	@if $(call line_store_run,$(LINE_STORE_BUILD)/bad/files.f,$(LINE_STORE_MODELS_1P),$(LINE_STORE_BUILD)/bad/line_store.log); then \
	    echo "line-store-test-bad: the test passed $(LINE_STORE_BAD_CASE)"; exit 1; fi
	@grep -q '^line-store: FAIL' $(LINE_STORE_BUILD)/bad/line_store.log \
	    || { echo "line-store-test-bad: stopped without a verdict"; exit 1; }
	@awk '/^line-store: mismatch on width/ { width = $$5 + 0; column = $$NF + 0; \
	        if (width % 2 == 1 && column >= width - 3) found = 1 } END { exit !found }' \
	    $(LINE_STORE_BUILD)/bad/line_store.log \
	    || { echo "line-store-test-bad: no mismatch on the last stored pair of an odd stripe"; exit 1; }
	@echo "line-store-test-bad: failed as expected on the last stored pair of an odd stripe"

# ------------------------------------------------------------------------------
# Stream join test
# ------------------------------------------------------------------------------

# Release 2.0's block with one input two beats behind the others through
# stripe and frame ends, from a source that advances its inputs together and
# from sources that hold back one of a stripe's last three beats.
.PHONY: stream-join-test stream-join-test-bad

STREAM_JOIN_BUILD    := build/stream_join
STREAM_JOIN_SECONDS  := 120
STREAM_JOIN_BAD_CASE := tests/cases/stream_join_bad.patch
STREAM_JOIN_RTL      := knapweed_dsr.sv skid_buffer.sv stream_ingress.sv stripe_sequencer.sv
STREAM_JOIN_MODELS   := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Writes the RTL files of release 2.0's description to list $(1)
define stream_join_files
$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(SINGLE_PORT_DESIGN) > $(1)
endef

# Runs stream_join_tb on file list $(1), log $(2). A crash, a time-out or a
# log without the verdict line fails.
define stream_join_run
timeout $(STREAM_JOIN_SECONDS) $(call simulate_rtl,$(1),stream_join_tb,$(SIM_SEED),$(STREAM_JOIN_MODELS)) > $(2) 2>&1; status=$$?; \
[ $$status -ne 124 ] || echo "stream-join: no result within $(STREAM_JOIN_SECONDS) s" >> $(2); \
grep -E '^stream-join: ' $(2); \
grep -qE '^stream-join: (PASS|FAIL)' $(2) || tail -n 5 $(2); \
[ $$status -eq 0 ] && grep -q '^stream-join: PASS' $(2)
endef

stream-join-test: $(SINGLE_PORT_DESIGN)
	@mkdir -p $(STREAM_JOIN_BUILD)
	@$(call stream_join_files,$(STREAM_JOIN_BUILD)/files.f)
	@echo tests/stream_join_tb.sv >> $(STREAM_JOIN_BUILD)/files.f
	@echo "stream-join-test: release 2.0, seed $(SIM_SEED)"
	@$(call stream_join_run,$(STREAM_JOIN_BUILD)/files.f,$(STREAM_JOIN_BUILD)/stream_join.log)

# Release 2.0's sources with the ingress and sequencer that stop every input
# at one limit counted from the join. The test must fail with a stall at a
# stripe end under the source that advances its inputs together, and with a
# short lead after a held last beat of a stripe.
stream-join-test-bad: $(STREAM_JOIN_BAD_CASE) $(SINGLE_PORT_DESIGN)
	@rm -rf $(STREAM_JOIN_BUILD)/bad
	@mkdir -p $(STREAM_JOIN_BUILD)/bad
	@cp -r rtl $(STREAM_JOIN_BUILD)/bad/ && cp -r $(ECO2_SOURCES)/rtl/. $(STREAM_JOIN_BUILD)/bad/rtl/
	@patch -s -p1 -d $(STREAM_JOIN_BUILD)/bad --no-backup-if-mismatch < $(STREAM_JOIN_BAD_CASE) \
	    || { echo "stream-join-test-bad: $(STREAM_JOIN_BAD_CASE) no longer applies"; exit 1; }
	@$(call stream_join_files,$(STREAM_JOIN_BUILD)/bad/release.f)
	@sed -e 's#^$(ECO2_SOURCES)/##' -e 's#^rtl/#$(STREAM_JOIN_BUILD)/bad/rtl/#' $(STREAM_JOIN_BUILD)/bad/release.f \
	    > $(STREAM_JOIN_BUILD)/bad/files.f
	@for file in $(STREAM_JOIN_RTL); do \
	    grep -qx "$(STREAM_JOIN_BUILD)/bad/rtl/$$file" $(STREAM_JOIN_BUILD)/bad/files.f \
	        || { echo "stream-join-test-bad: the file list does not name the patched $$file"; exit 1; }; done
	@echo tests/stream_join_tb.sv >> $(STREAM_JOIN_BUILD)/bad/files.f
	@if $(call stream_join_run,$(STREAM_JOIN_BUILD)/bad/files.f,$(STREAM_JOIN_BUILD)/bad/stream_join.log); then \
	    echo "stream-join-test-bad: the test passed $(STREAM_JOIN_BAD_CASE)"; exit 1; fi
	@grep -q '^stream-join: FAIL' $(STREAM_JOIN_BUILD)/bad/stream_join.log \
	    || { echo "stream-join-test-bad: stopped without a verdict"; exit 1; }
	@grep -q '^stream-join: lockstep.*: stalled at the end of a stripe' $(STREAM_JOIN_BUILD)/bad/stream_join.log \
	    || { echo "stream-join-test-bad: no stall at a stripe end"; exit 1; }
	@grep -q '^stream-join: held.*(short lead at the end of a stripe)' $(STREAM_JOIN_BUILD)/bad/stream_join.log \
	    || { echo "stream-join-test-bad: no short lead at a stripe end"; exit 1; }
	@echo "stream-join-test-bad: failed as expected, stalled and short lead at a stripe end"

# ------------------------------------------------------------------------------
# Release 2.0 sign-off and continuous integration
# ------------------------------------------------------------------------------

.PHONY: single-port-signoff ci-single-port single-port-kit-drc-bad

SINGLE_PORT_CONFIGURATION := signoff/$(DESIGN)_1p.toml
SINGLE_PORT_SIGNOFF_JOBS  ?= 5
SINGLE_PORT_SIGNOFF_OUT   := build/signoff/$(DESIGN)-1p

single-port-signoff:
	@for file in $(SINGLE_PORT_CONFIGURATION) $(SINGLE_PORT_DESIGN) $(SINGLE_PORT_RESULTS)/final.def; do \
	    test -s $$file || { echo "single-port-signoff: $$file is missing"; exit 1; }; done
	signoff run $(SINGLE_PORT_CONFIGURATION) -j $(SINGLE_PORT_SIGNOFF_JOBS) --out $(SINGLE_PORT_SIGNOFF_OUT)

# The locked bench with both patches on release 2.0's RTL, the directed
# line-store test with its bad case, and the synthesized netlist against its
# RTL
ci-single-port: $(SINGLE_PORT_DESIGN)
	@status=0; \
	signoff run $(SINGLE_PORT_CONFIGURATION) --only lock,design,bench -j 4 --out build/signoff/ci-single-port-function || status=1; \
	$(MAKE) --no-print-directory line-store-test line-store-test-bad || status=1; \
	{ $(MAKE) --no-print-directory GRADE=135 SPARES=1 MEMORY=1P synth \
	    && $(MAKE) --no-print-directory GRADE=135 SPARES=1 MEMORY=1P equivalence; } || status=1; \
	exit $$status

# ==============================================================================
# Fabric reset release
# ==============================================================================

# The chip releases fabric_rst_n on fabric_clk, so each register that it
# resets through buffers alone must have a recovery and a removal check
# against fabric_clk in the func mode. The check reads the database of
# RESET_RELEASE_STAGE as it stands, by default the globally placed design
# that CI's flow ends with. RESET_RELEASE_MODELS names func models that must
# carry both arcs of the port, which the hand-off gives it.
.PHONY: check-reset-release check-reset-release-bad

RESET_RELEASE_STAGE    ?= 4_global_place
RESET_RELEASE_MODELS   ?=
RESET_RELEASE_BAD_CASE := tests/cases/reset_release_bad.sdc

# $(call reset_release_run,REPORT,LOG,ENVIRONMENT)
define reset_release_run
RESET_RELEASE_STAGE=$(RESET_RELEASE_STAGE) RESET_RELEASE_REPORT=$(1) $(3) $(PNR) flow/check_reset_release.tcl > $(2) 2>&1
endef

check-reset-release:
	@mkdir -p $(LOGS)
	@$(call reset_release_run,$(REPORTS)/reset_release.rpt,$(LOGS)/check_reset_release.log,RESET_RELEASE_MODELS="$(RESET_RELEASE_MODELS)"); \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) |^reset-release: ' $(LOGS)/check_reset_release.log \
	        || tail -n 5 $(LOGS)/check_reset_release.log; \
	    [ $$status -eq 0 ] && grep -q '^reset-release: PASS' $(LOGS)/check_reset_release.log

# The former lines of the fabric reset, read after the func constraints,
# must fail the recovery checks on their max delay and the removal checks on
# their false path, with the registers found
check-reset-release-bad: $(RESET_RELEASE_BAD_CASE)
	@mkdir -p $(LOGS)
	@if $(call reset_release_run,$(REPORTS)/reset_release_bad.rpt,$(LOGS)/check_reset_release_bad.log,RESET_RELEASE_CASE=$(RESET_RELEASE_BAD_CASE)); then \
	    echo "check-reset-release-bad: the check passed $(RESET_RELEASE_BAD_CASE)"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_reset_release_bad.log \
	    || { tail -n 5 $(LOGS)/check_reset_release_bad.log; echo "check-reset-release-bad: stopped without a verdict"; exit 1; }
	@grep -q '^PASS registers ' $(LOGS)/check_reset_release_bad.log \
	    && grep -q '^reset-release: recovery fault: .* bounded by a max_delay' $(LOGS)/check_reset_release_bad.log \
	    && grep -q '^reset-release: removal fault: .* no constrained path' $(LOGS)/check_reset_release_bad.log \
	    || { echo "check-reset-release-bad: the case did not fail on both checks of the registers found"; exit 1; }
	@echo "check-reset-release-bad: failed as expected"

# ==============================================================================
# Release 2.0: hand-off and metal-only trial
# ==============================================================================

# The views of release 2.0 are release 1.4's, written from its own layout and
# read back: GDS, abstract, Liberty of three modes at both corners with the
# model check, netlists, parasitics, constraints by mode, both IR reports
# from the own checks' measure folder, and the spare list with its map over
# the column floorplan. Like the other hand-offs, they read the layout and
# the IR reports as they stand, so make GRADE=135 SPARES=1 MEMORY=1P final
# and the IR runs of release 2.0's own checks, which write their voltages
# into SINGLE_PORT_MEASURE, come first.
.PHONY: single-port-picture single-port-handoff single-port-handoff-bad

SINGLE_PORT_VARIABLES := GRADE=135 SPARES=1 MEMORY=1P
SINGLE_PORT_CHECKS    := $(SINGLE_PORT_RESULTS)_checks
SINGLE_PORT_MEASURE   ?= $(SINGLE_PORT_CHECKS)/measure
SINGLE_PORT_HANDOFF   := $(SINGLE_PORT_RESULTS)/handoff
SINGLE_PORT_PICTURE   := $(SINGLE_PORT_RESULTS)/reports/spares.png

single-port-picture:
	@$(MAKE) --no-print-directory spares-picture $(SINGLE_PORT_VARIABLES) SPARES_RESULTS=$(SINGLE_PORT_RESULTS) \
	    SPARES_PICTURE=$(SINGLE_PORT_PICTURE) SPARES_PICTURE_OPTIONS=--label-macros

single-port-handoff:
	@$(MAKE) --no-print-directory handoff $(SINGLE_PORT_VARIABLES) IR_VOLTAGES=$(SINGLE_PORT_MEASURE)
	@$(MAKE) --no-print-directory single-port-picture
	@cp $(SINGLE_PORT_RESULTS)/spares.tsv $(SINGLE_PORT_HANDOFF)/$(DESIGN)_spares.tsv
	@cp $(SINGLE_PORT_PICTURE) $(SINGLE_PORT_HANDOFF)/$(DESIGN)_spares.png
	@echo "handoff: spare list $(SINGLE_PORT_HANDOFF)/$(DESIGN)_spares.tsv and map $(DESIGN)_spares.png"

# The spoiled abstract, slow model and constraints must each fail on
# release 2.0's own views
single-port-handoff-bad:
	@status=0; \
	$(MAKE) --no-print-directory handoff-bad $(SINGLE_PORT_VARIABLES) HANDOFF_BAD=$(SINGLE_PORT_CHECKS)/handoff_bad || status=1; \
	$(MAKE) --no-print-directory model-check-bad $(SINGLE_PORT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory handoff-constraints-bad $(SINGLE_PORT_VARIABLES) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Metal-only trial on release 2.0
# ------------------------------------------------------------------------------

# The trial list, traced on release 2.0's final netlist, sets the function
# revision of ID from 2 to 3 on a copy of the layout in its own folder. The
# AHB reads of both final netlists must give each its own ID, and sign-off's
# frozen check alone holds the base layers, the layers above Metal4, ports,
# pins, pin order and outline to the release's final DEF. The changed paths
# are also timed on the release, for comparison, and the per-layer
# comparison of the two GDS files lists the masks that the change re-spins.
.PHONY: single-port-eco-trial single-port-eco-start single-port-eco-trial-bad single-port-eco-function-bad \
        single-port-eco-cells-bad

SINGLE_PORT_TRIAL        := tests/cases/eco_metal_trial_1p.txt
SINGLE_PORT_TRIAL_OUT    ?= build/eco_metal_trial_1p
SINGLE_PORT_TRIAL_BAD    := build/eco_metal_trial_1p_bad
SINGLE_PORT_TRIAL_FROZEN := signoff/$(DESIGN)_1p_eco_trial.toml
SINGLE_PORT_TRIAL_IDS    := ECO_METAL_RELEASE_ID=4b441212 ECO_METAL_TRIAL_ID=4b441312
SINGLE_PORT_TRIAL_SIGNOFF = build/signoff/single-port-eco-trial

single-port-eco-trial:
	@$(MAKE) --no-print-directory eco-metal $(SINGLE_PORT_VARIABLES) ECO_METAL_CHANGES=$(SINGLE_PORT_TRIAL) \
	    ECO_METAL_OUT=$(SINGLE_PORT_TRIAL_OUT)
	@$(MAKE) --no-print-directory single-port-eco-start $(SINGLE_PORT_VARIABLES)
	@status=0; \
	$(MAKE) --no-print-directory eco-metal-id $(SINGLE_PORT_VARIABLES) $(SINGLE_PORT_TRIAL_IDS) \
	    ECO_METAL_TRIAL_OUT=$(SINGLE_PORT_TRIAL_OUT) || status=1; \
	signoff run $(SINGLE_PORT_TRIAL_FROZEN) --only frozen -D release=$(SINGLE_PORT_RESULTS) \
	    -D trial=$(SINGLE_PORT_TRIAL_OUT) --out $(SINGLE_PORT_TRIAL_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(SINGLE_PORT_RESULTS)/final.gds \
	    MASK_AFTER=$(SINGLE_PORT_TRIAL_OUT)/final.gds MASK_ALLOW= MASK_REPORT=$(SINGLE_PORT_TRIAL_OUT)/reports/mask_changes.rpt \
	    || status=1; \
	exit $$status

# The stage's settings and macro views are release 2.0's only under MEMORY=1P
single-port-eco-start:
	@test "$(MEMORY)" = 1P || { echo "single-port-eco-start: give $(SINGLE_PORT_VARIABLES)"; exit 1; }
	@test -s $(SINGLE_PORT_TRIAL_OUT)/eco_metal_nets.txt || { echo "single-port-eco-start: no trial in $(SINGLE_PORT_TRIAL_OUT)"; exit 1; }
	@echo "single-port-eco-trial: changed paths of release 2.0, for comparison"
	@FLOW_RESULTS=$(SINGLE_PORT_TRIAL_OUT) ECO_METAL_TIMING_ONLY=1 ECO_METAL_LAYOUT=$(SINGLE_PORT_RESULTS)/final.def \
	    ECO_METAL_NETS=$(SINGLE_PORT_TRIAL_OUT)/eco_metal_nets.txt $(PNR) flow/eco_metal_final.tcl \
	    > $(SINGLE_PORT_TRIAL_OUT)/logs/eco_metal_start.log 2>&1 \
	    || { tail -n 25 $(SINGLE_PORT_TRIAL_OUT)/logs/eco_metal_start.log; echo "single-port-eco-start: failed, log in $(SINGLE_PORT_TRIAL_OUT)/logs/eco_metal_start.log"; exit 1; }

# The function checks must stop a list whose decode net is another port's
# read net (net13396 feeds hrdata[3]), and the stage must stop on a moved
# spare and an added buffer. Neither may leave a layout.
single-port-eco-trial-bad:
	@status=0; \
	for case in function cells; do $(MAKE) --no-print-directory single-port-eco-$$case-bad || status=1; done; \
	exit $$status

single-port-eco-function-bad:
	@rm -rf $(SINGLE_PORT_TRIAL_BAD)/function
	@mkdir -p $(SINGLE_PORT_TRIAL_BAD)/function
	@sed -E 's/\bnet13395\b/net13396/g' $(SINGLE_PORT_TRIAL) > $(SINGLE_PORT_TRIAL_BAD)/function/changes.txt
	@! cmp -s $(SINGLE_PORT_TRIAL) $(SINGLE_PORT_TRIAL_BAD)/function/changes.txt \
	    || { echo "single-port-eco-function-bad: the list was not spoiled"; exit 1; }
	@if ( $(MAKE) --no-print-directory eco-metal $(SINGLE_PORT_VARIABLES) ECO_METAL_CHANGES=$(SINGLE_PORT_TRIAL_BAD)/function/changes.txt \
	    ECO_METAL_OUT=$(SINGLE_PORT_TRIAL_BAD)/function/out ) > $(SINGLE_PORT_TRIAL_BAD)/function/eco.log 2>&1; then \
	    echo "single-port-eco-function-bad: the stage ran with another port's read net"; exit 1; fi
	@grep -E '^FLOW ERROR|^eco-metal: ' $(SINGLE_PORT_TRIAL_BAD)/function/out/logs/eco_metal.log | head -n 8
	@grep -qF 'net13396 reaches hrdata[3] through buffers, not hrdata[30]' $(SINGLE_PORT_TRIAL_BAD)/function/out/logs/eco_metal.log \
	    && grep -qF 'output13416/A sits on net13395, not on net13396' $(SINGLE_PORT_TRIAL_BAD)/function/out/logs/eco_metal.log \
	    || { echo "single-port-eco-function-bad: the stage did not stop on the function checks"; exit 1; }
	@test ! -e $(SINGLE_PORT_TRIAL_BAD)/function/out/final.def \
	    || { echo "single-port-eco-function-bad: a layout was left"; exit 1; }
	@echo "single-port-eco-function-bad: failed as expected"

single-port-eco-cells-bad:
	@$(MAKE) --no-print-directory eco-metal-bad $(SINGLE_PORT_VARIABLES) ECO_METAL_TRIAL=$(SINGLE_PORT_TRIAL) \
	    ECO_METAL_BAD=$(SINGLE_PORT_TRIAL_BAD)/cells

# ==============================================================================
# Release 2.0: own checks
# ==============================================================================

# Release 1.4's own checks on release 2.0's layout, read as it stands, with
# work folders of their own. MEMORY=1P names the layout, the single-port RTL,
# its macro model and the settings of the die, on which the floorplan check
# takes its columns branch. The bench is release 1.4's patched bench. The
# spare check runs on the placed and the final database, since the islands
# are new on this die.
.PHONY: single-port-checks single-port-checks-bad single-port-kit-drc single-port-floorplan single-port-floorplan-bad

SINGLE_PORT_CHECK_LIST    := check-taps activity measure scan-sim reset-x bench-flooded check-spares
SINGLE_PORT_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad check-spares-bad reset-x-bad bench-flooded-bad

# Bad cases that name the taps, islands and spares of this die
SINGLE_PORT_TAPS_BAD   := tests/cases/taps_1p_bad.toml
SINGLE_PORT_SPARES_BAD := spares_1p_bad:list coverage_1p_bad:coverage islands_1p_bad:islands taps_bad:taps \
                          places_1p_bad:places

SINGLE_PORT_OVERRIDES = GRADE=135 SPARES=1 MEMORY=1P LOGS=$(SINGLE_PORT_CHECKS)/logs \
                        BENCH_FILES="$(ECO2_BENCH_FILES)" \
                        TAPS_CONFIGURATION=$(SINGLE_PORT_CONFIGURATION) TAPS_BAD_CASE=$(SINGLE_PORT_TAPS_BAD) \
                        SPARES_BAD_CASES="$(SINGLE_PORT_SPARES_BAD)" \
                        SPARES_BAD_REMOVED=spare_unit_registers_xor2_0 SPARES_BAD_MOVED=spare_grid_band_4_0_05_nand2_0 \
                        MEASURE_DIR=$(SINGLE_PORT_CHECKS)/measure SIM_BUILD=$(SINGLE_PORT_CHECKS)/scan_sim \
                        BAD_SOURCES=$(ECO2_SOURCES)

single-port-checks: $(SINGLE_PORT_DESIGN)
	@status=0; \
	for check in $(SINGLE_PORT_CHECK_LIST); do $(MAKE) --no-print-directory $$check $(SINGLE_PORT_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory check-spares SPARES_STAGE=5_detail_place $(SINGLE_PORT_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory single-port-floorplan || status=1; \
	exit $$status

single-port-checks-bad: $(SINGLE_PORT_DESIGN)
	@status=0; \
	for check in $(SINGLE_PORT_BAD_LIST); do $(MAKE) --no-print-directory $$check $(SINGLE_PORT_OVERRIDES) || status=1; done; \
	$(MAKE) --no-print-directory single-port-floorplan-bad || status=1; \
	exit $$status

# The merged GDS must hold the drawn layout of every placed master, the
# eleven single-port macros among them, before the deck runs on it
single-port-kit-drc:
	@mkdir -p $(SINGLE_PORT_CHECKS)/kit_drc_input
	@$(PYTHON_EXE) flow/readback_gds.py --gds $(SINGLE_PORT_RESULTS)/final.gds --def $(SINGLE_PORT_RESULTS)/final.def \
	    --top $(DESIGN) --macro RM_IHPSG13_1P_256x64_c2_bm_bist --fill sg13g2_fill_ \
	    > $(SINGLE_PORT_CHECKS)/kit_drc_input/readback_gds.txt 2>&1; status=$$?; \
	    cat $(SINGLE_PORT_CHECKS)/kit_drc_input/readback_gds.txt; \
	    [ $$status -eq 0 ] && grep -qE '^gds +11 instances of RM_IHPSG13_1P_256x64_c2_bm_bist drawn on [1-9]' \
	        $(SINGLE_PORT_CHECKS)/kit_drc_input/readback_gds.txt \
	    || { echo "single-port-kit-drc: the GDS lacks the single-port macro layouts"; exit 1; }
	@$(MAKE) --no-print-directory kit-drc GRADE=135 SPARES=1 MEMORY=1P \
	    KIT_DRC_GDS=$(SINGLE_PORT_RESULTS)/final.gds KIT_DRC_DIR=$(SINGLE_PORT_CHECKS)/kit_drc \
	    KIT_DRC_SUMMARY_OPTIONS="$(SINGLE_PORT_KIT_DRC_OPTIONS)"

# The kit's single-port macro layout holds Metal1 pin shapes off the 5 nm
# grid (rule metal1_pin_Offgrid, 1,024 markers in each macro, run 13). Those
# markers are listed apart when they lie inside a placed macro; the same
# rule anywhere else fails. The runner exits 1 on those markers too, so only
# an exit with no marker at all fails the run. The bad cases move one of
# them into the channel, and empty the database of a run that exited with 1.
SINGLE_PORT_MACRO           := RM_IHPSG13_1P_256x64_c2_bm_bist
SINGLE_PORT_KIT_DRC_OPTIONS := --def $(SINGLE_PORT_RESULTS)/final.def --lef $(KIT_SRAM)/lef/$(SINGLE_PORT_MACRO).lef \
                               --macro $(SINGLE_PORT_MACRO) --macro-rules metal1_pin_Offgrid
SINGLE_PORT_KIT_DRC_BAD     := $(SINGLE_PORT_CHECKS)/kit_drc_bad
SINGLE_PORT_KIT_DRC_EMPTY   := $(SINGLE_PORT_CHECKS)/kit_drc_empty_bad

single-port-kit-drc-bad: tests/cases/kit_drc_macro_bad.py
	@test -s $(SINGLE_PORT_CHECKS)/kit_drc/summary.txt || { echo "single-port-kit-drc-bad: run single-port-kit-drc first"; exit 1; }
	@rm -rf $(SINGLE_PORT_KIT_DRC_BAD) $(SINGLE_PORT_KIT_DRC_BAD)_summary.txt $(SINGLE_PORT_KIT_DRC_BAD)_summary.out
	@cp -r $(SINGLE_PORT_CHECKS)/kit_drc $(SINGLE_PORT_KIT_DRC_BAD)
	@rm -f $(SINGLE_PORT_KIT_DRC_BAD)/summary.txt
	@$(PYTHON_EXE) tests/cases/kit_drc_macro_bad.py $(SINGLE_PORT_KIT_DRC_BAD)
	@if $(PYTHON_EXE) flow/kit_drc_summary.py --run-dir $(SINGLE_PORT_KIT_DRC_BAD) --gds $(SINGLE_PORT_RESULTS)/final.gds \
	    --status 0 --seconds 0 --report $(SINGLE_PORT_KIT_DRC_BAD)_summary.txt $(SINGLE_PORT_KIT_DRC_OPTIONS) \
	    > $(SINGLE_PORT_KIT_DRC_BAD)_summary.out 2>&1; then \
	    cat $(SINGLE_PORT_KIT_DRC_BAD)_summary.out; echo "single-port-kit-drc-bad: a marker outside the macros passed"; exit 1; fi
	@grep -q '^kit-drc: FAIL 1 markers in 1 rules' $(SINGLE_PORT_KIT_DRC_BAD)_summary.txt \
	    || { cat $(SINGLE_PORT_KIT_DRC_BAD)_summary.txt; echo "single-port-kit-drc-bad: did not fail on the moved marker alone"; exit 1; }
	@echo "single-port-kit-drc-bad: failed as expected on a metal1_pin_Offgrid marker outside the macros"
	@rm -rf $(SINGLE_PORT_KIT_DRC_EMPTY) $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.txt $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.out
	@cp -r $(SINGLE_PORT_CHECKS)/kit_drc $(SINGLE_PORT_KIT_DRC_EMPTY)
	@rm -f $(SINGLE_PORT_KIT_DRC_EMPTY)/summary.txt
	@$(PYTHON_EXE) tests/cases/kit_drc_empty_bad.py $(SINGLE_PORT_KIT_DRC_EMPTY)
	@if $(PYTHON_EXE) flow/kit_drc_summary.py --run-dir $(SINGLE_PORT_KIT_DRC_EMPTY) --gds $(SINGLE_PORT_RESULTS)/final.gds \
	    --status 1 --seconds 0 --report $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.txt $(SINGLE_PORT_KIT_DRC_OPTIONS) \
	    > $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.out 2>&1; then \
	    cat $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.out; echo "single-port-kit-drc-bad: a failed run with no marker passed"; exit 1; fi
	@grep -q '^kit-drc: the deck exited with 1 and left no marker' $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.txt \
	    || { cat $(SINGLE_PORT_KIT_DRC_EMPTY)_summary.txt; echo "single-port-kit-drc-bad: did not fail on the empty run"; exit 1; }
	@echo "single-port-kit-drc-bad: failed as expected on a run that exited with 1 and left no marker"

# Floorplan of two macro columns: the placed database is held to every item,
# the ingress fence among them, and the final one to all but utilization.
# The bad case spoils both, and each item that it spoils must fail on both,
# utilization on the placed one.
SINGLE_PORT_FLOORPLAN       := $(SINGLE_PORT_CHECKS)/floorplan
SINGLE_PORT_FLOORPLAN_ENV   := FLOW_GRADE=135 FLOW_SPARES=1 FLOW_MEMORY=1P
SINGLE_PORT_FLOORPLAN_ITEMS := outline utilization macro_legal macro_orientation macro_rows keepouts pin_sides \
                               fence routing_layers scan_chains
SINGLE_PORT_FLOORPLAN_BAD   := tests/cases/floorplan_1p_bad.tcl
SINGLE_PORT_FLOORPLAN_FAILS := utilization macro_orientation macro_rows keepouts pin_sides fence routing_layers \
                               scan_chains

single-port-floorplan:
	@echo "single-port-floorplan: $(SINGLE_PORT_RESULTS)/5_detail_place.odb and $(SINGLE_PORT_RESULTS)/final.odb"
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/5_detail_place.odb,$(SINGLE_PORT_FLOORPLAN)/placed,$(SINGLE_PORT_FLOORPLAN_ENV))
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/final.odb,$(SINGLE_PORT_FLOORPLAN)/final,$(SINGLE_PORT_FLOORPLAN_ENV))
	@$(call grade_floorplan_judge,$(SINGLE_PORT_FLOORPLAN)/placed,$(SINGLE_PORT_FLOORPLAN)/final,$(SINGLE_PORT_FLOORPLAN)/floorplan.rpt,$(SINGLE_PORT_FLOORPLAN_ITEMS)); \
	    status=$$?; cat $(SINGLE_PORT_FLOORPLAN)/floorplan.rpt; exit $$status

single-port-floorplan-bad: $(SINGLE_PORT_FLOORPLAN_BAD)
	@echo "single-port-floorplan-bad: both databases with $(SINGLE_PORT_FLOORPLAN_BAD)"
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/5_detail_place.odb,$(SINGLE_PORT_FLOORPLAN)/bad_placed,$(SINGLE_PORT_FLOORPLAN_ENV) FLOW_CHECK_CASE=$(abspath $(SINGLE_PORT_FLOORPLAN_BAD)))
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/final.odb,$(SINGLE_PORT_FLOORPLAN)/bad_final,$(SINGLE_PORT_FLOORPLAN_ENV) FLOW_CHECK_CASE=$(abspath $(SINGLE_PORT_FLOORPLAN_BAD)))
	@if $(call grade_floorplan_judge,$(SINGLE_PORT_FLOORPLAN)/bad_placed,$(SINGLE_PORT_FLOORPLAN)/bad_final,$(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt,$(SINGLE_PORT_FLOORPLAN_ITEMS)); then \
	    cat $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt; echo "single-port-floorplan-bad: the check passed $(SINGLE_PORT_FLOORPLAN_BAD)"; exit 1; fi
	@grep -E '^FAIL |^check:' $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt
	@for item in $(SINGLE_PORT_FLOORPLAN_FAILS); do \
	    grep -q "^FAIL placed $$item$$" $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt \
	        || { echo "single-port-floorplan-bad: $$item was not caught on the placed database"; exit 1; }; done
	@for item in $(filter-out utilization,$(SINGLE_PORT_FLOORPLAN_FAILS)); do \
	    grep -q "^FAIL final $$item$$" $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt \
	        || { echo "single-port-floorplan-bad: $$item was not caught on the final database"; exit 1; }; done
	@echo "single-port-floorplan-bad: failed as expected on $(SINGLE_PORT_FLOORPLAN_FAILS)"
