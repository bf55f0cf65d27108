# The kit's DRC decks on the pad row, which sign-off's DRC takes as black boxes

# Each side of the pad row is cut out of the layout's GDS with a margin towards the core, and the
# kit's main and extra rules run on the cut and on the same cut with the kit's cells alone;
# scripts/pad_row_drc.py counts the markers that our shapes make in the pad row.
PAD_ROW := $(RESULTS)/pad_row
empty :=
space := $(empty) $(empty)
comma := ,
PAD_ROW_SIDES := west east south north
PAD_ROW_MARGIN := 8
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Each run of the deck takes PAD_ROW_PARTS threads; THREADS / PAD_ROW_PARTS runs go side by side.
PAD_ROW_PARTS := 4
PAD_ROW_RUNS := $(shell echo $$(( $(THREADS) / $(PAD_ROW_PARTS) > 1 ? $(THREADS) / $(PAD_ROW_PARTS) : 1 )))

# $(call pad_row_cut,GDS,FOLDER,SIDES)
pad_row_cut = rm -rf $(2) && mkdir -p $(2) && klayout -zz -rd gds=$(1) -rd out=$(2) -rd margin=$(PAD_ROW_MARGIN) \
	-rd sides=$(3) -r scripts/pad_row_cut.py > $(2)/cut.log 2>&1 || { tail -n 20 $(2)/cut.log; exit 1; }

# $(call pad_row_decks,FOLDER,NAMES): the kit's decks on FOLDER/NAME.gds into FOLDER/drc_NAME, no
# density rules (a cut can't judge them; sign-off judges them on the whole die)
pad_row_decks = for name in $(2); do echo $$name; done | xargs -P $(PAD_ROW_RUNS) -I NAME sh -c \
	'rm -rf $(1)/drc_NAME; $(KIT_DRC_PYTHON) $(KIT_DRC) --path=$(1)/NAME.gds \
	--topcell=pad_row_$$(echo NAME | cut -d_ -f1) --run_dir=$(1)/drc_NAME --mp=$(PAD_ROW_PARTS) --no_density \
	> $(1)/drc_NAME.log 2>&1; grep -q "Total DRC Run time" $(1)/drc_NAME.log || { tail -n 20 $(1)/drc_NAME.log; exit 1; }'

# $(call pad_row_args,FOLDER,KIT_FOLDER,SIDES)
pad_row_args = $(foreach side,$(3),$(side):$(1)/$(side).box:$(1)/drc_$(side):$(2)/drc_$(side)_kit)

$(PAD_ROW)/decks.done: $(LAYOUT)/algieba.gds scripts/pad_row_cut.py
	$(call pad_row_cut,$<,$(PAD_ROW),$(subst $(space),$(comma),$(PAD_ROW_SIDES)))
	$(call pad_row_decks,$(PAD_ROW),$(PAD_ROW_SIDES) $(addsuffix _kit,$(PAD_ROW_SIDES)))
	touch $@

pad-row-drc: $(PAD_ROW)/decks.done scripts/pad_row_drc.py
	@mkdir -p $(REPORTS)
	python3 scripts/pad_row_drc.py $(REPORTS)/pad_row_drc.rpt $(call pad_row_args,$(PAD_ROW),$(PAD_ROW),$(PAD_ROW_SIDES))

# Bad input: one via array of ours over a west pad's own TopVia1 cuts must be counted (TV1.a and
# TV1.b). The kit's cells alone are the same as in the layout's cut, so that run is taken from it.
PAD_ROW_BAD := $(RESULTS)/pad_row_bad
pad-row-drc-bad-input: $(PAD_ROW)/decks.done scripts/pad_row_drc.py scripts/pad_row_bad_input.py
	@rm -rf $(PAD_ROW_BAD) && mkdir -p $(PAD_ROW_BAD)
	klayout -zz -rd gds=$(LAYOUT)/algieba.gds -rd out=$(PAD_ROW_BAD)/algieba.gds -r scripts/pad_row_bad_input.py
	$(call pad_row_cut,$(PAD_ROW_BAD)/algieba.gds,$(PAD_ROW_BAD)/cut,west)
	$(call pad_row_decks,$(PAD_ROW_BAD)/cut,west)
	@if python3 scripts/pad_row_drc.py $(PAD_ROW_BAD)/pad_row_drc.rpt \
		$(call pad_row_args,$(PAD_ROW_BAD)/cut,$(PAD_ROW),west) > $(PAD_ROW_BAD)/check.log; then \
		cat $(PAD_ROW_BAD)/check.log; echo "pad-row-drc bad input: FAIL, the check passed it"; exit 1; fi
	@grep -E "^  west +TV1\.(a|b) " $(PAD_ROW_BAD)/check.log
	@grep -q -E "^  west +TV1\.a " $(PAD_ROW_BAD)/check.log && grep -q -E "^  west +TV1\.b " $(PAD_ROW_BAD)/check.log \
		&& grep -q "^FAIL pad-row-drc: " $(PAD_ROW_BAD)/check.log \
		|| { cat $(PAD_ROW_BAD)/check.log; echo "pad-row-drc bad input: FAIL, not rejected for TV1.a and TV1.b"; exit 1; }
	@echo "pad-row-drc bad input: PASS, rejected for TV1.a and TV1.b"

.PHONY: pad-row-drc pad-row-drc-bad-input
