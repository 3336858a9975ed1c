# Included by the Makefile after the placement stage, whose variables and stage macro it uses
OPENROAD_BATCH := openroad -exit -no_init -threads $(THREADS)
KLAYOUT_LYT := $(FLOW_BUILD)/objects/klayout.lyt
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: cts grt route eco gds handoff layout-png views checks slvt utilization channels scan-shift fourstate reset-fanout-final hold-buffers signoff

# CLOCK TREE, GLOBAL ROUTE, DETAILED ROUTE
cts: place
	$(call stage,cts,$(STAMPS)/place $(SETTINGS) flow/cts.tcl,\
	  $(OPENROAD_BATCH) flow/cts.tcl > $(FLOW_BUILD)/logs/6_cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_cts.log; exit 1; })

grt: cts
	$(call stage,grt,$(STAMPS)/cts $(SETTINGS) flow/grt.tcl,\
	  $(OPENROAD_BATCH) flow/grt.tcl > $(FLOW_BUILD)/logs/7_grt.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/7_grt.log; exit 1; })

route: grt
	$(call stage,route,$(STAMPS)/grt $(SETTINGS) flow/drt.tcl,\
	  $(OPENROAD_BATCH) flow/drt.tcl > $(FLOW_BUILD)/logs/8_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/8_route.log; exit 1; })

# Timing ECO on the routed database, and the final views. The stage stops with status 4 when its repair is
# only threshold swaps, and the next start makes them on the routed wires (flow/eco.tcl). It stops with
# status 5 when cells were added or moved: flow/route_held.sh then routes the changed nets with every other
# net held and splices their wiring into the patched DEF, and flow/eco_final.tcl writes the final views.
eco: route
	$(call stage,eco,$(STAMPS)/route $(SETTINGS) flow/eco.tcl flow/eco_final.tcl flow/route_held.tcl flow/route_held.sh \
	  flow/check_held.tcl flow/layer_adjustments.tcl scripts/splice_def_nets.py,\
	  rm -f $(FLOW_BUILD)/reports/8_eco_swaps.txt $(RESULTS)/8_eco_*; \
	  for start in 1 2; do \
	    status=0; $(OPENROAD_BATCH) flow/eco.tcl > $(FLOW_BUILD)/logs/8_eco.log 2>&1 || status=$$?; \
	    cp $(FLOW_BUILD)/logs/8_eco.log $(FLOW_BUILD)/logs/8_eco_start$$start.log; \
	    [ $$status -eq 4 ] || break; \
	  done; \
	  if [ $$status -eq 5 ]; then \
	    flow/route_held.sh $(RESULTS)/8_eco_unrouted.def $(RESULTS)/8_eco_nets.txt $(RESULTS)/8_eco_cells.txt \
	      $(RESULTS)/8_eco_spliced.def > $(FLOW_BUILD)/logs/8_eco_route.log 2>&1 \
	      || { tail -20 $(FLOW_BUILD)/logs/8_eco_route.log; exit 1; }; \
	    status=0; $(OPENROAD_BATCH) flow/eco_final.tcl > $(FLOW_BUILD)/logs/8_eco_final.log 2>&1 || status=$$?; \
	    [ $$status -eq 0 ] || { tail -20 $(FLOW_BUILD)/logs/8_eco_final.log; exit 1; }; \
	  fi; \
	  [ $$status -eq 0 ] || { tail -20 $(FLOW_BUILD)/logs/8_eco.log; exit 1; })

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written for the results folder
gds: eco
	$(call stage,gds,$(STAMPS)/eco,\
	  mkdir -p $(FLOW_BUILD)/objects && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(KLAYOUT_LYT) --reference-dir $(RESULTS) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_CELLS) $(ADDITIONAL_LEFS) && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ogu -rd in_def=$(RESULTS)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(RESULTS)/final.gds \
	    -rd tech_file=$(KLAYOUT_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(FLOW_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/9_gds.log; exit 1; })

layout-png: gds
	klayout -zz -rd gds=$(RESULTS)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out=$(FLOW_BUILD)/reports/layout.png -r flow/layout_png.py

# HAND-OFF VIEWS
# GDS, abstract LEF, a Liberty timing model and SPEF per corner, netlist and SDC by mode in build/flow/views
handoff: gds
	@for corner in slow typical fast; do \
	  CORNER=$$corner $(OPENROAD_BATCH) flow/handoff.tcl > $(FLOW_BUILD)/logs/10_handoff_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/10_handoff_$$corner.log; exit 1; }; \
	done
	@ls $(FLOW_BUILD)/views

# POWER VIEWS
# Macro Liberty copies without placeholder energy, and the feed points under the pads, which are committed in
# signoff/ogu.power.toml and change only with the die or the grid
views: eco macro-views
	python3 scripts/power_sources.py $(RESULTS)/final.def signoff/ogu.power.toml

# OWN CHECKS
slvt: eco
	ODB=$(RESULTS)/final.odb $(OPENROAD_BATCH) scripts/check_slvt.tcl

utilization: eco
	ODB=$(RESULTS)/5_place.odb $(OPENROAD_BATCH) scripts/check_utilization.tcl
	ODB=$(RESULTS)/final.odb $(OPENROAD_BATCH) scripts/check_utilization.tcl

channels: grt
	ODB=$(RESULTS)/7_grt.odb $(OPENROAD_BATCH) scripts/check_channels.tcl

scan-shift: eco
	scripts/scan_shift_sim.sh $(RESULTS)/final.v

fourstate:
	scripts/fourstate_sim.sh

reset-fanout-final: eco
	ODB=$(RESULTS)/final.odb $(OPENROAD_BATCH) scripts/check_reset_fanout.tcl

# Hold buffers by the endpoints they serve, at each stage after the clock tree
hold-buffers: eco
	@for stage in 6_cts 7_grt final; do \
	  ODB=$(RESULTS)/$$stage.odb $(OPENROAD_BATCH) scripts/report_hold_buffers.tcl > $(FLOW_BUILD)/reports/hold_buffers_$$stage.txt 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/reports/hold_buffers_$$stage.txt; exit 1; }; \
	  echo "$$stage:"; grep -A20 "^Class\|^Served" $(FLOW_BUILD)/reports/hold_buffers_$$stage.txt | head -20; \
	done

# Every check runs, and the target fails after them if any failed
checks:
	@failed=""; \
	for check in fourstate slvt utilization channels scan-shift reset-fanout-final; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# SIGN-OFF
# Both revisions, one after the other: the base, then change order 1 as an ECO on the base's final database.
# They cannot run side by side, since a sign-off run reached 40 GB of this machine's 47 (run R4). Each branch
# runs its sign-off, hand-off views and own checks whatever the others give, and the target fails after both
# branches when any of them failed.
SIGNOFF_THREADS ?= 6
.PHONY: signoff-base signoff-both
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-both || status=1; \
	exit $$status

signoff-base: gds views
	signoff run signoff/ogu.toml -j $(SIGNOFF_THREADS) --out $(FLOW_BUILD)/signoff; status=$$?; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

signoff-both: gds-change1 macro-views
	status=0; \
	$(MAKE) --no-print-directory signoff-change1 || status=1; \
	$(MAKE) --no-print-directory handoff-change1 || status=1; \
	exit $$status
