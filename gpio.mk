# test=gpio on release 1.3's ECO netlist, rebuilt from the release commit

GPIO_RELEASE := 10fbdb3
GPIO_RELEASE_DIR := $(BUILD)/release13
GPIO_NETLIST ?= $(GPIO_RELEASE_DIR)/algieba/netlists/eco/algieba.v
GPIO_DIR := $(RESULTS)/gpio_netlist
GPIO_OE_OFF := tests/gpio_pad_oe_off.sv
GPIO_INPUTS := $(GPIO_NETLIST) $(LIBERTY_CELL_MODELS) $(BENCH_FILES) $(GPIO_OE_OFF)

# The release's own make builds its layout and netlist in a copy of the commit. The copy's make
# gets no flags or variables from this one except a dry run's -n, so that a BUILD or LAYOUT given
# here cannot reach it. Variables given on a make command line also reach recipes through the
# environment, so those that the makefiles read are taken out of it: make signoff gives LAYOUT and
# SIGNOFF_RUN to the make of its own checks, and the release 1.3 copy stopped on that LAYOUT.
$(GPIO_RELEASE_DIR)/algieba/netlists/eco/algieba.v:
	rm -rf $(GPIO_RELEASE_DIR)/source
	mkdir -p $(GPIO_RELEASE_DIR)/source
	git archive -o $(GPIO_RELEASE_DIR)/source.tar $(GPIO_RELEASE)
	tar -x -f $(GPIO_RELEASE_DIR)/source.tar -C $(GPIO_RELEASE_DIR)/source
	env -u LAYOUT -u SIGNOFF_RUN -u SIGNOFF_ARGS -u RESULTS -u REPORTS -u BUILD MAKEFLAGS= MAKEOVERRIDES= \
		$(MAKE) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) -C $(GPIO_RELEASE_DIR)/source \
		BUILD=$(abspath $(GPIO_RELEASE_DIR)/algieba) THREADS=$(THREADS) eco $(abspath $@)

# $(call gpio_case,NAME,TEST_FILE,EXTRA_FILES,PLUSARGS): NAME.log, which ends with the simulator's
# exit status
define gpio_case
	@printf '%s\n' -DFUNCTIONAL $(GPIO_NETLIST) $(LIBERTY_CELL_MODELS) $(MACRO_MODELS) \
		$(filter-out tb/test_gpio.sv,$(BENCH_FILES)) $(2) $(3) > $(GPIO_DIR)/$(1).f
	@$(call simulate,$(GPIO_DIR)/$(1).f,algieba_tb,1,+test=gpio $(4)) > $(GPIO_DIR)/$(1).log 2>&1; \
		echo "simulator exit status $$?" >> $(GPIO_DIR)/$(1).log
	@grep -E "^(ERROR|BENCH|gpio_pad_oe_off)" $(GPIO_DIR)/$(1).log | sed 's/^/$(1): /'

endef

# Verdicts on NAME.log
gpio_passed = grep -q "^BENCH PASS" $(GPIO_DIR)/$(1).log && ! grep -q "^BENCH FAIL" $(GPIO_DIR)/$(1).log
gpio_failed_on = grep -q "^BENCH FAIL 1 errors in gpio$$" $(GPIO_DIR)/$(1).log && grep -q "$(2)" $(GPIO_DIR)/$(1).log

GPIO_OE_OFF_ERROR := ^ERROR at .*: test mode: gpio\[7\] follows the pull (0 then 1), not driven by the chip$$
GPIO_RELEASE_ERROR := ^ERROR at .*: gpio\[11:6\] driven by the chip in test mode: got

# The mended test must pass. With gpio[7]'s output enable forced off in test mode it must fail on
# that pin alone, and release 1.3's test must fail on its test-mode check, as it did in sign-off.
gpio-netlist-check: $(GPIO_INPUTS)
	@mkdir -p $(GPIO_DIR)
	@git show $(GPIO_RELEASE):tb/test_gpio.sv > $(GPIO_DIR)/test_gpio_release13.sv
	$(call gpio_case,mended,tb/test_gpio.sv,,)
	$(call gpio_case,pad_oe_off,tb/test_gpio.sv,$(GPIO_OE_OFF),)
	$(call gpio_case,release13_test,$(GPIO_DIR)/test_gpio_release13.sv,,)
	@status=0; \
	$(call gpio_passed,mended) || { echo "gpio netlist check: FAIL, the mended test does not pass"; status=1; }; \
	grep -q "^gpio_pad_oe_off: c2p_en of u_pad_gpio_7.u_cell held low" $(GPIO_DIR)/pad_oe_off.log \
		&& $(call gpio_failed_on,pad_oe_off,$(GPIO_OE_OFF_ERROR)) \
		|| { echo "gpio netlist check: FAIL, the forced output enable of gpio[7] was not reported"; status=1; }; \
	$(call gpio_failed_on,release13_test,$(GPIO_RELEASE_ERROR)) \
		|| { echo "gpio netlist check: FAIL, release 1.3's test did not fail on its test-mode check"; status=1; }; \
	test $$status -eq 0 && echo "gpio netlist check: PASS, the mended test passes and sees gpio[7] undriven"

# The forced case with the force taken out passes the bench, and its verdict must reject that
gpio-netlist-check-bad-input: $(GPIO_INPUTS)
	@mkdir -p $(GPIO_DIR)
	$(call gpio_case,no_force,tb/test_gpio.sv,$(GPIO_OE_OFF),+no_force)
	@if $(call gpio_failed_on,no_force,$(GPIO_OE_OFF_ERROR)); then \
		echo "gpio netlist check bad input: FAIL, a run without the force was taken as the forced case"; exit 1; fi
	@echo "gpio netlist check bad input: PASS, the run without the force was rejected"

.PHONY: gpio-netlist-check gpio-netlist-check-bad-input
