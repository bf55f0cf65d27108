# Sign-off runs and the continuous-integration sequence

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/algieba.toml
SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Function checks on the sources alone
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# Constraints of every mode at every corner on the placed layout
signoff-early: $(BUILD)/detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/detail_place.def --out $(SIGNOFF_OUT)/early

# make signoff builds the layout, runs the sign-off, then the own checks on the signed-off stage,
# supply EM on the run's own currents among them, and its views. SIGNOFF_ARGS passes options such
# as --record.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := equiv reset-xcheck scan-sim scan-report bist-fault test-mode-reset test-mode-path check-floorplan \
	check-clock-trunks check-spares check-spares-bad-input supply-em ir-report clock-tree-report worst-paths \
	clock-branch-report clock-branch-report-bad-input clock-tree-picture clock-tree-picture-bad-input \
	decap-capacitance spare-picture tx-underrun-bench tx-underrun-bench-bad-input race-tests race-mutants \
	race-tests-verilator views views-check views-check-gds noise-report noise-report-bad-input reset-tree-picture \
	reset-tree-picture-bad-input scan-en-tree-picture scan-en-tree-picture-bad-input trunk-rule-drops-bad-input layout-picture \
	clock-leaves-bad-input wire-fit wire-fit-bad-input stage-figures stage-figures-bad-input \
	gpio-netlist-check gpio-netlist-check-bad-input static-tree-rule static-tree-rule-bad-input tree-drivers-bad-input \
	area-report area-report-bad-input tdm-reset-edge tdm-reset-edge-bad-input pad-row-drc pad-row-drc-bad-input

# $(call verdict,RUN): fails unless the run in folder RUN signed off
verdict = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json'))['verdict'] != 'PASS')"

signoff: $(BUILD)/eco/algieba.gds
	@$(release_build_lock)
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/algieba \
		> $(SIGNOFF_OUT)/algieba.log 2>&1 || true
	cat $(SIGNOFF_OUT)/algieba.log
	$(after_release) $(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) LAYOUT=$(BUILD)/eco SIGNOFF_RUN=$(SIGNOFF_OUT)/algieba
	$(call verdict,$(SIGNOFF_OUT)/algieba)

# Each step prints its verdict; the last line counts them for the CI log
CI_STEPS := signoff-function tx-underrun-bench tx-underrun-bench-bad-input tdm-reset-edge tdm-reset-edge-bad-input race-tests race-mutants race-tests-verilator place equiv reset-xcheck scan-sim scan-report signoff-early check-floorplan check-spares-placed check-spares-bad-input

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-function signoff-early signoff ci
