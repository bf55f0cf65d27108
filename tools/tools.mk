# Tool invocations. Every target of the Makefile runs its tools through these.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -n 30 $(1)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG): one stage of place and route, from the project's root
layout = BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(LAYPNR) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# The project's own checks run with a pinned thread count
CHECK_THREADS := 4

# $(call layout_check,SCRIPT,LOG): a script that reads a layout database and writes a file
layout_check = BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) $(LAYPNR) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# $(call layout_verdict,SCRIPT,LOG): the same for a check whose verdict is read from its log
layout_verdict = BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) $(LAYPNR) -exit $(1) > $(2) 2>&1; \
	echo "exit status $$?" >> $(2)

# $(call layout_verdict_in,BUILD_DIR,SCRIPT,LOG): layout_verdict on a scratch copy of a build folder
layout_verdict_in = BUILD_DIR=$(1) THREADS=$(CHECK_THREADS) $(LAYPNR) -exit $(2) > $(3) 2>&1; \
	echo "exit status $$?" >> $(3)

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS): a four-state simulation without cell timing,
# which fails on $$error or an assertion
simulate = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# $(call cell_models,LIBERTY,OUT_FILE): zero-delay models of the cells that a Liberty file describes
cell_models = $(GATESYN) models --lib $(1) -o $(2) > $(2:.v=.log) 2>&1 || { tail -n 10 $(2:.v=.log); exit 1; }

# $(call equivalence,NETLIST,JOB_DIR,RTL_FILES): the netlist proved equal to the RTL
equivalence = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/equiv.tcl $(1) $(2) $(CHECK_THREADS) $(3)

# Versions, for tools/README.rst
tool-versions:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do $$tool --version; done

.PHONY: tool-versions

# Crosstalk warnings of repair

# The router's repair prints RSZ-9971 with the count of nets ahead of set or reset pins that
# switching neighbours could flip, and the worst share of the supply that one of them may move.
# Every repair_design call judges the whole layout (RSZ-9970 gives the nets found, if any, and
# RSZ-9971 those left), and repair_timing sometimes adds an RSZ-9971 of its own. Each call ends
# with an LPN-0001 line. The stage's count is that of its last repair_design call, or of a later
# repair_timing call that printed RSZ-9971, written as "STAGE COUNT WORST_SHARE", with "0 -" where
# that call left none. A missing log, a stage without repair_design or a warning in another form
# fails.
CROSSTALK_STAGES := cts global_route eco
CROSSTALK_WARNINGS ?= $(REPORTS)/crosstalk_warnings.txt

# $(call crosstalk_warnings,OUT_FILE)
define crosstalk_warnings
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@(for stage in $(CROSSTALK_STAGES); do \
		test -f $(BUILD)/$$stage.log || { echo "crosstalk warnings: FAIL, no $(BUILD)/$$stage.log" >&2; exit 1; }; \
		awk -v stage=$$stage -v file=$(BUILD)/$$stage.log ' \
			/RSZ-9971/ { \
				if ($$0 !~ /^\[WARNING RSZ-9971\] Switching neighbours could flip [0-9]+ net\(s\) ahead of set or reset pins: [^ ]+ may move by [0-9.]+ of the supply[.]/) { \
					printf "crosstalk warnings: FAIL, %s:%d: unparsed warning\n", file, NR > "/dev/stderr"; bad = 1; exit 1 } \
				count = $$7; share = $$19; judged = 1 } \
			/^\[INFO RSZ-9970\] / { judged = 1 } \
			/^\[INFO LPN-0001\] repair_design: / { judged = 1 } \
			/^\[INFO LPN-0001\] repair_(design|timing): / { \
				if (judged) { calls++; last_count = count; last_share = share } count = ""; share = ""; judged = 0 } \
			END { if (bad) exit 1; \
				if (!calls) { printf "crosstalk warnings: FAIL, %s: no repair_design call\n", file > "/dev/stderr"; exit 1 } \
				if (last_count == "") print stage, 0, "-"; else print stage, last_count, last_share }' \
			$(BUILD)/$$stage.log || exit 1; \
	done) > $(1).new || { rm -f $(1).new; exit 1; }; mv $(1).new $(1)
	@cat $(1)

endef

crosstalk-warnings:
	$(call crosstalk_warnings,$(CROSSTALK_WARNINGS))

.PHONY: crosstalk-warnings
