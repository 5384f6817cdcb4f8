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
# one, and refuse the bad map for each of its three faults.
ECO_CHOOSE_TEST = $(ECO_ROOT)/eco/tests/choose_spares
ECO_CHOOSE = python3 $(ECO_ROOT)/eco/choose_spares.py --change $(ECO_CHOOSE_TEST)/change.txt \
	--spares $(ECO_CHOOSE_TEST)/spares.txt --def $(ECO_CHOOSE_TEST)/top.def
.PHONY: eco-choose-test
eco-choose-test:
	@mkdir -p $(ECO_ROOT)/build/eco
	@$(ECO_CHOOSE) > $(ECO_ROOT)/build/eco/choose_good.log 2>&1 || { cat $(ECO_ROOT)/build/eco/choose_good.log; echo "eco-choose-test: FAIL the chooser refused good input"; exit 1; }
	@grep -qx 'choose_spares: bit_q0 spare_00_dff_0 .*' $(ECO_ROOT)/build/eco/choose_good.log || { cat $(ECO_ROOT)/build/eco/choose_good.log; echo "eco-choose-test: FAIL bit_q0 did not take the clk_core flip-flop"; exit 1; }
	@if $(ECO_CHOOSE) --check $(ECO_CHOOSE_TEST)/bad_map.txt > $(ECO_ROOT)/build/eco/choose_bad.log 2>&1; then \
	  cat $(ECO_ROOT)/build/eco/choose_bad.log; echo "eco-choose-test: FAIL the chooser took the bad map"; exit 1; fi
	@for reason in 'is clocked by clk_ring, and bit_q0' 'is a nand2 spare, and bit_q1 needs a dff' 'is already taken by bit_q0'; do \
	  grep -q "refused: .*$$reason" $(ECO_ROOT)/build/eco/choose_bad.log || { cat $(ECO_ROOT)/build/eco/choose_bad.log; echo "eco-choose-test: FAIL no refusal '$$reason'"; exit 1; }; done
	@cat $(ECO_ROOT)/build/eco/choose_good.log $(ECO_ROOT)/build/eco/choose_bad.log
	@echo "eco-choose-test: PASS good input chosen, bad map refused for each fault"
