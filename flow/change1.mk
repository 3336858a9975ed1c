# Included by the Makefile after the backend stages. The frozen rtl/ and the base stages stay untouched: the
# change is patched into a copy of the sources and applied to the base's final database.
CHANGE1_BUILD := $(CURDIR)/build/change1
CHANGE1_RESULTS := $(CHANGE1_BUILD)/results
CHANGE1_STAMPS := $(CHANGE1_BUILD)/stamps
CHANGE1_SYNTH := $(CHANGE1_BUILD)/synth
CHANGE1_RTL := $(addprefix $(CHANGE1_BUILD)/rtl/,$(notdir $(RTL)))
export CHANGE1_BUILD

.PHONY: change1-rtl change1-synth eco-change1 gds-change1 handoff-change1 check-eco-cells scan-shift-change1 signoff-change1

# $(1) stage, $(2) input files, $(3) command, as the base's stage macro but with the revision's own stamps
define change1_stage
	@mkdir -p $(CHANGE1_STAMPS) $(CHANGE1_BUILD)/logs
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(CHANGE1_STAMPS)/$(1) ] && [ "$$(cat $(CHANGE1_STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(CHANGE1_STAMPS)/$(1); \
	  echo "$(1): running"; \
	  ( $(3) ) || exit 1; \
	  echo "$$hash" > $(CHANGE1_STAMPS)/$(1); \
	fi
endef

# PATCHED SOURCES
# The copy is rebuilt only when a source or the patch changes, and is swapped in whole
change1-rtl: $(CHANGE1_RTL)

$(CHANGE1_RTL) &: $(RTL) eco/change1.patch
	rm -rf $(CHANGE1_BUILD)/rtl.new
	mkdir -p $(CHANGE1_BUILD)/rtl.new/rtl
	cp $(RTL) $(CHANGE1_BUILD)/rtl.new/rtl/
	patch -p1 -s -d $(CHANGE1_BUILD)/rtl.new < eco/change1.patch
	rm -rf $(CHANGE1_BUILD)/rtl
	mv $(CHANGE1_BUILD)/rtl.new/rtl $(CHANGE1_BUILD)/rtl
	rmdir $(CHANGE1_BUILD)/rtl.new

# SYNTHESIS OF THE CHANGED REVISION
# The same flow settings on the patched copy. Its netlist is the sign-off reference of the changed revision
# and the source of the cells that the ECO copies.
change1-synth: change1-rtl
	$(call change1_stage,synth,$(CHANGE1_RTL) flow/config.mk constraints/ogu_flow.sdc,\
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) FLOW_BUILD=$(CHANGE1_SYNTH) \
	    VERILOG_FILES="$(CHANGE1_RTL)" synth > $(CHANGE1_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(CHANGE1_BUILD)/logs/1_synth.log; exit 1; }; \
	  mkdir -p $(CHANGE1_RESULTS) && cp $(CHANGE1_SYNTH)/results/1_2_yosys.v $(CHANGE1_RESULTS)/1_synth.v)

