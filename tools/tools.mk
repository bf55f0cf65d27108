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
# A repair_design call judges the layout (RSZ-9970 gives the nets found, if any, and RSZ-9971 those
# left), and repair_timing sometimes adds an RSZ-9971 of its own. Each call ends with an LPN-0001
# line. Only the first check of a session judges the nets: on release 1.5's final database a first
# call flagged 39 nets and a second one, with nothing changed, none. So a stage's count is the
# largest of its calls, written as "STAGE COUNT WORST_SHARE" with "0 -" where none was left, and
# the ECO's is that of a session of its own on the ECO database (flow/tree_crosstalk.tcl, whose
# file holds "flagged COUNT" and "worst NET SHARE"). A missing log or file, a stage without
# repair_design or a warning in another form fails.
CROSSTALK_STAGES := cts global_route
CROSSTALK_ECO ?= $(BUILD)/reports/eco_crosstalk.txt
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
				if ($$7 + 0 > most + 0) { most = $$7; share = $$19 } } \
			/^\[INFO LPN-0001\] repair_design: / { calls++ } \
			END { if (bad) exit 1; \
				if (!calls) { printf "crosstalk warnings: FAIL, %s: no repair_design call\n", file > "/dev/stderr"; exit 1 } \
				if (most == "") print stage, 0, "-"; else print stage, most, share }' \
			$(BUILD)/$$stage.log || exit 1; \
	done; \
	test -f $(CROSSTALK_ECO) || { echo "crosstalk warnings: FAIL, no $(CROSSTALK_ECO)" >&2; exit 1; }; \
	awk -v file=$(CROSSTALK_ECO) ' \
		$$1 == "flagged" && NF == 2 { flagged = $$2; next } $$1 == "worst" && NF == 3 { share = $$3; next } \
		$$1 == "found" || $$1 == "left" { next } \
		{ printf "crosstalk warnings: FAIL, %s:%d: unparsed line\n", file, NR > "/dev/stderr"; bad = 1; exit 1 } \
		END { if (bad) exit 1; \
			if (flagged == "") { printf "crosstalk warnings: FAIL, %s: no flagged count\n", file > "/dev/stderr"; exit 1 } \
			print "eco", flagged, (flagged > 0 ? share : "-") }' $(CROSSTALK_ECO) || exit 1; \
	) > $(1).new || { rm -f $(1).new; exit 1; }; mv $(1).new $(1)
	@cat $(1)

endef

crosstalk-warnings:
	$(call crosstalk_warnings,$(CROSSTALK_WARNINGS))

.PHONY: crosstalk-warnings

# Trunk rules dropped by the router

# To ease congestion the global router can take a net's non-default rule off, and then prints
# GRT-0273 with the net's name. It runs in the global route stage, for the jumpers of the antenna
# repair inside detailed routing, and incrementally in both ECO rounds, so those four logs are
# read. A named net counts if the stage's DEF marks it USE CLOCK and gives it the rule clock_trunk
# or no rule at all. The router does not write the dropped rule back (full-14's global route DEF
# still gives its one named net clock_trunk), and a net left without a rule would mean that a later
# version does. The reset and port trees are USE CLOCK too, because the tree builder makes them,
# and a spacing rule tried on them must not count. The detailed route stage writes no DEF, so the
# final stage's, which only adds fill, stands in. Each stage gets a line "STAGE COUNT FIRST_NET"
# with the distinct nets in the order of the log, "0 -" where none, and COUNT ends in "+" where the
# router reached its message limit and named no more nets. A missing log or DEF, a GRT-0273 line in
# another form and a named net that the DEF lacks fail.
TRUNK_RULE_STAGES := global_route:global_route.def detail_route:final/algieba.def eco_1:eco_1/algieba.def \
	eco:eco/algieba.def
TRUNK_RULE_DROPS ?= $(REPORTS)/trunk_rule_drops.txt

