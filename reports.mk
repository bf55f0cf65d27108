# Clock tree report

SIGNOFF_RUN ?= build/signoff/algieba
CLOCK_TREE_DIR = $(REPORTS)/clock_tree
CLOCK_TREE_CORNERS := slow fast

# $(call clock_tree_session,MODE,CORNER,PARASITICS,OUT_DIR): MODE at CORNER alone, into OUT_DIR/MODE_CORNER.tsv
clock_tree_session = MODE=$(1) CORNER=$(2) DB=$(LAYOUT)/algieba.odb PARASITICS=$(3) OUT=$(4)/$(1)_$(2).tsv \
	$(call layout_check,scripts/clock_tree_report.tcl,$(4)/$(1)_$(2).log)

clock-tree-report: $(LAYOUT)/algieba.def
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_DIR)/*.tsv
	$(foreach mode,$(MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),\
		$(call clock_tree_session,$(mode),$(corner),$(LAYOUT),$(CLOCK_TREE_DIR)) &&)) true
	@python3 scripts/clock_tree_summary.py --power $(SIGNOFF_RUN)/power --out $(REPORTS)/clock_tree.rpt \
		$(foreach mode,$(MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(mode)_$(corner).tsv))

# Inputs that the report must reject: the power table without the rows of sign-off's clock group,
# a session without its SPEF, a session file cut before its end record, and a clock without sinks

CLOCK_TREE_BAD = $(RESULTS)/bad/clock_tree

# $(call clock_tree_rejects,NAME,EXPECTED_MESSAGE,POWER_DIR,SESSION_FILES)
define clock_tree_rejects
	@python3 scripts/clock_tree_summary.py --power $(3) --out $(CLOCK_TREE_BAD)/$(1).rpt $(4) \
		> $(CLOCK_TREE_BAD)/$(1).log 2>&1; status=$$?; cat $(CLOCK_TREE_BAD)/$(1).log; \
		test $$status -ne 0 && grep -q "$(2)" $(CLOCK_TREE_BAD)/$(1).log \
		|| { echo "clock tree bad input: FAIL, $(1) was not rejected"; exit 1; }

endef

clock-tree-report-bad-input: $(LAYOUT)/algieba.def
	@rm -rf $(CLOCK_TREE_BAD)
	@mkdir -p $(CLOCK_TREE_BAD)/power $(CLOCK_TREE_BAD)/no_parasitics
	$(foreach corner,$(CLOCK_TREE_CORNERS),$(call clock_tree_session,func,$(corner),$(LAYOUT),$(CLOCK_TREE_BAD)) &&) true
	@awk -F'\t' 'FNR == NR { if ($$0 ~ /^GROUP clock /) { split($$0, field, " "); clock[field[3]] = 1 } next } \
		!($$1 in clock)' $(SIGNOFF_RUN)/power/clocks.log $(SIGNOFF_RUN)/power/instances.tsv \
		> $(CLOCK_TREE_BAD)/power/instances.tsv
	@cp $(SIGNOFF_RUN)/power/clocks.log $(CLOCK_TREE_BAD)/power/clocks.log
	$(call clock_tree_rejects,power_without_clocks,no row for [0-9]* cells of the clk network,\
		$(CLOCK_TREE_BAD)/power,$(CLOCK_TREE_BAD)/func_slow.tsv $(CLOCK_TREE_BAD)/func_fast.tsv)
	@head -n 40 $(CLOCK_TREE_BAD)/func_slow.tsv > $(CLOCK_TREE_BAD)/cut_slow.tsv
	$(call clock_tree_rejects,cut_session,no end record,\
		$(SIGNOFF_RUN)/power,$(CLOCK_TREE_BAD)/cut_slow.tsv $(CLOCK_TREE_BAD)/func_fast.tsv)
	@awk -F'\t' -v OFS='\t' '$$1 == "clock" && $$2 == "tdm_bclk" { $$4 = 0 } 1' \
		$(CLOCK_TREE_BAD)/func_slow.tsv > $(CLOCK_TREE_BAD)/no_sink_slow.tsv
	$(call clock_tree_rejects,clock_without_sinks,tdm_bclk in func at slow reaches no sink,\
		$(SIGNOFF_RUN)/power,$(CLOCK_TREE_BAD)/no_sink_slow.tsv $(CLOCK_TREE_BAD)/func_fast.tsv)
	@MODE=func CORNER=slow DB=$(LAYOUT)/algieba.odb PARASITICS=$(CLOCK_TREE_BAD)/no_parasitics \
		OUT=$(CLOCK_TREE_BAD)/no_spef_slow.tsv $(call layout_verdict,scripts/clock_tree_report.tcl,$(CLOCK_TREE_BAD)/no_spef.log)
	@grep -E "missing|^exit status" $(CLOCK_TREE_BAD)/no_spef.log || true
	@grep -q "^exit status [1-9]" $(CLOCK_TREE_BAD)/no_spef.log && grep -q "missing .*/slow.spef" $(CLOCK_TREE_BAD)/no_spef.log \
		&& test ! -e $(CLOCK_TREE_BAD)/no_spef_slow.tsv \
		|| { echo "clock tree bad input: FAIL, the session without its SPEF was not rejected"; exit 1; }
	@echo "clock tree bad input: PASS, the four bad inputs were rejected"

