# GDS of one level

LEVEL ?= fcl_shard
BUILD ?= build/$(LEVEL)
SHARD_BUILD ?= $(dir $(BUILD))fcl_shard
PYTHON_EXE ?= python3

ifndef write_stamp
include flow/stamp.mk
endif

KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
KIT_VTS := R L SL
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of fakeram_256x128, so the stream keeps the macro
# as its LEF outline and signoff takes it as a black box of LEF pins.
GDS_ABSTRACTS := fakeram_256x128

STREAM_GDS = $(PYTHON_EXE) scripts/stream_gds.py --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(KIT_LEFS) $(1)) \
  $(addprefix --gds ,$(KIT_GDS)) $(addprefix --abstract ,$(GDS_ABSTRACTS))

.PHONY: gds gds-bad

gds: $(BUILD)/9_final.gds

# The final database is listed so that make brings it up to date first,
# since its stage also writes the DEF.
GDS_INPUTS := $(BUILD)/9_final.odb $(BUILD)/9_final.def $(KIT_LEFS) $(KIT_GDS) scripts/stream_gds.py

ifeq ($(LEVEL),fcl_top)
SHARD_LEF := $(SHARD_BUILD)/views/fcl_shard.lef
SHARD_GDS := $(SHARD_BUILD)/9_final.gds
GDS_SHARD_SDC_FILES := $(sort $(wildcard constraints/fcl_shard*.sdc))
GDS_CELLS := $(BUILD)/tmp/9_final_cells.gds

$(SHARD_GDS): FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=fcl_shard BUILD=$(SHARD_BUILD) SDC_FILES="$(GDS_SHARD_SDC_FILES)" $@

$(STAMP_DIR)/9_gds.sha256: $(GDS_INPUTS) $(SHARD_LEF) $(SHARD_GDS) scripts/merge_gds.py FORCE
	$(write_stamp)

# The top's DEF places fcl_shard as a LEF macro. It is streamed empty and the
# shard's own GDS is merged into it.
$(BUILD)/9_final.gds: $(STAMP_DIR)/9_gds.sha256
	mkdir -p $(BUILD)/tmp $(BUILD)/logs
	set -o pipefail; $(call STREAM_GDS,$(SHARD_LEF)) --block fcl_shard --def $(BUILD)/9_final.def --top $(LEVEL) \
	  --out $(GDS_CELLS) 2>&1 | tee $(BUILD)/logs/9_gds.log
	set -o pipefail; $(PYTHON_EXE) scripts/merge_gds.py --in $(GDS_CELLS) --top $(LEVEL) \
	  --block fcl_shard=$(SHARD_GDS) --lef $(SHARD_LEF) --out $(BUILD)/tmp/$(@F) 2>&1 | tee $(BUILD)/logs/9_gds_merge.log
	mv $(BUILD)/tmp/$(@F) $@

# A shard GDS with one standard cell redrawn must stop the merge
gds-bad: $(BUILD)/9_final.gds
	$(PYTHON_EXE) tests/cases/gds_redrawn_cell.py $(SHARD_GDS) $(GDS_CELLS) $(BUILD)/tmp/shard_redrawn.gds
	if $(PYTHON_EXE) scripts/merge_gds.py --in $(GDS_CELLS) --top $(LEVEL) --block fcl_shard=$(BUILD)/tmp/shard_redrawn.gds \
	  --lef $(SHARD_LEF) --out $(BUILD)/tmp/9_final_bad.gds >$(BUILD)/logs/9_gds_bad.log 2>&1; then \
	  echo "the merge accepted $(BUILD)/tmp/shard_redrawn.gds"; exit 1; \
	fi
	grep '^FAIL cell .* differs' $(BUILD)/logs/9_gds_bad.log
	test ! -e $(BUILD)/tmp/9_final_bad.gds

else
$(STAMP_DIR)/9_gds.sha256: $(GDS_INPUTS) FORCE
	$(write_stamp)

$(BUILD)/9_final.gds: $(STAMP_DIR)/9_gds.sha256
	mkdir -p $(BUILD)/tmp $(BUILD)/logs
	set -o pipefail; $(STREAM_GDS) --def $(BUILD)/9_final.def --top $(LEVEL) --out $(BUILD)/tmp/$(@F) 2>&1 \
	  | tee $(BUILD)/logs/9_gds.log
	mv $(BUILD)/tmp/$(@F) $@

gds-bad:
	@echo "gds-bad runs at the top, where the shard is merged"; exit 1
endif
