# ==============================================================================
# Makefile : flow stages of knapweed_dsr
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN               := knapweed_dsr
MEDIAN_TAPS          ?= 18
override NUM_THREADS := 4

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# This checkout builds release 2.0 alone: the 135 MHz grade with spare cells
# on single-port macros, each holding a line as pixel pairs, synthesized in
# full from release 1.4's sources with the single-port line store and laid
# out on a die of its own. Releases 1.0 to 1.4, with the ECO stage of release
# 1.1 and the metal-only change of release 1.4, are built at commit 4c45a21.
SINGLE_PORT_VARIABLES := GRADE=135 SPARES=1 MEMORY=1P
SINGLE_PORT_RESULTS   := build/$(DESIGN)_1p
SINGLE_PORT_DESIGN    := $(SINGLE_PORT_RESULTS)/design.json
SINGLE_PORT_SOURCE    := build/eco2/src
SINGLE_PORT_FILES     := rtl/single_port/line_buffer_ram.sv rtl/single_port/line_store.sv

# The stage targets build only when given the release's variables, as in
# make GRADE=135 SPARES=1 MEMORY=1P final, because up to commit 4c45a21 the
# same targets without them built release 1.0.
STAGE_GOALS     := synth floorplan power_grid gpl place clock_tree route eco final picture placement-review \
                   check-floorplan check-floorplan-bad
REQUESTED_GOALS := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))

ifeq ($(strip $(GRADE)$(SPARES)$(MEMORY)),)
$(foreach goal,$(filter $(STAGE_GOALS) $(SINGLE_PORT_RESULTS)/%,$(REQUESTED_GOALS)), \
    $(error make $(goal) builds release 2.0 only with $(SINGLE_PORT_VARIABLES), and releases 1.0 to 1.4 are built at commit 4c45a21))
else ifneq ($(GRADE) $(SPARES) $(MEMORY),135 1 1P)
$(error GRADE=$(GRADE) SPARES=$(SPARES) MEMORY=$(MEMORY) is no release of this checkout: give $(SINGLE_PORT_VARIABLES) for release 2.0, and build releases 1.0 to 1.4 at commit 4c45a21)
endif

# Release 1.4's patched copy of rtl/, with the line store and macro wrapper
# of rtl/single_port/ in place of their two-port files
RELEASE_RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
RTL_FILES         := $(foreach file,$(RELEASE_RTL_FILES),$(or $(filter %/$(notdir $(file)),$(SINGLE_PORT_FILES)),$(SINGLE_PORT_SOURCE)/$(file)))
SETTINGS_FILES    := flow/settings.tcl flow/settings_1p.tcl

RESULTS := $(SINGLE_PORT_RESULTS)
REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
HASHES  := $(RESULTS)/hashes

export CORE_PERIOD_NS := 7.407
export FLOW_DESIGN    := $(DESIGN)
export FLOW_RESULTS   := $(RESULTS)
export FLOW_MACRO     := RM_IHPSG13_1P_256x64_c2_bm_bist
export FLOW_GRADE     := 135
export FLOW_SPARES    := 1
export FLOW_MEMORY    := 1P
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

$(HASHES)/synth: $(SINGLE_PORT_DESIGN) FORCE
	$(call update_hash,$(SYNTH_FILES),,MEDIAN_TAPS=$(MEDIAN_TAPS) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(HASHES)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call update_hash,$(FLOORPLAN_FILES) $(RESULTS)/1_synth.v,Design Floorplan Checks,)

$(HASHES)/power_grid: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_hash,$(POWER_GRID_FILES) $(RESULTS)/2_floorplan.odb,Design Power,)

$(HASHES)/global_place: $(RESULTS)/3_power_grid.odb FORCE
	$(call update_hash,$(GPL_FILES) $(RESULTS)/3_power_grid.odb,Design Global,)

$(HASHES)/detail_place: $(RESULTS)/4_global_place.odb FORCE
	$(call update_hash,$(PLACE_FILES) $(RESULTS)/4_global_place.odb,Design Spares Detailed,)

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
# Supply taps
# ------------------------------------------------------------------------------

.PHONY: check-taps check-taps-bad

