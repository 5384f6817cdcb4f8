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
