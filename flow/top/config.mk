# Citadel-PCC top configuration

include $(dir $(DESIGN_CONFIG))../common.mk
include $(PCC_BUILD)/tech/top.mk

export DESIGN_NAME = pcc_top
export DESIGN_NICKNAME = pcc_top

# design
# The partition is a hardened block, so its RTL and the memory wrappers that
# only it uses stay out of the top's netlist.
PCC_RTL_LIST = $(PCC_ROOT)/designs/pcc_top.json
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; \
	print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"] \
	if not name.startswith("rtl/partition/") and "/pcc_ram_" not in name))' $(PCC_RTL_LIST) $(PCC_ROOT))
export SDC_FILE = $(PCC_ROOT)/constraints/pcc_top_func.sdc

# partition views
PCC_PARTITION_VIEWS ?= $(PCC_BUILD)/results/asap7/pcc_partition/base
export PCC_PARTITION_LEF = $(PCC_PARTITION_VIEWS)/pcc_partition.lef
PCC_PARTITION_TOP_LEF ?= $(PCC_PARTITION_LEF)
export ADDITIONAL_LEFS = $(PCC_PARTITION_TOP_LEF)
export ADDITIONAL_LIBS = $(PCC_PARTITION_VIEWS)/pcc_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PCC_PARTITION_VIEWS)/pcc_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PCC_PARTITION_VIEWS)/pcc_partition_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PCC_PARTITION_VIEWS)/pcc_partition_typical.lib

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))floorplan.mk
include $(dir $(DESIGN_CONFIG))place.mk
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))final.mk