# ECO ON THE BASE'S FINAL DATABASE
# The base database is hashed itself, so that a rebuilt base reruns the ECO. CHANGE1_BASE names the target that
# builds it; it is left empty where a finished base database is copied in. The cells are added and placed on
# the base database and the patched design is written as DEF (flow/eco_change1.tcl); flow/route_held.sh routes
# the changed nets with every other net held and splices their wiring into the patched DEF; and the spliced DEF
# becomes the revision's database, netlist, parasitics and reports (flow/eco_change1_final.tcl).
CHANGE1_BASE ?= eco
CHANGE1_HANDOVER := $(addprefix $(CHANGE1_BUILD)/,eco_unrouted.def eco_nets.txt eco_cells.txt eco_summary.tcl eco_final*)
eco-change1: $(CHANGE1_BASE) change1-synth
	$(call change1_stage,eco,$(RESULTS)/final.odb $(RESULTS)/1_synth.v $(CHANGE1_RESULTS)/1_synth.v \
	  $(SETTINGS) flow/layer_adjustments.tcl flow/eco_change1.tcl flow/route_held.tcl flow/route_held.sh flow/check_held.tcl flow/eco_change1_final.tcl \
	  scripts/eco_cones.py scripts/splice_def_nets.py,\
	  rm -f $(CHANGE1_HANDOVER) && \
	  python3 scripts/eco_cones.py $(RESULTS)/1_synth.v $(CHANGE1_RESULTS)/1_synth.v ogu_bank_select u_bank_select \
	    $(CHANGE1_BUILD)/cones.tcl > $(CHANGE1_BUILD)/logs/eco_cones.log 2>&1 \
	    || { cat $(CHANGE1_BUILD)/logs/eco_cones.log; exit 1; }; \
	  $(OPENROAD_BATCH) flow/eco_change1.tcl > $(CHANGE1_BUILD)/logs/eco_change1.log 2>&1 \
	    || { tail -20 $(CHANGE1_BUILD)/logs/eco_change1.log; exit 1; }; \
	  flow/route_held.sh $(CHANGE1_BUILD)/eco_unrouted.def $(CHANGE1_BUILD)/eco_nets.txt $(CHANGE1_BUILD)/eco_cells.txt \
	    $(CHANGE1_BUILD)/eco_final.def > $(CHANGE1_BUILD)/logs/eco_change1_route.log 2>&1 \
	    || { tail -20 $(CHANGE1_BUILD)/logs/eco_change1_route.log; exit 1; }; \
	  $(OPENROAD_BATCH) flow/eco_change1_final.tcl > $(CHANGE1_BUILD)/logs/eco_change1_final.log 2>&1 \
	    || { tail -20 $(CHANGE1_BUILD)/logs/eco_change1_final.log; exit 1; })

# GDS
# The technology file is written for the revision's own results folder, which holds its DEF
gds-change1: eco-change1
	$(call change1_stage,gds,$(CHANGE1_STAMPS)/eco,\
	  mkdir -p $(CHANGE1_BUILD)/objects && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(CHANGE1_BUILD)/objects/klayout.lyt --reference-dir $(CHANGE1_RESULTS) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_CELLS) $(ADDITIONAL_LEFS) && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ogu -rd in_def=$(CHANGE1_RESULTS)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(CHANGE1_RESULTS)/final.gds \
	    -rd tech_file=$(CHANGE1_BUILD)/objects/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(CHANGE1_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(CHANGE1_BUILD)/logs/9_gds.log; exit 1; })

# HAND-OFF VIEWS
# The same views as the base revision's, in build/change1/views
handoff-change1: gds-change1
	@for corner in slow typical fast; do \
	  CORNER=$$corner FLOW_BUILD=$(CHANGE1_BUILD) $(OPENROAD_BATCH) flow/handoff.tcl > $(CHANGE1_BUILD)/logs/10_handoff_$$corner.log 2>&1 \
	    || { tail -20 $(CHANGE1_BUILD)/logs/10_handoff_$$corner.log; exit 1; }; \
	done
	@ls $(CHANGE1_BUILD)/views

# OWN CHECKS
# Cells added, removed, moved or resized against the base database, at most 300
check-eco-cells: eco-change1
	BASE_ODB=$(RESULTS)/final.odb ECO_ODB=$(CHANGE1_RESULTS)/final.odb $(OPENROAD_BATCH) scripts/check_eco_cells.tcl

# The chains are traced again from the revision's netlist, so the new flops are shifted too
scan-shift-change1: eco-change1
	SCAN_BUILD=$(CHANGE1_BUILD)/scan scripts/scan_shift_sim.sh $(CHANGE1_RESULTS)/final.v

# SIGN-OFF
signoff-change1: gds-change1 macro-views
	signoff run signoff/ogu_change1.toml -j $(SIGNOFF_THREADS) --out $(CHANGE1_BUILD)/signoff; status=$$?; \
	$(MAKE) --no-print-directory check-eco-cells scan-shift-change1 || status=1; \
	exit $$status
