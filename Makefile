# Ermine-FCL build, checks and sign-off

SHELL := /bin/bash
LEVEL ?= fcl_shard
BUILD := build/$(LEVEL)
THREADS ?= 4
SIGNOFF_JOBS ?= 4
# Threads of each flow stage in make signoff; the runs repeat exactly only at one count
SIGNOFF_THREADS ?= 8

export LEVEL BUILD THREADS

.PHONY: help test bench mutants early model fill picture signoff clean

help:
	@echo "make test                  CI checks: lock, design, bench (and mutants) on both levels, shard flow to placement, early sign-off"
	@echo "make bench                 testbench on the RTL through signoff, both levels"
	@echo "make LEVEL=fcl_shard place synthesis, floorplan, power grid and placement of one level"
	@echo "make signoff               both levels to GDS, signoff run on each, and the project's own checks on the final levels"
	@echo "make model                 Murphi models of the learn protocol and shard pipeline (outside CI)"
	@echo "make fill                  reference model fill test and its capacity check"

-include flow/synth.mk
-include flow/pnr.mk
-include flow/scan.mk
-include flow/gds.mk
-include flow/views.mk
-include flow/checks.mk

# Testbench and function checks, one output folder per level and group
bench:
	signoff run signoff/fcl_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_fcl_top
	signoff run signoff/fcl_shard.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_fcl_shard

mutants:
	signoff run signoff/fcl_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants_fcl_top

early:
	signoff run signoff/fcl_shard.toml -j $(SIGNOFF_JOBS) --early build/fcl_shard/5_place.odb --out build/signoff/early_fcl_shard
	signoff run signoff/fcl_top.toml -j $(SIGNOFF_JOBS) --early build/fcl_top/1_synth.v --out build/signoff/early_fcl_top

test:
	bash .ci/checks

signoff:
	THREADS=$(SIGNOFF_THREADS) scripts/signoff.sh

# Release bars on the levels that make signoff built and recorded; a
# release run compares its figures with runs/signoff.csv, which only a run
# of its own may write
.PHONY: release
release:
	signoff run signoff/fcl_shard.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_fcl_shard
	signoff run signoff/fcl_top.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_fcl_top

# Figures of the integration notes, from the hand-off and the flat checks
# INTEGRATION_ARGS names the runs and the commit, such as
# --shard-run s28 --top-run t26 --flat-run "t27 with s28" --commit 33b9653
.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py --handoff $(HANDOFF_ROOT) --flat build/flat $(INTEGRATION_ARGS) \
	  --out doc/integration_figures.rst

model:
	bash protocol/run_models.sh

fill:
	bash model/run_fill.sh

# The same fill test over 100 seeds, outside CI
.PHONY: fill-limits
fill-limits: FILL_BUILD ?= $(CURDIR)/build/fill_limits
fill-limits:
	FILL_BUILD=$(FILL_BUILD) FILL_SEEDS="$$(seq 1 100)" bash model/run_fill.sh

# Layout picture of the top with the shard drawn into each copy
PICTURE_TOP ?= $(lastword $(wildcard $(addprefix build/fcl_top/,4_gplace.odb 5_place.odb 6_cts.odb 9_final.odb)))
PICTURE_SHARD ?= $(lastword $(wildcard $(addprefix build/fcl_shard/,4_gplace.odb 5_place.odb 6_cts.odb 9_final.odb)))

picture:
	mkdir -p build/picture
	PICTURE_DB=$(PICTURE_TOP) PICTURE_BOXES=build/picture/top.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_DB=$(PICTURE_SHARD) PICTURE_BOXES=build/picture/shard.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py doc/layout_top.png 640 build/picture/top.txt build/picture/shard.txt

clean:
	rm -rf build/*
