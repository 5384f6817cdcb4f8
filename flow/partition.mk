# Citadel-PCC partition flow

PCC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PCC_BUILD ?= $(PCC_ROOT)/build/flow
PCC_CORES ?= 4
PCC_STAMPS = $(PCC_BUILD)/stamps
PCC_RUN_LOGS = $(PCC_BUILD)/runs
include $(PCC_ROOT)/flow/margins.mk

# Run the ORFS targets $(3) for stage $(2) of level $(1) when the content of
# the inputs $(4) or the previous stage's stamp $(5) has changed. The stamp
# holds the hash of all of them and is written only after a clean run.
define pcc_stage
	@mkdir -p $(PCC_STAMPS) $(PCC_RUN_LOGS)
	@key=$$({ cat $(4) $(5) /dev/null; echo "$(3) cores=$(PCC_CORES)"; } | sha256sum | cut -c1-64); \
	stamp=$(PCC_STAMPS)/$(1).$(2); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -f $(6) ]; then \
	  echo "$(1) $(2): inputs unchanged, kept $(notdir $(6))"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running, log in $(PCC_RUN_LOGS)/$(1).$(2).log"; \
	  $(PCC_ORFS_$(1)) $(3) > $(PCC_RUN_LOGS)/$(1).$(2).log 2>&1 || { tail -n 30 $(PCC_RUN_LOGS)/$(1).$(2).log; exit 1; }; \
	  echo $$key > $$stamp; \
	  echo "$(1) $(2): done"; \
	fi
endef

# technology set-up
PCC_TECH_partition = $(PCC_BUILD)/tech/partition.mk
$(PCC_TECH_partition): $(PCC_ROOT)/scripts/techsetup.py
	$(PYTHON_EXE) $(PCC_ROOT)/scripts/techsetup.py --level partition --out $(PCC_BUILD)/tech

PCC_DONT_USE_partition = $(shell sed -n 's/^PCC_DONT_USE = //p' $(PCC_TECH_partition) 2>/dev/null)
PCC_CONFIG_partition = $(PCC_ROOT)/flow/partition/config.mk
PCC_ORFS_partition = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PCC_CONFIG_partition) NUM_CORES=$(PCC_CORES) \
	DONT_USE_CELLS='$(PCC_DONT_USE_partition)' PCC_TECH_TCL=$(PCC_BUILD)/tech/partition.tcl
PCC_RESULTS_partition = $(PCC_BUILD)/results/asap7/pcc_partition/base

# stage inputs
PCC_COMMON_INPUTS = $(PCC_ROOT)/flow/common.mk $(PCC_ROOT)/flow/set_rc.tcl $(PCC_ROOT)/flow/layer_rc.tcl $(PCC_ROOT)/flow/net_rc.tcl
PCC_RTL_partition = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PCC_CONFIG_partition) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
PCC_SYNTH_INPUTS_partition = $(PCC_COMMON_INPUTS) $(PCC_CONFIG_partition) $(PCC_ROOT)/flow/partition/synth.mk $(PCC_TECH_partition) \
	$(PCC_ROOT)/constraints/pcc_partition_func.sdc $(PCC_RTL_partition)
PCC_FLOORPLAN_INPUTS_partition = $(PCC_ROOT)/flow/partition/floorplan.mk $(PCC_ROOT)/flow/partition_macros.tcl \
	$(PCC_ROOT)/flow/scan_swap.tcl $(PCC_ROOT)/flow/partition_pins.tcl $(PCC_ROOT)/flow/partition_pdn.tcl $(PCC_ROOT)/flow/partition_pdn_check.tcl
PCC_PLACE_INPUTS_partition = $(PCC_ROOT)/flow/partition/place.mk $(PCC_ROOT)/flow/scan_stitch.tcl $(PCC_ROOT)/flow/place_repair.tcl \
	$(PCC_ROOT)/flow/partition_global_place.tcl $(PCC_ROOT)/flow/spares.tcl $(PCC_ROOT)/flow/spare_scan.tcl $(PCC_ROOT)/flow/spare_keepout_partition.txt \
	$(PCC_ROOT)/flow/place_connect.tcl

.PHONY: partition-tech partition-synth partition-floorplan partition-place partition-abstract partition-check partition-cts partition-grt

partition-tech: $(PCC_TECH_partition)

partition-synth: partition-tech
	$(call pcc_stage,partition,synth,do-yosys-canonicalize do-yosys do-1_synth,$(PCC_SYNTH_INPUTS_partition),,$(PCC_RESULTS_partition)/1_synth.odb)

