# Crosstalk glitch estimate on the reset, clock, test_mode and scan_en nets

# The sign-off run's parasitics at its three corners, and the routed DEF for lengths and layers.
# SIGNOFF_RUN is set in reports.mk.
NOISE_DIR ?= $(RESULTS)/noise
NOISE_REPORT ?= $(REPORTS)/noise.rpt
NOISE_TSV ?= $(NOISE_REPORT:.rpt=.tsv)
NOISE_DEF ?= $(LAYOUT)/algieba.def
NOISE_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
NOISE_THRESHOLDS ?= $(NOISE_DIR)/thresholds.tsv
NOISE_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
NOISE_THREADS ?= 3

# Flop scan-enable nets that may stand over the threshold, one net and its written reason a line
NOISE_WAIVERS ?=

noise_spef = $(NOISE_PARASITICS)/$(word 2,$(subst :, ,$(1))).spef
noise_spef_args = $(foreach corner,$(NOISE_CORNERS),--spef $(word 1,$(subst :, ,$(corner)))=$(call noise_spef,$(corner)))

# $(call noise_run,PARASITICS,REPORT,NOTE,THRESHOLDS): the report on the SPEF files in PARASITICS,
# with the threshold table NOISE_THRESHOLDS unless another is given
noise_run = python3 scripts/noise_report.py --def $(NOISE_DEF) --thresholds $(or $(4),$(NOISE_THRESHOLDS)) \
	$(foreach corner,$(NOISE_CORNERS),--spef $(word 1,$(subst :, ,$(corner)))=$(1)/$(word 2,$(subst :, ,$(corner))).spef) \
	$(if $(NOISE_WAIVERS),--waivers $(NOISE_WAIVERS)) --jobs $(NOISE_THREADS) --report $(2) --tsv $(2:.rpt=.tsv) --details $(2:.rpt=_worst.txt) $(3)

# The thresholds of the receiving pins that the layout's covered nets reach. Rows already in the
# table are kept, so only new pin kinds are simulated.
noise-thresholds: scripts/noise_report.py scripts/noise_thresholds.py
	@mkdir -p $(NOISE_DIR)/decks
	@python3 scripts/noise_report.py --def $(NOISE_DEF) --kinds $(NOISE_DIR)/kinds.tsv
	@python3 scripts/noise_thresholds.py $(NOISE_DIR)/kinds.tsv $(NOISE_DIR)/decks --table $(NOISE_THRESHOLDS) \
		--jobs $(NOISE_THREADS) > $(NOISE_DIR)/thresholds.log
	@tail -n 1 $(NOISE_DIR)/thresholds.log

