# Own checks

PCC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCC_CHECK_RESULTS = $(PCC_ROOT)/build/flow/results/asap7

pcc_synth_netlist = $(PCC_CHECK_RESULTS)/$(1)/base/1_2_yosys.v
PCC_RESET_X_PARTITION_NETLIST ?= $(call pcc_synth_netlist,pcc_partition)
PCC_RESET_X_TOP_NETLIST ?= $(call pcc_synth_netlist,pcc_top)
PCC_SLVT_ODBS ?= $(PCC_CHECK_RESULTS)/pcc_partition/base/3_place.odb $(PCC_CHECK_RESULTS)/pcc_top/base/3_place.odb
PCC_SLVT_LIMIT ?= 32
PCC_SCAN_LEVEL ?= partition
PCC_SCAN_NETLIST ?= $(PCC_CHECK_RESULTS)/pcc_$(PCC_SCAN_LEVEL)/base/3_place.odb
PCC_SCAN_PARTITION_NETLIST ?= $(if $(filter top,$(PCC_SCAN_LEVEL)),$(PCC_CHECK_RESULTS)/pcc_partition/base/3_place.odb)
PCC_FLAT_ODB ?= $(PCC_CHECK_RESULTS)/pcc_top/base/6_final.odb
PCC_FLAT_VIEWS ?= $(PCC_CHECK_RESULTS)/pcc_partition/base/views
PCC_FLAT_PARASITICS ?= extract
PCC_COUNT_ODB ?= $(PCC_CHECK_RESULTS)/pcc_top/base/6_final.odb
PCC_TABLES_RUN ?=
PCC_TABLES_BUILD ?= $(PCC_ROOT)/build
PCC_TABLES_OUT ?= $(PCC_ROOT)/build/checks_own/integration
PCC_TABLES_ARGS ?=
PCC_SURVIVOR_SPACING ?= 22

.PHONY: reset-x-rtl reset-x-netlist slvt-share scan-shift scan-path-rtl flat-timing instance-counts power-count \
  integration-tables survivor-proofs

# reset X, both levels from the RTL
reset-x-rtl:
	cd $(PCC_ROOT) && scripts/reset_x_check.py --level partition
	cd $(PCC_ROOT) && scripts/reset_x_check.py --level top

# reset X on the synthesized netlists
reset-x-netlist:
	cd $(PCC_ROOT) && scripts/reset_x_check.py --level partition --netlist $(PCC_RESET_X_PARTITION_NETLIST)
	cd $(PCC_ROOT) && scripts/reset_x_check.py --level top --netlist $(PCC_RESET_X_TOP_NETLIST) \
	  --partition-netlist $(PCC_RESET_X_PARTITION_NETLIST)

# power with each memory at the requirements' figure, from both sign-off runs
power-count:
	cd $(PCC_ROOT) && $(PYTHON_EXE) scripts/power_count.py

# SLVT share of each placed database
slvt-share:
	@for odb in $(PCC_SLVT_ODBS); do \
	  PCC_SLVT_ODB=$$odb PCC_SLVT_LIMIT=$(PCC_SLVT_LIMIT) openroad -exit -no_init -no_splash $(PCC_ROOT)/scripts/slvt_share.tcl \
	    || exit 1; \
	done

# scan shift of a stitched netlist or database
# The top also needs the stitched partition, in PCC_SCAN_PARTITION_NETLIST.
# The transcript is kept as build/checks_own/scan_shift/LEVEL.log, because
# the integration tables read each chain's clock and latches from it.
scan-shift:
	@mkdir -p $(PCC_ROOT)/build/checks_own/scan_shift
	cd $(PCC_ROOT) && set -o pipefail && \
	  scripts/scan_shift_check.sh --level $(PCC_SCAN_LEVEL) --netlist $(PCC_SCAN_NETLIST) \
	  $(if $(PCC_SCAN_PARTITION_NETLIST),--partition-netlist $(PCC_SCAN_PARTITION_NETLIST)) 2>&1 | \
	  tee build/checks_own/scan_shift/$(PCC_SCAN_LEVEL).log

