SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: model-test cases-check bench-check function-check reset-xcheck reset-xcheck-bad reset-xcheck-netlist \
	reset-xcheck-netlist-bad scan-shift scan-shift-bad rtl-equiv rtl-equiv-bad

# reference model and its generated cases
model-test:
	$(PYTHON) model/test_model.py

cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r tests/cases build/cases_check

# sign-off function group on the RTL
bench-check:
	$(SIGNOFF) run signoff/pmh.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

function-check:
	$(SIGNOFF) run signoff/pmh.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

# own checks
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck

reset-xcheck-bad:
	$(PYTHON) scripts/reset_xcheck --bad

# the same on the final netlist with the kit's cell models; its bad copy feeds the fill ports' valid flops
# from their own outputs
reset-xcheck-netlist: $(FLOW_BUILD)/6_final.v
	$(PYTHON) scripts/reset_xcheck --netlist $(FLOW_BUILD)/6_final.v --out $(FLOW_BUILD)/reset_xcheck

reset-xcheck-netlist-bad: $(FLOW_BUILD)/6_final.v
	$(PYTHON) scripts/reset_xcheck --netlist $(FLOW_BUILD)/6_final.v --bad --out $(FLOW_BUILD)/reset_xcheck

# RTL changes after the freeze that keep the function, proved against the revision before them; the
# scheduler's proof holds up to commit ad81d02, since its redirect pick and completion request changed function
RTL_EQUIV_BASE ?= 2d0b9a9
RTL_EQUIV_MODULES := pmh_entry_check=rtl/pmh_entry_check.sv

rtl-equiv:
	$(PYTHON) scripts/rtl_equiv --base $(RTL_EQUIV_BASE) $(RTL_EQUIV_MODULES)

rtl-equiv-bad:
	$(PYTHON) scripts/rtl_equiv --base $(RTL_EQUIV_BASE) --bad $(RTL_EQUIV_MODULES)

scan-shift: $(FLOW_BUILD)/6_final.v
	$(PYTHON) scripts/scan_shift_sim --netlist $(FLOW_BUILD)/6_final.v --chains $(FLOW_BUILD)/scan_chains.txt

scan-shift-bad: $(FLOW_BUILD)/6_final.v
	$(PYTHON) scripts/scan_shift_sim --netlist $(FLOW_BUILD)/6_final.v --chains $(FLOW_BUILD)/scan_chains.txt --break-chain 7

# continuous integration: function group, model, own checks, and the flow through placement
.PHONY: ci ci-function ci-model ci-flow
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-model ci-flow
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/pmh.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci

ci-model: model-test cases-check reset-xcheck reset-xcheck-bad

ci-flow: place
	$(MAKE) check-floorplan check-floorplan-bad
	$(SIGNOFF) run signoff/pmh.toml --early $(FLOW_BUILD)/4_place.odb -j 4
