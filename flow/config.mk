export DESIGN_NAME = ogu
export DESIGN_NICKNAME = ogu
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))..)
export PROJECT_ROOT

# RUN FOLDERS
# The platform scripts assign these after this file is read, so they are overridden here to keep every
# result in one flat folder that the later stages and the sign-off configuration name.
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
override WORK_HOME := $(FLOW_BUILD)
override RESULTS_DIR := $(FLOW_BUILD)/results
override LOG_DIR := $(FLOW_BUILD)/logs
override REPORTS_DIR := $(FLOW_BUILD)/reports
override OBJECTS_DIR := $(FLOW_BUILD)/objects
export WORK_HOME RESULTS_DIR LOG_DIR REPORTS_DIR OBJECTS_DIR

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ogu_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# MACROS
OGU_MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(OGU_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OGU_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# The first threshold named gives the flops, ties and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# The platform assigns the dont-use list after this file. DFFHQx4 has no scan twin, so flops must map to
# DFFHQN, which the scan stage swaps for SDFH.
override DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# The stock adder map builds slow ripple adders at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = ogu_bank_select

# PLACE AND ROUTE SETTINGS READ BY THE OWN STAGES
# Signals may use M1 to M7 and M8 and M9 carry power only. M1 holds the cells' own pins, so signal
# routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CORE_UTILIZATION = 48
export SCAN_CHAINS = 16
# The ECO stage splits slow data nets and clock leaves on the routed database's extracted wires only when
# this is 1 (flow/eco.tcl); trial T3 has not finished, so release runs leave it at 0
export ECO_SPLIT = 0
export ECO_HOLD_MARGIN = 0
export THREADS ?= 4
export NUM_CORES = $(THREADS)
