# Wire values against the extraction

# The capacitance per um of Metal2 to Metal5 fitted again to a routed database's DEF and slow SPEF,
# beside the values of flow/wire_rc.tcl. The database is read as it stands and is no
# prerequisite, because its rule sits behind the stage hashes, so build it first.
WIRE_FIT_DIR ?= $(BUILD)/final
WIRE_FIT_NAME ?= the final database
WIRE_FIT_REPORT ?= $(REPORTS)/wire_fit.rpt

# $(call wire_fit,DEF,SPEF,REPORT)
wire_fit = python3 scripts/wire_fit.py --def $(1) --spef $(2) --wire-rc flow/wire_rc.tcl \
	--name "$(WIRE_FIT_NAME)" --out $(3)

wire-fit: scripts/wire_fit.py flow/wire_rc.tcl
	@mkdir -p $(dir $(WIRE_FIT_REPORT))
	@rm -f $(WIRE_FIT_REPORT)
	@$(call wire_fit,$(WIRE_FIT_DIR)/algieba.def,$(WIRE_FIT_DIR)/slow.spef,$(WIRE_FIT_REPORT))

# Inputs that the fit must refuse: the SPEF cut inside a net, one capacitance written with a
# decimal comma, and a database folder without its SPEF
WIRE_FIT_BAD = $(RESULTS)/bad/wire_fit

# $(call wire_fit_refused,CASE,SPEF,MESSAGE)
define wire_fit_refused
	@if $(call wire_fit,$(WIRE_FIT_DIR)/algieba.def,$(2),$(WIRE_FIT_BAD)/$(1).rpt) > $(WIRE_FIT_BAD)/$(1).log 2>&1; then \
		echo "wire fit bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q '$(3)' $(WIRE_FIT_BAD)/$(1).log && test ! -e $(WIRE_FIT_BAD)/$(1).rpt \
		|| { cat $(WIRE_FIT_BAD)/$(1).log; echo "wire fit bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "wire fit bad input $(1): refused, $$(grep -o 'FAIL, .*' $(WIRE_FIT_BAD)/$(1).log | cut -c 7-)"

endef

wire-fit-bad-input: scripts/wire_fit.py flow/wire_rc.tcl
	@test -f $(WIRE_FIT_DIR)/slow.spef || { echo "wire fit bad input: FAIL, no $(WIRE_FIT_DIR)/slow.spef"; exit 1; }
	@rm -rf $(WIRE_FIT_BAD)
	@mkdir -p $(WIRE_FIT_BAD)
	@awk -v half=$$(($$(wc -l < $(WIRE_FIT_DIR)/slow.spef) / 2)) '{ print } NR > half && $$0 == "*RES" { exit }' \
		$(WIRE_FIT_DIR)/slow.spef > $(WIRE_FIT_BAD)/cut.spef
	$(call wire_fit_refused,cut,$(WIRE_FIT_BAD)/cut.spef,before its \*END)
	@awk '!done && /^[0-9]+ [*][0-9]+:[0-9]+ [0-9]+[.][0-9]+/ { sub(/[.]/, ","); done = 1 } { print }' \
		$(WIRE_FIT_DIR)/slow.spef > $(WIRE_FIT_BAD)/comma.spef
	$(call wire_fit_refused,comma,$(WIRE_FIT_BAD)/comma.spef,unparsed line)
	$(call wire_fit_refused,no_spef,$(WIRE_FIT_BAD)/no_spef/slow.spef,No such file)
	@rm -f $(WIRE_FIT_BAD)/*.spef
	@echo "wire fit bad input: PASS, the three bad inputs were refused"

.PHONY: wire-fit wire-fit-bad-input
