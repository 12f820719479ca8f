# inlist_filter

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/inlist_filter.toml
SIGNOFF_CORES ?= 8

# Read the flow's stages first, so that the targets below see the names of their databases
.DEFAULT_GOAL := test
include flow/flow.mk
include flow/views.mk

.PHONY: test test-steps test-model bench bench-ci held-data bist-flags scan-quiet upf-check mutants model signoff own-checks power-sources pin-table chain-order clean

# Run the checks that CI runs on every landing. The bench checks and the flow up to global
# placement run side by side, as do the four checks of the placed design: one after the other
# they took 28 minutes (1,687 s at 32937ef), over CI's 20. Lines of the steps interleave; each
# flow stage keeps its whole log in build/flow/logs. The placement is by wire length alone
# (PLACE_QUICK, see flow/scripts/global_place.tcl).
TEST_JOBS ?= 4
test:
	@start=$$(date +%s)
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=line PLACE_QUICK=1 test-steps
	echo "make test: all steps passed in $$(( $$(date +%s) - start )) s"

test-steps: test-model upf-check bench-ci held-data bist-flags place-ci early floorplan-check chain-check scan-quiet

# Check the reference model
test-model:
	@echo "== reference model tests"
	$(PYTHON) -m pytest -q model

# Check that the UPF isolates every output of the switched domain
upf-check:
	@echo "== isolation strategies of the UPF"
	$(PYTHON) scripts/upf_isolation_check

# Run the lock, design, bench, coverage and mutant checks
bench-ci:
	@echo "== signoff lock, design, bench, coverage, mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

# Run every bench run with the held-data assertion of the hash matrices bound into the RTL
held-data:
	@echo "== held-data assertion on every bench run"
	$(PYTHON) scripts/held_data_check

# Run every bench run with the assertion that the BIST fail flags change only while the TAP's synchronized done is 0
bist-flags:
	@echo "== BIST fail-flag assertion on every bench run"
	$(PYTHON) scripts/bist_flags_check

# Run a load and table traffic on the stitched netlist of the placed design with scan_mode 0
scan-quiet: $(GLOBAL_PLACE_DB)
	@echo "== scan outputs outside scan mode"
	scripts/scan_quiet $(GLOBAL_PLACE_DB)

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Rebuild every result to GDS, then run the whole sign-off and the project's own checks. Each
# step runs even when one before it fails, and the target fails if any did.
signoff: $(FINAL_GDS)
	@status=0
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views || status=1
	echo "== signoff, every check"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full || status=1
	$(MAKE) --no-print-directory own-checks || status=1
	exit $$status

# The project's own checks on the final database and netlist
own-checks: $(FINAL_DB)
	@status=0
	echo "== floorplan check on the final database"
	FLOORPLAN_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl || status=1
	echo "== scan chain check on the final database"
	CHAIN_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/check_chains.tcl || status=1
	echo "== chain flush on the final netlist"
	scripts/chain_flush $(FINAL_DB) || status=1
	echo "== scan outputs outside scan mode on the final netlist"
	scripts/scan_quiet $(FINAL_DB) --work build/scan/quiet_final || status=1
	echo "== SLVT share"
	SLVT_DB=$(abspath $(FINAL_DB)) scripts/slvt_share || status=1
	echo "== IR estimate of the final database"
	IR_DB=$(abspath $(FINAL_DB)) IR_OUT=$(abspath $(FLOW_BUILD)/reports/ir_final) FLOW_THREADS=4 scripts/ir_estimate || status=1
	echo "== sign-off's power sources against the final grid"
	scripts/power_sources $(FLOW_BUILD)/reports/ir_final/reports/ir_sources.toml --check || status=1
	echo "== exit criterion on the synthesized netlist"
	NETLIST=$(abspath $(SYNTH_NETLIST)) scripts/exit_criterion || status=1
	echo "== exit criterion on the final netlist"
	NETLIST=$(abspath $(FLOW_BUILD)/6_final.v) scripts/exit_criterion || status=1
	echo "== four-state reset run"
	scripts/four_state_reset.sh || status=1
	exit $$status

# Model-check the replay and ordering protocol (outside CI)
model:
	$(MAKE) -C model/murphi

# Write the bump feed points of the placed design's grid into the sign-off configuration. The
# feed points follow the grid and the macros alone, so they are written before routing; the
# estimate's own verdict does not stop them.
power-sources: $(DETAIL_PLACE_DB)
	@echo "== bump feed points of the placed design's grid"
	IR_DB=$(abspath $(DETAIL_PLACE_DB)) IR_OUT=$(abspath $(FLOW_BUILD)/reports/ir) FLOW_THREADS=4 scripts/ir_estimate \
	  || echo "power-sources: the IR estimate missed its budget or stopped, see $(FLOW_BUILD)/reports/ir"
	scripts/power_sources $(FLOW_BUILD)/reports/ir/reports/ir_sources.toml

# Write the pin table of the integration notes from the final database
pin-table: $(FINAL_DB)
	@echo "== pin table"
	PIN_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/pin_table.tcl

# Write the scan chain order of the final database for the chip's tester
chain-order: $(FINAL_DB)
	@echo "== scan chain order"
	CHAIN_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/chain_order.tcl

clean:
	rm -rf build/flow build/signoff
