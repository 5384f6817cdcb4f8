# Citadel-PCC partition configuration

include $(dir $(DESIGN_CONFIG))../common.mk
include $(PCC_BUILD)/tech/partition.mk

export DESIGN_NAME = pcc_partition
export DESIGN_NICKNAME = pcc_partition

# design
PCC_RTL_LIST = $(PCC_ROOT)/designs/pcc_partition.json
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; \
	print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(PCC_RTL_LIST) $(PCC_ROOT))
export SDC_FILE = $(PCC_ROOT)/constraints/pcc_partition_func.sdc
export ADDITIONAL_LEFS = $(PCC_MACRO_LEFS)
export ADDITIONAL_LIBS = $(PCC_MACRO_LIBS)

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))floorplan.mk
include $(dir $(DESIGN_CONFIG))place.mk
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
