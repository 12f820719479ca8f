# Implementation flow through placement

export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
# Global placement by wire length alone: 0 in the flow, 1 in make test (see global_place.tcl)
PLACE_QUICK ?= 0
OPENROAD_RUN := FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit

ORFS_WORK := $(FLOW_BUILD)/orfs
SYNTH_NETLIST := $(ORFS_WORK)/results/asap7/inlist_filter/base/1_2_yosys.v
FLOORPLAN_DB := $(FLOW_BUILD)/2_floorplan.odb
PDN_DB := $(FLOW_BUILD)/3_pdn.odb
GLOBAL_PLACE_DB := $(FLOW_BUILD)/4_1_global_place.odb
DETAIL_PLACE_DB := $(FLOW_BUILD)/4_2_detail_place.odb

# Given on make's command line, because the platform's config.mk overwrites the variable
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODE_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place global-place place-ci floorplan-check early ir-estimate flow-timing congestion placement-picture chain-check FORCE

# Write a stage's hash afresh, but touch the file only when the hash changes, so that stages rerun on content alone
define update_hash
@mkdir -p $(@D)
{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.$$$$.new
if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "== $(@F) inputs changed"; fi
endef

# Run one OpenROAD stage with its log, and record its run time
define run_stage
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
echo "== $(1) ($(FLOW_THREADS) threads)"
start=$$(date +%s)
$(OPENROAD_RUN) $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
echo "$(1) $$(( $$(date +%s) - start )) s at $(FLOW_THREADS) threads" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
endef

# Synthesis reads the RTL files that design.json lists, in its order, and not the bench's part
$(FLOW_BUILD)/hash/synth: FORCE
	$(call update_hash,$(RTL_FILES) flow/config.mk flow/scripts/synth_keep.tcl,$(SYNTH_DONT_USE))

$(FLOW_BUILD)/hash/floorplan: $(FLOW_BUILD)/hash/synth FORCE
	$(call update_hash,$< flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/domains.tcl $(MODE_SDC),)

$(FLOW_BUILD)/hash/pdn: $(FLOW_BUILD)/hash/floorplan FORCE
	$(call update_hash,$< flow/scripts/pdn.tcl,)

$(FLOW_BUILD)/hash/global_place: $(FLOW_BUILD)/hash/pdn FORCE
	$(call update_hash,$< flow/scripts/global_place.tcl flow/scripts/stage.tcl flow/scripts/constraints.tcl,quick $(PLACE_QUICK))

$(FLOW_BUILD)/hash/detail_place: $(FLOW_BUILD)/hash/global_place FORCE
	$(call update_hash,$< flow/scripts/detail_place.tcl flow/scripts/stage.tcl flow/scripts/constraints.tcl,)

# Synthesis by OpenROAD-flow-scripts. Its two steps are goals of one make with no rule between
# them, so that make runs with one job: under make test's jobs it started the second before the first
# had written its file. The steps use $(FLOW_THREADS) threads of their own.
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(FLOW_BUILD)/hash/synth
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	echo "== synthesis ($(FLOW_THREADS) threads)"
	start=$$(date +%s)
	$(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log
	echo "1_synth $$(( $$(date +%s) - start )) s at $(FLOW_THREADS) threads" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
	$(PYTHON) flow/scripts/synth_report.py $@ | tee $(FLOW_BUILD)/reports/synth_cells.txt

# Floorplan, power grid and placement
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(FLOW_BUILD)/hash/floorplan | $(SYNTH_NETLIST)
	$(call run_stage,2_floorplan,flow/scripts/floorplan.tcl)

pdn: $(PDN_DB)

$(PDN_DB): $(FLOW_BUILD)/hash/pdn | $(FLOORPLAN_DB)
	$(call run_stage,3_pdn,flow/scripts/pdn.tcl)

global-place: $(GLOBAL_PLACE_DB)

$(GLOBAL_PLACE_DB): $(FLOW_BUILD)/hash/global_place | $(PDN_DB)
	@export PLACE_QUICK=$(PLACE_QUICK)
	$(call run_stage,4_1_global_place,flow/scripts/global_place.tcl)

place: $(DETAIL_PLACE_DB)

$(DETAIL_PLACE_DB): $(FLOW_BUILD)/hash/detail_place | $(GLOBAL_PLACE_DB)
	$(call run_stage,4_2_detail_place,flow/scripts/detail_place.tcl)

# Flow checks that CI runs on the globally placed design
place-ci: $(GLOBAL_PLACE_DB)
	@for check in layout func bypass mbist shift; do
	  echo "== CI checks: $$check"
	  CHECK_MODE=$$check $(OPENROAD_RUN) flow/scripts/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_$$check.log
	done

chain-check: $(GLOBAL_PLACE_DB)
	@echo "== scan chain check"
	CHAIN_DB=$(GLOBAL_PLACE_DB) $(OPENROAD_RUN) scripts/check_chains.tcl

floorplan-check: $(GLOBAL_PLACE_DB)
	@echo "== floorplan check"
	FLOORPLAN_DB=$(GLOBAL_PLACE_DB) FLOORPLAN_STAGE=global_place $(OPENROAD_RUN) scripts/check_floorplan.tcl

early: $(GLOBAL_PLACE_DB)
	@echo "== signoff early"
	signoff run signoff/inlist_filter.toml --early $(GLOBAL_PLACE_DB)

# Timing of every mode at the slow corner, and the IR estimate, on the latest placed database
flow-timing: $(DETAIL_PLACE_DB)
	@rm -f $(FLOW_BUILD)/reports/timing_summary.txt
	for mode in func bypass mbist shift; do
	  echo "== timing of mode $$mode"
	  TIMING_MODE=$$mode $(OPENROAD_RUN) flow/scripts/mode_timing.tcl 2>&1 | tee $(FLOW_BUILD)/logs/timing_$$mode.log
	done
	cat $(FLOW_BUILD)/reports/timing_summary.txt

congestion: $(DETAIL_PLACE_DB)
	$(call run_stage,congestion,flow/scripts/congestion.tcl)
	$(PYTHON) scripts/heatmap_png.py --report --bin 5 --full 60 --boxes $(FLOW_BUILD)/reports/macro_boxes.txt \
	  $(FLOW_BUILD)/reports/congestion.rpt $(FLOW_BUILD)/reports/congestion_map.png

# Placement picture of a database, cells coloured by unit and domain
PICTURE_DB ?= $(DETAIL_PLACE_DB)
placement-picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$(FLOW_BUILD)/reports/placement.dump $(OPENROAD_RUN) flow/scripts/dump_placement.tcl
	$(PYTHON) scripts/placement_png.py $(FLOW_BUILD)/reports/placement.dump $(FLOW_BUILD)/reports/placement.png

ir-estimate: $(DETAIL_PLACE_DB)
	@echo "== IR estimate"
	IR_DB=$(abspath $(DETAIL_PLACE_DB)) IR_OUT=$(abspath $(FLOW_BUILD)/reports/ir) FLOW_THREADS=4 scripts/ir_estimate

include flow/backend.mk
