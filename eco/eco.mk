# Luminosity partition mask, a metal change on the frozen top

ECO_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: eco-source eco-bench eco-tests-unpatched

# copy of rtl, model, tb and tests with the patches applied, and the top's
# cases from the patched model, redone when a patch or the frozen tree changes
eco-source:
	cd $(ECO_ROOT) && eco/eco_source.sh

# patched bench on the patched RTL, every run
eco-bench: eco-source
	cd $(ECO_ROOT) && eco/eco_bench.py --rtl-root build/eco/source --runs all --expect pass

# patched bench on the frozen RTL: the runs that the change adds or changes
# must fail, and the others must still pass
eco-tests-unpatched: eco-source
	cd $(ECO_ROOT) && eco/eco_bench.py --rtl-root . --runs all --expect eco-fail

# The spare chooser on the inputs in eco/tests/choose_spares: it must choose
# the clk_core flip-flop beside the register block over the nearer clk_ring
# one, move a gate to the spare beside the loads of its net, and refuse the
# bad map for each of its three faults.
ECO_CHOOSE_TEST = $(ECO_ROOT)/eco/tests/choose_spares
ECO_CHOOSE = python3 $(ECO_ROOT)/eco/choose_spares.py --change $(ECO_CHOOSE_TEST)/change.txt \
	--spares $(ECO_CHOOSE_TEST)/spares.txt --def $(ECO_CHOOSE_TEST)/top.def
ECO_CHOOSE_NETS = python3 $(ECO_ROOT)/eco/choose_spares.py --change $(ECO_CHOOSE_TEST)/change_nets.txt \
	--spares $(ECO_CHOOSE_TEST)/spares.txt --def $(ECO_CHOOSE_TEST)/top.def
.PHONY: eco-choose-test
eco-choose-test:
	@mkdir -p $(ECO_ROOT)/build/eco
	@$(ECO_CHOOSE) > $(ECO_ROOT)/build/eco/choose_good.log 2>&1 || { cat $(ECO_ROOT)/build/eco/choose_good.log; echo "eco-choose-test: FAIL the chooser refused good input"; exit 1; }
	@grep -qx 'choose_spares: bit_q0 spare_00_dff_0 .*' $(ECO_ROOT)/build/eco/choose_good.log || { cat $(ECO_ROOT)/build/eco/choose_good.log; echo "eco-choose-test: FAIL bit_q0 did not take the clk_core flip-flop"; exit 1; }
	@$(ECO_CHOOSE_NETS) > $(ECO_ROOT)/build/eco/choose_nets.log 2>&1 || { cat $(ECO_ROOT)/build/eco/choose_nets.log; echo "eco-choose-test: FAIL the chooser refused the net input"; exit 1; }
	@grep -qx 'choose_spares: gate_pulled spare_00_nand2_0 .*' $(ECO_ROOT)/build/eco/choose_nets.log || { cat $(ECO_ROOT)/build/eco/choose_nets.log; echo "eco-choose-test: FAIL gate_pulled was not moved beside its loads"; exit 1; }
	@if $(ECO_CHOOSE) --check $(ECO_CHOOSE_TEST)/bad_map.txt > $(ECO_ROOT)/build/eco/choose_bad.log 2>&1; then \
	  cat $(ECO_ROOT)/build/eco/choose_bad.log; echo "eco-choose-test: FAIL the chooser took the bad map"; exit 1; fi
	@for reason in 'is clocked by clk_ring, and bit_q0' 'is a nand2 spare, and bit_q1 needs a dff' 'is already taken by bit_q0'; do \
	  grep -q "refused: .*$$reason" $(ECO_ROOT)/build/eco/choose_bad.log || { cat $(ECO_ROOT)/build/eco/choose_bad.log; echo "eco-choose-test: FAIL no refusal '$$reason'"; exit 1; }; done
	@cat $(ECO_ROOT)/build/eco/choose_good.log $(ECO_ROOT)/build/eco/choose_nets.log $(ECO_ROOT)/build/eco/choose_bad.log
	@echo "eco-choose-test: PASS good input chosen, gate moved beside its loads, bad map refused for each fault"

