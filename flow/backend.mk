# Implementation flow after placement: clock tree, routing, ECO and finishing

# The runs of record (r20 to r24) ran every back-end stage at 8 threads with ECO_CELLS = 1, and the
# router's and repairs' results follow the thread count, so these are the defaults: a plain make
# rebuilds those runs' databases.
BACKEND_THREADS ?= 8
# The ECO swaps threshold flavours, which needs no new wire. With ECO_CELLS = 1 it also adds and
# moves cells where misses remain, and its routing part then routes the whole design again
# (about as long as the detailed route stage, 36 GB at 8 threads). With ECO_CELLS = 0 r20's
# routed design kept slew misses at every corner.
ECO_CELLS ?= 1
BACKEND_RUN = FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(BACKEND_THREADS) ECO_CELLS=$(ECO_CELLS) \
  /usr/bin/time -o $(FLOW_BUILD)/logs/$(1).time -f '%e %M' \
  openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit $(2)

CTS_DB := $(FLOW_BUILD)/5_1_cts.odb
FIRST_ROUTE_DB := $(FLOW_BUILD)/5_2_1_first_route.odb
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/5_2_global_route.odb
DETAIL_ROUTE_DB := $(FLOW_BUILD)/5_3_detail_route.odb
ECO_REPAIR_DB := $(FLOW_BUILD)/5_4_1_eco_repair.odb
ECO_DB := $(FLOW_BUILD)/5_4_eco.odb
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds

.PHONY: cts global-route detail-route eco finish backend

# Run one back-end stage with its log, and record its run time and peak memory
define run_backend_stage
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
echo "== $(1) ($(BACKEND_THREADS) threads)"
$(call BACKEND_RUN,$(1),$(2)) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
read seconds kilobytes < $(FLOW_BUILD)/logs/$(1).time
echo "$(1) $${seconds%.*} s at $(BACKEND_THREADS) threads, peak $$(( kilobytes / 1024 )) MB" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
endef

$(FLOW_BUILD)/hash/cts: $(FLOW_BUILD)/hash/detail_place FORCE
	$(call update_hash,$< flow/scripts/cts.tcl flow/scripts/stage.tcl flow/scripts/backend.tcl flow/scripts/domains.tcl flow/scripts/constraints.tcl,)

$(FLOW_BUILD)/hash/first_route: $(FLOW_BUILD)/hash/cts FORCE
	$(call update_hash,$< flow/scripts/first_route.tcl flow/scripts/stage.tcl flow/scripts/route_settings.tcl flow/scripts/backend.tcl flow/scripts/constraints.tcl,)

$(FLOW_BUILD)/hash/global_route: $(FLOW_BUILD)/hash/first_route FORCE
	$(call update_hash,$< flow/scripts/global_route.tcl flow/scripts/stage.tcl flow/scripts/route_settings.tcl flow/scripts/backend.tcl flow/scripts/domains.tcl flow/scripts/constraints.tcl,)

$(FLOW_BUILD)/hash/detail_route: $(FLOW_BUILD)/hash/global_route FORCE
	$(call update_hash,$< flow/scripts/detail_route.tcl flow/scripts/stage.tcl flow/scripts/routed_end.tcl flow/scripts/backend.tcl flow/scripts/constraints.tcl,$(BACKEND_THREADS))

$(FLOW_BUILD)/hash/eco: $(FLOW_BUILD)/hash/detail_route FORCE
	$(call update_hash,$< flow/scripts/eco.tcl flow/scripts/stage.tcl flow/scripts/swaps.tcl flow/scripts/routed_end.tcl flow/scripts/backend.tcl flow/scripts/domains.tcl flow/scripts/constraints.tcl,$(ECO_CELLS))

$(FLOW_BUILD)/hash/eco_route: $(FLOW_BUILD)/hash/eco FORCE
	$(call update_hash,$< flow/scripts/eco_route.tcl flow/scripts/stage.tcl flow/scripts/swaps.tcl flow/eco_no_access.txt,$(BACKEND_THREADS))

$(FLOW_BUILD)/hash/finish: $(FLOW_BUILD)/hash/eco_route FORCE
	$(call update_hash,$< flow/scripts/finish.tcl flow/scripts/stage.tcl,)

# Clock tree and timing repair
cts: $(CTS_DB)

$(CTS_DB): $(FLOW_BUILD)/hash/cts | $(DETAIL_PLACE_DB)
	$(call run_backend_stage,5_1_cts,flow/scripts/cts.tcl)

# Routing
global-route: $(GLOBAL_ROUTE_DB)

$(FIRST_ROUTE_DB): $(FLOW_BUILD)/hash/first_route | $(CTS_DB)
	$(call run_backend_stage,5_2_1_first_route,flow/scripts/first_route.tcl)

$(GLOBAL_ROUTE_DB): $(FLOW_BUILD)/hash/global_route | $(FIRST_ROUTE_DB)
	$(call run_backend_stage,5_2_global_route,flow/scripts/global_route.tcl)

detail-route: $(DETAIL_ROUTE_DB)

$(DETAIL_ROUTE_DB): $(FLOW_BUILD)/hash/detail_route | $(GLOBAL_ROUTE_DB)
	$(call run_backend_stage,5_3_detail_route,flow/scripts/detail_route.tcl)

# Timing ECO on the routed design
eco: $(ECO_DB)

$(ECO_REPAIR_DB): $(FLOW_BUILD)/hash/eco | $(DETAIL_ROUTE_DB)
	$(call run_backend_stage,5_4_1_eco_repair,flow/scripts/eco.tcl)

# Route the repaired design. A detailed route that stops on a pin without an access point
# (DRT-1231) is run again from the repaired database with that pin's net unrouted, up to five times.
# The list begins with the pins that earlier ECO routes stopped on (flow/eco_no_access.txt), which
# saves the first attempt's 21 minutes; an attempt that finds another pin adds it.
$(ECO_DB): $(FLOW_BUILD)/hash/eco_route | $(ECO_REPAIR_DB)
	@cp flow/eco_no_access.txt $(FLOW_BUILD)/reports/eco_no_access.txt
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	for attempt in 1 2 3 4 5; do
	  echo "== 5_4_2_eco_route ($(BACKEND_THREADS) threads), attempt $$attempt"
	  status=0
	  $(call BACKEND_RUN,5_4_2_eco_route,flow/scripts/eco_route.tcl) 2>&1 | tee $(FLOW_BUILD)/logs/5_4_2_eco_route.log || status=$$?
	  # GNU time puts "Command exited with non-zero status" ahead of its figures after a failure
	  read seconds kilobytes < <(tail -n 1 $(FLOW_BUILD)/logs/5_4_2_eco_route.time)
	  echo "5_4_2_eco_route $${seconds%.*} s at $(BACKEND_THREADS) threads, peak $$(( kilobytes / 1024 )) MB, attempt $$attempt" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
	  if [ $$status -eq 0 ]; then
	    exit 0
	  fi
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_BUILD)/logs/5_4_2_eco_route.log)
	  if [ -z "$$pins" ]; then
	    echo "the ECO's route failed without a pin to unroute"
	    exit 1
	  fi
	  echo "attempt $$attempt: no access point for $$pins"
	  echo "$$pins" >> $(FLOW_BUILD)/reports/eco_no_access.txt
	done
	exit 1

# Final database, DEF, netlist and GDS
finish: $(FINAL_GDS)

$(FINAL_DB) $(FINAL_GDS) $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/hash/finish | $(ECO_DB)
	$(call run_backend_stage,6_finish,flow/scripts/finish.tcl)

backend: $(FINAL_GDS)
