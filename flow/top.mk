# Citadel-PCC top flow

PCC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(origin pcc_stage),undefined)
include $(PCC_ROOT)/flow/partition.mk
endif

# technology set-up
PCC_TECH_top = $(PCC_BUILD)/tech/top.mk
$(PCC_TECH_top): $(PCC_ROOT)/scripts/techsetup.py
	$(PYTHON_EXE) $(PCC_ROOT)/scripts/techsetup.py --level top --out $(PCC_BUILD)/tech

# The top reads the partition's LEF and its Liberty views, one a corner,
# those of the routed partition once they exist. Point PCC_PARTITION_VIEWS
# elsewhere to place the top on other views.
PCC_ROUTED_VIEWS_partition = $(wildcard $(PCC_RESULTS_partition)/views/pcc_partition_slow.lib)
export PCC_PARTITION_VIEWS ?= $(if $(PCC_ROUTED_VIEWS_partition),$(PCC_RESULTS_partition)/views,$(PCC_RESULTS_partition))
PCC_VIEWS_top = $(PCC_PARTITION_VIEWS)/pcc_partition.lef $(PCC_PARTITION_VIEWS)/pcc_partition_slow.lib \
	$(PCC_PARTITION_VIEWS)/pcc_partition_fast.lib

# The partition's LEF covers its own signal pins with obstructions, so the
# top reads a copy with the pins cut out.
export PCC_PARTITION_TOP_LEF = $(PCC_BUILD)/views_top/$(PCC_TOP_VARIANT)/pcc_partition.lef

# A variant other than base keeps its own results, stamps and logs, so that a
# trial beside the main run cannot overwrite it.
PCC_TOP_VARIANT ?= base
PCC_TOP_STAGE = $(if $(filter base,$(PCC_TOP_VARIANT)),,$(PCC_TOP_VARIANT).)
PCC_DONT_USE_top = $(shell sed -n 's/^PCC_DONT_USE = //p' $(PCC_TECH_top) 2>/dev/null)
PCC_CONFIG_top = $(PCC_ROOT)/flow/top/config.mk
PCC_ORFS_top = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PCC_CONFIG_top) NUM_CORES=$(PCC_CORES) FLOW_VARIANT=$(PCC_TOP_VARIANT) \
	DONT_USE_CELLS='$(PCC_DONT_USE_top)' PCC_TECH_TCL=$(PCC_BUILD)/tech/top.tcl
PCC_RESULTS_top = $(PCC_BUILD)/results/asap7/pcc_top/$(PCC_TOP_VARIANT)

# stage inputs
PCC_RTL_top = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PCC_CONFIG_top) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
PCC_SYNTH_INPUTS_top = $(PCC_COMMON_INPUTS) $(PCC_ROOT)/flow/layer_rc_top.tcl $(PCC_CONFIG_top) $(PCC_ROOT)/flow/top/synth.mk $(PCC_TECH_top) \
	$(PCC_ROOT)/constraints/pcc_top_func.sdc $(PCC_RTL_top) $(PCC_VIEWS_top) $(PCC_ROOT)/flow/top_partition_lef.tcl
PCC_FLOORPLAN_INPUTS_top = $(PCC_ROOT)/flow/top/floorplan.mk $(PCC_ROOT)/flow/top_partitions.tcl \
	$(PCC_ROOT)/flow/scan_swap.tcl $(PCC_ROOT)/flow/top_pins.tcl $(PCC_ROOT)/flow/top_rows.tcl \
	$(PCC_ROOT)/flow/top_regions.tcl $(PCC_ROOT)/flow/top_pdn.tcl
PCC_PLACE_INPUTS_top = $(PCC_ROOT)/flow/top/place.mk $(PCC_ROOT)/flow/top_global_place.tcl $(PCC_ROOT)/flow/top_scan_stitch.tcl $(PCC_ROOT)/flow/top_port_buffers.tcl $(PCC_ROOT)/flow/top_test_nets.tcl \
	$(PCC_ROOT)/flow/top_release.tcl $(PCC_ROOT)/flow/top_detail_place.tcl $(PCC_ROOT)/flow/top_clock_spine.tcl $(PCC_ROOT)/flow/place_connect.tcl \
	$(PCC_ROOT)/flow/spares.tcl $(PCC_ROOT)/flow/spare_scan.tcl $(PCC_ROOT)/flow/spare_keepout_top.txt
