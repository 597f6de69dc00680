# Physical stages of one level

LEVEL ?= fcl_shard
BUILD ?= build/$(LEVEL)
THREADS ?= 4
# A level's constraints follow LEVEL unless make's command line names them,
# since a value in the environment was exported by the make of another level
ifneq ($(origin SDC_FILES),command line)
SDC_FILES := $(sort $(wildcard constraints/$(LEVEL)*.sdc))
endif
SHARD_BUILD ?= $(dir $(BUILD))fcl_shard
SHARD_SDC_FILES := $(sort $(wildcard constraints/fcl_shard*.sdc))
SHARD_ABSTRACT_SOURCE ?= $(SHARD_BUILD)/9_final.odb
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

export LEVEL BUILD THREADS SDC_FILES

include flow/stamp.mk

# The top's settings read the shard's for its outline
PNR_COMMON := flow/common.tcl flow/$(LEVEL).tcl $(if $(filter fcl_top,$(LEVEL)),flow/fcl_shard.tcl)
SHARD_VIEWS := $(addprefix $(SHARD_BUILD)/views/fcl_shard,.lef _SS.lib _TT.lib _FF.lib)
LEVEL_VIEWS := $(if $(filter fcl_top,$(LEVEL)),$(SHARD_VIEWS))

.PHONY: floorplan pdn gplace place cts groute route final abstract check-floorplan

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_gplace.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb
abstract: $(SHARD_VIEWS)

# Floorplan
$(STAMP_DIR)/2_floorplan.sha256: $(BUILD)/1_synth.v $(SDC_FILES) $(LEVEL_VIEWS) flow/floorplan.tcl $(PNR_COMMON) FORCE
	$(write_stamp)

$(BUILD)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sha256
	mkdir -p $(BUILD)/logs
	$(OPENROAD_RUN) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

# Power grid
$(STAMP_DIR)/3_pdn.sha256: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(PNR_COMMON) FORCE
	$(write_stamp)

$(BUILD)/3_pdn.odb: $(STAMP_DIR)/3_pdn.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

# Global placement
$(STAMP_DIR)/4_gplace.sha256: $(BUILD)/3_pdn.odb $(SDC_FILES) flow/place.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/4_gplace.odb: $(STAMP_DIR)/4_gplace.sha256
	PLACE_STEP=global $(OPENROAD_RUN) -log $(BUILD)/logs/4_gplace.log flow/place.tcl

# Repair and detailed placement
$(STAMP_DIR)/5_place.sha256: $(BUILD)/4_gplace.odb $(SDC_FILES) flow/place.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/5_place.odb: $(STAMP_DIR)/5_place.sha256
	PLACE_STEP=detail $(OPENROAD_RUN) -log $(BUILD)/logs/5_place.log flow/place.tcl

# Clock tree and repair at both corners
$(STAMP_DIR)/6_cts.sha256: $(BUILD)/5_scan.odb $(SDC_FILES) flow/cts.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/6_cts.odb: $(STAMP_DIR)/6_cts.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/6_cts.log flow/cts.tcl

# Global routing with antenna repair
$(STAMP_DIR)/7_groute.sha256: $(BUILD)/6_cts.odb $(SDC_FILES) flow/groute.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/7_groute.odb: $(STAMP_DIR)/7_groute.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/7_groute.log flow/groute.tcl

# Detailed routing
$(STAMP_DIR)/8_route.sha256: $(BUILD)/7_groute.odb $(SDC_FILES) flow/route.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_route.odb: $(STAMP_DIR)/8_route.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/8_route.log flow/route.tcl

