# Flat timing, clock trees and the targets of the final levels
# Flat timing and the clock tree check read the sign-off command's netlists
# and parasitics of both levels. The target check reads one level's final
# database. Each bad case must be rejected for its own reason.
FLAT_REPORT_DIR ?= build/flat
FLAT_BAD := build/flat_bad
STA_THREADS ?= 3
STA_RUN = sta -no_init -no_splash -threads $(STA_THREADS) -exit
TARGETS_DB ?= $(BUILD)/9_final.odb
export FLAT_REPORT_DIR

.PHONY: flat-sta clock-check check-targets flat-sta-bad clock-check-bad check-targets-bad
.PHONY: scan-input-check scan-input-check-bad

flat-sta:
	THREADS=$(STA_THREADS) scripts/flat_sta.sh timing

clock-check:
	THREADS=$(STA_THREADS) scripts/flat_sta.sh clock

check-targets:
	TARGETS_DB=$(TARGETS_DB) $(OPENROAD_RUN) -log $(BUILD)/logs/check_targets.log scripts/check_targets.tcl

flat-sta-bad:
	rm -rf $(FLAT_BAD)/unknown_cell
	mkdir -p $(FLAT_BAD)/unknown_cell/fcl_shard/layout $(FLAT_BAD)/unknown_cell/fcl_top
	sed -f tests/cases/flat_unknown_cell.sed build/signoff/fcl_shard/layout/final.v \
	  >$(FLAT_BAD)/unknown_cell/fcl_shard/layout/final.v
	ln -s $(CURDIR)/build/signoff/fcl_shard/parasitics $(FLAT_BAD)/unknown_cell/fcl_shard/
	ln -s $(CURDIR)/build/signoff/fcl_top/layout $(CURDIR)/build/signoff/fcl_top/parasitics $(FLAT_BAD)/unknown_cell/fcl_top/
	if FLAT_SHARD_DIR=$(FLAT_BAD)/unknown_cell/fcl_shard FLAT_TOP_DIR=$(FLAT_BAD)/unknown_cell/fcl_top \
	  FLAT_REPORT_DIR=$(FLAT_BAD)/unknown_cell $(STA_RUN) scripts/flat_sta.tcl >$(FLAT_BAD)/unknown_cell/flat_sta.log 2>&1; then \
	  echo "flat timing passed a shard netlist with an unknown cell"; exit 1; fi
	grep '^FAIL link: 8 cells without a Liberty view' $(FLAT_BAD)/unknown_cell/flat_sta.log

clock-check-bad:
	rm -rf $(FLAT_BAD)/open_clock $(FLAT_BAD)/slew_limit
	mkdir -p $(FLAT_BAD)/open_clock/fcl_top/layout $(FLAT_BAD)/slew_limit
	sed -f tests/cases/clock_open_shard_pin.sed build/signoff/fcl_top/layout/final.v \
	  >$(FLAT_BAD)/open_clock/fcl_top/layout/final.v
	grep -q 'u_shard3 (\.clk()' $(FLAT_BAD)/open_clock/fcl_top/layout/final.v
	ln -s $(CURDIR)/build/signoff/fcl_top/parasitics $(FLAT_BAD)/open_clock/fcl_top/
	if FLAT_TOP_DIR=$(FLAT_BAD)/open_clock/fcl_top FLAT_REPORT_DIR=$(FLAT_BAD)/open_clock \
	  $(STA_RUN) scripts/clock_tree_check.tcl >$(FLAT_BAD)/open_clock/clock.log 2>&1; then \
	  echo "the clock tree check passed an open shard clock pin"; exit 1; fi
	grep '^FAIL u_shard3 has no flop reached by clk' $(FLAT_BAD)/open_clock/clock.log
	if FLAT_EXTRA_SDC=tests/cases/clock_slew_5ps.sdc FLAT_REPORT_DIR=$(FLAT_BAD)/slew_limit \
	  $(STA_RUN) scripts/clock_tree_check.tcl >$(FLAT_BAD)/slew_limit/clock.log 2>&1; then \
	  echo "the clock tree check passed a 5 ps clock slew limit"; exit 1; fi
	grep '^FAIL *clock slew SS func' $(FLAT_BAD)/slew_limit/clock.log

