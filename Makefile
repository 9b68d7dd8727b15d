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

.PHONY: ci ci-flow ci-function ci-equivalence ci-early

ci: ci-function ci-flow ci-equivalence ci-early

# Bench, mutants and the lock, by the sign-off tool
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function

# Flow through global placement and the floorplan targets
ci-flow: gpl check-floorplan check-floorplan-bad

# Last netlist of that flow against the RTL
ci-equivalence: gpl
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/4_global_place.v

# Constraints in every mode and corner on the placed design
ci-early: gpl
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/4_global_place.def --out build/signoff/ci-early