# ECO on the routed database
# Levels listed in ECO_LEVELS go through the ECO stage, and their final
# stage reads its database. The shard's first sign-off run (s8) left slew
# and setup misses that only extracted parasitics show, and the top's (t12)
# clock slew on the TAP's leaves and hold on port paths in the scan modes.
ECO_LEVELS ?= fcl_shard fcl_top
# Levels in ECO2_LEVELS take a second round on the first one's route. The
# top's first round of t13 split the TAP's clock leaves and repaired hold on
# new nets that had no wire yet, and its route missed hold by 35.6 ps at FF
# on the TAP's far sinks, which a second round mended (t14). The ECO now
# repairs hold again on its own route's guides, and no level takes a second
# round: a second round on the top's run t19 (t20) left 29 pins over 315
# ps after the VT stage, where t19's one round, with the VT stage's flavour
# swaps, left none over 320 ps (t19v).
ECO2_LEVELS ?=
ECO_STAGE_OUT := $(if $(filter $(LEVEL),$(ECO2_LEVELS)),8_eco2,$(if $(filter $(LEVEL),$(ECO_LEVELS)),8_eco,8_route))
# Levels in PORTS_LEVELS move the gates of named output ports' cones that
# the placer left far from their loads, on the detailed route and ahead of
# the ECO, which routes the nets that this changes (flow/ports.tcl; run t33,
# the top's ready outputs).
PORTS_LEVELS ?= fcl_top
ECO_INPUT_STAGE := $(if $(filter $(LEVEL),$(PORTS_LEVELS)),8_ports,8_route)
# Levels in FIX_LEVELS take the fix stage on that route, with the VT
# stage's flavours: the last hold repair in each sign-off mode on the
# route's extraction, with setup, slew and capacitance in the modes that
# the level names, and a route of only the nets that it changed
# (flow/fix.tcl). The VT stage reads the ECO's route, and the fix stage
# makes its swaps, so that the hold repair of every mode sees the final
# flavours; without the fix stage, the final stage makes them.
FIX_LEVELS ?= fcl_shard fcl_top
FIX_STAGE_OUT := $(if $(filter $(LEVEL),$(FIX_LEVELS)),8_fix,$(ECO_STAGE_OUT))
# Levels in SLEW_LEVELS take the slew stage on the fix stage's route: a
# buffer midway on each net with an input pin near sign-off's slew limit in
# that route's extraction, and a route of the nets that this changes
# (flow/slew.tcl; run t33, two repeater nets of the top's west side).
SLEW_LEVELS ?= fcl_top
ROUTED_STAGE := $(if $(filter $(LEVEL),$(SLEW_LEVELS)),8_slew,$(FIX_STAGE_OUT))
export ROUTED_STAGE

.PHONY: eco eco2
eco: $(BUILD)/8_eco.odb
eco2: $(BUILD)/8_eco2.odb

# Both rounds run the same scripts
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl flow/nets.tcl flow/clock.tcl

$(STAMP_DIR)/8_eco.sha256: $(BUILD)/$(ECO_INPUT_STAGE).odb $(SDC_FILES) $(ECO_SCRIPTS) $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_eco.odb: $(STAMP_DIR)/8_eco.sha256
	ECO_INPUT=$(ECO_INPUT_STAGE) $(OPENROAD_RUN) -log $(BUILD)/logs/8_eco.log flow/eco.tcl

.PHONY: ports
ports: $(BUILD)/8_ports.odb

$(STAMP_DIR)/8_ports.sha256: $(BUILD)/8_route.odb $(SDC_FILES) flow/ports.tcl flow/nets.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_ports.odb: $(STAMP_DIR)/8_ports.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/8_ports.log flow/ports.tcl

$(STAMP_DIR)/8_eco2.sha256: $(BUILD)/8_eco.odb $(SDC_FILES) $(ECO_SCRIPTS) $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_eco2.odb: $(STAMP_DIR)/8_eco2.sha256
	ECO_STAGE=8_eco2 ECO_INPUT=8_eco $(OPENROAD_RUN) -log $(BUILD)/logs/8_eco2.log flow/eco.tcl

.PHONY: fix
fix: $(BUILD)/8_fix.odb