check-targets-bad:
	mkdir -p $(BUILD)/targets_bad
	TARGETS_DB=$(TARGETS_DB) BROKEN_DB=$(BUILD)/targets_bad/9_final.odb $(OPENROAD_RUN) tests/cases/targets_wire_on_m8.tcl
	if BUILD=$(BUILD)/targets_bad TARGETS_DB=$(BUILD)/targets_bad/9_final.odb TARGETS_CHAINS=$(BUILD)/5_scan_chains.tsv \
	  $(OPENROAD_RUN) -log $(BUILD)/logs/check_targets_bad.log scripts/check_targets.tcl; then \
	  echo "the target check passed a signal wire on M8"; exit 1; fi
	grep '^FAIL routing_layers .* up to M8' $(BUILD)/logs/check_targets_bad.log

# Scan inputs reach only scan-data pins selected by test_se, at each level
# (the proof behind the scan input exception of the constraints)
SCAN_INPUT_DB ?= $(BUILD)/9_final.odb

scan-input-check:
	SCAN_INPUT_DB=$(SCAN_INPUT_DB) $(OPENROAD_RUN) -log $(BUILD)/logs/scan_input_check.log scripts/scan_input_check.tcl

scan-input-check-bad:
	mkdir -p $(BUILD)/scan_input_bad
	SCAN_INPUT_DB=$(SCAN_INPUT_DB) BROKEN_DB=$(BUILD)/scan_input_bad/broken.odb $(OPENROAD_RUN) tests/cases/scan_input_to_d.tcl
	if SCAN_INPUT_DB=$(BUILD)/scan_input_bad/broken.odb $(OPENROAD_RUN) -log $(BUILD)/logs/scan_input_check_bad.log \
	  scripts/scan_input_check.tcl; then echo "the scan input check passed a scan input on a data pin"; exit 1; fi
	grep '^FAIL test_si\[0\] reaches .*/D (SDF' $(BUILD)/logs/scan_input_check_bad.log

# Gate-level reset and MBIST simulations of the final netlists
GLS_BUILD ?= build/gls
.PHONY: reset-sim reset-sim-bad mbist-sim mbist-sim-bad

reset-sim:
	RESET_SIM_WORK=$(GLS_BUILD)/reset_sim bash scripts/reset_sim.sh

mbist-sim:
	MBIST_SIM_WORK=$(GLS_BUILD)/mbist_sim bash scripts/mbist_sim.sh

reset-sim-bad:
	mkdir -p $(GLS_BUILD)
	! RESET_SIM_BREAK=untied_flop RESET_SIM_WORK=$(GLS_BUILD)/reset_sim_bad bash scripts/reset_sim.sh >$(GLS_BUILD)/reset_sim_bad.log 2>&1
	grep -q '^fcl_shard: lcp_valid unknown' $(GLS_BUILD)/reset_sim_bad.log
	grep -q '^fcl_top: [a-z_0-9]* unknown in' $(GLS_BUILD)/reset_sim_bad.log
	tail -n 1 $(GLS_BUILD)/reset_sim_bad.log

mbist-sim-bad:
	mkdir -p $(GLS_BUILD)
	! MBIST_SIM_STUCK=u_shard3.u_sram7:77 MBIST_SIM_WORK=$(GLS_BUILD)/mbist_sim_bad bash scripts/mbist_sim.sh >$(GLS_BUILD)/mbist_sim_bad.log 2>&1
	grep -q '^bit 77 stuck at 1 in .*u_shard3.u_sram7.u_macro' $(GLS_BUILD)/mbist_sim_bad.log
	test "$$(grep -c '^error: ' $(GLS_BUILD)/mbist_sim_bad.log)" -eq 1
	grep -q '^error: fail flag of shard 3 macro 7 is 1' $(GLS_BUILD)/mbist_sim_bad.log
	tail -n 1 $(GLS_BUILD)/mbist_sim_bad.log
