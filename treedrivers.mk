# Tree drivers enlarged in the ECO's first round

# The apply step must refuse a list with an instance that the database lacks, one with a master of
# another family, and one that names a driver outside the static trees. Each runs on a link to the
# final database in a scratch folder. A good list, made from the first tree buffer in the noise
# table, must go through, so that the refusals are seen to come from the list alone. The script
# that writes the list must refuse a noise table without its driver column and a router result
# that it cannot read.
TREE_DRIVERS_BAD = $(RESULTS)/bad/tree_drivers
TREE_DRIVERS_TSV ?= $(BUILD)/noise/final.tsv

# $(call tree_drivers_list_refused,CASE,MESSAGE,TSV,ROUTER): the list written from a bad input
define tree_drivers_list_refused
	@if python3 scripts/tree_drivers.py $(3) --def $(BUILD)/final/algieba.def --thresholds /dev/null --spef slow=/dev/null \
		--router $(4) --out $(TREE_DRIVERS_BAD)/$(1).txt > $(TREE_DRIVERS_BAD)/$(1).log 2>&1; then \
		echo "tree drivers bad input $(1): FAIL, a list was written"; exit 1; fi
	@grep -q "$(2)" $(TREE_DRIVERS_BAD)/$(1).log && test ! -e $(TREE_DRIVERS_BAD)/$(1).txt \
		|| { tail -n 3 $(TREE_DRIVERS_BAD)/$(1).log; echo "tree drivers bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "tree drivers bad input $(1): refused, $$(grep -m 1 -o 'FAIL, .*' $(TREE_DRIVERS_BAD)/$(1).log | cut -c 7-)"

endef

# $(call tree_drivers_case,CASE): the apply step on the list CASE.txt, its log in CASE.log
tree_drivers_case = TREE_DRIVERS=$(abspath $(TREE_DRIVERS_BAD))/$(1).txt \
	$(call layout_verdict_in,$(TREE_DRIVERS_BAD),tests/cases/tree_drivers_apply.tcl,$(TREE_DRIVERS_BAD)/$(1).log)

# $(call tree_drivers_refused,CASE,MESSAGE)
define tree_drivers_refused
	@$(call tree_drivers_case,$(1))
	@grep -q "^exit status [1-9]" $(TREE_DRIVERS_BAD)/$(1).log && grep -q "$(2)" $(TREE_DRIVERS_BAD)/$(1).log \
		|| { tail -n 5 $(TREE_DRIVERS_BAD)/$(1).log; echo "tree drivers bad input $(1): FAIL, the list was applied"; exit 1; }
	@echo "tree drivers bad input $(1): refused, $$(grep -m 1 -o 'tree drivers: .*' $(TREE_DRIVERS_BAD)/$(1).log)"

endef

tree-drivers-bad-input: flow/tree_drivers_apply.tcl tests/cases/tree_drivers_apply.tcl scripts/tree_drivers.py
	@test -s $(BUILD)/final/algieba.odb || { echo "tree drivers bad input: FAIL, no $(BUILD)/final/algieba.odb, build the final stage first"; exit 1; }
	@test -s $(TREE_DRIVERS_TSV) || { echo "tree drivers bad input: FAIL, no $(TREE_DRIVERS_TSV), run the noise report on the final database first"; exit 1; }
	@rm -rf $(TREE_DRIVERS_BAD)
	@mkdir -p $(TREE_DRIVERS_BAD)/final
	@ln -s $(abspath $(BUILD)/final)/algieba.odb $(TREE_DRIVERS_BAD)/final/algieba.odb
	@awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
		$$column["kind"] !~ /clock/ && $$column["driver"] ~ /^sg13g2_buf_[1248]$$/ && !done { \
		print $$column["driver_instance"], "sg13g2_buf_16"; done = 1 }' $(TREE_DRIVERS_TSV) > $(TREE_DRIVERS_BAD)/good.txt
	@test -s $(TREE_DRIVERS_BAD)/good.txt || { echo "tree drivers bad input: FAIL, no tree buffer under size 16 in $(TREE_DRIVERS_TSV)"; exit 1; }
	@$(call tree_drivers_case,good)
	@grep -q "^exit status 0" $(TREE_DRIVERS_BAD)/good.log && grep -q "^Tree drivers: 1 " $(TREE_DRIVERS_BAD)/good.log \
		|| { tail -n 5 $(TREE_DRIVERS_BAD)/good.log; echo "tree drivers bad input good: FAIL, a good list was refused"; exit 1; }
	@echo "tree drivers bad input good: applied, $$(cat $(TREE_DRIVERS_BAD)/good.txt)"
	@awk '{ print $$1 "_missing", $$2 }' $(TREE_DRIVERS_BAD)/good.txt > $(TREE_DRIVERS_BAD)/unknown.txt
	$(call tree_drivers_refused,unknown,no instance)
	@awk '{ print $$1, "sg13g2_inv_16" }' $(TREE_DRIVERS_BAD)/good.txt > $(TREE_DRIVERS_BAD)/family.txt
	$(call tree_drivers_refused,family,is not of the family)
	@awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
		$$column["kind"] ~ /clock/ && $$column["driver"] ~ /^sg13g2_buf_[1248]$$/ && !done { \
		print $$column["driver_instance"], "sg13g2_buf_16"; done = 1 }' $(TREE_DRIVERS_TSV) > $(TREE_DRIVERS_BAD)/clock.txt
	@test -s $(TREE_DRIVERS_BAD)/clock.txt || { echo "tree drivers bad input: FAIL, no clock buffer in $(TREE_DRIVERS_TSV)"; exit 1; }
	$(call tree_drivers_refused,clock,drives no net of a static tree)
	@awk -F'\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "driver_instance") drop = i } \
		{ line = ""; for (i = 1; i <= NF; i++) if (i != drop) line = line (line == "" ? "" : OFS) $$i; print line }' \
		$(TREE_DRIVERS_TSV) > $(TREE_DRIVERS_BAD)/no_instance.tsv
	@printf 'found 0\nflagged 0\n' > $(TREE_DRIVERS_BAD)/router_ok.result
	@printf 'found 0\nflagged two\n' > $(TREE_DRIVERS_BAD)/router_garbled.result
	$(call tree_drivers_list_refused,no_instance,no column driver_instance,$(TREE_DRIVERS_BAD)/no_instance.tsv,$(TREE_DRIVERS_BAD)/router_ok.result)
	$(call tree_drivers_list_refused,router_garbled,unparsed line,$(TREE_DRIVERS_TSV),$(TREE_DRIVERS_BAD)/router_garbled.result)
	@echo "tree drivers bad input: PASS, the three bad lists and the two bad inputs of the list were refused"

.PHONY: tree-drivers-bad-input
