# Hand-off views of the block, built from the final database into build/views
#
# Each view is rebuilt only when the content of its inputs changes (the hashes under
# build/views/hash). The LEF and the Liberty models are committed in views/, and sign-off's rebuilt
# check holds them to the ones built here: after make views, make views-commit copies them over.

VIEWS_DIR := build/views
DESIGN_NAME := inlist_filter
VIEW_MODES := func bypass mbist shift
VIEW_CORNERS := ss tt ff
# Liberty models; bypass has func's arcs, so it gets none of its own (see the views report)
MODEL_MODES := func
# Jobs for make signoff's views: two sessions of about 2 GB side by side, the IR estimate at two threads
VIEWS_JOBS ?= 2
VIEWS_RUN := FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) openroad -no_splash -no_init -threads 1 -exit

VIEW_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_SPEF := $(VIEWS_DIR)/$(DESIGN_NAME).spef
VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v
VIEW_UPF := $(VIEWS_DIR)/$(DESIGN_NAME).upf
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(mode).sdc)
VIEW_MODELS := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEW_IR := $(foreach net,VDD VDD_SW VSS,$(VIEWS_DIR)/ir/ir_$(net).png)
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_SPEF) $(VIEW_NETLISTS) $(VIEW_UPF) $(VIEW_SDC) $(VIEW_MODELS) $(VIEW_IR)

.PHONY: views views-commit

views: $(VIEW_FILES) $(VIEWS_DIR)/views_report.txt

# Copy the LEF and models that make views built into views/, where sign-off compares them with the built ones
views-commit:
	@mkdir -p views
	cp $(VIEW_LEF) $(VIEW_MODELS) views/

# Run one view's OpenROAD session with its log
define run_view
@mkdir -p $(VIEWS_DIR)/logs
echo "== view $(1)"
$(2) $(VIEWS_RUN) $(3) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
grep -v "STA-1212\|ODB-0227\|ODB-0394" $(VIEWS_DIR)/logs/$(1).log | tail -n 4
endef

# Routed GDS, as the finish stage streamed it with the platform's layer map
$(VIEWS_DIR)/hash/gds: $(FINAL_GDS) FORCE
	$(call update_hash,$(FINAL_GDS),)

$(VIEW_GDS): $(VIEWS_DIR)/hash/gds
	@echo "== view gds"
	cp $(FINAL_GDS) $@.new
	mv -f $@.new $@

# LEF abstract
$(VIEWS_DIR)/hash/lef: $(FINAL_DB) FORCE
	$(call update_hash,$(FINAL_DB) flow/views/lef.tcl flow/scripts/setup.tcl,)

$(VIEW_LEF): $(VIEWS_DIR)/hash/lef
	$(call run_view,lef,,flow/views/lef.tcl)

# Parasitics; ASAP7 has one set of extraction rules, so one SPEF serves every corner
$(VIEWS_DIR)/hash/spef: $(FINAL_DB) FORCE
	$(call update_hash,$(FINAL_DB) flow/views/spef.tcl flow/scripts/setup.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,)

$(VIEW_SPEF): $(VIEWS_DIR)/hash/spef
	$(call run_view,spef,,flow/views/spef.tcl)

# Netlists, plain and with supply pins
$(VIEWS_DIR)/hash/netlist: $(FINAL_DB) $(FLOW_BUILD)/6_final.v FORCE
	$(call update_hash,$(FINAL_DB) $(FLOW_BUILD)/6_final.v flow/views/netlist.tcl flow/scripts/setup.tcl,)

$(VIEW_NETLISTS) &: $(VIEWS_DIR)/hash/netlist
	$(call run_view,netlist,,flow/views/netlist.tcl)

# Power intent with the ports as the top sees them
$(VIEWS_DIR)/hash/upf: $(FINAL_DB) FORCE
	$(call update_hash,$(FINAL_DB) upf/$(DESIGN_NAME).upf flow/views/upf.tcl,)

$(VIEW_UPF): $(VIEWS_DIR)/hash/upf
	$(call run_view,upf,,flow/views/upf.tcl)

# Constraints of each mode, read at the slow corner on the extraction
$(VIEWS_DIR)/hash/sdc_%: $(VIEWS_DIR)/hash/spef FORCE
	$(call update_hash,$< flow/views/sdc.tcl flow/views/corner.tcl $(MODE_SDC) /opt/signoff/sdc.tcl,$*)

$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc: $(VIEWS_DIR)/hash/sdc_% | $(VIEW_SPEF)
	$(call run_view,sdc_$*,VIEW_MODE=$* VIEW_CORNER=ss,flow/views/sdc.tcl)

# Liberty models, one session for each mode and corner
# (the models of other modes go to work/, for the comparison in the report)
define model_rules
$(VIEWS_DIR)/hash/model_$(1)_$(2): $(VIEWS_DIR)/hash/sdc_$(1) FORCE
	$$(call update_hash,$$< flow/views/timing_model.tcl flow/views/corner.tcl,$(2) $(3))

$(3)/$(DESIGN_NAME)_$(1)_$(2).lib: $(VIEWS_DIR)/hash/model_$(1)_$(2) | $(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(1).sdc $(VIEW_SPEF)
	$$(call run_view,model_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$(abspath $$@),flow/views/timing_model.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rules,$(mode),$(corner),$(if $(filter $(mode),$(MODEL_MODES)),$(VIEWS_DIR),$(VIEWS_DIR)/work)))))

# IR maps at 1.25 times the workload's power, by the project's estimate on the final database
$(VIEWS_DIR)/hash/ir: $(FINAL_DB) FORCE
	$(call update_hash,$(FINAL_DB) scripts/ir_estimate $(wildcard tests/ir/*) flow/scripts/setup.tcl $(MODE_SDC),)

$(VIEW_IR) &: $(VIEWS_DIR)/hash/ir
	@echo "== view ir"
	mkdir -p $(VIEWS_DIR)/ir $(VIEWS_DIR)/work
	IR_DB=$(abspath $(FINAL_DB)) IR_OUT=$(abspath $(VIEWS_DIR))/work/ir FLOW_THREADS=2 scripts/ir_estimate \
	  > $(VIEWS_DIR)/work/ir_estimate.log 2>&1 || echo "the IR estimate failed, see $(VIEWS_DIR)/work/ir_estimate.log"
	tail -n 3 $(VIEWS_DIR)/work/ir_estimate.log
	cp $(VIEWS_DIR)/work/ir/ir_report.txt $(patsubst %,$(VIEWS_DIR)/work/ir/%,$(notdir $(VIEW_IR))) $(VIEWS_DIR)/ir/

# Report: the files, the notch at a top, and the models of func against bypass at the slow corner
$(VIEWS_DIR)/hash/report: $(VIEW_FILES) $(VIEWS_DIR)/work/$(DESIGN_NAME)_bypass_ss.lib FORCE
	$(call update_hash,$(VIEW_FILES) $(VIEWS_DIR)/work/$(DESIGN_NAME)_bypass_ss.lib flow/views/notch_check.tcl flow/views/compare_models.py flow/views/report.sh,)

$(VIEWS_DIR)/views_report.txt: $(VIEWS_DIR)/hash/report
	@echo "== views report"
	VIEWS_DIR=$(VIEWS_DIR) flow/views/report.sh
