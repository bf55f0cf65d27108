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

# The whole sign-off on the ECO layout, then the project's own checks on it, supply EM on the
# run's own currents among them. SIGNOFF_ARGS passes options such as --record to the run.
SIGNOFF_CHECKS := equiv reset-xcheck scan-sim scan-report bist-fault test-mode-reset test-mode-path check-floorplan check-clock-trunks check-spares supply-em ir-report clock-tree-report worst-paths decap-capacitance spare-picture views views-check views-check-gds
SIGNOFF_ARGS ?=

signoff: $(BUILD)/eco/algieba.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/algieba || true
	$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) SIGNOFF_RUN=$(SIGNOFF_OUT)/algieba \
		EQUIV_NETLIST=$(BUILD)/netlists/eco/algieba.v \
		XCHECK_NETLISTS="$(BUILD)/synth/algieba.v $(BUILD)/netlists/eco/algieba.v" \
		SCAN_DB=$(BUILD)/eco/algieba.odb SCAN_NETLIST=$(BUILD)/netlists/eco/algieba.v
	python3 -c "import json, sys; sys.exit(json.load(open('$(SIGNOFF_OUT)/algieba/report.json'))['verdict'] != 'PASS')"

# Each step prints its verdict; the last line counts them for the CI log
CI_STEPS := signoff-function race-tests race-mutants race-tests-verilator place equiv reset-xcheck scan-sim scan-report signoff-early check-floorplan check-spares-placed check-spares-bad-input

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