PCC_CTS_INPUTS_top = $(PCC_ROOT)/flow/top/cts.mk $(PCC_ROOT)/flow/top_cts_setup.tcl $(PCC_ROOT)/flow/top_cts_repair.tcl $(PCC_ROOT)/flow/top_clock_spine.tcl $(PCC_ROOT)/flow/top_clock_offsets.tcl $(PCC_ROOT)/flow/top_clock_balance.tcl $(PCC_ROOT)/flow/top_boundary_hold.tcl \
	$(PCC_ROOT)/flow/spares_hold.tcl
PCC_GRT_INPUTS_top = $(PCC_ROOT)/flow/top/route.mk $(PCC_ROOT)/flow/top_ttc_channel.tcl $(PCC_ROOT)/flow/top_grt_pre.tcl $(PCC_ROOT)/flow/top_grt_post.tcl $(PCC_ROOT)/flow/top_boundary_hold.tcl
PCC_GDS_top = $(PCC_RESULTS_partition)/6_final.gds
PCC_FINAL_INPUTS_top = $(PCC_ROOT)/flow/top/final.mk $(PCC_ROOT)/flow/top_final_rc.tcl $(PCC_GDS_top)

.PHONY: top-tech top-views top-synth top-floorplan top-place top-report top-early top-cts top-grt top-route top-eco top-final

top-tech: $(PCC_TECH_top)

top-views:
	@for view in $(PCC_VIEWS_top); do \
	  [ -s $$view ] || { echo "top views: $$view is missing; write the partition's views first"; exit 1; }; \
	done
	@echo "top views: $(PCC_PARTITION_VIEWS)"
	@mkdir -p $(dir $(PCC_PARTITION_TOP_LEF))
	@tclsh $(PCC_ROOT)/flow/top_partition_lef.tcl $(PCC_PARTITION_VIEWS)/pcc_partition.lef $(PCC_PARTITION_TOP_LEF)

top-synth: top-tech top-views
	$(call pcc_stage,top,$(PCC_TOP_STAGE)synth,do-yosys-canonicalize do-yosys do-1_synth,$(PCC_SYNTH_INPUTS_top),,$(PCC_RESULTS_top)/1_synth.odb)

top-floorplan: top-synth
	$(call pcc_stage,top,$(PCC_TOP_STAGE)floorplan,do-floorplan,$(PCC_FLOORPLAN_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)synth,$(PCC_RESULTS_top)/2_floorplan.odb)

top-place: top-floorplan
	$(call pcc_stage,top,$(PCC_TOP_STAGE)place,do-place,$(PCC_PLACE_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)floorplan,$(PCC_RESULTS_top)/3_place.odb)

# Report the placed timing, the instance counts and the layout picture.
top-report: top-place
	@echo "top report: log in $(PCC_RUN_LOGS)/top.$(PCC_TOP_STAGE)placed_report.log"
	@timeout 900 $(PCC_ORFS_top) run RUN_SCRIPT=$(PCC_ROOT)/flow/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
	  PCC_REPORT_STAGE=3_place > $(PCC_RUN_LOGS)/top.$(PCC_TOP_STAGE)placed_report.log 2>&1 || { tail -n 30 $(PCC_RUN_LOGS)/top.$(PCC_TOP_STAGE)placed_report.log; exit 1; }
	@grep '^report:' $(PCC_RUN_LOGS)/top.$(PCC_TOP_STAGE)placed_report.log | grep -v '^report: failing'
	@mkdir -p $(PCC_BUILD)/images
	@openroad -python -no_splash -exit $(PCC_ROOT)/flow/layout_image.py $(PCC_RESULTS_top)/3_place.odb \
	  $(PCC_BUILD)/images/top_$(PCC_TOP_STAGE)place.png 2 2>&1 | grep '^layout image:'

# Hold the placed top's constraints and taps to sign-off, in every mode.
top-early: top-place
	signoff run signoff/pcc_top.toml --early $(PCC_RESULTS_top)/3_place.odb -D partition_views=$(PCC_PARTITION_VIEWS)

top-cts: top-place
	$(call pcc_stage,top,$(PCC_TOP_STAGE)cts,$(call pcc_repair_margin,top,cts) do-cts,$(PCC_CTS_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)place,$(PCC_RESULTS_top)/4_cts.odb)

top-grt: top-cts
	$(call pcc_stage,top,$(PCC_TOP_STAGE)grt,$(call pcc_repair_margin,top,grt) do-5_1_grt,$(PCC_GRT_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)cts,$(PCC_RESULTS_top)/5_1_grt.odb)

