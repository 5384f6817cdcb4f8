# Citadel-PCC hand-off views

PCC_HANDOFF = $(PCC_ROOT)/build/views
PCC_HANDOFF_LEFS = $(PCC_BUILD)/views_top/handoff
PCC_HANDOFF_STAMP = $(PCC_STAMPS)/views.handoff
PCC_HANDOFF_LOG = $(PCC_RUN_LOGS)/views.check.log
PCC_HANDOFF_CORNERS = slow typical fast
PCC_TECH_LEF = $(shell $(PCC_ORFS_top) -s print-TECH_LEF 2>/dev/null | sed -n 's/^TECH_LEF: //p')

# The top's own views, written by the partition's writer, one corner a
# session. They are keyed on the routed database itself rather than on the
# final stage's stamp, so that a top copied in from another build folder,
# whose stamps may be missing, is still judged by its content.
PCC_TOP_VIEWS = $(PCC_RESULTS_top)/views
PCC_SDC_HELPER = $(shell sed -n 's/^source \(.*\)$$/\1/p' $(PCC_ROOT)/constraints/pcc_top_func.sdc)
PCC_TOP_VIEWS_RUN = run RUN_SCRIPT=$(PCC_ROOT)/flow/write_views.tcl PCC_ABSTRACT_SOURCE=6_final \
	PCC_VIEWS_DIR=$(PCC_TOP_VIEWS) PCC_VIEWS_SDC=$(PCC_ROOT)/constraints/pcc_top_func.sdc
PCC_TOP_VIEWS_INPUTS = $(PCC_ROOT)/flow/write_views.tcl $(PCC_CONFIG_top) $(PCC_ROOT)/constraints/pcc_top_func.sdc \
	$(PCC_SDC_HELPER) $(PCC_RESULTS_top)/6_final.odb \
	$(foreach corner,$(PCC_HANDOFF_CORNERS),$(PCC_PARTITION_VIEWS)/pcc_partition_$(corner).lib)