# Luminosity mask gate patch: change file from the routed top, spares,
# patched netlist, and the proof on the register block and the adder
ECO_TOP_RESULTS ?= $(ECO_ROOT)/build/flow/results/asap7/pcc_top/base
ECO_VIEWS ?= $(ECO_ROOT)/build/views
ECO_TOP_SPARES ?= $(ECO_VIEWS)/pcc_top/pcc_top_spares.txt
ECO_PARTITION_LIB ?= $(ECO_VIEWS)/pcc_partition/pcc_partition_slow.lib
ECO_CELL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) $(ECO_PARTITION_LIB)
ECO_APPLY = python3 $(ECO_ROOT)/eco/apply_change.py --netlist $(ECO_TOP_RESULTS)/6_final.v \
	--spares $(ECO_TOP_SPARES) --liberty $(ECO_CELL_LIBS)

.PHONY: eco-lumi-change eco-lumi-netlist eco-lumi-prove eco-apply-test

# regenerate the change file and the spare map from the routed top
eco-lumi-change:
	cd $(ECO_ROOT) && python3 eco/lumi_mask/make_change.py --netlist $(ECO_TOP_RESULTS)/6_final.v \
	  --liberty $(ECO_CELL_LIBS) --out eco/lumi_mask/change.txt
	cd $(ECO_ROOT) && python3 eco/choose_spares.py --change eco/lumi_mask/change.txt --spares $(ECO_TOP_SPARES) \
	  --def $(ECO_TOP_RESULTS)/6_final.def --out eco/lumi_mask/spare_map.txt

eco-lumi-netlist:
	@mkdir -p $(ECO_ROOT)/build/eco
	cd $(ECO_ROOT) && $(ECO_APPLY) --change eco/lumi_mask/change.txt --map eco/lumi_mask/spare_map.txt \
	  --out build/eco/pcc_top_lumi_mask.v --edits build/eco/pcc_top_lumi_mask.edits

# the patched netlist must prove, and the routed top as it is must not
eco-lumi-prove: eco-source eco-lumi-netlist
	cd $(ECO_ROOT) && ECO_PARTITION_LIB=$(ECO_PARTITION_LIB) eco/lumi_mask/prove.sh build/eco/pcc_top_lumi_mask.v patched
	@if cd $(ECO_ROOT) && ECO_PARTITION_LIB=$(ECO_PARTITION_LIB) eco/lumi_mask/prove.sh $(ECO_TOP_RESULTS)/6_final.v base; then \
	  echo "eco-lumi-prove: FAIL the unpatched top proved equivalent to the patched RTL"; exit 1; fi
	@grep -q "Unproven \$$equiv.*lumi_mask" $(ECO_ROOT)/build/eco/prove/base.log || { \
	  echo "eco-lumi-prove: FAIL the unpatched top failed for another reason than the mask"; exit 1; }
	@echo "eco-lumi-prove: PASS patched netlist proven, unpatched top refused"

# every bad change or map in eco/tests/apply_change must be refused for its own fault
ECO_APPLY_TEST = $(ECO_ROOT)/eco/tests/apply_change
eco-apply-test:
	@mkdir -p $(ECO_ROOT)/build/eco/apply_test
	@for case in unknown_instance:'unknown instance u_top_regs/no_such_gate' unknown_pin:'has no pin B' \
	    unknown_net:'unknown net eco_no_such_net' pin_in_use:'disconnect it first' scan_pin:'keeps its scan pin CLK' \
	    second_driver:'already driven by'; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(ECO_ROOT)/build/eco/apply_test/$$name.log; \
	  if $(ECO_APPLY) --change $(ECO_APPLY_TEST)/$$name.txt --map $(ECO_ROOT)/eco/lumi_mask/spare_map.txt \
	      --out $(ECO_ROOT)/build/eco/apply_test/$$name.v > $$log 2>&1; then \
	    cat $$log; echo "eco-apply-test: FAIL $$name was applied"; exit 1; fi; \
	  grep -q "FAIL .*$$reason" $$log || { cat $$log; echo "eco-apply-test: FAIL $$name refused for another reason"; exit 1; }; \
	  echo "eco-apply-test: $$name refused: $$(grep FAIL $$log)"; done
	@log=$(ECO_ROOT)/build/eco/apply_test/twice.log; \
	if $(ECO_APPLY) --change $(ECO_APPLY_TEST)/twice_change.txt --map $(ECO_APPLY_TEST)/twice_map.txt \
	    --out $(ECO_ROOT)/build/eco/apply_test/twice.v > $$log 2>&1; then \
	  cat $$log; echo "eco-apply-test: FAIL twice was applied"; exit 1; fi; \
	grep -q "FAIL .*spare_01_inv_0 is used by load and count_reset" $$log || { cat $$log; echo "eco-apply-test: FAIL twice refused for another reason"; exit 1; }; \
	echo "eco-apply-test: twice refused: $$(grep FAIL $$log)"
	@echo "eco-apply-test: PASS every bad change refused"

