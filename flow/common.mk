# Citadel-PCC shared flow settings

PCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCC_BUILD = $(PCC_ROOT)/build/flow
PCC_KIT = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export WORK_HOME = $(PCC_BUILD)

# macros
PCC_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
PCC_MACRO_LEFS = $(foreach macro,$(PCC_MACROS),$(PCC_KIT)/lef/$(macro).lef)
PCC_MACRO_LIBS = $(foreach macro,$(PCC_MACROS),$(PCC_KIT)/lib/NLDM/$(macro).lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The kit's adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE =

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is only written for sign-off's typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# wire parasitics before routing
export LAYER_PARASITICS_FILE = $(PCC_ROOT)/flow/set_rc.tcl

# placement and repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# reports
export SKIP_REPORT_METRICS = 0