# The supply taps of the sign-off configuration are typed in, and must sit on
# the TopMetal1 straps of the final layout, read from its DEF as it stands.
TAPS_CONFIGURATION ?= signoff/$(DESIGN)_1p.toml
TAPS_DEF           ?= $(RESULTS)/final.def
TAPS_BAD_CASE      := tests/cases/taps_1p_bad.toml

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

# Small copy for the README, reduced with ImageMagick, and the island map of
# make single-port-picture beside it
README_PICTURE_STAGE ?= placed

.PHONY: readme-picture
readme-picture:
	@test -s $(REPORTS)/$(README_PICTURE_STAGE).png || { echo "readme-picture: make the $(README_PICTURE_STAGE) picture first"; exit 1; }
	convert $(REPORTS)/$(README_PICTURE_STAGE).png -resize 800x -colors 64 doc/images/layout.png
	@test -s $(REPORTS)/spares.png || { echo "readme-picture: make single-port-picture first"; exit 1; }
	cp $(REPORTS)/spares.png doc/images/spares.png

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

# The check takes the detailed placement by default, because the cells that
# the bad case adds leave global placement, which lacks the spare islands
# and repair buffers, inside the utilization band.
CHECK_STAGE    ?= 5_detail_place
BAD_CASE       := tests/cases/floorplan_1p_bad.tcl
BAD_CASE_FAILS := utilization macro_orientation macro_rows keepouts pin_sides fence routing_layers scan_chains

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

# Runs the floorplan check on database $(1) in folder $(2), with extra
# environment $(3). The folder links the database and its spare list, so that
# no results folder gets a report.
define floorplan_run
rm -rf $(2); mkdir -p $(2); \
test -s $(1) || { echo "$@: no database at $(1)"; exit 1; }; \
ln -s $(abspath $(1)) $(2)/$(notdir $(1)); \
if [ -e $(dir $(1))spares.tsv ]; then ln -s $(abspath $(dir $(1))spares.tsv) $(2)/spares.tsv; fi; \
FLOW_RESULTS=$(2) FLOW_CHECK_STAGE=$(basename $(notdir $(1))) $(3) $(PNR) flow/check_floorplan.tcl \
    > $(2)/check_floorplan.log 2>&1; \
test -s $(2)/reports/check_floorplan.rpt || { tail -n 25 $(2)/check_floorplan.log; echo "$@: no report from $(1)"; exit 1; }
endef

# Judges the reports of the placed and final checks in folders $(1) and $(2)
# into $(3), and fails on any of items $(4) that is missing or fails. Clock
# tree, hold and timing repair add cell area after placement, so the final
# database is held to every item but utilization, which its report gives as
# info.
define floorplan_judge
{ sed 's/^/placed  /' $(1)/reports/check_floorplan.rpt; \
  sed -E 's/^(PASS|FAIL) utilization /info utilization /; s/^/final   /' $(2)/reports/check_floorplan.rpt; \
  status=0; \
  for item in $(4); do \
      grep -q "^PASS $$item " $(1)/reports/check_floorplan.rpt || { echo "FAIL placed $$item"; status=1; }; done; \
  for item in $(filter-out utilization,$(4)); do \
      grep -q "^PASS $$item " $(2)/reports/check_floorplan.rpt || { echo "FAIL final $$item"; status=1; }; done; \
  [ $$status -eq 0 ] && echo "check: PASS" || echo "check: FAIL"; } > $(3); \
grep -q '^check: PASS' $(3)
endef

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
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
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

# The spoiled RTL runs copy rtl/, put the patched sources over the copy and
# patch it, and read the release's files from there
BAD_RTL_FILES := $(patsubst $(SINGLE_PORT_SOURCE)/%,%,$(RTL_FILES))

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
	@cp -r rtl $(SIM_BUILD)/flooded_bad/ && cp -r $(SINGLE_PORT_SOURCE)/rtl/. $(SIM_BUILD)/flooded_bad/rtl/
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
	@cp -r rtl $(SIM_BUILD)/reset_x_bad/ && cp -r $(SINGLE_PORT_SOURCE)/rtl/. $(SIM_BUILD)/reset_x_bad/rtl/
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
BENCH_NAMES       := tb/knapweed_model.sv tb/knapweed_scene.sv tb/knapweed_dsr_tb.sv
BENCH_FILES       := $(addprefix $(SINGLE_PORT_SOURCE)/,$(BENCH_NAMES))
BENCH_PERIOD_NS   ?= $(CORE_PERIOD_NS)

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
# rebuilds it.

