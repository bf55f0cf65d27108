# Hand-off to the package and board owners

# The pad list is read from the layout as it stands, so build the layout first: this target
# does not rebuild it.
PAD_LIST_DEF ?= $(LAYOUT)/algieba.def
PAD_LIST ?= doc/pad_list.rst
PAD_LIST_LOG ?= $(REPORTS)/pad_list.log

pad-list:
	@mkdir -p $(dir $(PAD_LIST_LOG))
	@PAD_LIST_DEF=$(PAD_LIST_DEF) PAD_LIST=$(PAD_LIST) \
		$(call layout_check,scripts/pad_list.tcl,$(PAD_LIST_LOG))
	@tail -n 1 $(PAD_LIST_LOG)

# Layouts that the pad list must refuse, each one instance away from the layout's DEF

PAD_LIST_BAD := $(RESULTS)/bad/pad_list

# $(call drop_instance,INSTANCE,DEF): the layout's DEF without INSTANCE and its connections
drop_instance = awk -v name='$(1)' \
	'/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 - 1, ";"; next } \
	$$1 == "-" && $$2 == name { next } \
	{ gsub("[(] " name " [^ )]+ [)] ?", ""); print }' $(PAD_LIST_DEF) > $(2)

# $(call refused,CASE,MESSAGE): the pad list fails on CASE.def with MESSAGE in its log
refused = if $(MAKE) --no-print-directory pad-list PAD_LIST_DEF=$(PAD_LIST_BAD)/$(1).def \
		PAD_LIST=$(PAD_LIST_BAD)/$(1).rst PAD_LIST_LOG=$(PAD_LIST_BAD)/$(1).log > /dev/null 2>&1; then \
		echo "pad list bad input $(1): FAIL, accepted"; exit 1; fi; \
	grep -q '$(2)' $(PAD_LIST_BAD)/$(1).log \
		|| { tail -n 3 $(PAD_LIST_BAD)/$(1).log; echo "pad list bad input $(1): FAIL, refused for another reason"; exit 1; }; \
	echo "pad list bad input $(1): refused, $$(grep -m 1 -o '$(2).*' $(PAD_LIST_BAD)/$(1).log)"

pad-list-bad-inputs:
	@mkdir -p $(PAD_LIST_BAD)
	@$(call drop_instance,IO_BOND_u_pad_gpio_3.u_cell,$(PAD_LIST_BAD)/no_bond_pad.def)
	@$(call refused,no_bond_pad,0 bond pads on its net)
	@$(call drop_instance,u_pad_vdd_33.u_cell,$(PAD_LIST_BAD)/no_pad.def)
	@$(call refused,no_pad,found 55 pad cells)

.PHONY: pad-list pad-list-bad-inputs
