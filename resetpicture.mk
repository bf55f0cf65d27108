# Reset tree picture

# One synchronized reset's tree on the die, each net coloured by its crosstalk estimate. The nets
# over the threshold in an earlier run's table (RESET_PICTURE_BEFORE, with its run named in
# RESET_PICTURE_BEFORE_NAME, such as "run full-13, commit 10fbdb3") and those named in a file, one
# a line (RESET_PICTURE_MARKED), are marked. The DEF and the table are read as they stand, so build
# the layout and run make noise-report first. NOISE_TSV is set in noise.mk, and picture_source in
# picture.mk.
RESET_PICTURE ?= $(REPORTS)/reset_tree.png
RESET_PICTURE_DEF ?= $(LAYOUT)/algieba.def
RESET_PICTURE_TSV ?= $(NOISE_TSV)
RESET_PICTURE_ROOT ?= u_core.u_clkrst.u_chip_reset_sync.u_bypass
RESET_PICTURE_BEFORE ?=
RESET_PICTURE_BEFORE_NAME ?=
RESET_PICTURE_MARKED ?=

# $(call reset_picture,DEF,TSV,PNG,MARKED)
reset_picture = $(PYTHON_EXE) scripts/reset_tree_picture.py $(1) $(2) $(3) --root $(RESET_PICTURE_ROOT) \
	$(if $(RESET_PICTURE_BEFORE),--before $(RESET_PICTURE_BEFORE)) \
	$(if $(RESET_PICTURE_BEFORE_NAME),--before-name '$(RESET_PICTURE_BEFORE_NAME)') $(if $(4),--marked $(4)) \
	$(picture_source)

reset-tree-picture: scripts/reset_tree_picture.py
	@mkdir -p $(dir $(RESET_PICTURE))
	@$(call reset_picture,$(RESET_PICTURE_DEF),$(RESET_PICTURE_TSV),$(RESET_PICTURE),$(RESET_PICTURE_MARKED))

# Inputs that must leave no picture: the table without one net of the tree, a DEF that is not there,
# and a marked net that is not on the tree
RESET_PICTURE_BAD = $(RESULTS)/bad/reset_tree_picture

# $(call reset_picture_refused,CASE,MESSAGE,DEF,TSV,MARKED)
define reset_picture_refused
	@if $(call reset_picture,$(3),$(4),$(RESET_PICTURE_BAD)/$(1).png,$(5)) > $(RESET_PICTURE_BAD)/$(1).log 2>&1; then \
		echo "reset tree picture bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q "$(2)" $(RESET_PICTURE_BAD)/$(1).log && test ! -e $(RESET_PICTURE_BAD)/$(1).png \
		|| { cat $(RESET_PICTURE_BAD)/$(1).log; echo "reset tree picture bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "reset tree picture bad input $(1): refused, $$(grep -o 'FAIL, .*' $(RESET_PICTURE_BAD)/$(1).log | cut -c 7-)"

endef

reset-tree-picture-bad-input: scripts/reset_tree_picture.py
	@test -s $(RESET_PICTURE_TSV) || { echo "reset tree picture bad input: FAIL, run make noise-report first ($(RESET_PICTURE_TSV))"; exit 1; }
	@test -s $(RESET_PICTURE_DEF) || { echo "reset tree picture bad input: FAIL, no $(RESET_PICTURE_DEF)"; exit 1; }
	@rm -rf $(RESET_PICTURE_BAD)
	@mkdir -p $(RESET_PICTURE_BAD)
	@awk -F'\t' -v root="$(RESET_PICTURE_ROOT) (" 'NR > 1 && index($$3, root) && !done { done = 1; next } { print } \
		END { exit !done }' $(RESET_PICTURE_TSV) > $(RESET_PICTURE_BAD)/missing_row.tsv \
		|| { echo "reset tree picture bad input: FAIL, no net of $(RESET_PICTURE_ROOT) in $(RESET_PICTURE_TSV)"; exit 1; }
	$(call reset_picture_refused,missing_row,no row for 1 of the,$(RESET_PICTURE_DEF),$(RESET_PICTURE_BAD)/missing_row.tsv,)
	$(call reset_picture_refused,missing_def,missing.def: no such file,$(RESET_PICTURE_BAD)/missing.def,$(RESET_PICTURE_TSV),)
	@echo net_not_on_the_tree > $(RESET_PICTURE_BAD)/stranger.txt
	$(call reset_picture_refused,stranger,is no net of the tree,$(RESET_PICTURE_DEF),$(RESET_PICTURE_TSV),$(RESET_PICTURE_BAD)/stranger.txt)
	@echo "reset tree picture bad input: PASS, the three bad inputs left no picture"

.PHONY: reset-tree-picture reset-tree-picture-bad-input

# scan_en tree picture