# Layout of the luminosity mask: the change made on the routed base top in
# metal only, as the top's variant lumi_mask. Every run is pinned to four
# threads, because the router repeats its result only at a fixed count.
ECO_VARIANT ?= lumi_mask
ECO_CORES = 4
ECO_WORK = $(ECO_ROOT)/build/eco/$(ECO_VARIANT)
ECO_RESULTS = $(PCC_BUILD)/results/asap7/pcc_top/$(ECO_VARIANT)
ECO_EDITS = $(ECO_ROOT)/build/eco/pcc_top_lumi_mask.edits
ECO_PARTITION_TOP_LEF = $(PCC_BUILD)/views_top/$(ECO_VARIANT)/pcc_partition.lef
PCC_ORFS_eco = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PCC_CONFIG_top) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
	DONT_USE_CELLS='$(PCC_DONT_USE_top)' PCC_TECH_TCL=$(PCC_BUILD)/tech/top.tcl \
	PCC_PARTITION_TOP_LEF=$(ECO_PARTITION_TOP_LEF) ECO_WORK=$(ECO_WORK)

# The changed nets are routed on the lowest range of layers that routes
# clean, each range in a session of its own. M8 and M9 carry only the grid.
ECO_LAYER_RANGES = M2-M4 M2-M5 M2-M6 M2-M7

# Run the command $(2) for step $(1) when the content of the inputs $(3) or
# the settings $(5) have changed, as the flow's stages do, and keep the
# output $(4) otherwise. The stamp is written only after a clean run.
define eco_step
	@mkdir -p $(PCC_STAMPS) $(PCC_RUN_LOGS) $(ECO_WORK)
	@key=$$({ cat $(3) /dev/null; echo "$(1) $(5) cores=$(ECO_CORES)"; } | sha256sum | cut -c1-64); \
	stamp=$(PCC_STAMPS)/eco.$(ECO_VARIANT).$(1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -f $(4) ]; then \
	  echo "eco $(1): inputs unchanged, kept $(notdir $(4))"; \
	else \
	  rm -f $$stamp; \
	  echo "eco $(1): running, log in $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).$(1).log"; \
	  { $(2); } > $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).$(1).log 2>&1 || { tail -n 30 $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).$(1).log; exit 1; }; \
	  grep -E '^eco [a-z]+: ' $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).$(1).log | grep -v ': running\|: kept' || true; \
	  echo $$key > $$stamp; \
	  echo "eco $(1): done"; \
	fi
endef

.PHONY: eco-lumi-views eco-lumi-route eco-lumi-timing eco-lumi-final eco-lumi-compare

eco-lumi-views:
	@[ -s $(PCC_PARTITION_VIEWS)/pcc_partition.lef ] || { echo "eco views: $(PCC_PARTITION_VIEWS)/pcc_partition.lef is missing"; exit 1; }
	@mkdir -p $(dir $(ECO_PARTITION_TOP_LEF))
	@tclsh $(PCC_ROOT)/flow/top_partition_lef.tcl $(PCC_PARTITION_VIEWS)/pcc_partition.lef $(ECO_PARTITION_TOP_LEF)

# Pin moves on the base database, every other net held as special wiring,
# routing of the changed nets, and the new wiring spliced into the patched
# database
ECO_ROUTE_RUN = ECO_ORFS="$(PCC_ORFS_eco)" ECO_WORK=$(ECO_WORK) ECO_FLOW=$(PCC_ROOT)/flow ECO_LAYER_RANGES="$(ECO_LAYER_RANGES)" \
	ECO_BASE_ODB=$(ECO_TOP_RESULTS)/6_final.odb ECO_EDITS=$(ECO_EDITS) $(PCC_ROOT)/flow/eco_route.sh
