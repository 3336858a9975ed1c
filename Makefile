DESIGN_CONFIG := $(CURDIR)/flow/config.mk
include $(DESIGN_CONFIG)

FLOW_BUILD := $(CURDIR)/build/flow
RESULTS := $(FLOW_BUILD)/results
STAMPS := $(FLOW_BUILD)/stamps
THREADS ?= 4
TMPDIR := /tmp
export FLOW_BUILD THREADS TMPDIR

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) FLOW_BUILD=$(FLOW_BUILD)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/config.mk flow/common.tcl constraints/ogu_flow.sdc

# A stage runs again when the hash of its inputs' contents, which includes the stamp of the stage before it,
# differs from its stamp. Dates are not read.
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(STAMPS) $(FLOW_BUILD)/logs
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  ( $(3) ) || exit 1; \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: test cases synth floorplan pdn scan global place flow ci-flow check-floorplan reset-fanout macro-views early picture clean-flow

# TESTS
# The test command: lock, design, bench, mutants and coverage by the sign-off tool
test:
	signoff run signoff/ogu.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Expected rows from the reference model, after its self-check
cases:
	python3 model/ogu_model.py
	python3 model/gen_cases.py

# SYNTHESIS
synth:
	$(call stage,synth,$(RTL) design.json flow/config.mk constraints/ogu_flow.sdc,\
	  $(ORFS) clean_synth > /dev/null && $(ORFS) synth && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v)

# FLOORPLAN, POWER GRID, SCAN SWAP, PLACEMENT
floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(SETTINGS) flow/floorplan.tcl,\
	  $(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1; })

pdn: floorplan
	$(call stage,pdn,$(STAMPS)/floorplan $(SETTINGS) flow/pdn.tcl,\
	  $(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/logs/3_pdn.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/3_pdn.log; exit 1; })

scan: pdn
	$(call stage,scan,$(STAMPS)/pdn $(SETTINGS) flow/scan.tcl,\
	  $(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/logs/4_scan.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/4_scan.log; exit 1; })

global: scan
	$(call stage,global,$(STAMPS)/scan $(SETTINGS) flow/global_place.tcl,\
	  $(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/logs/5_1_global.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/5_1_global.log; exit 1; })

place: global
	$(call stage,place,$(STAMPS)/global $(SETTINGS) flow/place.tcl,\
	  $(OPENROAD) flow/place.tcl > $(FLOW_BUILD)/logs/5_place.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/5_place.log; exit 1; })

flow: place

# A small picture of the placed block, build/flow/reports/5_place.png
picture: place
	PICTURE_ODB=$(RESULTS)/5_place.odb $(OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd build=$(FLOW_BUILD)

# CHECKS
# The flow through global placement must leave no unconstrained endpoint, no constraint that names nothing,
# no illegal macro and no unconnected supply
ci-flow: global
	CI_ODB=$(RESULTS)/5_1_global.odb $(OPENROAD) flow/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_checks.log 2>&1 \
	  || { grep -A3 "^CI\|Error" $(FLOW_BUILD)/logs/ci_checks.log | tail -40; exit 1; }
	@grep "^CI" $(FLOW_BUILD)/logs/ci_checks.log

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The raw resets reach only their synchronizers and the handshake output gates
reset-fanout: place
	ODB=$(RESULTS)/5_place.odb $(OPENROAD) scripts/check_reset_fanout.tcl

# The sign-off configuration reads the macros' views without their placeholder energy
macro-views:
	python3 scripts/macro_views.py build/views

early: place macro-views
	signoff run signoff/ogu.toml -j $(THREADS) --early $(RESULTS)/5_place.odb --out $(FLOW_BUILD)/early

clean-flow:
	rm -rf $(FLOW_BUILD)

include flow/backend.mk
include flow/change1.mk
