# Floorplan and clock targets

PCC_TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCC_TARGETS_FLOW ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PCC_TARGETS_RESULTS ?= $(PCC_TARGETS_ROOT)/build/flow/results/asap7
PCC_TARGETS_CORNER ?= slow
PCC_TARGETS_OUT ?= $(PCC_TARGETS_ROOT)/build/checks_own/level_targets$(if $(filter slow,$(PCC_TARGETS_CORNER)),,_$(PCC_TARGETS_CORNER))
PCC_TARGETS_LEVELS ?= partition top
PCC_TARGETS_THREADS ?= 4
PCC_TARGETS_TIMEOUT ?= 1800

# inputs of each level
# The SDC and the SPEF default to the ones beside the database. Set the
# parasitics to global_routing or extract to estimate or extract them instead.
PCC_TARGETS_ODB_partition ?= $(PCC_TARGETS_RESULTS)/pcc_partition/base/6_final.odb
PCC_TARGETS_ODB_top ?= $(PCC_TARGETS_RESULTS)/pcc_top/base/6_final.odb
PCC_TARGETS_FLOORPLAN_partition ?= $(PCC_TARGETS_RESULTS)/pcc_partition/base/2_floorplan.odb
PCC_TARGETS_FLOORPLAN_top ?= $(PCC_TARGETS_RESULTS)/pcc_top/base/2_floorplan.odb
PCC_TARGETS_SDC_partition ?= $(basename $(PCC_TARGETS_ODB_partition)).sdc
PCC_TARGETS_SDC_top ?= $(basename $(PCC_TARGETS_ODB_top)).sdc
PCC_TARGETS_PARASITICS_partition ?= $(basename $(PCC_TARGETS_ODB_partition)).spef
PCC_TARGETS_PARASITICS_top ?= $(basename $(PCC_TARGETS_ODB_top)).spef
PCC_TARGETS_PARTITION_LIB ?= $(PCC_TARGETS_RESULTS)/pcc_partition/base/views/pcc_partition_$(PCC_TARGETS_CORNER).lib

# The targets are set at SS. Another corner (fast or typical) reports the same
# figures there, against the same limits.
PCC_TARGETS_LIB_SET = $(or $(PCC_TARGETS_LIB_SET_$(PCC_TARGETS_CORNER)),$(error PCC_TARGETS_CORNER is $(PCC_TARGETS_CORNER), not slow, typical or fast))
PCC_TARGETS_LIB_SET_slow = WC_NLDM_LIB_FILES
PCC_TARGETS_LIB_SET_typical = TC_NLDM_LIB_FILES
PCC_TARGETS_LIB_SET_fast = BC_NLDM_LIB_FILES

# Print one variable of a level's flow configuration.
pcc_targets_setting = $(MAKE) --no-print-directory -s -C $(PCC_TARGETS_FLOW) -f $(PCC_TARGETS_FLOW)/Makefile \
	DESIGN_CONFIG=$(PCC_TARGETS_ROOT)/flow/$(1)/config.mk print-$(2) | sed -n 's/^$(2): //p'

# Run one level, keep its log and leave its verdict in the log's last line.
# The libraries are the kit's lists of the level at the corner, plus the
# memories, which have a typical view only.
define pcc_targets_run
	echo "level targets: $(1), log in $(PCC_TARGETS_OUT)/$(1).log"; \
	echo "level targets: $(1) at the $(PCC_TARGETS_CORNER) corner"; \
	corner_libs=$$($(call pcc_targets_setting,$(1),$(PCC_TARGETS_LIB_SET))); \
	memory_libs=$$($(call pcc_targets_setting,partition,ADDITIONAL_LIBS)); \
	( PCC_TARGETS_LEVEL=$(1) \
	  PCC_TARGETS_ODB=$(PCC_TARGETS_ODB_$(1)) \
	  PCC_TARGETS_FLOORPLAN_ODB=$(PCC_TARGETS_FLOORPLAN_$(1)) \
	  PCC_TARGETS_SDC=$(PCC_TARGETS_SDC_$(1)) \
	  PCC_TARGETS_PARASITICS=$(PCC_TARGETS_PARASITICS_$(1)) \
	  PCC_TARGETS_PARTITION_LIB=$(PCC_TARGETS_PARTITION_LIB) \
	  PCC_TARGETS_RC_TCL=$(PCC_TARGETS_FLOW)/platforms/asap7/setRC.tcl \
	  PCC_TARGETS_RCX_RULES=$(PCC_TARGETS_FLOW)/platforms/asap7/rcx_patterns.rules \
	  PCC_TARGETS_SPEF_OUT=$(PCC_TARGETS_OUT)/$(1).spef \
	  PCC_TARGETS_LIBS="$$corner_libs $$memory_libs" \
	  timeout $(PCC_TARGETS_TIMEOUT) openroad -exit -no_init -no_splash -threads $(PCC_TARGETS_THREADS) \
	    $(PCC_TARGETS_ROOT)/scripts/level_targets.tcl 2>&1; \
	  echo "level_targets: $(1) exit status $$?" ) | tee $(PCC_TARGETS_OUT)/$(1).log | \
	  grep --line-buffered -E '^(level_targets:|Error|\[ERROR)'; \
	status=$$(tail -n 1 $(PCC_TARGETS_OUT)/$(1).log | sed -n 's/^level_targets: $(1) exit status //p'); \
	if [ "$$status" = 0 ] && grep -qx 'level_targets: $(1) PASS' $(PCC_TARGETS_OUT)/$(1).log; then \
	  echo "level targets: $(1) passed"; \
	else \
	  [ "$$status" = 124 ] && echo "level targets: $(1) timed out after $(PCC_TARGETS_TIMEOUT) s"; \
	  echo "level targets: $(1) FAILED, exit status $${status:-unknown}"; \
	  failed="$$failed $(1)"; \
	fi;
endef

.PHONY: level-targets

# utilization, outline, channels and clock tree of each level
level-targets:
	@mkdir -p $(PCC_TARGETS_OUT)
	@failed=; \
	$(foreach level,$(PCC_TARGETS_LEVELS),$(call pcc_targets_run,$(level))) \
	if [ -n "$$failed" ]; then echo "level targets: FAIL in$$failed"; exit 1; fi; \
	echo "level targets: PASS"
