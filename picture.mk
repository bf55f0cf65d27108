# Run, commit and stage that a picture names

# make signoff RUN_NAME=full-16 names its run. The commit is the checkout's, marked where tracked
# files differ from it (but for runs/signoff.csv, which the sign-off run's --record writes), and the
# stage is the name of the layout's folder (final, eco_1, eco) unless LAYOUT_STAGE is given.
RUN_NAME ?=
RUN_COMMIT ?= $(shell if commit=$$(git rev-parse --short=7 HEAD 2> /dev/null); then \
	git --no-optional-locks diff --quiet HEAD -- . ':!runs/signoff.csv' || commit="$$commit with local changes"; \
	echo "$$commit"; fi)
LAYOUT_STAGE ?=
picture_source = --run '$(RUN_NAME)' --commit '$(RUN_COMMIT)' $(if $(LAYOUT_STAGE),--stage $(LAYOUT_STAGE))

# Clock tree picture

# clk's buffers, clock gates, test clock muxes and sinks on the die, coloured by insertion delay at
# the slow corner in func mode. The layout is read as it stands and never rebuilt here, so build it
# first.
CLOCK_TREE_PICTURE ?= $(REPORTS)/clock_tree.png
CLOCK_TREE_POINTS = $(CLOCK_TREE_PICTURE:.png=_points.tsv)

# $(call clock_tree_points,PARASITICS,OUT): the session that places and times the network, into OUT
clock_picture_session = MODE=func CORNER=slow CLOCK=clk DB=$(LAYOUT)/algieba.odb PARASITICS=$(1) OUT=$(2)
clock_tree_points = $(clock_picture_session) $(call layout_check,scripts/clock_tree_points.tcl,$(2:.tsv=.log))

clock-tree-picture: scripts/clock_tree_points.tcl scripts/clock_tree_picture.py
	@mkdir -p $(dir $(CLOCK_TREE_PICTURE))
	@rm -f $(CLOCK_TREE_PICTURE) $(CLOCK_TREE_POINTS)
	@$(call clock_tree_points,$(LAYOUT),$(CLOCK_TREE_POINTS))
	@$(PYTHON_EXE) scripts/clock_tree_picture.py $(CLOCK_TREE_POINTS) $(CLOCK_TREE_PICTURE) $(picture_source)

# Inputs that must leave no picture: a session without its SPEF, which writes no file, and session
# files that are empty, cut short or hold a garbled arrival
CLOCK_TREE_PICTURE_BAD = $(RESULTS)/bad/clock_tree_picture

# $(call clock_tree_picture_refused,CASE,MESSAGE): the picture of CASE.tsv fails with MESSAGE
define clock_tree_picture_refused
	@if $(PYTHON_EXE) scripts/clock_tree_picture.py $(CLOCK_TREE_PICTURE_BAD)/$(1).tsv \
		$(CLOCK_TREE_PICTURE_BAD)/$(1).png > $(CLOCK_TREE_PICTURE_BAD)/$(1).log 2>&1; then \
		echo "clock tree picture bad input $(1): FAIL, accepted"; exit 1; fi
	@grep -q "$(2)" $(CLOCK_TREE_PICTURE_BAD)/$(1).log && test ! -e $(CLOCK_TREE_PICTURE_BAD)/$(1).png \
		|| { cat $(CLOCK_TREE_PICTURE_BAD)/$(1).log; echo "clock tree picture bad input $(1): FAIL, refused for another reason"; exit 1; }
	@echo "clock tree picture bad input $(1): refused, $$(grep -o 'FAIL, .*' $(CLOCK_TREE_PICTURE_BAD)/$(1).log | cut -c 7-)"

endef

clock-tree-picture-bad-input: scripts/clock_tree_points.tcl scripts/clock_tree_picture.py
	@rm -rf $(CLOCK_TREE_PICTURE_BAD)
	@mkdir -p $(CLOCK_TREE_PICTURE_BAD)/no_parasitics
	@$(call clock_picture_session,$(CLOCK_TREE_PICTURE_BAD)/no_parasitics,$(CLOCK_TREE_PICTURE_BAD)/no_spef.tsv) \
		$(call layout_verdict,scripts/clock_tree_points.tcl,$(CLOCK_TREE_PICTURE_BAD)/no_spef_session.log)
	@grep -q "^exit status [1-9]" $(CLOCK_TREE_PICTURE_BAD)/no_spef_session.log \
		&& grep -q "missing .*/no_parasitics/slow.spef" $(CLOCK_TREE_PICTURE_BAD)/no_spef_session.log \
		&& test ! -e $(CLOCK_TREE_PICTURE_BAD)/no_spef.tsv \
		|| { tail -n 5 $(CLOCK_TREE_PICTURE_BAD)/no_spef_session.log; echo "clock tree picture bad input no_spef: FAIL, the session ran"; exit 1; }
	@echo "clock tree picture bad input no_spef: session refused, $$(grep -m 1 -o 'missing .*/slow.spef' $(CLOCK_TREE_PICTURE_BAD)/no_spef_session.log)"
	$(call clock_tree_picture_refused,no_spef,missing)
	@$(call clock_tree_points,$(LAYOUT),$(CLOCK_TREE_PICTURE_BAD)/good.tsv)
	@touch $(CLOCK_TREE_PICTURE_BAD)/empty.tsv
	$(call clock_tree_picture_refused,empty,empty)
	@head -n 2000 $(CLOCK_TREE_PICTURE_BAD)/good.tsv > $(CLOCK_TREE_PICTURE_BAD)/cut_short.tsv
	$(call clock_tree_picture_refused,cut_short,no end record)
	@awk -F'\t' -v OFS='\t' '$$1 == "cell" && $$3 == "gate" && !done { $$7 = "1,678"; done = 1 } 1' \
		$(CLOCK_TREE_PICTURE_BAD)/good.tsv > $(CLOCK_TREE_PICTURE_BAD)/garbled.tsv
	$(call clock_tree_picture_refused,garbled,is not a number)
	@echo "clock tree picture bad input: PASS, the four bad inputs left no picture"

.PHONY: clock-tree-picture clock-tree-picture-bad-input

# Layout picture with its caption

# The layout as flow/picture.tcl draws it, with a strip below that names the run, the commit and
# the stage of the layout, which that view cannot print.
LAYOUT_PICTURE ?= $(REPORTS)/layout.png
LAYOUT_PICTURE_STAGE = $(or $(LAYOUT_STAGE),$(notdir $(abspath $(LAYOUT))))

layout-picture:
	@test -s $(LAYOUT)/algieba.def || { echo "layout picture: FAIL, no $(LAYOUT)/algieba.def"; exit 1; }
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	@rm -f $(LAYOUT_PICTURE)
	$(call picture,$(LAYOUT)/algieba.def,layout,$(LAYOUT_PICTURE).new.png)
	@magick $(LAYOUT_PICTURE).new.png -background white -gravity south -splice 0x22 -font DejaVu-Sans-Mono \
		-pointsize 13 -annotate +0+3 "Layout: run $(or $(RUN_NAME),not named), commit $(RUN_COMMIT), $(LAYOUT_PICTURE_STAGE) database" \
		$(LAYOUT_PICTURE) && rm $(LAYOUT_PICTURE).new.png
	@echo "layout picture: $(LAYOUT_PICTURE)"

.PHONY: layout-picture