# scan_en's tree from its pad through the port tree of the clock tree stage to the SCE pins of the
# scan flops and clock gates, coloured like the reset tree by the crosstalk estimate
SCAN_EN_PICTURE ?= $(REPORTS)/scan_en_tree.png

# $(call scan_en_picture,DEF,TSV,PNG)
scan_en_picture = $(PYTHON_EXE) scripts/reset_tree_picture.py $(1) $(2) $(3) --port scan_en $(picture_source)

scan-en-tree-picture: scripts/reset_tree_picture.py
	@mkdir -p $(dir $(SCAN_EN_PICTURE))
	@$(call scan_en_picture,$(RESET_PICTURE_DEF),$(RESET_PICTURE_TSV),$(SCAN_EN_PICTURE))

# Inputs that must leave no picture: the table without one net of the tree, a reset net put on
# scan_en's tree in the table, and a DEF in which one net of the tree lost its wires
SCAN_EN_PICTURE_BAD = $(RESULTS)/bad/scan_en_tree_picture

# $(call scan_en_picture_refused,CASE,MESSAGE,DEF,TSV)
define scan_en_picture_refused
	@if $(call scan_en_picture,$(3),$(4),$(SCAN_EN_PICTURE_BAD)/$(1).png) > $(SCAN_EN_PICTURE_BAD)/$(1).log 2>&1; then \
		echo "scan_en tree picture bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q "$(2)" $(SCAN_EN_PICTURE_BAD)/$(1).log && test ! -e $(SCAN_EN_PICTURE_BAD)/$(1).png \
		|| { cat $(SCAN_EN_PICTURE_BAD)/$(1).log; echo "scan_en tree picture bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "scan_en tree picture bad input $(1): refused, $$(grep -o 'FAIL, .*' $(SCAN_EN_PICTURE_BAD)/$(1).log | cut -c 7-)"

endef

scan-en-tree-picture-bad-input: scripts/reset_tree_picture.py
	@test -s $(RESET_PICTURE_TSV) || { echo "scan_en tree picture bad input: FAIL, run make noise-report first ($(RESET_PICTURE_TSV))"; exit 1; }
	@test -s $(RESET_PICTURE_DEF) || { echo "scan_en tree picture bad input: FAIL, no $(RESET_PICTURE_DEF)"; exit 1; }
	@rm -rf $(SCAN_EN_PICTURE_BAD)
	@mkdir -p $(SCAN_EN_PICTURE_BAD)
	@awk -F'\t' 'NR > 1 && $$3 == "scan_en" && $$4 != "port" && !done { done = 1; next } { print } END { exit !done }' \
		$(RESET_PICTURE_TSV) > $(SCAN_EN_PICTURE_BAD)/missing_row.tsv \
		|| { echo "scan_en tree picture bad input: FAIL, no scan_en net in $(RESET_PICTURE_TSV)"; exit 1; }
	$(call scan_en_picture_refused,missing_row,no row for 1 of the,$(RESET_PICTURE_DEF),$(SCAN_EN_PICTURE_BAD)/missing_row.tsv)
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 == "reset" && !done { $$3 = "scan_en"; done = 1 } { print } END { exit !done }' \
		$(RESET_PICTURE_TSV) > $(SCAN_EN_PICTURE_BAD)/stray.tsv \
		|| { echo "scan_en tree picture bad input: FAIL, no reset net in $(RESET_PICTURE_TSV)"; exit 1; }
	$(call scan_en_picture_refused,stray,1 nets of the tree of scan_en's pad that the DEF does not put on it,$(RESET_PICTURE_DEF),$(SCAN_EN_PICTURE_BAD)/stray.tsv)
	@net=$$(awk -F'\t' 'NR > 1 && $$3 == "scan_en" && $$4 != "port" { print $$1; exit }' $(RESET_PICTURE_TSV)); \
	awk -v net="$$net" '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && $$1 == "-" && $$2 == net { cut = 1 } \
		cut && /^ *\+ ROUTED/ { cut = 2 } \
		cut == 2 { if (/;[ \t]*$$/) { print "    ;"; cut = 0; done = 1 } next } \
		{ print } END { exit !done }' $(RESET_PICTURE_DEF) > $(SCAN_EN_PICTURE_BAD)/unrouted.def \
		|| { echo "scan_en tree picture bad input: FAIL, no routed net $$net in $(RESET_PICTURE_DEF)"; exit 1; }
	$(call scan_en_picture_refused,unrouted,has no routed wires,$(SCAN_EN_PICTURE_BAD)/unrouted.def,$(RESET_PICTURE_TSV))
	@echo "scan_en tree picture bad input: PASS, the three bad inputs left no picture"

.PHONY: scan-en-tree-picture scan-en-tree-picture-bad-input