partition-floorplan: partition-synth
	$(call pcc_stage,partition,floorplan,do-floorplan,$(PCC_FLOORPLAN_INPUTS_partition),$(PCC_STAMPS)/partition.synth,$(PCC_RESULTS_partition)/2_floorplan.odb)

partition-place: partition-floorplan
	$(call pcc_stage,partition,place,do-place,$(PCC_PLACE_INPUTS_partition),$(PCC_STAMPS)/partition.floorplan,$(PCC_RESULTS_partition)/3_place.odb)

# Write the partition's views, one corner a session, so that the fast view
# keeps the fast clock-to-output.
PCC_ABSTRACT_SOURCE ?= 3_place
PCC_ABSTRACT_RUN = run RUN_SCRIPT=$(PCC_ROOT)/flow/write_views.tcl PCC_ABSTRACT_SOURCE=$(PCC_ABSTRACT_SOURCE)
partition-abstract: partition-place
	$(call pcc_stage,partition,abstract_slow,$(PCC_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow,$(PCC_ROOT)/flow/write_views.tcl,$(PCC_STAMPS)/partition.place,$(PCC_RESULTS_partition)/pcc_partition_slow.lib)
	$(call pcc_stage,partition,abstract_fast,$(PCC_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast,$(PCC_ROOT)/flow/write_views.tcl,$(PCC_STAMPS)/partition.place,$(PCC_RESULTS_partition)/pcc_partition_fast.lib)
	$(call pcc_stage,partition,abstract_typical,$(PCC_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical,$(PCC_ROOT)/flow/write_views.tcl,$(PCC_STAMPS)/partition.place,$(PCC_RESULTS_partition)/pcc_partition_typical.lib)

# Hold the placed partition to the floorplan and scan targets, and read each
# mode's SDC on it. A warning in the SDC read, a missing PASS line, a crash or
# a time-out fails the target.
PCC_CHECK_RUN = timeout 600 $(PCC_ORFS_$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) PCC_ROOT=$(PCC_ROOT)
partition-check: partition-place
	@echo "partition check: floorplan and scan, log in $(PCC_RUN_LOGS)/partition.check_floorplan.log"
	@$(call PCC_CHECK_RUN,partition,$(PCC_ROOT)/scripts/check_floorplan.tcl,check_floorplan) PCC_CHECK_LEVEL=partition \
	  PCC_CHECK_ODB=$(PCC_RESULTS_partition)/3_place.odb > $(PCC_RUN_LOGS)/partition.check_floorplan.log 2>&1 || true
	@grep '^check_floorplan:' $(PCC_RUN_LOGS)/partition.check_floorplan.log || true
	@grep -q '^check_floorplan: PASS' $(PCC_RUN_LOGS)/partition.check_floorplan.log
	@for mode in func shift; do \
	  log=$(PCC_RUN_LOGS)/partition.check_constraints_$$mode.log; \
	  echo "partition check: $$mode constraints, log in $$log"; \
	  $(call PCC_CHECK_RUN,partition,$(PCC_ROOT)/flow/check_constraints.tcl,check_constraints_$$mode) \
	    PCC_CHECK_ODB=$(PCC_RESULTS_partition)/3_place.odb PCC_CHECK_SDC=$(PCC_ROOT)/constraints/pcc_partition_$$mode.sdc > $$log 2>&1; \
	  sed -n '/^check_constraints: reading/,$$p' $$log | grep -E '^check_constraints:|WARNING|ERROR|Error'; \
	  grep -q '^check_constraints: PASS' $$log || exit 1; \
	  ! sed -n '/^check_constraints: reading/,$$p' $$log | grep -qE 'WARNING|ERROR' || { echo "partition check: $$mode SDC warns, see $$log"; exit 1; }; \
	done

# clock tree and global route
PCC_CTS_INPUTS_partition = $(PCC_ROOT)/flow/partition/cts.mk $(PCC_ROOT)/flow/cts_setup.tcl $(PCC_ROOT)/flow/cts_repair.tcl $(PCC_ROOT)/flow/spares_hold.tcl
partition-cts: partition-place
	$(call pcc_stage,partition,cts,$(call pcc_repair_margin,partition,cts) do-cts,$(PCC_CTS_INPUTS_partition),$(PCC_STAMPS)/partition.place,$(PCC_RESULTS_partition)/4_cts.odb)

PCC_GRT_INPUTS_partition = $(PCC_ROOT)/flow/partition/route.mk $(PCC_ROOT)/flow/partition_grt_pre.tcl
partition-grt: partition-cts
	$(call pcc_stage,partition,grt,$(call pcc_repair_margin,partition,grt) do-5_1_grt,$(PCC_GRT_INPUTS_partition),$(PCC_STAMPS)/partition.cts,$(PCC_RESULTS_partition)/5_1_grt.odb)

# Detailed routing starts only from a global route with no overflow and slack
# within 20 ps of closure. Routing that has not converged by the 30th pass
# stops there.
PCC_ROUTE_GATE_partition = $(PCC_ROOT)/flow/route_gate.py $(PCC_BUILD)/logs/asap7/pcc_partition/base/5_1_grt.log \
	$(PCC_BUILD)/logs/asap7/pcc_partition/base/5_1_grt.json -20
PCC_ROUTE_RUN = DETAILED_ROUTE_END_ITERATION=30 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: partition-route partition-final partition-views

partition-route: partition-grt
	@$(PYTHON_EXE) $(PCC_ROUTE_GATE_partition)
	$(call pcc_stage,partition,route,$(PCC_ROUTE_RUN),$(PCC_ROOT)/flow/route_gate.py,$(PCC_STAMPS)/partition.grt,$(PCC_RESULTS_partition)/5_route.odb)

# Repair slew and hold against the routed partition's own extraction and
# route again (flow/eco.tcl): 5_3_fillcell.odb to 5_route.odb. The placement
# estimate with the wire values fitted to the extraction met the slew limit
# on the histogram's high-fanout repair nets, which the router takes round
# the congested channel between the memories, and sign-off read 24 pins
# over it (up to 0.3269 ns at SS, release run 4). Slew is repaired to 30%
# inside the limit, as at the top, and hold to the 20 ps of the clock tree
# and global route repairs.
PCC_ECO_RUN_partition = run RUN_SCRIPT=$(PCC_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	PCC_ECO_SLEW_MARGIN=30 PCC_ECO_CAP_MARGIN=10 PCC_ECO_HOLD_MARGIN=20
.PHONY: partition-eco
partition-eco: partition-route
	$(call pcc_stage,partition,eco,$(PCC_ECO_RUN_partition),$(PCC_ROOT)/flow/eco.tcl,$(PCC_STAMPS)/partition.route,$(PCC_RESULTS_partition)/5_4_eco.odb)

# The kit's fakeram and fakeregfile macros have no layout, so they stay empty
# cells in the GDS.
PCC_FINAL_RUN = GDS_ALLOW_EMPTY='fake.*' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
partition-final: partition-eco
	$(call pcc_stage,partition,final,$(PCC_FINAL_RUN),,$(PCC_STAMPS)/partition.eco,$(PCC_RESULTS_partition)/6_final.gds)

# Hand-off views of the routed partition, for the top: LEF, netlist, SDC and
# one Liberty view and SPEF a corner, each corner in a session of its own.
PCC_VIEWS_partition = $(PCC_RESULTS_partition)/views
PCC_VIEWS_RUN = run RUN_SCRIPT=$(PCC_ROOT)/flow/write_views.tcl PCC_ABSTRACT_SOURCE=6_final \
	PCC_VIEWS_DIR=$(PCC_VIEWS_partition) PCC_VIEWS_SDC=$(PCC_ROOT)/constraints/pcc_partition_func.sdc
PCC_VIEWS_INPUTS_partition = $(PCC_ROOT)/flow/write_views.tcl $(PCC_ROOT)/constraints/pcc_partition_func.sdc
partition-views: partition-final
	$(call pcc_stage,partition,views_slow,$(PCC_VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow CORNERS=slow,$(PCC_VIEWS_INPUTS_partition),$(PCC_STAMPS)/partition.final,$(PCC_VIEWS_partition)/pcc_partition_slow.lib)
	$(call pcc_stage,partition,views_fast,$(PCC_VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast CORNERS=fast,$(PCC_VIEWS_INPUTS_partition),$(PCC_STAMPS)/partition.final,$(PCC_VIEWS_partition)/pcc_partition_fast.lib)
	$(call pcc_stage,partition,views_typical,$(PCC_VIEWS_RUN) RUN_LOG_NAME_STEM=views_typical CORNERS=typical,$(PCC_VIEWS_INPUTS_partition),$(PCC_STAMPS)/partition.final,$(PCC_VIEWS_partition)/pcc_partition_typical.lib)