FIX_SCRIPTS := flow/fix.tcl flow/fix_mode.tcl flow/fix_route.tcl flow/fix_settings.tcl flow/vt_swaps.tcl flow/nets.tcl flow/clock.tcl

$(STAMP_DIR)/8_fix.sha256: $(BUILD)/$(ECO_STAGE_OUT).odb $(BUILD)/8_vt.tsv $(SDC_FILES) $(FIX_SCRIPTS) $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_fix.odb: $(STAMP_DIR)/8_fix.sha256
	FIX_INPUT_STAGE=$(ECO_STAGE_OUT) FIX_SWAPS=$(BUILD)/8_vt.tsv $(OPENROAD_RUN) -log $(BUILD)/logs/8_fix.log flow/fix.tcl

.PHONY: slew
slew: $(BUILD)/8_slew.odb

$(STAMP_DIR)/8_slew.sha256: $(BUILD)/$(FIX_STAGE_OUT).odb $(SDC_FILES) flow/slew.tcl flow/nets.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_slew.odb: $(STAMP_DIR)/8_slew.sha256
	SLEW_INPUT_STAGE=$(FIX_STAGE_OUT) $(OPENROAD_RUN) -log $(BUILD)/logs/8_slew.log flow/slew.tcl

# Setup repair by threshold flavour on extracted parasitics: a list of swaps
# that the final stage makes
.PHONY: vt
vt: $(BUILD)/8_vt.tsv

$(STAMP_DIR)/8_vt.sha256: $(BUILD)/$(ECO_STAGE_OUT).odb $(SDC_FILES) flow/vt.tcl flow/nets.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/8_vt.tsv: $(STAMP_DIR)/8_vt.sha256
	VT_INPUT_STAGE=$(ECO_STAGE_OUT) $(OPENROAD_RUN) -log $(BUILD)/logs/8_vt.log flow/vt.tcl

# Final database, DEF, netlist and extracted parasitics
$(STAMP_DIR)/9_final.sha256: $(BUILD)/$(ROUTED_STAGE).odb $(BUILD)/8_vt.tsv $(SDC_FILES) flow/final.tcl flow/vt_swaps.tcl flow/nets.tcl flow/clock.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/9_final.odb: $(STAMP_DIR)/9_final.sha256
	FINAL_SWAPS=$(if $(filter $(LEVEL),$(FIX_LEVELS)),0,1) $(OPENROAD_RUN) -log $(BUILD)/logs/9_final.log flow/final.tcl

$(BUILD)/9_final.def $(BUILD)/9_final.v $(BUILD)/9_final.spef: $(BUILD)/9_final.odb ;

# Shard views for the top, one corner a session
# From the top, the shard's own make is asked every time and rebuilds only
# what changed in content, so a stale shard never reaches the views.
ifeq ($(LEVEL),fcl_top)
$(SHARD_ABSTRACT_SOURCE): FORCE
	$(MAKE) LEVEL=fcl_shard BUILD=$(SHARD_BUILD) SDC_FILES="$(SHARD_SDC_FILES)" $@
endif

SHARD_STAMP_DIR := $(SHARD_BUILD)/stamps
VIEW_INPUTS := $(SHARD_ABSTRACT_SOURCE) $(SHARD_SDC_FILES) flow/abstract.tcl flow/common.tcl flow/fcl_shard.tcl

# Pattern stamps would count as intermediate files and be deleted
.PRECIOUS: $(SHARD_STAMP_DIR)/view_%.sha256 $(STAMP_DIR)/view_%.sha256

$(SHARD_STAMP_DIR)/view_%.sha256: $(VIEW_INPUTS) FORCE
	$(write_stamp)

$(SHARD_BUILD)/views/fcl_shard.lef: $(SHARD_STAMP_DIR)/view_lef.sha256
	mkdir -p $(SHARD_BUILD)/views
	LEVEL=fcl_shard BUILD=$(SHARD_BUILD) SDC_FILES="$(SHARD_SDC_FILES)" ABSTRACT_SOURCE=$(SHARD_ABSTRACT_SOURCE) \
	  VIEW=lef $(OPENROAD_RUN) -log $(SHARD_BUILD)/logs/abstract_lef.log flow/abstract.tcl

