# Reset tree picture

# One synchronized reset's tree on the die, each net coloured by its crosstalk estimate. The nets
# over the threshold in an earlier run's table (RESET_PICTURE_BEFORE) and those named in a file, one
# a line (RESET_PICTURE_MARKED), are marked. The DEF and the table are read as they stand, so build
# the layout and run make noise-report first. NOISE_TSV is set in noise.mk.
RESET_PICTURE ?= $(REPORTS)/reset_tree.png
RESET_PICTURE_DEF ?= $(LAYOUT)/algieba.def
RESET_PICTURE_TSV ?= $(NOISE_TSV)
RESET_PICTURE_ROOT ?= u_core.u_clkrst.u_chip_reset_sync.u_bypass
RESET_PICTURE_BEFORE ?=
RESET_PICTURE_MARKED ?=

# $(call reset_picture,DEF,TSV,PNG,MARKED)
reset_picture = $(PYTHON_EXE) scripts/reset_tree_picture.py $(1) $(2) $(3) --root $(RESET_PICTURE_ROOT) \
	$(if $(RESET_PICTURE_BEFORE),--before $(RESET_PICTURE_BEFORE)) $(if $(4),--marked $(4))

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