.PHONY: handoff handoff-bad

HANDOFF         := $(RESULTS)/handoff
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
# The strap that it drops lies under the middle VDD taps of the tap record.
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
SPARES_BAD_CASES   := spares_1p_bad:list coverage_1p_bad:coverage islands_1p_bad:islands taps_bad:taps \
                      places_1p_bad:places
SPARES_BAD_REMOVED := spare_unit_registers_xor2_0
SPARES_BAD_MOVED   := spare_grid_band_4_0_05_nand2_0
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
# coverage, an overloaded tie the islands, a missing tree the taps and an
# island moved onto a macro row the places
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

SIGNOFF_OUT           ?= build/signoff/$(DESIGN)-1p
WORST_PATHS_BAD       := build/worst_paths_bad
WORST_PATHS_BAD_CASE  := tests/cases/worst_paths_bad.py
WORST_PATHS_BAD_FAILS := 'mode capture has no timing folder' 'hold.rpt is missing' 'setup.rpt:[0-9]*: cannot parse'

worst-paths:
	@$(PYTHON_EXE) flow/worst_paths.py --signoff-out $(SIGNOFF_OUT) --config signoff/$(DESIGN)_1p.toml

# The copy without mode capture, without one hold report and with a row cut
# short must fail on each of the three
worst-paths-bad: $(WORST_PATHS_BAD_CASE)
	@rm -rf $(WORST_PATHS_BAD)
	@mkdir -p $(WORST_PATHS_BAD)
	@$(PYTHON_EXE) $(WORST_PATHS_BAD_CASE) $(SIGNOFF_OUT) $(WORST_PATHS_BAD)/out
	@if $(PYTHON_EXE) flow/worst_paths.py --signoff-out $(WORST_PATHS_BAD)/out --config signoff/$(DESIGN)_1p.toml \
	    > $(WORST_PATHS_BAD)/worst_paths.log 2>&1; then \
	    cat $(WORST_PATHS_BAD)/worst_paths.log; echo "worst-paths-bad: the script passed $(WORST_PATHS_BAD_CASE)"; exit 1; fi
	@grep '^worst-paths: ' $(WORST_PATHS_BAD)/worst_paths.log
	@for item in $(WORST_PATHS_BAD_FAILS); do \
	    grep -q "^worst-paths: FAIL .*$$item" $(WORST_PATHS_BAD)/worst_paths.log \
	        || { echo "worst-paths-bad: '$$item' was not caught"; exit 1; }; done
	@echo "worst-paths-bad: failed as expected"

# ==============================================================================
# Sources
# ==============================================================================

# Release 2.0's RTL and bench are rtl/ and tb/ with two patch sets applied in
# turn to copies, so that the checkout's own files stay as they are: the
# patches of eco/ (release 1.1's change) into build/eco1/src, then those of
# eco/grade_id/ (release 1.4's ID of the grade) over that into
# build/eco2/src. Each copy gets a sign-off design file that names its files,
# and release 2.0's names the single-port files of rtl/single_port/ and the
# single-port macro in place of the two-port ones.

.PHONY: eco1-sources eco2-sources single-port-sources

ECO1             := eco1
ECO1_RESULTS     := build/$(ECO1)
ECO1_SOURCES     := $(ECO1_RESULTS)/src
ECO1_HASHES      := $(ECO1_RESULTS)/hashes
ECO1_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES   := $(addprefix $(ECO1_SOURCES)/,$(RELEASE_RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1_SOURCES)/,$(BENCH_NAMES))

$(ECO1_HASHES)/sources: FORCE
	@mkdir -p $(ECO1_HASHES)
	@{ sha256sum $(ECO1_PATCHES) $(RELEASE_RTL_FILES) $(BENCH_NAMES) design.json; } | sha256sum > $@.new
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

