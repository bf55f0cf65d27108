# Clock branch report

CLOCK_BRANCH_DIR ?= $(REPORTS)/clock_branches
CLOCK_BRANCH_REPORT ?= $(REPORTS)/clock_branches.rpt
CLOCK_BRANCH_CORNERS := slow fast

# $(call clock_branch_session,MODE,CORNER,PARASITICS,OUT_DIR): MODE at CORNER alone, into OUT_DIR/MODE_CORNER.tsv
clock_branch_session = MODE=$(1) CORNER=$(2) DB=$(LAYOUT)/algieba.odb PARASITICS=$(3) OUT=$(4)/$(1)_$(2).tsv \
	$(call layout_check,scripts/clock_branches.tcl,$(4)/$(1)_$(2).log)

clock_branch_sessions = $(foreach mode,$(MODES),$(foreach corner,$(CLOCK_BRANCH_CORNERS),$(1)/$(mode)_$(corner).tsv))

# The layout is read as it stands and never rebuilt here, so build it first
clock-branch-report: scripts/clock_branches.tcl scripts/clock_branches.py
	@mkdir -p $(CLOCK_BRANCH_DIR)
	@rm -f $(CLOCK_BRANCH_REPORT) $(CLOCK_BRANCH_DIR)/*.tsv
	@$(foreach mode,$(MODES),$(foreach corner,$(CLOCK_BRANCH_CORNERS),\
		$(call clock_branch_session,$(mode),$(corner),$(LAYOUT),$(CLOCK_BRANCH_DIR)) &&)) true
	@python3 scripts/clock_branches.py --run $(BUILD) --out $(CLOCK_BRANCH_REPORT) \
		$(call clock_branch_sessions,$(CLOCK_BRANCH_DIR))

# Inputs that the report must refuse: a session without its SPEF, a session file cut short, a
# garbled insertion and a clock without sinks. Each runs the report on all six sessions with one
# file changed.
CLOCK_BRANCH_BAD = $(RESULTS)/bad/clock_branches

# $(call clock_branch_refused,CASE,MESSAGE,MODE_CORNER): the report fails with MESSAGE when the
# session MODE_CORNER is replaced by CASE's file, or left out where CASE wrote none, and writes no
# report
define clock_branch_refused
	@mkdir -p $(CLOCK_BRANCH_BAD)/$(1)
	@cp $(CLOCK_BRANCH_BAD)/good/*.tsv $(CLOCK_BRANCH_BAD)/$(1)/
	@if [ -e $(CLOCK_BRANCH_BAD)/$(1).tsv ]; then cp $(CLOCK_BRANCH_BAD)/$(1).tsv $(CLOCK_BRANCH_BAD)/$(1)/$(3).tsv; \
		else rm $(CLOCK_BRANCH_BAD)/$(1)/$(3).tsv; fi
	@if python3 scripts/clock_branches.py --run $(BUILD) --out $(CLOCK_BRANCH_BAD)/$(1).rpt \
		$(call clock_branch_sessions,$(CLOCK_BRANCH_BAD)/$(1)) > $(CLOCK_BRANCH_BAD)/$(1).log 2>&1; then \
		echo "clock branch bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q "$(2)" $(CLOCK_BRANCH_BAD)/$(1).log && test ! -e $(CLOCK_BRANCH_BAD)/$(1).rpt \
		|| { cat $(CLOCK_BRANCH_BAD)/$(1).log; echo "clock branch bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "clock branch bad input $(1): refused, $$(grep -o 'FAIL, .*' $(CLOCK_BRANCH_BAD)/$(1).log | cut -c 7-)"

endef

clock-branch-report-bad-input: scripts/clock_branches.tcl scripts/clock_branches.py
	@rm -rf $(CLOCK_BRANCH_BAD)
	@mkdir -p $(CLOCK_BRANCH_BAD)/good $(CLOCK_BRANCH_BAD)/no_parasitics
	@$(foreach mode,$(MODES),$(foreach corner,$(CLOCK_BRANCH_CORNERS),\
		$(call clock_branch_session,$(mode),$(corner),$(LAYOUT),$(CLOCK_BRANCH_BAD)/good) &&)) true
	@python3 scripts/clock_branches.py --run $(BUILD) --out $(CLOCK_BRANCH_BAD)/good.rpt \
		$(call clock_branch_sessions,$(CLOCK_BRANCH_BAD)/good) > /dev/null \
		|| { echo "clock branch bad input: FAIL, the unchanged sessions were refused"; exit 1; }
	@MODE=shift CORNER=fast DB=$(LAYOUT)/algieba.odb PARASITICS=$(CLOCK_BRANCH_BAD)/no_parasitics \
		OUT=$(CLOCK_BRANCH_BAD)/no_spef.tsv $(call layout_verdict,scripts/clock_branches.tcl,$(CLOCK_BRANCH_BAD)/no_spef_session.log)
	@grep -q "^exit status [1-9]" $(CLOCK_BRANCH_BAD)/no_spef_session.log \
		&& grep -q "missing .*/fast.spef" $(CLOCK_BRANCH_BAD)/no_spef_session.log \
		&& test ! -e $(CLOCK_BRANCH_BAD)/no_spef.tsv \
		|| { tail -n 5 $(CLOCK_BRANCH_BAD)/no_spef_session.log; echo "clock branch bad input no_spef: FAIL, the session ran"; exit 1; }
	@echo "clock branch bad input no_spef: session refused, $$(grep -o 'missing .*/fast.spef' $(CLOCK_BRANCH_BAD)/no_spef_session.log)"
	$(call clock_branch_refused,no_spef,shift_fast.tsv: missing,shift_fast)
	@head -n 2000 $(CLOCK_BRANCH_BAD)/good/func_slow.tsv > $(CLOCK_BRANCH_BAD)/cut_short.tsv
	$(call clock_branch_refused,cut_short,no end record,func_slow)
	@awk -F'\t' -v OFS='\t' '$$1 == "sink" && !done { $$6 = "2,013"; done = 1 } 1' \
		$(CLOCK_BRANCH_BAD)/good/func_fast.tsv > $(CLOCK_BRANCH_BAD)/garbled.tsv
	$(call clock_branch_refused,garbled,is not a number,func_fast)
	@awk -F'\t' -v OFS='\t' '$$1 == "clock" && $$2 == "clk" { $$4 = 0 } 1' \
		$(CLOCK_BRANCH_BAD)/good/mbist_slow.tsv > $(CLOCK_BRANCH_BAD)/no_sinks.tsv
	$(call clock_branch_refused,no_sinks,clk reaches no sink,mbist_slow)
	@echo "clock branch bad input: PASS, the four bad inputs were refused"