# Detailed routing starts only from a global route with no overflow and slack
# within 20 ps of closure, and stops at the 30th pass if it has not converged.
PCC_TOP_LOGS = $(PCC_BUILD)/logs/asap7/pcc_top/$(PCC_TOP_VARIANT)
PCC_TOP_ROUTE_RUN = DETAILED_ROUTE_END_ITERATION=30 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top-route: top-grt
	@$(PYTHON_EXE) $(PCC_ROOT)/flow/route_gate.py $(PCC_TOP_LOGS)/5_1_grt.log $(PCC_TOP_LOGS)/5_1_grt.json -20
	$(call pcc_stage,top,$(PCC_TOP_STAGE)route,$(PCC_TOP_ROUTE_RUN),$(PCC_ROOT)/flow/route_gate.py,$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)grt,$(PCC_RESULTS_top)/5_route.odb)

# Repair slew and hold against the routed top's own extraction and route
# again (flow/eco.tcl, with the clock balance and the hit inputs' budget of
# flow/top_eco_pre.tcl first): 5_3_fillcell.odb to 5_route.odb. Slew is
# repaired to 30% inside its limit, since routing again moves a long net's
# slew by up to 30%: at 10% (a trial on run top-route-6) one net came back
# at 328.6 ps against 320, and at 20% (run top-route-6's own ECO) another
# at 332.9 ps. Hold is repaired to 14 ps, the gap between the top's own
# sign-off hold and flat timing's plus what routing again takes (specification,
# Wire parasitics and stage margins).
PCC_ECO_RUN_top = run RUN_SCRIPT=$(PCC_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	PCC_ECO_PRE_TCL=$(PCC_ROOT)/flow/top_eco_pre.tcl PCC_ECO_SLEW_MARGIN=30 PCC_ECO_CAP_MARGIN=10 PCC_ECO_HOLD_MARGIN=14
PCC_ECO_INPUTS_top = $(PCC_ROOT)/flow/eco.tcl $(PCC_ROOT)/flow/top_eco_pre.tcl $(PCC_ROOT)/flow/top_clock_balance.tcl $(PCC_ROOT)/flow/top_clock_spine.tcl
top-eco: top-route
	$(call pcc_stage,top,$(PCC_TOP_STAGE)eco,$(PCC_ECO_RUN_top),$(PCC_ECO_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)route,$(PCC_RESULTS_top)/5_4_eco.odb)

# Fill, the final report and the GDS, merged with the partition's layout
top-final: top-eco
	$(call pcc_stage,top,$(PCC_TOP_STAGE)final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(PCC_FINAL_INPUTS_top),$(PCC_STAMPS)/top.$(PCC_TOP_STAGE)eco,$(PCC_RESULTS_top)/6_final.gds)

# CI: the partition through placement, its checks, and both levels' early
# sign-off (the top from its synthesized netlist).
.PHONY: ci-flow
ci-flow: partition-check partition-abstract top-synth
	signoff run signoff/pcc_partition.toml --early $(PCC_RESULTS_partition)/3_place.odb
	signoff run signoff/pcc_top.toml --early $(PCC_RESULTS_top)/1_2_yosys.v -D partition_views=$(PCC_PARTITION_VIEWS)

# Measure how much later the routed extraction before the ECO puts each
# partition's clock against the top's registers than the clock tree step's
# estimate did, and
# write flow/top_clock_offsets.tcl for the next run's balance. Name the run
# that built the databases: make top-clock-offsets PCC_OFFSET_RUN=top-route-N
PCC_OFFSET_DIR = $(PCC_ROOT)/build/checks_own/clock_offsets
.PHONY: top-clock-offsets
top-clock-offsets:
	@[ -n "$(PCC_OFFSET_RUN)" ] || { echo "top clock offsets: name the run with PCC_OFFSET_RUN"; exit 1; }
	@mkdir -p $(PCC_OFFSET_DIR)
	@for stage in cts routed; do \
	  timeout 1200 $(PCC_ORFS_top) run RUN_SCRIPT=$(PCC_ROOT)/scripts/clock_offsets.tcl RUN_LOG_NAME_STEM=clock_offsets_$$stage \
	    PCC_OFFSET_STAGE=$$stage PCC_OFFSET_OUT=$(PCC_OFFSET_DIR)/$$stage.txt PCC_ROOT=$(PCC_ROOT) \
	    > $(PCC_OFFSET_DIR)/$$stage.log 2>&1 || { tail -n 20 $(PCC_OFFSET_DIR)/$$stage.log; exit 1; }; \
	  grep '^clock offsets:' $(PCC_OFFSET_DIR)/$$stage.log; \
	done
	$(PYTHON_EXE) $(PCC_ROOT)/scripts/clock_offsets.py --cts $(PCC_OFFSET_DIR)/cts.txt --routed $(PCC_OFFSET_DIR)/routed.txt \
	  --run $(PCC_OFFSET_RUN) --out $(PCC_ROOT)/flow/top_clock_offsets.tcl