# $(call trunk_rule_drops,BUILD_DIR,OUT_FILE)
trunk_rule_drops = { mkdir -p $(dir $(2)) && rm -f $(2) && (for entry in $(TRUNK_RULE_STAGES); do \
	stage=$${entry%%:*}; log=$(1)/$$stage.log; def=$(1)/$${entry\#*:}; \
	test -f $$log || { echo "trunk rule drops: FAIL, no $$log" >&2; exit 1; }; \
	test -f $$def || { echo "trunk rule drops: FAIL, no $$def" >&2; exit 1; }; \
	awk -v stage=$$stage -v logfile=$$log ' \
		FILENAME == logfile && /GRT-0273/ { \
			if ($$0 ~ /^\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: [^ ]+$$/) { \
				name = $$NF; gsub(/\\/, "", name); if (!(name in named)) { named[name] = 1; order[++count] = name } next } \
			if ($$0 ~ /^\[WARNING GRT-0273\] message limit \([0-9]+\) reached\. This message will no longer print\.$$/) { \
				limited = 1; next } \
			printf "trunk rule drops: FAIL, %s:%d: unparsed GRT-0273 line\n", logfile, FNR > "/dev/stderr"; bad = 1; exit 1 } \
		FILENAME == logfile { next } \
		!count { nextfile } \
		/^NETS / { nets = 1; next } \
		/^END NETS/ { ended = 1; nextfile } \
		nets && $$1 == "-" { net = $$2; gsub(/\\/, "", net); if (!(net in named)) net = ""; else rule[net] = "none" } \
		nets && net != "" && / \+ USE CLOCK/ { clock[net] = 1 } \
		nets && net != "" && match($$0, / \+ NONDEFAULTRULE [^ ;]+/) { rule[net] = substr($$0, RSTART + 18, RLENGTH - 18) } \
		END { if (bad) exit 1; \
			if (count && !ended) { printf "trunk rule drops: FAIL, %s: no complete NETS section\n", FILENAME > "/dev/stderr"; exit 1 } \
			for (i = 1; i <= count; i++) { \
				net = order[i]; \
				if (!(net in rule)) { printf "trunk rule drops: FAIL, %s names %s, which the DEF lacks\n", logfile, net > "/dev/stderr"; exit 1 } \
				if (clock[net] && (rule[net] == "clock_trunk" || rule[net] == "none")) { drops++; if (first == "") first = net } } \
			print stage, (drops + 0) (limited ? "+" : ""), (first == "" ? "-" : first) }' \
		$$log $$def || exit 1; \
	done) > $(2).new && mv $(2).new $(2) || { rm -f $(2).new; false; }; }

trunk-rule-drops:
	@$(call trunk_rule_drops,$(BUILD),$(TRUNK_RULE_DROPS))
	@cat $(TRUNK_RULE_DROPS)

# Copies of the stage logs, with their GRT-0273 lines taken out, beside links to the stage DEFs. In
# one, the global route log names the first trunk net of its DEF and a signal net, which must count
# 1 with that trunk net. In another the line on the trunk net is altered, and in a third the ECO's
# log is missing, which must both fail.
TRUNK_RULE_BAD = $(RESULTS)/bad/trunk_rule_drops

# $(call trunk_rule_copy,CASE): the copies and links in TRUNK_RULE_BAD/CASE
trunk_rule_copy = for entry in $(TRUNK_RULE_STAGES); do \
		stage=$${entry%%:*}; def=$${entry\#*:}; mkdir -p $(TRUNK_RULE_BAD)/$(1)/$$(dirname $$def); \
		grep -v GRT-0273 $(BUILD)/$$stage.log > $(TRUNK_RULE_BAD)/$(1)/$$stage.log; \
		ln -sfn $(abspath $(BUILD))/$$def $(TRUNK_RULE_BAD)/$(1)/$$def; \
	done

# $(call trunk_rule_refused,CASE,MESSAGE)
define trunk_rule_refused
	@if $(call trunk_rule_drops,$(TRUNK_RULE_BAD)/$(1),$(TRUNK_RULE_BAD)/$(1).txt) 2> $(TRUNK_RULE_BAD)/$(1).log; then \
		echo "trunk rule drops bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q "$(2)" $(TRUNK_RULE_BAD)/$(1).log && test ! -e $(TRUNK_RULE_BAD)/$(1).txt \
		|| { cat $(TRUNK_RULE_BAD)/$(1).log; echo "trunk rule drops bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "trunk rule drops bad input $(1): refused, $$(grep -o 'FAIL, .*' $(TRUNK_RULE_BAD)/$(1).log | cut -c 7-)"

endef

trunk-rule-drops-bad-input:
	@rm -rf $(TRUNK_RULE_BAD)
	@mkdir -p $(TRUNK_RULE_BAD)
	@test -f $(BUILD)/global_route.def || { echo "trunk rule drops bad input: FAIL, no $(BUILD)/global_route.def"; exit 1; }
	@awk '/^NETS / { nets = 1; next } /^END NETS/ { exit } nets && $$1 == "-" { net = $$2 } \
		nets && / \+ NONDEFAULTRULE clock_trunk/ && !trunk { trunk = net } nets && / \+ USE SIGNAL/ && !signal { signal = net } \
		trunk != "" && signal != "" { print trunk, signal; exit }' $(BUILD)/global_route.def > $(TRUNK_RULE_BAD)/nets.txt
	@test -s $(TRUNK_RULE_BAD)/nets.txt || { echo "trunk rule drops bad input: FAIL, no trunk or signal net in $(BUILD)/global_route.def"; exit 1; }
	@$(call trunk_rule_copy,clock_net)
	@read trunk signal < $(TRUNK_RULE_BAD)/nets.txt; for net in $$trunk $$signal; do \
		echo "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: $$net"; done >> $(TRUNK_RULE_BAD)/clock_net/global_route.log
	@$(call trunk_rule_drops,$(TRUNK_RULE_BAD)/clock_net,$(TRUNK_RULE_BAD)/clock_net.txt) \
		|| { echo "trunk rule drops bad input clock_net: FAIL, the count failed"; exit 1; }
	@read trunk signal < $(TRUNK_RULE_BAD)/nets.txt; grep -qx "global_route 1 $$trunk" $(TRUNK_RULE_BAD)/clock_net.txt \
		|| { cat $(TRUNK_RULE_BAD)/clock_net.txt; echo "trunk rule drops bad input clock_net: FAIL, $$trunk not counted once"; exit 1; }
	@echo "trunk rule drops bad input clock_net: counted, $$(grep '^global_route ' $(TRUNK_RULE_BAD)/clock_net.txt), the signal net $$(cut -d ' ' -f 2 $(TRUNK_RULE_BAD)/nets.txt) left out"
	@$(call trunk_rule_copy,altered)
	@read trunk signal < $(TRUNK_RULE_BAD)/nets.txt; \
		echo "[WARNING GRT-0273] Disabled NDR (to reduce congestion) on net $$trunk" >> $(TRUNK_RULE_BAD)/altered/global_route.log
	$(call trunk_rule_refused,altered,unparsed GRT-0273 line)
	@$(call trunk_rule_copy,missing_log)
	@rm $(TRUNK_RULE_BAD)/missing_log/eco.log
	$(call trunk_rule_refused,missing_log,no $(TRUNK_RULE_BAD)/missing_log/eco.log)
	@echo "trunk rule drops bad input: PASS, a trunk net is counted and the two bad inputs left no count file"

.PHONY: trunk-rule-drops trunk-rule-drops-bad-input