ECO_ROUTE_INPUTS = $(ECO_EDITS) $(ECO_TOP_RESULTS)/6_final.odb $(ECO_PARTITION_TOP_LEF) $(PCC_ROOT)/flow/eco_route.sh \
	$(PCC_ROOT)/flow/eco_patch.py $(PCC_ROOT)/flow/eco_hold.py $(PCC_ROOT)/flow/eco_route.tcl
eco-lumi-route: eco-lumi-netlist eco-lumi-views
	$(call eco_step,route,$(ECO_ROUTE_RUN),$(ECO_ROUTE_INPUTS),$(ECO_WORK)/route_layers.txt,$(ECO_LAYER_RANGES))
	$(call eco_step,splice,$(PCC_ORFS_eco) run RUN_SCRIPT=$(PCC_ROOT)/flow/eco_splice.py RUN_LOG_NAME_STEM=eco_splice \
	  ECO_BASE_SDC=$(ECO_TOP_RESULTS)/6_final.sdc,$(ECO_WORK)/route_layers.txt $(ECO_WORK)/patched.odb $(ECO_WORK)/routed_*.odb $(ECO_WORK)/routed_*.def \
	  $(PCC_ROOT)/flow/eco_splice.py $(ECO_TOP_RESULTS)/6_final.sdc,$(ECO_RESULTS)/6_1_fill.odb,)

# Timing of the ECO and of the base from the routed extraction, at the
# sign-off's three corners: the paths through every changed net, and the
# base at the same endpoints
ECO_TIMING_RUN = $(PCC_ORFS_eco) run RUN_SCRIPT=$(PCC_ROOT)/flow/eco_timing.tcl CORNERS="slow typical fast"
ECO_TIMING_INPUTS = $(PCC_ROOT)/flow/eco_timing.tcl $(PCC_ROOT)/flow/top_final_rc.tcl $(PCC_ROOT)/flow/set_rc.tcl
eco-lumi-timing: eco-lumi-route
	$(call eco_step,timing_eco,$(ECO_TIMING_RUN) RUN_LOG_NAME_STEM=eco_timing_eco ECO_TIMING_TAG=eco \
	  ECO_TIMING_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_TIMING_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_TIMING_NETS=$(ECO_WORK)/changed_nets.txt,$(ECO_TIMING_INPUTS) \
	  $(ECO_RESULTS)/6_1_fill.odb $(ECO_WORK)/changed_nets.txt,$(ECO_WORK)/timing_eco.txt,)
	$(call eco_step,timing_base,$(ECO_TIMING_RUN) RUN_LOG_NAME_STEM=eco_timing_base ECO_TIMING_TAG=base \
	  ECO_TIMING_DB=$(ECO_TOP_RESULTS)/6_final.odb ECO_TIMING_SDC=$(ECO_TOP_RESULTS)/6_final.sdc ECO_TIMING_ENDPOINTS=$(ECO_WORK)/timing_endpoints.txt,$(ECO_TIMING_INPUTS) \
	  $(ECO_TOP_RESULTS)/6_final.odb $(ECO_WORK)/timing_endpoints.txt,$(ECO_WORK)/timing_base.txt,)

# The flow's final report and GDS merge on the variant: extraction,
# 6_final.{odb,def,v,spef} and 6_final.gds with the partition's layout
eco-lumi-final: eco-lumi-timing
	$(call eco_step,final,$(PCC_ORFS_eco) do-6_report do-gds,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
	  $(PCC_FINAL_INPUTS_top),$(ECO_RESULTS)/6_final.gds,)

# The record: spares, nets, cells, layers changed in the DEF and the GDS,
# routing and timing against the base. It fails on any change outside the
# routed layers, on a held net or cell that changed, on a route violation,
# on negative slack through the change and on more slew or capacitance
# violations than the base has.
eco-lumi-compare: eco-lumi-final
	@echo "eco compare: log in $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).compare.log"
	@$(PYTHON_EXE) $(PCC_ROOT)/eco/eco_report.py --base $(ECO_TOP_RESULTS) --eco $(ECO_RESULTS) --work $(ECO_WORK) \
	  --spares $(ECO_TOP_SPARES) --map $(PCC_ROOT)/eco/lumi_mask/spare_map.txt --edits $(ECO_EDITS) \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  --out $(ECO_WORK)/record.md > $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).compare.log 2>&1 \
	  || { cat $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).compare.log; exit 1; }
	@cat $(PCC_RUN_LOGS)/eco.$(ECO_VARIANT).compare.log
