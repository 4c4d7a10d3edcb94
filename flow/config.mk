# Kagera-ORX flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = kagera_orx
export DESIGN_NICKNAME = kagera_orx
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc
export KAGERA_FUNC_SDC = $(PROJECT_DIR)/constraints/kagera_orx.func.sdc
# Fanout limit of the flow's repair (flow/flow.sdc)
export KAGERA_MAX_FANOUT ?= 32

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners
# The macros have a typical view only, so the same view serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and ABC inside synth
# gave slow multipliers at this clock, so both are off.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export VERILOG_TOP_PARAMS ?= GRAM_COLUMNS 2
export KAGERA_CLOCK_GATE_MIN_FLOPS = 8
# A register group with a scheduled offset gets one copy of its clock gate per cluster of this
# radius in um (flow/sram_taps.tcl)
export KAGERA_GROUP_RADIUS ?= 20

# Floorplan
# The outline comes from the measured synthesized area, written by flow/floorplan.py.
KAGERA_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(KAGERA_FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(KAGERA_FLOORPLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export KAGERA_SOUTH_PINS = $(PROJECT_DIR)/flow/south_pins.txt
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/latency.tcl
export KAGERA_OFFSETS = $(PROJECT_DIR)/flow/offsets.csv
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export TNS_END_PERCENT = 100

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# Reports
# The stock metrics take minutes a stage at this size, and flow/report_timing.tcl gives the figures.
export SKIP_REPORT_METRICS = 1

# Clock tree and routing
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