# scan path between the top's partition copies, from the RTL
scan-path-rtl:
	cd $(PCC_ROOT) && scripts/scan_path_check.py

# proofs of the partition's second-draw mutant survivors 90 and 104
# PCC_SURVIVOR_SPACING=21 is the bad input, on which survivor 104 must fail.
survivor-proofs:
	cd $(PCC_ROOT) && scripts/survivor_proofs.sh --spacing $(PCC_SURVIVOR_SPACING)

# flat timing of the top with every partition copy, each mode and corner
# An unrouted top needs PCC_FLAT_PARASITICS=estimate.
flat-timing:
	cd $(PCC_ROOT) && scripts/flat_timing.sh --parasitics $(PCC_FLAT_PARASITICS) $(PCC_FLAT_ODB) $(PCC_FLAT_VIEWS)

# instance counts of a database by kind, a report
instance-counts:
	@[ -f $(PCC_COUNT_ODB) ] || { echo "instance counts: FAIL missing $(PCC_COUNT_ODB)"; exit 1; }
	set -o pipefail; PCC_COUNT_ODB=$(PCC_COUNT_ODB) openroad -exit -no_init -no_splash $(PCC_ROOT)/scripts/instance_counts.tcl | grep '^instance counts:'

# Keep-out of the spares: the most used global-route bins of a routed build,
# written into flow/ for the next run. Name the run that built the databases:
# make congestion-keepout PCC_KEEPOUT_RUN='release run 8'
PCC_KEEPOUT_BIN ?= 4
PCC_KEEPOUT_SHARE ?= 5
.PHONY: congestion-keepout
congestion-keepout:
	@[ -n "$(PCC_KEEPOUT_RUN)" ] || { echo "congestion keepout: name the run with PCC_KEEPOUT_RUN"; exit 1; }
	@set -o pipefail; for level in partition top; do \
	  east=$$([ $$level = top ] && echo 1 || echo 0); \
	  PCC_KEEPOUT_EAST_OF_MACROS=$$east PCC_KEEPOUT_ODB=$(PCC_CHECK_RESULTS)/pcc_$$level/base/5_1_grt.odb PCC_KEEPOUT_OUT=$(PCC_ROOT)/flow/spare_keepout_$$level.txt \
	    PCC_KEEPOUT_RUN='$(PCC_KEEPOUT_RUN)' PCC_KEEPOUT_BIN=$(PCC_KEEPOUT_BIN) PCC_KEEPOUT_SHARE=$(PCC_KEEPOUT_SHARE) \
	    timeout 1200 openroad -exit -no_init -no_splash $(PCC_ROOT)/scripts/congestion_keepout.tcl | grep '^congestion keepout:' || exit 1; \
	done

# Layout pictures of both routed levels, plain and with the spares marked
PCC_IMAGE_DIR = $(PCC_ROOT)/build/images
.PHONY: images
images:
	@mkdir -p $(PCC_IMAGE_DIR)
	@set -o pipefail; for entry in partition:8 top:2; do \
	  level=$${entry%%:*}; scale=$${entry#*:}; \
	  for mode in final spares; do \
	    openroad -python -no_splash -exit $(PCC_ROOT)/flow/layout_image.py $(PCC_CHECK_RESULTS)/pcc_$$level/base/6_final.odb \
	      $(PCC_IMAGE_DIR)/$${level}_$$mode.png $$scale $$mode 2>&1 | grep '^layout image:' || exit 1; \
	  done; \
	done

# the integration guide's tables, measured on one run's build folder
# PCC_TABLES_ARGS can name other databases (--top-odb, --partition-odb) or
# some of the tables (--tables outline,clocks).
integration-tables:
	@[ -n "$(PCC_TABLES_RUN)" ] || { echo "integration tables: FAIL name the run, for example PCC_TABLES_RUN=release-9"; exit 1; }
	@cd $(PCC_ROOT) && $(PYTHON_EXE) scripts/integration_tables.py --run '$(PCC_TABLES_RUN)' \
	  --build $(PCC_TABLES_BUILD) --out $(PCC_TABLES_OUT) $(PCC_TABLES_ARGS)