.PHONY: clock-tree-report clock-tree-report-bad-input

# Worst paths

# The ten worst setup endpoints at the slow corner and hold endpoints at the fast corner of each
# mode, as the sign-off run timed them, beside our own path reports on the layout's database. The
# layout is read as it stands and never rebuilt here, so build it first.
WORST_PATHS_DIR ?= $(REPORTS)/worst_paths
WORST_PATHS_REPORT ?= $(REPORTS)/worst_paths.rpt
WORST_PATHS_LAYOUT := $(LAYOUT)/algieba.odb $(LAYOUT)/slow.spef $(LAYOUT)/fast.spef

# $(call path_detail,MODE,CHECK,CORNER): the listed endpoints of MODE and CHECK, timed at CORNER alone
path_detail = MODE=$(1) CHECK=$(2) CORNER=$(3) DB=$(LAYOUT)/algieba.odb SPEF=$(LAYOUT)/$(3).spef \
	ENDPOINTS=$(WORST_PATHS_DIR)/$(1)_$(2).list PATHS=$(WORST_PATHS_DIR)/$(1)_$(2).paths \
	$(call layout_check,scripts/path_detail.tcl,$(WORST_PATHS_DIR)/$(1)_$(2).log)

worst-paths: $(WORST_PATHS_LAYOUT) scripts/worst_paths.py scripts/path_detail.tcl
	@mkdir -p $(WORST_PATHS_DIR)
	@rm -f $(WORST_PATHS_REPORT) $(WORST_PATHS_DIR)/*.list $(WORST_PATHS_DIR)/*.paths
	@python3 scripts/worst_paths.py select $(SIGNOFF_RUN) $(WORST_PATHS_DIR) $(MODES)
	@$(foreach mode,$(MODES),$(call path_detail,$(mode),setup,slow) && $(call path_detail,$(mode),hold,fast) &&) true
	@python3 scripts/worst_paths.py report $(SIGNOFF_RUN) $(WORST_PATHS_DIR) $(MODES) \
		--out $(WORST_PATHS_REPORT) --database $(LAYOUT)/algieba.odb

# Sign-off runs that the worst paths must refuse, each one edit away from SIGNOFF_RUN: a slack row
# with a decimal comma, the shift mode missing, and a worst endpoint that the layout lacks

WORST_PATHS_BAD = $(RESULTS)/bad/worst_paths
WORST_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# $(call worst_paths_refused,CASE,MESSAGE): worst-paths fails on the run CASE with MESSAGE in its log
worst_paths_refused = if $(MAKE) --no-print-directory worst-paths SIGNOFF_RUN=$(WORST_PATHS_BAD)/$(1) \
		WORST_PATHS_DIR=$(WORST_PATHS_BAD)/$(1)/paths WORST_PATHS_REPORT=$(WORST_PATHS_BAD)/$(1).rpt \
		> $(WORST_PATHS_BAD)/$(1).log 2>&1; then \
		echo "worst paths bad input $(1): FAIL, accepted"; exit 1; fi; \
	grep -q '$(2)' $(WORST_PATHS_BAD)/$(1).log && test ! -e $(WORST_PATHS_BAD)/$(1).rpt \
		|| { tail -n 5 $(WORST_PATHS_BAD)/$(1).log; echo "worst paths bad input $(1): FAIL, refused for another reason"; exit 1; }; \
	echo "worst paths bad input $(1): refused, $$(grep -m 1 -o '$(2).*' $(WORST_PATHS_BAD)/$(1).log)"

worst-paths-bad-input: $(WORST_PATHS_LAYOUT)
	@rm -rf $(WORST_PATHS_BAD)
	@for case in garbled no_shift lost_endpoint; do \
		for mode in $(MODES); do \
			if [ $$case = no_shift ] && [ $$mode = shift ]; then continue; fi; \
			mkdir -p $(WORST_PATHS_BAD)/$$case/timing/$$mode; \
			for corner in $(WORST_PATHS_CORNERS); do \
				ln -sfn $(abspath $(SIGNOFF_RUN))/timing/$$mode/$$corner $(WORST_PATHS_BAD)/$$case/timing/$$mode/$$corner; \
			done; \
		done; \
	done
	@for case in garbled lost_endpoint; do \
		rm $(WORST_PATHS_BAD)/$$case/timing/func/slow_1p08V_125C; \
		mkdir -p $(WORST_PATHS_BAD)/$$case/timing/func/slow_1p08V_125C; \
	done
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && !done { sub(/[.]/, ",", $$5); done = 1 } 1' \
		$(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/sta.tsv > $(WORST_PATHS_BAD)/garbled/timing/func/slow_1p08V_125C/sta.tsv
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slack" && $$2 == "max" && (name == "" || $$5 + 0 < worst)) \
		{ worst = $$5 + 0; name = $$6 } next } $$1 == "slack" && $$6 == name { $$6 = name "_lost" } 1' \
		$(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/sta.tsv $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/sta.tsv \
		> $(WORST_PATHS_BAD)/lost_endpoint/timing/func/slow_1p08V_125C/sta.tsv
	@$(call worst_paths_refused,garbled,is not a number)
	@$(call worst_paths_refused,no_shift,shift/slow_1p08V_125C/sta.tsv: No such file)
	@$(call worst_paths_refused,lost_endpoint,not found in)
	@echo "worst paths bad input: PASS, the three bad runs were refused"

.PHONY: worst-paths worst-paths-bad-input

# test_mode path

# The longest path from test_mode to a reset pin at the slow corner, which the integration notes
# quote. TEST_MODE_PATH_DEF names a DEF to time in place of the layout's database.
TEST_MODE_PATH_REPORT ?= $(REPORTS)/test_mode_path.rpt
TEST_MODE_PATH_DEF ?=

test-mode-path: $(LAYOUT)/algieba.odb $(LAYOUT)/slow.spef scripts/test_mode_path.tcl
	@mkdir -p $(dir $(TEST_MODE_PATH_REPORT))
	@rm -f $(TEST_MODE_PATH_REPORT)
	@$(if $(TEST_MODE_PATH_DEF),DEF=$(TEST_MODE_PATH_DEF)) DB=$(LAYOUT)/algieba.odb SPEF=$(LAYOUT)/slow.spef \
		REPORT=$(TEST_MODE_PATH_REPORT) $(call layout_check,scripts/test_mode_path.tcl,$(TEST_MODE_PATH_REPORT:.rpt=.log))
	@head -n 2 $(TEST_MODE_PATH_REPORT)

# The layout's DEF with test_mode cut from its pad's core side, which must leave no path to a reset
# pin. The DEF is read as it stands, like the database above.
TEST_MODE_PATH_BAD = $(RESULTS)/bad/test_mode_path

test-mode-path-bad-input: $(LAYOUT)/algieba.odb $(LAYOUT)/slow.spef
	@test -f $(LAYOUT)/algieba.def || { echo "test_mode path bad input: FAIL, no $(LAYOUT)/algieba.def"; exit 1; }
	@mkdir -p $(TEST_MODE_PATH_BAD)
	@rm -f $(TEST_MODE_PATH_BAD)/cut.rpt
	@awk '{ gsub(/[(] u_pad_test_mode[.]u_cell p2c [)] /, ""); print }' $(LAYOUT)/algieba.def > $(TEST_MODE_PATH_BAD)/cut.def
	@if cmp -s $(LAYOUT)/algieba.def $(TEST_MODE_PATH_BAD)/cut.def; then \
		echo "test_mode path bad input: FAIL, the pad's p2c connection is not in the DEF"; exit 1; fi
	@if $(MAKE) --no-print-directory test-mode-path TEST_MODE_PATH_DEF=$(TEST_MODE_PATH_BAD)/cut.def \
		TEST_MODE_PATH_REPORT=$(TEST_MODE_PATH_BAD)/cut.rpt > $(TEST_MODE_PATH_BAD)/make.log 2>&1; then \
		echo "test_mode path bad input: FAIL, test_mode cut at its pad was accepted"; exit 1; fi
	@grep -q "no path from test_mode to a reset pin" $(TEST_MODE_PATH_BAD)/make.log && test ! -e $(TEST_MODE_PATH_BAD)/cut.rpt \
		|| { tail -n 5 $(TEST_MODE_PATH_BAD)/make.log; echo "test_mode path bad input: FAIL, refused for another reason"; exit 1; }
	@echo "test_mode path bad input: PASS, test_mode cut at its pad leaves no path to a reset pin"

.PHONY: test-mode-path test-mode-path-bad-input

# Spare picture

# The layout with the spare clusters marked, and the same picture cropped round the TDM
# transmitter, drawn from the DEF with KLayout
PYTHON_EXE ?= /opt/eda/bin/python3

spare-picture: $(LAYOUT)/algieba.def
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/spare_picture.py $< $(REPORTS)/spares.png --tdm $(REPORTS)/spares_tdm.png $(picture_source)

.PHONY: spare-picture

# Decap capacitance

# The kit gives its decap cells no capacitance, so we simulate them from its device models and
# total them over the layout. The DEF is read as it stands and is no prerequisite, because its
# rule sits behind the stage hashes and would rerun the flow, so build the layout first.
DECAP_DEF ?= $(LAYOUT)/algieba.def
DECAP_REPORT ?= $(REPORTS)/decap_capacitance.rpt

decap-capacitance: scripts/decap_capacitance.py
	@python3 scripts/decap_capacitance.py $(RESULTS)/decap_capacitance --def $(DECAP_DEF) \
		--report $(DECAP_REPORT) > /dev/null
	@tail -n 1 $(DECAP_REPORT)

# The kit's cell netlist with both decap cells cut from VDD inside, which must read near zero and
# be refused

DECAP_SPICE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
DECAP_BAD = $(RESULTS)/bad/decap_capacitance

decap-capacitance-bad-input: scripts/decap_capacitance.py
	@mkdir -p $(DECAP_BAD)
	@rm -f $(DECAP_BAD)/open_cells.rpt
	@awk '$$1 == ".subckt" { cell = $$2 } \
		cell ~ /^sg13g2_decap_/ && $$1 ~ /^X/ { for (i = 2; i <= 5; i++) if ($$i == "VDD") { $$i = "VSS"; cut[cell] = 1 } } \
		{ print } $$1 == ".ends" { cell = "" } END { for (name in cut) cells++; exit cells != 2 }' \
		$(DECAP_SPICE) > $(DECAP_BAD)/open_cells.spice \
		|| { echo "decap capacitance bad input: FAIL, the two decap cells were not both cut"; exit 1; }
	@if python3 scripts/decap_capacitance.py $(DECAP_BAD)/open_cells --spice $(DECAP_BAD)/open_cells.spice \
		--report $(DECAP_BAD)/open_cells.rpt > $(DECAP_BAD)/open_cells.log 2>&1; then \
		echo "decap capacitance bad input: FAIL, the open cells were accepted"; exit 1; fi
	@grep -q "is the cell connected" $(DECAP_BAD)/open_cells.log && test ! -e $(DECAP_BAD)/open_cells.rpt \
		|| { tail -n 3 $(DECAP_BAD)/open_cells.log; echo "decap capacitance bad input: FAIL, refused for another reason"; exit 1; }
	@echo "decap capacitance bad input: PASS, $$(grep -o 'sg13g2_decap_[48] reads .* of gate' $(DECAP_BAD)/open_cells.log)"

.PHONY: decap-capacitance decap-capacitance-bad-input

# Stage figures

# Timing and power of each layout stage against the release goals and a sign-off run of the same
# layout. The stage timing comes from the flow's own summaries; the power of each stage's database
# is taken at the typical corner with that run's workload activity. The router's count of
# crosstalk-prone nets per stage is written by crosstalk-warnings, and its count of clock trunk nets
# whose rule it dropped by trunk-rule-drops, from the stage logs. The layout is read as it stands and
# never rebuilt here, so build it and run the sign-off first.
STAGE_FIGURES_DIR ?= $(REPORTS)/stage_figures
STAGE_FIGURES_REPORT ?= $(REPORTS)/stage_figures.rpt
STAGE_DATABASES := cts:$(BUILD)/cts.odb global_route:$(BUILD)/global_route.odb final:$(BUILD)/final/algieba.odb \
	eco:$(BUILD)/eco/algieba.odb

# $(call stage_power,STAGE,DB,ACTIVITY,OUT_DIR)
stage_power = STAGE=$(1) DB=$(2) ACTIVITY=$(3) OUT=$(4)/$(1).tsv $(call layout_check,scripts/stage_power.tcl,$(4)/$(1).log)

stage-figures: crosstalk-warnings trunk-rule-drops scripts/stage_power.tcl scripts/stage_figures.py
	@mkdir -p $(STAGE_FIGURES_DIR)
	@rm -f $(STAGE_FIGURES_REPORT) $(STAGE_FIGURES_DIR)/*.tsv
	@$(foreach entry,$(STAGE_DATABASES),$(call stage_power,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(SIGNOFF_RUN)/activity/activity.tcl,$(STAGE_FIGURES_DIR)) &&) true
	@python3 scripts/stage_figures.py --reports $(REPORTS) --power $(STAGE_FIGURES_DIR) \
		--flagged $(CROSSTALK_WARNINGS) --trunk-drops $(TRUNK_RULE_DROPS) --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_RUN) --out $(STAGE_FIGURES_REPORT)

# Inputs that the report must refuse: a stage timing summary cut short, a sign-off run without the
# power figure, a count file without the ECO stage, a build folder without the ECO's crosstalk check, and
# a count of dropped trunk rules without the first ECO round
STAGE_FIGURES_BAD = $(RESULTS)/bad/stage_figures

stage-figures-bad-input: scripts/stage_figures.py
	@test -e $(STAGE_FIGURES_REPORT) || { echo "stage figures bad input: FAIL, run make stage-figures first"; exit 1; }
	@rm -rf $(STAGE_FIGURES_BAD)
	@mkdir -p $(STAGE_FIGURES_BAD)/reports $(STAGE_FIGURES_BAD)/signoff
	@cp $(REPORTS)/*_timing.txt $(STAGE_FIGURES_BAD)/reports/
	@head -n 2 $(REPORTS)/final_timing.txt > $(STAGE_FIGURES_BAD)/reports/final_timing.txt
	@if python3 scripts/stage_figures.py --reports $(STAGE_FIGURES_BAD)/reports --power $(STAGE_FIGURES_DIR) \
		--flagged $(CROSSTALK_WARNINGS) --trunk-drops $(TRUNK_RULE_DROPS) --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_RUN) --out $(STAGE_FIGURES_BAD)/cut.rpt \
		> $(STAGE_FIGURES_BAD)/cut.log 2>&1; then echo "stage figures bad input cut: FAIL, accepted"; exit 1; fi
	@grep -q "no line for shift_slow, shift_fast" $(STAGE_FIGURES_BAD)/cut.log && test ! -e $(STAGE_FIGURES_BAD)/cut.rpt \
		|| { cat $(STAGE_FIGURES_BAD)/cut.log; echo "stage figures bad input cut: FAIL, refused for another reason"; exit 1; }
	@echo "stage figures bad input cut: refused, $$(grep -o 'FAIL, .*' $(STAGE_FIGURES_BAD)/cut.log | cut -c 7-)"
	@python3 -c "import json, sys; report = json.load(open('$(SIGNOFF_RUN)/report.json')); \
		del report['figures']['power_mw']; json.dump(report, open('$(STAGE_FIGURES_BAD)/signoff/report.json', 'w'))"
	@if python3 scripts/stage_figures.py --reports $(REPORTS) --power $(STAGE_FIGURES_DIR) \
		--flagged $(CROSSTALK_WARNINGS) --trunk-drops $(TRUNK_RULE_DROPS) --config $(SIGNOFF_CONFIG) --signoff $(STAGE_FIGURES_BAD)/signoff --out $(STAGE_FIGURES_BAD)/no_power.rpt \
		> $(STAGE_FIGURES_BAD)/no_power.log 2>&1; then echo "stage figures bad input no_power: FAIL, accepted"; exit 1; fi
	@grep -q "no figure power_mw" $(STAGE_FIGURES_BAD)/no_power.log && test ! -e $(STAGE_FIGURES_BAD)/no_power.rpt \
		|| { cat $(STAGE_FIGURES_BAD)/no_power.log; echo "stage figures bad input no_power: FAIL, refused for another reason"; exit 1; }
	@echo "stage figures bad input no_power: refused, $$(grep -o 'FAIL, .*' $(STAGE_FIGURES_BAD)/no_power.log | cut -c 7-)"
	@grep -v '^eco ' $(CROSSTALK_WARNINGS) > $(STAGE_FIGURES_BAD)/no_eco_count.txt
	@if python3 scripts/stage_figures.py --reports $(REPORTS) --power $(STAGE_FIGURES_DIR) \
		--flagged $(STAGE_FIGURES_BAD)/no_eco_count.txt --trunk-drops $(TRUNK_RULE_DROPS) --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_RUN) \
		--out $(STAGE_FIGURES_BAD)/no_eco_count.rpt > $(STAGE_FIGURES_BAD)/no_eco_count.log 2>&1; then \
		echo "stage figures bad input no_eco_count: FAIL, accepted"; exit 1; fi
	@grep -q "no line for eco" $(STAGE_FIGURES_BAD)/no_eco_count.log && test ! -e $(STAGE_FIGURES_BAD)/no_eco_count.rpt \
		|| { cat $(STAGE_FIGURES_BAD)/no_eco_count.log; echo "stage figures bad input no_eco_count: FAIL, refused for another reason"; exit 1; }
	@echo "stage figures bad input no_eco_count: refused, $$(grep -o 'FAIL, .*' $(STAGE_FIGURES_BAD)/no_eco_count.log | cut -c 7-)"
	@mkdir -p $(STAGE_FIGURES_BAD)/no_eco_log
	@cp $(BUILD)/cts.log $(BUILD)/global_route.log $(STAGE_FIGURES_BAD)/no_eco_log/
	@if $(MAKE) --no-print-directory crosstalk-warnings BUILD=$(STAGE_FIGURES_BAD)/no_eco_log LAYOUT=$(STAGE_FIGURES_BAD)/no_eco_log/eco \
		CROSSTALK_WARNINGS=$(STAGE_FIGURES_BAD)/no_eco_log/counts.txt > $(STAGE_FIGURES_BAD)/no_eco_log.log 2>&1; then \
		echo "stage figures bad input no_eco_log: FAIL, accepted"; exit 1; fi
	@grep -q "no $(STAGE_FIGURES_BAD)/no_eco_log/reports/eco_crosstalk.txt" $(STAGE_FIGURES_BAD)/no_eco_log.log \
		&& test ! -e $(STAGE_FIGURES_BAD)/no_eco_log/counts.txt \
		|| { cat $(STAGE_FIGURES_BAD)/no_eco_log.log; echo "stage figures bad input no_eco_log: FAIL, refused for another reason"; exit 1; }
	@echo "stage figures bad input no_eco_log: refused, $$(grep -o 'FAIL, .*' $(STAGE_FIGURES_BAD)/no_eco_log.log | cut -c 7-)"
	@grep -v '^eco_1 ' $(TRUNK_RULE_DROPS) > $(STAGE_FIGURES_BAD)/no_eco_1_drops.txt
	@if python3 scripts/stage_figures.py --reports $(REPORTS) --power $(STAGE_FIGURES_DIR) \
		--flagged $(CROSSTALK_WARNINGS) --trunk-drops $(STAGE_FIGURES_BAD)/no_eco_1_drops.txt --config $(SIGNOFF_CONFIG) \
		--signoff $(SIGNOFF_RUN) --out $(STAGE_FIGURES_BAD)/no_eco_1_drops.rpt > $(STAGE_FIGURES_BAD)/no_eco_1_drops.log 2>&1; then \
		echo "stage figures bad input no_eco_1_drops: FAIL, accepted"; exit 1; fi
	@grep -q "no line for eco_1" $(STAGE_FIGURES_BAD)/no_eco_1_drops.log && test ! -e $(STAGE_FIGURES_BAD)/no_eco_1_drops.rpt \
		|| { cat $(STAGE_FIGURES_BAD)/no_eco_1_drops.log; echo "stage figures bad input no_eco_1_drops: FAIL, refused for another reason"; exit 1; }
	@echo "stage figures bad input no_eco_1_drops: refused, $$(grep -o 'FAIL, .*' $(STAGE_FIGURES_BAD)/no_eco_1_drops.log | cut -c 7-)"

.PHONY: stage-figures stage-figures-bad-input