# List the hand-off files of level $(1) as source=destination, from its
# results folder $(2) and its views folder $(3).
pcc_handoff_files = $(2)/6_final.gds=$(1)/$(1).gds $(PCC_HANDOFF_LEFS)/$(1).lef=$(1)/$(1).lef $(3)/$(1).v=$(1)/$(1).v \
	$(foreach corner,$(PCC_HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib=$(1)/$(1)_$(corner).lib $(3)/$(1)_$(corner).spef=$(1)/$(1)_$(corner).spef) \
	$(3)/$(1)_views.sdc=$(1)/$(1)_views.sdc $(2)/spare_list.txt=$(1)/$(1)_spares.txt \
	$(foreach mode,func shift,$(PCC_ROOT)/constraints/$(1)_$(mode).sdc=$(1)/$(1)_$(mode).sdc)
PCC_HANDOFF_FILES = $(call pcc_handoff_files,pcc_partition,$(PCC_RESULTS_partition),$(PCC_VIEWS_partition)) \
	$(call pcc_handoff_files,pcc_top,$(PCC_RESULTS_top),$(PCC_TOP_VIEWS)) \
	$(foreach level,partition top,$(foreach kind,mk tcl,$(PCC_BUILD)/tech/$(level).$(kind)=tech/$(level).$(kind)))
PCC_HANDOFF_SOURCES = $(foreach pair,$(PCC_HANDOFF_FILES),$(firstword $(subst =, ,$(pair))))
PCC_HANDOFF_DATABASES = pcc_partition=$(PCC_RESULTS_partition)/6_final.odb pcc_top=$(PCC_RESULTS_top)/6_final.odb
PCC_HANDOFF_TOOLS = $(PCC_ROOT)/flow/views.mk $(PCC_ROOT)/flow/top_partition_lef.tcl \
	$(PCC_ROOT)/scripts/views_pack.py $(PCC_ROOT)/scripts/views_check.tcl $(PCC_ROOT)/scripts/spare_list.tcl

# Everything that the target reads and does not write itself. The
# technology lists are copied as the flow left them, not generated again,
# because they must be the ones that the flow used.
PCC_HANDOFF_INPUTS = $(sort $(PCC_TOP_VIEWS_INPUTS) $(PCC_VIEWS_partition)/pcc_partition.lef \
	$(filter-out $(PCC_HANDOFF_LEFS)/% $(PCC_TOP_VIEWS)/% %/spare_list.txt,$(PCC_HANDOFF_SOURCES)) \
	$(foreach pair,$(PCC_HANDOFF_DATABASES),$(lastword $(subst =, ,$(pair)))))

.PHONY: views views-inputs views-top spare-lists

# Check that every input is there, and that both runs are named. A missing
# file fails the target, because a hand-off without it is no hand-off.
views-inputs:
	@[ -n "$(PCC_RUN_NAME_partition)" ] && [ -n "$(PCC_RUN_NAME_top)" ] || \
	  { echo "views: name the runs that built each level, PCC_RUN_NAME_partition=NAME PCC_RUN_NAME_top=NAME"; exit 1; }
	@missing=0; \
	for file in $(PCC_HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "views: $$file is missing"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing -eq 0 ] || { echo "views: $$missing inputs missing; build both levels first"; exit 1; }
	@echo "views: $(words $(PCC_HANDOFF_INPUTS)) inputs found, partition from run $(PCC_RUN_NAME_partition), top from run $(PCC_RUN_NAME_top)"

views-top: views-inputs
	$(call pcc_stage,top,$(PCC_TOP_STAGE)views_slow,$(PCC_TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow CORNERS=slow,$(PCC_TOP_VIEWS_INPUTS),,$(PCC_TOP_VIEWS)/pcc_top_slow.lib)
	$(call pcc_stage,top,$(PCC_TOP_STAGE)views_typical,$(PCC_TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_typical CORNERS=typical,$(PCC_TOP_VIEWS_INPUTS),,$(PCC_TOP_VIEWS)/pcc_top_typical.lib)
	$(call pcc_stage,top,$(PCC_TOP_STAGE)views_fast,$(PCC_TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast CORNERS=fast,$(PCC_TOP_VIEWS_INPUTS),,$(PCC_TOP_VIEWS)/pcc_top_fast.lib)

# List each level's spares from its routed database. The list is small and
# always written again, so the hand-off's key follows its content.
spare-lists: views-inputs
	@for pair in partition=$(PCC_RESULTS_partition) top=$(PCC_RESULTS_top); do \
	  level=$${pair%%=*}; results=$${pair#*=}; \
	  PCC_SPARE_ODB=$$results/6_final.odb PCC_SPARE_OUT=$$results/spare_list.txt \
	    timeout 600 openroad -exit -no_init -no_splash $(PCC_ROOT)/scripts/spare_list.tcl > $(PCC_RUN_LOGS)/$$level.spare_list.log 2>&1; \
	  grep '^spare list:' $(PCC_RUN_LOGS)/$$level.spare_list.log; \
	  grep -q '^spare list: PASS' $(PCC_RUN_LOGS)/$$level.spare_list.log || exit 1; \
	done

# Pack both levels into build/views with a manifest, and check the packed
# views in openroad. Each level's LEF is packed as the copy with its signal
# pins cut out of the obstructions, because the abstract itself covers them
# and stops pin access; it is the copy that the top's flow and sign-off read
# for the partition. The folder is replaced only once the check passes, and
# the stamp holds the content of every file packed, the tools, the commit
# and the run names.
views: views-top spare-lists
	@mkdir -p $(PCC_HANDOFF_LEFS) $(PCC_STAMPS) $(PCC_RUN_LOGS)
	@tclsh $(PCC_ROOT)/flow/top_partition_lef.tcl $(PCC_VIEWS_partition)/pcc_partition.lef $(PCC_HANDOFF_LEFS)/pcc_partition.lef
	@tclsh $(PCC_ROOT)/flow/top_partition_lef.tcl $(PCC_TOP_VIEWS)/pcc_top.lef $(PCC_HANDOFF_LEFS)/pcc_top.lef
	@commit=$$(git -C $(PCC_ROOT) rev-parse HEAD) && changes=$$(git -C $(PCC_ROOT) status --porcelain) || \
	  { echo "views: $(PCC_ROOT) has no commit to record"; exit 1; }; \
	dirty=$$([ -n "$$changes" ] && echo yes || echo no); \
	echo "views: hashing $(words $(PCC_HANDOFF_SOURCES)) files and both databases"; \
	key=$$({ sha256sum $(PCC_HANDOFF_SOURCES) $(PCC_HANDOFF_TOOLS) $(foreach pair,$(PCC_HANDOFF_DATABASES),$(lastword $(subst =, ,$(pair)))); \
	  echo "$$commit $$changes"; echo "$(PCC_RUN_NAME_partition) $(PCC_RUN_NAME_top)"; } | sha256sum | cut -c1-64); \
	if [ -f $(PCC_HANDOFF_STAMP) ] && [ "$$(cat $(PCC_HANDOFF_STAMP))" = "$$key" ] && [ -f $(PCC_HANDOFF)/manifest.json ]; then \
	  echo "views: inputs unchanged, kept $(PCC_HANDOFF)"; \
	else \
	  rm -f $(PCC_HANDOFF_STAMP); \
	  rm -rf $(PCC_HANDOFF).new; \
	  $(PYTHON_EXE) $(PCC_ROOT)/scripts/views_pack.py --root $(PCC_ROOT) --out $(PCC_HANDOFF).new \
	    --commit $$commit --dirty $$dirty \
	    --run pcc_partition='$(PCC_RUN_NAME_partition)' --run pcc_top='$(PCC_RUN_NAME_top)' \
	    $(foreach pair,$(PCC_HANDOFF_DATABASES),--database $(pair)) $(PCC_HANDOFF_FILES) || exit 1; \
	  echo "views: checking the packed views, log in $(PCC_HANDOFF_LOG)"; \
	  ( PCC_VIEWS_CHECK_DIR=$(PCC_HANDOFF).new PCC_VIEWS_CHECK_TECH_LEF=$(PCC_TECH_LEF) \
	    timeout 900 openroad -exit -no_init -no_splash -threads $(PCC_CORES) $(PCC_ROOT)/scripts/views_check.tcl 2>&1; \
	    echo "views_check: exit status $$?" ) > $(PCC_HANDOFF_LOG); \
	  grep -E '^views_check:' $(PCC_HANDOFF_LOG); \
	  grep -qx 'views_check: PASS' $(PCC_HANDOFF_LOG) && grep -qx 'views_check: exit status 0' $(PCC_HANDOFF_LOG) || \
	    { echo "views: the packed views fail their check, left in $(PCC_HANDOFF).new"; exit 1; }; \
	  rm -rf $(PCC_HANDOFF); \
	  mv $(PCC_HANDOFF).new $(PCC_HANDOFF); \
	  echo $$key > $(PCC_HANDOFF_STAMP); \
	  echo "views: wrote $(PCC_HANDOFF), $(words $(PCC_HANDOFF_FILES)) files and manifest.json"; \
	fi