.PHONY: clock-branch-report clock-branch-report-bad-input

# Clock leaf balancing

# The balancing must stop without the noise thresholds that it asks before it weakens a leaf, and
# the ECO's apply step must refuse a change whose cell is not the one in the database. Both run on
# the final database through links in a scratch folder, so the build's own list stays as it is.
CLOCK_LEAVES_BAD = $(RESULTS)/bad/clock_leaves

clock-leaves-bad-input: flow/clock_leaves.tcl flow/clock_leaves_apply.tcl tests/cases/clock_leaves_apply.tcl
	@test -s $(BUILD)/clock_leaves.txt || { echo "clock leaves bad input: FAIL, no $(BUILD)/clock_leaves.txt, build the ECO first"; exit 1; }
	@rm -rf $(CLOCK_LEAVES_BAD)
	@for case in no_thresholds wrong_cell; do \
		mkdir -p $(CLOCK_LEAVES_BAD)/$$case/final && \
		for file in algieba.odb slow.spef fast.spef; do \
			ln -s $(abspath $(BUILD)/final)/$$file $(CLOCK_LEAVES_BAD)/$$case/final/$$file || exit 1; \
		done; \
	done
	@NOISE_THRESHOLDS=$(CLOCK_LEAVES_BAD)/no_thresholds/missing.tsv \
		$(call layout_verdict_in,$(CLOCK_LEAVES_BAD)/no_thresholds,flow/clock_leaves.tcl,$(CLOCK_LEAVES_BAD)/no_thresholds.log)
	@grep -q "^exit status [1-9]" $(CLOCK_LEAVES_BAD)/no_thresholds.log && test ! -e $(CLOCK_LEAVES_BAD)/no_thresholds/clock_leaves.txt \
		|| { tail -n 5 $(CLOCK_LEAVES_BAD)/no_thresholds.log; echo "clock leaves bad input no_thresholds: FAIL, the balancing ran"; exit 1; }
	@echo "clock leaves bad input no_thresholds: refused, $$(grep -m 1 -o 'Error: .*' $(CLOCK_LEAVES_BAD)/no_thresholds.log | cut -c 1-120)"
	@awk '$$1 == "resize" && !done { $$3 = "sg13g2_buf_16"; print; done = 1 }' $(BUILD)/clock_leaves.txt \
		> $(CLOCK_LEAVES_BAD)/wrong_cell/clock_leaves.txt
	@test -s $(CLOCK_LEAVES_BAD)/wrong_cell/clock_leaves.txt \
		|| { echo "clock leaves bad input wrong_cell: FAIL, the list has no resize line to change"; exit 1; }
	@$(call layout_verdict_in,$(CLOCK_LEAVES_BAD)/wrong_cell,tests/cases/clock_leaves_apply.tcl,$(CLOCK_LEAVES_BAD)/wrong_cell.log)
	@grep -q "^exit status [1-9]" $(CLOCK_LEAVES_BAD)/wrong_cell.log && grep -q "is no sg13g2_buf_16" $(CLOCK_LEAVES_BAD)/wrong_cell.log \
		|| { tail -n 5 $(CLOCK_LEAVES_BAD)/wrong_cell.log; echo "clock leaves bad input wrong_cell: FAIL, the change was applied"; exit 1; }
	@echo "clock leaves bad input wrong_cell: refused, $$(grep -m 1 -o 'clock leaf .* is no sg13g2_buf_16' $(CLOCK_LEAVES_BAD)/wrong_cell.log)"
	@echo "clock leaves bad input: PASS, both bad inputs were refused"

.PHONY: clock-leaves-bad-input