ECO2          := eco2
ECO2_BUILD    := build/$(ECO2)
ECO2_SOURCES  := $(ECO2_BUILD)/src
ECO2_HASHES   := $(ECO2_BUILD)/hashes
ECO2_PATCHES  := $(sort $(wildcard eco/grade_id/*.patch))
ECO2_DESIGN   := $(ECO2_BUILD)/design.json
GRADE_DESIGN  := $(ECO2_BUILD)/design_135.json

# Release 1.1's design file with the grade's core period, at which the bench
# then runs
$(GRADE_DESIGN): $(ECO1_RESULTS)/design.json
	@mkdir -p $(@D)
	@$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [clock.update(period_ns=7.407, target_ns=7.407) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@
	@echo "grade 135: $@ from $< with core_clk at 7.407 ns"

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

single-port-sources: $(SINGLE_PORT_DESIGN)

# Release 1.4's design file with the two files swapped and the macro renamed
$(SINGLE_PORT_DESIGN): $(ECO2_DESIGN) $(SINGLE_PORT_FILES)
	@mkdir -p $(@D)
	@sed -e 's#$(ECO2_SOURCES)/rtl/line_buffer_ram.sv#rtl/single_port/line_buffer_ram.sv#' \
	     -e 's#$(ECO2_SOURCES)/rtl/line_store.sv#rtl/single_port/line_store.sv#' \
	     -e 's#RM_IHPSG13_2P_512x32_c2_bm_bist#RM_IHPSG13_1P_256x64_c2_bm_bist#' $(ECO2_DESIGN) > $@.new
	@for file in $(SINGLE_PORT_FILES) RM_IHPSG13_1P_256x64_c2_bm_bist; do \
	    grep -q "\"$$file\"" $@.new || { echo "single-port sources: $@ does not name $$file"; rm -f $@.new; exit 1; }; done
	@mv $@.new $@
	@echo "single-port sources: $@ written from $(ECO2_DESIGN)"

# ==============================================================================
# Metal-only ECO stage
# ==============================================================================

# make GRADE=135 SPARES=1 MEMORY=1P eco-metal ECO_METAL_CHANGES=LIST ECO_METAL_OUT=FOLDER
# rewires the listed spare pins of the release's final layout into FOLDER. It
# places, fills and repairs nothing. The router on a routed database moves
# neighbouring nets whatever their wire type, so the pin changes are made and
# routed in a scratch session read from the release's DEF, in which every
# other net is held as special wiring, and the touched nets' wiring is
# spliced into the release's DEF. The final database is read from that DEF,
# its spares and tie loads checked against the list, the changed paths timed
# in every scene, and its DEF compared net by net with the start. The
# release's folder is read as it stands and never written.
.PHONY: eco-metal eco-metal-bad eco-metal-id

ECO_METAL_START   ?= $(RESULTS)/final.def
ECO_METAL_SPARES  ?= $(dir $(ECO_METAL_START))spares.tsv
ECO_METAL_CHANGES ?=
ECO_METAL_OUT     ?=
ECO_METAL_RESULTS := final.odb final.def final.v final.gds final_min.spef final_max.spef spares.tsv patched.def \
                     eco_metal_scratch.def eco_metal_nets.txt

# Absolute path of a folder, through its links
folder_of = $(abspath $(or $(realpath $(1)),$(1)))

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
ECO_METAL_TRIAL    ?= $(SINGLE_PORT_TRIAL)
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
# that ID is the read that differs. The trial's function revision of 3
# reads 0x4B44_1312 against the release's 0x4B44_1212.
ECO_METAL_TRIAL_OUT  ?= $(SINGLE_PORT_TRIAL_OUT)
ECO_METAL_RELEASE    ?= $(dir $(ECO_METAL_START))
ECO_METAL_RELEASE_ID  = 4b441212
ECO_METAL_TRIAL_ID    = 4b441312
ECO_METAL_SIM         = $(ECO_METAL_TRIAL_OUT)/ahb_id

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

# ------------------------------------------------------------------------------
# Masks to re-spin
# ------------------------------------------------------------------------------

# Per-layer XOR of two GDS files, flattened from their top cells, with the
# kit's layer names. Metal1 to Metal4 and Via1 to Via3 may change, Metal5 and
# Via4 only when MASK_ALLOW names them (comma-separated), and no other layer.
# The report ends with the masks to re-spin.
.PHONY: mask-changes mask-changes-bad

MASK_BEFORE ?= $(RESULTS)/final.gds
MASK_AFTER  ?= $(SINGLE_PORT_TRIAL_OUT)/final.gds
MASK_ALLOW  ?=
MASK_REPORT ?= $(SINGLE_PORT_TRIAL_OUT)/reports/mask_changes.rpt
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

# ==============================================================================
# Release 2.0: single-port line buffers on a die of its own
# ==============================================================================

# make GRADE=135 SPARES=1 MEMORY=1P final builds release 2.0 in
# build/$(DESIGN)_1p: release 1.4's sources with the single-port line store,
# synthesized in full and laid out with the settings of flow/settings_1p.tcl.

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

.PHONY: single-port-signoff single-port-kit-drc-bad

SINGLE_PORT_CONFIGURATION := signoff/$(DESIGN)_1p.toml
SINGLE_PORT_SIGNOFF_JOBS  ?= 5
SINGLE_PORT_SIGNOFF_OUT   := build/signoff/$(DESIGN)-1p

single-port-signoff:
	@for file in $(SINGLE_PORT_CONFIGURATION) $(SINGLE_PORT_DESIGN) $(SINGLE_PORT_RESULTS)/final.def; do \
	    test -s $$file || { echo "single-port-signoff: $$file is missing"; exit 1; }; done
	signoff run $(SINGLE_PORT_CONFIGURATION) -j $(SINGLE_PORT_SIGNOFF_JOBS) --out $(SINGLE_PORT_SIGNOFF_OUT)

# Continuous integration runs the sign-off tool's function items at eight
# threads beside the other steps, which run one after another at four
# threads or fewer, and goes on after a failed step. Each step can also be
# run alone, and those that read the placed design run the flow first,
# which is then up to date unless it failed. The scan and reset simulations
# of the final netlist and their bad cases run in make signoff.
.PHONY: ci ci-flow ci-equivalence ci-early ci-floorplan ci-chains ci-reset-release ci-line-store ci-stream-join \
        ci-function

CI_STEPS       := ci-flow ci-equivalence ci-early ci-floorplan ci-chains ci-reset-release ci-line-store ci-stream-join
CI_STEPS_TABLE := build/ci_steps.txt
CI_FUNCTION    := build/ci_function
CI_ITEMS       := lock,design,bench,mutants,coverage

# Flow through global placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(SINGLE_PORT_DESIGN)
	$(MAKE) --no-print-directory $(SINGLE_PORT_VARIABLES) gpl

# Last netlist of that flow against the RTL
ci-equivalence: ci-flow
	$(MAKE) --no-print-directory $(SINGLE_PORT_VARIABLES) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/4_global_place.v

# Constraints in every mode and corner on the placed design
ci-early: ci-flow
	signoff run $(SINGLE_PORT_CONFIGURATION) --early $(RESULTS)/4_global_place.def -j 4 --out build/signoff/ci-early

# Floorplan and scan targets on the detailed placement, with the bad case
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory $(SINGLE_PORT_VARIABLES) check-floorplan check-floorplan-bad

# Chain check on the placed netlist, with its bad input. It reads the
# detailed placement, because the global placement has no spare cells yet
# and fails the census against a spare list left beside it.
ci-chains: ci-flow
	$(MAKE) --no-print-directory $(SINGLE_PORT_VARIABLES) place
	$(MAKE) --no-print-directory check-chains check-chains-bad MEASURE_STAGE=5_detail_place

# Fabric reset release on the placed design, with the old constraints as bad case
ci-reset-release: ci-flow
	$(MAKE) --no-print-directory $(SINGLE_PORT_VARIABLES) check-reset-release check-reset-release-bad

ci-line-store:
	$(MAKE) --no-print-directory line-store-test line-store-test-bad

ci-stream-join:
	$(MAKE) --no-print-directory stream-join-test stream-join-test-bad

# Bench, mutants, coverage and the lock, by the sign-off tool
CI_FUNCTION_RUN = signoff run $(SINGLE_PORT_CONFIGURATION) --only $(CI_ITEMS) -j 8 --out build/signoff/ci-function

ci-function: $(SINGLE_PORT_DESIGN)
	$(CI_FUNCTION_RUN)

# The sources are written before the function items start, and the items
# run without a make of their own, because the hash steps of the sources
# rerun in every make and two of them at once share a temporary file.
ci: $(SINGLE_PORT_DESIGN)
	@mkdir -p $(dir $(CI_STEPS_TABLE)); rm -f $(CI_STEPS_TABLE) $(CI_FUNCTION).*; status=0; began=$$(date +%s); \
	{ if $(CI_FUNCTION_RUN) > $(CI_FUNCTION).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '  %-16s %s after %d s\n' ci-function $$verdict $$(( $$(date +%s) - began )) > $(CI_FUNCTION).txt; } & \
	function=$$!; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j 1 $$step; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '  %-16s %s after %d s\n' $$step $$verdict $$(( $$(date +%s) - start )) | tee -a $(CI_STEPS_TABLE); \
	done; \
	wait $$function; \
	echo "ci-function:"; cat $(CI_FUNCTION).log; \
	cat $(CI_FUNCTION).txt >> $(CI_STEPS_TABLE) 2>/dev/null || echo "  ci-function      FAIL no record" >> $(CI_STEPS_TABLE); \
	grep -q ' PASS ' $(CI_FUNCTION).txt 2>/dev/null || status=1; \
	echo "ci: steps"; cat $(CI_STEPS_TABLE); \
	echo "ci: $$(( $$(date +%s) - began )) s in all"; \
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
# the column floorplan. Like make handoff, they read the layout and the IR
# reports as they stand, so make GRADE=135 SPARES=1 MEMORY=1P final
# and the IR runs of release 2.0's own checks, which write their voltages
# into SINGLE_PORT_MEASURE, come first.
.PHONY: single-port-picture single-port-handoff single-port-handoff-bad

SINGLE_PORT_CHECKS  := $(SINGLE_PORT_RESULTS)_checks
SINGLE_PORT_MEASURE ?= $(SINGLE_PORT_CHECKS)/measure
SINGLE_PORT_HANDOFF := $(SINGLE_PORT_RESULTS)/handoff
SINGLE_PORT_PICTURE := $(SINGLE_PORT_RESULTS)/reports/spares.png

# Map of the islands over the column floorplan, from the final DEF and the
# spare list, with the fence and the macros named
single-port-picture:
	@$(PYTHON_EXE) flow/spares_picture.py --def $(SINGLE_PORT_RESULTS)/final.def --spares $(SINGLE_PORT_RESULTS)/spares.tsv \
	    --macro $(KIT_MACRO) --lef $(KIT_SRAM)/lef/$(KIT_MACRO).lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    --label-macros --out $(SINGLE_PORT_PICTURE)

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
SINGLE_PORT_TRIAL_SIGNOFF = build/signoff/single-port-eco-trial

single-port-eco-trial:
	@$(MAKE) --no-print-directory eco-metal $(SINGLE_PORT_VARIABLES) ECO_METAL_CHANGES=$(SINGLE_PORT_TRIAL) \
	    ECO_METAL_OUT=$(SINGLE_PORT_TRIAL_OUT)
	@$(MAKE) --no-print-directory single-port-eco-start $(SINGLE_PORT_VARIABLES)
	@status=0; \
	$(MAKE) --no-print-directory eco-metal-id $(SINGLE_PORT_VARIABLES) ECO_METAL_TRIAL_OUT=$(SINGLE_PORT_TRIAL_OUT) || status=1; \
	signoff run $(SINGLE_PORT_TRIAL_FROZEN) --only frozen -D release=$(SINGLE_PORT_RESULTS) \
	    -D trial=$(SINGLE_PORT_TRIAL_OUT) --out $(SINGLE_PORT_TRIAL_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory mask-changes MASK_BEFORE=$(SINGLE_PORT_RESULTS)/final.gds \
	    MASK_AFTER=$(SINGLE_PORT_TRIAL_OUT)/final.gds MASK_ALLOW= MASK_REPORT=$(SINGLE_PORT_TRIAL_OUT)/reports/mask_changes.rpt \
	    || status=1; \
	exit $$status

# The changed paths timed on the release's own layout
single-port-eco-start:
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
# work folders of their own. The floorplan check takes its columns branch on
# this die, and the bench is release 1.4's patched bench. The spare check
# runs on the placed and the final database, since the islands are new on
# this die.
.PHONY: single-port-checks single-port-checks-bad single-port-kit-drc single-port-floorplan single-port-floorplan-bad

SINGLE_PORT_CHECK_LIST    := check-taps activity measure scan-sim reset-x bench-flooded check-spares
SINGLE_PORT_BAD_LIST      := check-taps-bad measure-bad scan-sim-bad check-spares-bad reset-x-bad bench-flooded-bad

SINGLE_PORT_OVERRIDES = $(SINGLE_PORT_VARIABLES) LOGS=$(SINGLE_PORT_CHECKS)/logs \
                        MEASURE_DIR=$(SINGLE_PORT_CHECKS)/measure SIM_BUILD=$(SINGLE_PORT_CHECKS)/scan_sim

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
	@$(MAKE) --no-print-directory kit-drc $(SINGLE_PORT_VARIABLES) \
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
SINGLE_PORT_FLOORPLAN_ITEMS := outline utilization macro_legal macro_orientation macro_rows keepouts pin_sides \
                               fence routing_layers scan_chains

single-port-floorplan:
	@echo "single-port-floorplan: $(SINGLE_PORT_RESULTS)/5_detail_place.odb and $(SINGLE_PORT_RESULTS)/final.odb"
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/5_detail_place.odb,$(SINGLE_PORT_FLOORPLAN)/placed,)
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/final.odb,$(SINGLE_PORT_FLOORPLAN)/final,)
	@$(call floorplan_judge,$(SINGLE_PORT_FLOORPLAN)/placed,$(SINGLE_PORT_FLOORPLAN)/final,$(SINGLE_PORT_FLOORPLAN)/floorplan.rpt,$(SINGLE_PORT_FLOORPLAN_ITEMS)); \
	    status=$$?; cat $(SINGLE_PORT_FLOORPLAN)/floorplan.rpt; exit $$status

single-port-floorplan-bad: $(BAD_CASE)
	@echo "single-port-floorplan-bad: both databases with $(BAD_CASE)"
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/5_detail_place.odb,$(SINGLE_PORT_FLOORPLAN)/bad_placed,FLOW_CHECK_CASE=$(abspath $(BAD_CASE)))
	@$(call floorplan_run,$(SINGLE_PORT_RESULTS)/final.odb,$(SINGLE_PORT_FLOORPLAN)/bad_final,FLOW_CHECK_CASE=$(abspath $(BAD_CASE)))
	@if $(call floorplan_judge,$(SINGLE_PORT_FLOORPLAN)/bad_placed,$(SINGLE_PORT_FLOORPLAN)/bad_final,$(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt,$(SINGLE_PORT_FLOORPLAN_ITEMS)); then \
	    cat $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt; echo "single-port-floorplan-bad: the check passed $(BAD_CASE)"; exit 1; fi
	@grep -E '^FAIL |^check:' $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt
	@for item in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL placed $$item$$" $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt \
	        || { echo "single-port-floorplan-bad: $$item was not caught on the placed database"; exit 1; }; done
	@for item in $(filter-out utilization,$(BAD_CASE_FAILS)); do \
	    grep -q "^FAIL final $$item$$" $(SINGLE_PORT_FLOORPLAN)/floorplan_bad.rpt \
	        || { echo "single-port-floorplan-bad: $$item was not caught on the final database"; exit 1; }; done
	@echo "single-port-floorplan-bad: failed as expected on $(BAD_CASE_FAILS)"

# ==============================================================================
# Sign-off run
# ==============================================================================

# make signoff builds release 2.0 from a clean checkout and signs it off. The
# patched sources are written first. Three lanes then run side by side, each
# a sequence of steps that goes on after a failed step, and the target fails
# if any step fails. A step that reads another step's results waits for it
# and is recorded as not run if that failed.
#
#   lane         steps
#   single-port  single-port-final, single-port-signoff, then single-port-eco-trial
#                (the metal-only trial with its bad cases)
#   checks       line-store-test and stream-join-test (each with its bad case), then,
#                once single-port-final has passed, check-reset-release on the final
#                layout (with its bad case), single-port-checks and single-port-checks-bad
#   drc          single-port-kit-drc (with its bad case), then mask-changes-bad, the
#                bad case of the trial's mask comparison, on the release's GDS
#
# Every heavy step passes a gate first: the flow and the trial, the own checks
# with their gate-level simulations, kit DRC, the mask comparison and the
# sign-off. Each running heavy step holds a share of SIGNOFF_BUDGET_GB, sized
# from run 10's memory log: the sign-off about 15 GB at its peak, kit DRC and
# the own checks 5 GB, a flow 4 GB and the mask comparison 3 GB. A step
# starts only when its share fits beside those held, or on an empty gate.
# The most that can run at once, the sign-off, an own check and kit DRC,
# holds 25 GB, so the gate holds a step back only on a smaller budget, as
# where other work shares the machine. The gate reads and writes its marks
# under a lock, so that two steps cannot take one place.
#
# In run 17 release 2.0's flow took 5 minutes and its sign-off 61, which
# bound the run to a little over an hour. The memory log of the steps folder
# gives the available memory each minute, and the target ends with its
# lowest figure.

.PHONY: signoff signoff-lane-single-port signoff-lane-checks signoff-lane-drc

SIGNOFF_STEPS      := build/signoff_steps
SIGNOFF_BUDGET_GB  ?= 44
SIGNOFF_SHARE_GB   := signoff:15 drc:5 checks:5 flow:4 masks:3
SIGNOFF_LANES      := signoff-lane-single-port signoff-lane-checks signoff-lane-drc
SIGNOFF_STEP_NAMES := single-port-final single-port-signoff single-port-eco-trial line-store-test stream-join-test \
                      check-reset-release single-port-checks single-port-checks-bad single-port-kit-drc mask-changes-bad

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
        go=0; \
        if [ $$((held + share)) -le $(SIGNOFF_BUDGET_GB) ] || [ $$held -eq 0 ]; then \
            go=1; echo $$share > $(SIGNOFF_STEPS)/$(2).share; fi; \
        rmdir $(SIGNOFF_STEPS)/gate.lock; \
        if [ $$go -eq 1 ]; then break; fi; \
        sleep 20; \
    done; \
    echo "$$(date +%H:%M) $(2): gate open with $$held of $(SIGNOFF_BUDGET_GB) GB held"; \
    $(call signoff_step,$(2),$(3)); \
    rm -f $(SIGNOFF_STEPS)/$(2).share; \
fi
endef

# Memory available, in whole GB
available_gb = $$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo)

signoff:
	@$(MAKE) --no-print-directory single-port-sources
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

signoff-lane-single-port:
	@$(call heavy_after,,single-port-final,$(SINGLE_PORT_VARIABLES) final,flow); \
	$(call heavy_after,single-port-final,single-port-signoff,single-port-signoff,signoff); \
	$(call heavy_after,single-port-final,single-port-eco-trial,single-port-eco-trial single-port-eco-trial-bad,flow)

signoff-lane-checks:
	@$(call signoff_after,,line-store-test,line-store-test line-store-test-bad); \
	$(call signoff_after,,stream-join-test,stream-join-test stream-join-test-bad); \
	$(call heavy_after,single-port-final,check-reset-release,$(SINGLE_PORT_VARIABLES) RESET_RELEASE_STAGE=final check-reset-release check-reset-release-bad,checks); \
	$(call heavy_after,single-port-final,single-port-checks,single-port-checks,checks); \
	$(call heavy_after,single-port-final,single-port-checks-bad,single-port-checks-bad,checks)

signoff-lane-drc:
	@$(call heavy_after,single-port-final,single-port-kit-drc,single-port-kit-drc single-port-kit-drc-bad,drc); \
	$(call heavy_after,single-port-final,mask-changes-bad,mask-changes-bad,masks)