$(SHARD_BUILD)/views/fcl_shard_%.lib: $(SHARD_STAMP_DIR)/view_%.sha256
	mkdir -p $(SHARD_BUILD)/views
	LEVEL=fcl_shard BUILD=$(SHARD_BUILD) SDC_FILES="$(SHARD_SDC_FILES)" ABSTRACT_SOURCE=$(SHARD_ABSTRACT_SOURCE) \
	  VIEW=$* $(OPENROAD_RUN) -log $(SHARD_BUILD)/logs/abstract_$*.log flow/abstract.tcl

# The top's own views, for the hand-off
ifeq ($(LEVEL),fcl_top)
TOP_VIEW_INPUTS := $(BUILD)/9_final.odb $(SDC_FILES) $(SHARD_VIEWS) flow/abstract.tcl $(PNR_COMMON)

.PHONY: views
views: $(addprefix $(BUILD)/views/fcl_top,.lef _SS.lib _TT.lib _FF.lib)

$(STAMP_DIR)/view_%.sha256: $(TOP_VIEW_INPUTS) FORCE
	$(write_stamp)

$(BUILD)/views/fcl_top.lef: $(STAMP_DIR)/view_lef.sha256
	mkdir -p $(BUILD)/views
	ABSTRACT_SOURCE=$(BUILD)/9_final.odb VIEW=lef $(OPENROAD_RUN) -log $(BUILD)/logs/abstract_lef.log flow/abstract.tcl

$(BUILD)/views/fcl_top_%.lib: $(STAMP_DIR)/view_%.sha256
	mkdir -p $(BUILD)/views
	ABSTRACT_SOURCE=$(BUILD)/9_final.odb VIEW=$* $(OPENROAD_RUN) -log $(BUILD)/logs/abstract_$*.log flow/abstract.tcl
endif

# Floorplan and scan targets
# The check reads the most advanced placed stage. The bad case overlays a
# floorplan variant (one SRAM turned, one pin on the far edge) on the same
# database, and the target passes only if the check rejects the variant on
# both counts.
PLACED_STAGES := $(addprefix $(BUILD)/,4_gplace.odb 5_place.odb 5_scan.odb 6_cts.odb 7_groute.odb)
FLOORPLAN_DB ?= $(or $(lastword $(wildcard $(PLACED_STAGES))),$(BUILD)/4_gplace.odb)
FLOORPLAN_PENDING ?= signoff/pending
FLOORPLAN_BAD_CASE ?= tests/cases/floorplan_turned_sram.def
# Given to the check in its recipe, not exported: an exported value would
# reach the make that CI calls after the scan stage with the stage that
# existed when the first make started (4_gplace in CI).
FLOORPLAN_ENV = FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_PENDING=$(FLOORPLAN_PENDING)

.PHONY: check-floorplan-bad

check-floorplan: $(FLOORPLAN_DB)
	$(FLOORPLAN_ENV) FLOORPLAN_DEF= $(OPENROAD_RUN) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOORPLAN_DB) $(FLOORPLAN_BAD_CASE)
	if $(FLOORPLAN_ENV) FLOORPLAN_DEF=$(FLOORPLAN_BAD_CASE) $(OPENROAD_RUN) -log $(BUILD)/logs/check_floorplan_bad.log \
	  scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed $(FLOORPLAN_BAD_CASE)"; exit 1; \
	fi
	grep -q '^FAIL orientation' $(BUILD)/logs/check_floorplan_bad.log
	grep -q '^FAIL pin_sides' $(BUILD)/logs/check_floorplan_bad.log
	@echo "the floorplan check rejected $(FLOORPLAN_BAD_CASE) for the turned SRAM and the misplaced pin"
