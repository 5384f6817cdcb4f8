# Correlation checks

PCC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= /opt/eda/bin/python3
PCC_CORRELATION_DIR ?= $(PCC_ROOT)/build/checks_own/correlation
PCC_CORRELATION_RC_ARGS ?=
PCC_CORRELATION_MARGIN_ARGS ?=

.PHONY: correlation-rc correlation-margins

# pre-route RC against the kit's extraction of the routed partition
correlation-rc:
	cd $(PCC_ROOT) && PYTHON_EXE=$(PYTHON_EXE) scripts/correlation_rc.sh --out $(PCC_CORRELATION_DIR)/rc $(PCC_CORRELATION_RC_ARGS)

# stage setup margins against sign-off, both levels
correlation-margins:
	@mkdir -p $(PCC_CORRELATION_DIR)
	@cd $(PCC_ROOT) && $(PYTHON_EXE) scripts/correlation_margins.py --write-draft $(PCC_CORRELATION_DIR)/margins_draft.mk \
	  $(PCC_CORRELATION_MARGIN_ARGS) > $(PCC_CORRELATION_DIR)/margins.log 2>&1; \
	  status=$$?; cat $(PCC_CORRELATION_DIR)/margins.log; exit $$status
