# Scan stage, chain check and shift simulation of one level

.PHONY: scan scan-check scan-check-bad scan-sim scan-sim-bad

scan: $(BUILD)/5_scan.odb

$(STAMP_DIR)/5_scan.sha256: $(BUILD)/5_place.odb $(SDC_FILES) flow/scan.tcl $(PNR_COMMON) $(LEVEL_VIEWS) FORCE
	$(write_stamp)

$(BUILD)/5_scan.odb: $(STAMP_DIR)/5_scan.sha256
	$(OPENROAD_RUN) -log $(BUILD)/logs/5_scan.log flow/scan.tcl

scan-check: $(BUILD)/5_scan.odb
	$(OPENROAD_RUN) -log $(BUILD)/logs/scan_chains.log scripts/scan_chains.tcl

scan-sim: $(BUILD)/5_scan.odb $(if $(filter fcl_top,$(LEVEL)),$(SHARD_BUILD)/5_scan.odb)
	scripts/scan_shift_sim.sh

# A copy with one flop left out of a chain must fail the chain check
scan-check-bad: $(BUILD)/5_scan.odb
	mkdir -p $(BUILD)/scan_bad
	SCAN_DB=$(BUILD)/5_scan.odb SCAN_CHAINS=$(BUILD)/5_scan_chains.tsv BROKEN_DB=$(BUILD)/scan_bad/5_scan.odb \
	  $(OPENROAD_RUN) tests/cases/scan_skip_flop.tcl
	if SCAN_DB=$(BUILD)/scan_bad/5_scan.odb $(OPENROAD_RUN) -log $(BUILD)/logs/scan_chains_bad.log \
	  scripts/scan_chains.tcl; then \
	  echo "the chain check passed a broken chain"; exit 1; \
	fi
	grep -q '^FAIL chain_1 ' $(BUILD)/logs/scan_chains_bad.log
	grep -q '^FAIL full_scan ' $(BUILD)/logs/scan_chains_bad.log
	@echo "the chain check rejected the chain that skips a flop, for the chain and for the flops off it"

# A copy with one flop left out of a chain must fail the simulation
scan-sim-bad: $(BUILD)/5_scan.odb
	mkdir -p $(BUILD)/scan_bad
	SCAN_DB=$(BUILD)/5_scan.odb SCAN_CHAINS=$(BUILD)/5_scan_chains.tsv BROKEN_DB=$(BUILD)/scan_bad/5_scan.odb \
	  $(OPENROAD_RUN) tests/cases/scan_skip_flop.tcl
	if SCAN_DB=$(BUILD)/scan_bad/5_scan.odb SCAN_SIM_WORK=$(BUILD)/scan_bad/sim scripts/scan_shift_sim.sh; then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; fi
