# Sign-off runs and the continuous-integration sequence

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/algieba.toml
SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO_CHECKS ?= lock,design,bench

# Function checks on the sources alone, and lock, design and bench on the ECO's patched copy
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

signoff-function-eco: $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only $(CI_ECO_CHECKS) --out $(SIGNOFF_OUT)/function_$(ECO_NAME)

# Constraints of every mode at every corner on the placed layout
signoff-early: $(BUILD)/detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/detail_place.def --out $(SIGNOFF_OUT)/early

# Release 1.2 is release 1.1's layout with the metal-only ECO tx_underrun. make signoff rebuilds
# release 1.1's layout, applies the ECO, runs both sign-offs side by side, then the own checks on
# the ECO's layout, supply EM on the run's own currents among them, and its views. SIGNOFF_ARGS
# passes options such as --record to both runs.
ECO_CONFIG := signoff/algieba_tx_underrun.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/algieba_tx_underrun
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := equiv reset-xcheck scan-sim scan-report bist-fault test-mode-reset test-mode-path check-floorplan \
	check-clock-trunks check-spares-eco check-spares-eco-bad-input supply-em ir-report clock-tree-report worst-paths \
	decap-capacitance spare-picture check-masks check-masks-bad-input eco-guard-bad-input eco-wires eco-patch-picture eco-patch-picture-bad-input \
	eco-bench eco-races views views-check views-check-gds

# $(call verdict,RUN): fails unless the run in folder RUN signed off
verdict = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json'))['verdict'] != 'PASS')"

signoff: $(BUILD)/eco/algieba.gds $(ECO_BUILD)/algieba.gds $(ECO_BUILD)/synth/algieba.v
	@$(release_build_lock)
	@mkdir -p $(SIGNOFF_OUT)
	{ $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/algieba \
		> $(SIGNOFF_OUT)/algieba.log 2>&1 & \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) \
		> $(ECO_SIGNOFF_OUT).log 2>&1; wait; } || true
	cat $(SIGNOFF_OUT)/algieba.log $(ECO_SIGNOFF_OUT).log
	$(after_release) $(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) LAYOUT=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_SIGNOFF_OUT) \
		XCHECK_NETLISTS="$(ECO_BUILD)/synth/algieba.v $(BUILD)/netlists/$(ECO_NAME)/algieba.v"
	$(call verdict,$(SIGNOFF_OUT)/algieba) && $(call verdict,$(ECO_SIGNOFF_OUT))

# Each step prints its verdict; the last line counts them for the CI log
CI_STEPS := signoff-function signoff-function-eco race-tests race-mutants race-tests-verilator place equiv reset-xcheck scan-sim scan-report signoff-early check-floorplan check-spares-placed check-spares-bad-input

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-function signoff-function-eco signoff-early signoff ci