# A run whose SPEF holds no coupling capacitance is extracted again here, with coupling, from the
# routed DEF. The extraction script writes slow and fast, and typical is its nominal scale.
noise-report: noise-thresholds
	@mkdir -p $(REPORTS)
	@rm -f $(NOISE_REPORT) $(NOISE_TSV)
	@spef=$(call noise_spef,slow:slow_1p08V_125C); \
	if [ -f $$spef ] && ! awk '/^\*CAP/ { cap = 1; next } /^\*(RES|END)/ { cap = 0 } cap && NF == 4 { found = 1; exit } \
		END { exit !found }' $$spef; then \
		echo "noise report: $$spef holds no coupling capacitance, extracting $(NOISE_DEF) with coupling"; \
		mkdir -p $(NOISE_DIR)/extract && \
		DEF=$(NOISE_DEF) OUT=$(NOISE_DIR)/extract $(call layout,flow/extract.tcl,$(NOISE_DIR)/extract/extract.log) && \
		for corner in $(NOISE_CORNERS); do \
			name=$${corner%%:*}; file=$${corner#*:}; \
			if [ $$name = typ ]; then sed '/^\*C_UNIT/s/.*/*C_UNIT 1 PF/' $(NOISE_DIR)/extract/fast.spef; \
			else cat $(NOISE_DIR)/extract/$$name.spef; fi > $(NOISE_DIR)/extract/$$file.spef; \
		done && \
		$(call noise_run,$(NOISE_DIR)/extract,$(NOISE_REPORT),--note "The sign-off run's SPEF held no coupling capacitance$(,) so $(NOISE_DEF) was extracted here with coupling (flow/extract.tcl).") > /dev/null; \
	else \
		$(call noise_run,$(NOISE_PARASITICS),$(NOISE_REPORT)) > /dev/null; \
	fi; status=$$?; tail -n 1 $(NOISE_REPORT) 2> /dev/null; exit $$status

, := ,

# Inputs that the report must refuse: one covered net's couplings twenty times larger in a copy of
# the SPEF, a garbled SPEF line, a run without its slow SPEF, and a copy of the threshold table
# without the rows of scan enable pins held high, which only the high level of scan_en needs
NOISE_BAD = $(RESULTS)/bad/noise
NOISE_BAD_SCALE := 20

noise-report-bad-input: noise-thresholds
	@rm -rf $(NOISE_BAD)
	@mkdir -p $(NOISE_BAD)/scaled $(NOISE_BAD)/garbled $(NOISE_BAD)/missing $(NOISE_BAD)/high
	@test -s $(NOISE_TSV) || { echo "noise report bad input: FAIL, run make noise-report first ($(NOISE_TSV))"; exit 1; }
	@victim=$$(awk -F'\t' 'NR > 1 && $$2 == "reset" && $$9 < 1 && $$9 > 0.1 { print $$1; exit }' $(NOISE_TSV)); \
	test -n "$$victim" || { echo "noise report bad input: FAIL, no reset net to scale"; exit 1; }; \
	for corner in $(NOISE_CORNERS); do \
		file=$${corner#*:}.spef; \
		awk -v net="$$victim" -v scale=$(NOISE_BAD_SCALE) ' \
			/^\*NAME_MAP/ { map = 1 } \
			map && NF == 2 && $$1 ~ /^\*[0-9]+$$/ { name = $$2; gsub(/\\/, "", name); if (name == net) id = $$1 } \
			/^\*D_NET/ { map = 0; inside = ($$2 == id) } \
			/^\*CAP/ { cap = inside; print; next } /^\*(RES|END)/ { cap = 0 } \
			cap && NF == 4 { $$4 = $$4 * scale } { print }' \
			$(NOISE_PARASITICS)/$$file > $(NOISE_BAD)/scaled/$$file; \
		ln -sfn $(abspath $(NOISE_PARASITICS))/$$file $(NOISE_BAD)/garbled/$$file; \
		ln -sfn $(abspath $(NOISE_PARASITICS))/$$file $(NOISE_BAD)/missing/$$file; \
	done; \
	rm $(NOISE_BAD)/missing/slow_1p08V_125C.spef $(NOISE_BAD)/garbled/typ_1p20V_25C.spef; \
	awk '/^\*RES/ && !done { print; print "1 *garbled"; done = 1; next } { print }' \
		$(NOISE_PARASITICS)/typ_1p20V_25C.spef > $(NOISE_BAD)/garbled/typ_1p20V_25C.spef; \
	if $(call noise_run,$(NOISE_BAD)/scaled,$(NOISE_BAD)/scaled.rpt) > $(NOISE_BAD)/scaled.log 2>&1; then \
		echo "noise report bad input scaled: FAIL, accepted"; exit 1; fi; \
	grep -q "^Over the threshold:.* $$victim\( \|$$\)" $(NOISE_BAD)/scaled.rpt \
		|| { tail -n 3 $(NOISE_BAD)/scaled.log; echo "noise report bad input scaled: FAIL, $$victim not named"; exit 1; }; \
	echo "noise report bad input scaled: refused, $$victim with couplings x$(NOISE_BAD_SCALE) is over its threshold"; \
	if $(call noise_run,$(NOISE_BAD)/garbled,$(NOISE_BAD)/garbled.rpt) > $(NOISE_BAD)/garbled.log 2>&1; then \
		echo "noise report bad input garbled: FAIL, accepted"; exit 1; fi; \
	grep -q "unparsed line" $(NOISE_BAD)/garbled.log && test ! -e $(NOISE_BAD)/garbled.rpt \
		|| { tail -n 3 $(NOISE_BAD)/garbled.log; echo "noise report bad input garbled: FAIL, refused for another reason"; exit 1; }; \
	echo "noise report bad input garbled: refused, $$(grep -o 'unparsed line.*' $(NOISE_BAD)/garbled.log | cut -c 1-60)"; \
	if $(call noise_run,$(NOISE_BAD)/missing,$(NOISE_BAD)/missing.rpt) > $(NOISE_BAD)/missing.log 2>&1; then \
		echo "noise report bad input missing: FAIL, accepted"; exit 1; fi; \
	grep -q "parasitics file missing" $(NOISE_BAD)/missing.log && test ! -e $(NOISE_BAD)/missing.rpt \
		|| { tail -n 3 $(NOISE_BAD)/missing.log; echo "noise report bad input missing: FAIL, refused for another reason"; exit 1; }; \
	echo "noise report bad input missing: refused, $$(grep -o 'parasitics file missing.*' $(NOISE_BAD)/missing.log)"
	@awk -F'\t' '!($$1 == "threshold" && $$4 == "SCE" && $$5 == 1)' $(NOISE_THRESHOLDS) > $(NOISE_BAD)/high/thresholds.tsv
	@cmp -s $(NOISE_THRESHOLDS) $(NOISE_BAD)/high/thresholds.tsv \
		&& { echo "noise report bad input high: FAIL, the table has no SCE row held at 1 to take out"; exit 1; } || true
	@if $(call noise_run,$(NOISE_PARASITICS),$(NOISE_BAD)/high.rpt,,$(NOISE_BAD)/high/thresholds.tsv) > $(NOISE_BAD)/high.log 2>&1; then \
		echo "noise report bad input high: FAIL, accepted"; exit 1; fi; \
	grep -q "no threshold for sg13g2_[a-z0-9_]*/SCE held at 1 .*(row threshold [a-z]* sg13g2_[a-z0-9_]* SCE 1)" $(NOISE_BAD)/high.log \
		&& test ! -e $(NOISE_BAD)/high.rpt \
		|| { tail -n 3 $(NOISE_BAD)/high.log; echo "noise report bad input high: FAIL, refused for another reason"; exit 1; }; \
	echo "noise report bad input high: refused, $$(grep -o 'no threshold for .*' $(NOISE_BAD)/high.log | cut -c 1-150)"
	@echo "noise report bad input: PASS, the four bad inputs failed the report"

.PHONY: noise-thresholds noise-report noise-report-bad-input
