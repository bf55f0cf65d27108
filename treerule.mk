# Size rule for the static trees, from a released layout's extracted tree nets

# Release 1.4 (run full-15, commit c2cae2a): its routed layout, sign-off parasitics and threshold table
STATIC_TREE_RELEASE ?= $(BUILD)/release14/algieba
STATIC_TREE_DEF ?= $(STATIC_TREE_RELEASE)/eco/algieba.def
STATIC_TREE_PARASITICS ?= $(AREA_DIR)/release14/signoff/parasitics
STATIC_TREE_THRESHOLDS ?= $(STATIC_TREE_RELEASE)/noise/thresholds.tsv
STATIC_TREE_RUN := full-15 (commit c2cae2a)
STATIC_TREE_DIR ?= $(RESULTS)/static_tree_rule
STATIC_TREE_THREADS ?= 4
STATIC_TREE_LEF := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(sort $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef))

# $(call static_tree_rule,DEF,PARASITICS,OUT): the rule from one layout into the folder OUT
static_tree_rule = python3 scripts/static_tree_rule.py --def $(1) --thresholds $(STATIC_TREE_THRESHOLDS) \
	--spef slow=$(2)/slow_1p08V_125C.spef --spef typ=$(2)/typ_1p20V_25C.spef --spef fast=$(2)/fast_1p32V_m40C.spef \
	$(addprefix --lef ,$(STATIC_TREE_LEF)) --run "$(STATIC_TREE_RUN)" --jobs $(STATIC_TREE_THREADS) \
	--out $(3)/static_tree_sizes.tcl --rows $(3)/nets.tsv --summary $(3)/summary.txt

# The rebuild of release 1.4 and its sign-off parasitics come from the area report's release 1.4 part
static-tree-rule: scripts/static_tree_rule.py scripts/noise_report.py $(if $(filter $(STATIC_TREE_RELEASE),$(BUILD)/release14/algieba),area-release14)
	@mkdir -p $(STATIC_TREE_DIR)
	@rm -f $(STATIC_TREE_DIR)/static_tree_sizes.tcl
	@$(call static_tree_rule,$(STATIC_TREE_DEF),$(STATIC_TREE_PARASITICS),$(STATIC_TREE_DIR)) > $(STATIC_TREE_DIR)/rule.log
	@cat $(STATIC_TREE_DIR)/summary.txt
	@diff flow/static_tree_sizes.tcl $(STATIC_TREE_DIR)/static_tree_sizes.tcl \
		|| { echo "static tree rule: FAIL, flow/static_tree_sizes.tcl differs from the rule of $(STATIC_TREE_DEF)"; exit 1; }
	@echo "static tree rule: PASS, flow/static_tree_sizes.tcl is the rule of $(STATIC_TREE_DEF)"

# Inputs that the rule must refuse: a garbled line in the slow SPEF, and a tree cell turned into a
# cell that the library does not hold
STATIC_TREE_BAD = $(RESULTS)/bad/static_tree_rule

static-tree-rule-bad-input: scripts/static_tree_rule.py scripts/noise_report.py
	@rm -rf $(STATIC_TREE_BAD)
	@mkdir -p $(STATIC_TREE_BAD)/garbled $(STATIC_TREE_BAD)/foreign
	@test -s $(STATIC_TREE_DEF) || { echo "static tree rule bad input: FAIL, $(STATIC_TREE_DEF) missing"; exit 1; }
	@for file in typ_1p20V_25C.spef fast_1p32V_m40C.spef; do \
		ln -sfn $(abspath $(STATIC_TREE_PARASITICS))/$$file $(STATIC_TREE_BAD)/garbled/$$file; done
	@awk '/^\*RES/ && !done { print; print "1 *garbled"; done = 1; next } { print }' \
		$(STATIC_TREE_PARASITICS)/slow_1p08V_125C.spef > $(STATIC_TREE_BAD)/garbled/slow_1p08V_125C.spef
	@if $(call static_tree_rule,$(STATIC_TREE_DEF),$(STATIC_TREE_BAD)/garbled,$(STATIC_TREE_BAD)/garbled) \
		> $(STATIC_TREE_BAD)/garbled.log 2>&1; then echo "static tree rule bad input garbled: FAIL, accepted"; exit 1; fi
	@grep -q "unparsed line" $(STATIC_TREE_BAD)/garbled.log && test ! -e $(STATIC_TREE_BAD)/garbled/static_tree_sizes.tcl \
		|| { tail -n 3 $(STATIC_TREE_BAD)/garbled.log; echo "static tree rule bad input garbled: FAIL, refused for another reason"; exit 1; }
	@echo "static tree rule bad input garbled: refused, $$(grep -o 'unparsed line.*' $(STATIC_TREE_BAD)/garbled.log | cut -c 1-60)"
	@awk '!done && $$1 == "-" && $$2 ~ /^clkbuf_/ && $$3 ~ /^sg13g2_inv_8$$/ { $$3 = "sg13g2_inv_6"; done = 1 } { print }' \
		$(STATIC_TREE_DEF) > $(STATIC_TREE_BAD)/foreign/algieba.def
	@if $(call static_tree_rule,$(STATIC_TREE_BAD)/foreign/algieba.def,$(STATIC_TREE_PARASITICS),$(STATIC_TREE_BAD)/foreign) \
		> $(STATIC_TREE_BAD)/foreign.log 2>&1; then echo "static tree rule bad input foreign: FAIL, accepted"; exit 1; fi
	@grep -q "which the Liberty files do not hold" $(STATIC_TREE_BAD)/foreign.log \
		&& test ! -e $(STATIC_TREE_BAD)/foreign/static_tree_sizes.tcl \
		|| { tail -n 3 $(STATIC_TREE_BAD)/foreign.log; echo "static tree rule bad input foreign: FAIL, refused for another reason"; exit 1; }
	@echo "static tree rule bad input foreign: refused, $$(grep -o 'tree cell.*' $(STATIC_TREE_BAD)/foreign.log)"
	@echo "static tree rule bad input: PASS, both bad inputs failed the rule"

.PHONY: static-tree-rule static-tree-rule-bad-input
