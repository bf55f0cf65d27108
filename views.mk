# Hand-off views of the layout, and the checks on them

VIEWS ?= $(RESULTS)/views
VIEWS_WORK := $(REPORTS)/views
VIEW_CORNERS := slow typical fast
LAYOUT_DB := $(LAYOUT)/algieba.odb
SIGNOFF_CORNER_SLOW := slow_1p08V_125C

VIEW_FILES := $(VIEWS)/algieba.gds $(VIEWS)/algieba.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/algieba_$(corner).lib $(VIEWS)/algieba_$(corner).spef) \
	$(VIEWS)/algieba.v $(VIEWS)/algieba_pg.v $(foreach mode,$(MODES),$(VIEWS)/$(mode).sdc)

views: $(VIEW_FILES) $(VIEWS_WORK)/sdc.source
	@{ echo "Hand-off views of $(abspath $(LAYOUT)), written by make views"; echo; \
	  echo "algieba.gds           GDS with seal ring and fill, the layout's stream; make views-check-gds against a sign-off run's DRC and LVS"; \
	  echo "algieba.lef           abstract: die, a pin on TopMetal2 at every bond pad, every layer blocked but the pins; make views-check-lef"; \
	  echo "algieba_CORNER.lib    timing model of the func mode, one session per corner; make views-check-timing"; \
	  echo "algieba.v             netlist without supply pins, the one that make equiv proves (EQUIV_NETLIST of make signoff)"; \
	  echo "algieba_pg.v          netlist with supply pins, the same cells; make views-check-netlists"; \
	  echo "algieba_CORNER.spef   slow (max RC) and fast (min RC) from the layout, typical extracted at nominal; make views-check-parasitics"; \
	  echo "MODE.sdc              $$(cat $(VIEWS_WORK)/sdc.source)"; \
	  echo; echo "Files:"; cd $(VIEWS) && ls -l --time-style=+ $(notdir $(VIEW_FILES)) $(notdir $(wildcard $(VIEWS)/*_typical.sdc $(VIEWS)/*_fast.sdc)); \
	} > $(VIEWS)/MANIFEST
	@cat $(VIEWS)/MANIFEST

# Layout

$(VIEWS)/algieba.gds: $(LAYOUT)/algieba.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/algieba.lef: $(LAYOUT_DB) flow/views/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	DB=$(LAYOUT_DB) LEF=$@ $(call layout,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log)

# Parasitics. The slow and fast files are the layout's own extraction; the typical one is extracted
# from the sign-off database, which openroad reads, with the flow's rules.

$(VIEWS)/algieba_slow.spef: $(LAYOUT)/slow.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/algieba_fast.spef: $(LAYOUT)/fast.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/algieba_typical.spef: $(LAYOUT)/signoff.odb flow/views/parasitics.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	DB=$< SPEF=$@ openroad -exit -no_splash -threads $(THREADS) flow/views/parasitics.tcl \
		> $(VIEWS_WORK)/parasitics.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/parasitics.log; exit 1; }

# Timing models, one session for each corner

VIEW_TIMING := flow/views/timing_model.tcl flow/views/corner.tcl flow/views/read_constraints.tcl $(CONSTRAINTS)

$(VIEWS)/algieba_%.lib: $(LAYOUT_DB) $(VIEWS)/algieba_%.spef $(VIEW_TIMING)
	@mkdir -p $(@D) $(VIEWS_WORK)
	CORNER=$* DB=$(LAYOUT_DB) SPEF=$(VIEWS)/algieba_$*.spef LIBERTY=$@ \
		$(call layout,flow/views/timing_model.tcl,$(VIEWS_WORK)/timing_model_$*.log)

# Netlists. The one without supply pins is the netlist of the layout's database that make equiv
# proves equal to the RTL in make signoff.

$(VIEWS)/algieba.v: $(LAYOUT_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/algieba_pg.v: $(LAYOUT_DB) flow/views/netlist.tcl flow/kit.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	DB=$(LAYOUT_DB) NETLIST=$@ $(call layout,flow/views/netlist.tcl,$(VIEWS_WORK)/netlist.log)

# Constraints of each mode. A sign-off run named on the command line (make signoff does so) gives
# them as it read them; otherwise they are read here the same way and written again. The source
# is kept in a file of its own, so that a change of source rewrites them.

# Sign-off writes its constraints with capacitance in fF, while the kit's Liberty counts it in pF
# (time in ns and resistance in kOhm agree), so every view begins with a set_units line. OpenSTA
# only compares that line with the units in force, so a session there must give set_cmd_units with
# the same arguments before read_sdc.
SIGNOFF_SDC_UNITS := -time ns -capacitance fF -resistance kOhm

VIEWS_SIGNOFF_RUN := $(if $(filter command line environment,$(origin SIGNOFF_RUN)),$(SIGNOFF_RUN))
VIEWS_SDC_SOURCE := $(strip $(if $(VIEWS_SIGNOFF_RUN),\
	as the sign-off run $(abspath $(VIEWS_SIGNOFF_RUN)) read and timed it (timing/MODE/$(SIGNOFF_CORNER_SLOW)/effective.sdc) with the line "set_units $(SIGNOFF_SDC_UNITS)" added at the top; make views-check-sdc,\
	constraints/MODE.sdc read on the layout at the slow corner as sign-off reads it and written again by write_sdc in the units of the Liberty files (capacitance in pF) as its first line states; not timed by sign-off; make views-check-sdc))

$(VIEWS_WORK)/sdc.source: FORCE
	@mkdir -p $(@D)
	@echo '$(VIEWS_SDC_SOURCE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifneq ($(VIEWS_SIGNOFF_RUN),)
# Sign-off reads each mode at every corner. Where another corner read it differently, that
# corner's copy is kept beside it.
$(VIEWS)/%.sdc: $(VIEWS_WORK)/sdc.source $(VIEWS_SIGNOFF_RUN)/timing/%/$(SIGNOFF_CORNER_SLOW)/effective.sdc
	@mkdir -p $(@D)
	{ echo 'set_units $(SIGNOFF_SDC_UNITS)'; cat $(word 2,$^); } > $@.new && mv $@.new $@
	@rm -f $(VIEWS)/$*_typical.sdc $(VIEWS)/$*_fast.sdc
	@for corner in typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		sdc=$(VIEWS_SIGNOFF_RUN)/timing/$*/$${corner#*:}/effective.sdc; \
		copy=$(VIEWS)/$*_$${corner%%:*}.sdc; \
		test -f $$sdc || { echo "$$sdc is missing"; exit 1; }; \
		cmp -s $$sdc $(word 2,$^) || { { echo 'set_units $(SIGNOFF_SDC_UNITS)'; cat $$sdc; } > $$copy.new && mv $$copy.new $$copy \
			&& echo "$*: the $${corner%%:*} corner read other constraints"; } || exit 1; \
	done
else
$(VIEWS)/%.sdc: $(VIEWS_WORK)/sdc.source $(LAYOUT_DB) $(VIEWS)/algieba_slow.spef flow/views/sdc.tcl flow/views/corner.tcl \
		flow/views/read_constraints.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@rm -f $(VIEWS)/$*_typical.sdc $(VIEWS)/$*_fast.sdc
	MODE=$* DB=$(LAYOUT_DB) SPEF=$(VIEWS)/algieba_slow.spef SDC=$@ $(call layout,flow/views/sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)
endif

# Checks. Their logs go to VIEWS_CHECK_LOGS, which the bad inputs below move aside.

VIEWS_CHECK_LOGS ?= $(VIEWS_WORK)

views-check: views-check-timing views-check-lef views-check-netlists views-check-parasitics views-check-sdc

views-check-timing: $(foreach corner,$(VIEW_CORNERS),views-check-timing-$(corner))

# The model of one corner against flat timing of the same corner. TIMING_MODEL names another
# model to compare.
views-check-timing-%: $(LAYOUT_DB) $(VIEWS)/algieba_%.lib $(VIEWS)/algieba_%.spef scripts/check_timing_model.tcl $(VIEW_TIMING)
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@CORNER=$* SIDE=flat DB=$(LAYOUT_DB) SPEF=$(VIEWS)/algieba_$*.spef FIGURES=$(VIEWS_CHECK_LOGS)/timing_$*.flat \
		WRAPPER=$(VIEWS_CHECK_LOGS)/algieba_board_$*.v \
		$(call layout_check,scripts/check_timing_model.tcl,$(VIEWS_CHECK_LOGS)/check_timing_$*_flat.log)
	@CORNER=$* SIDE=model MODEL=$(or $(TIMING_MODEL),$(VIEWS)/algieba_$*.lib) FIGURES=$(VIEWS_CHECK_LOGS)/timing_$*.flat \
		WRAPPER=$(VIEWS_CHECK_LOGS)/algieba_board_$*.v \
		$(call layout_check,scripts/check_timing_model.tcl,$(VIEWS_CHECK_LOGS)/check_timing_$*.log)
	@grep "^timing model" $(VIEWS_CHECK_LOGS)/check_timing_$*.log

LEF_ABSTRACT ?= $(VIEWS)/algieba.lef

views-check-lef: $(LAYOUT_DB) $(LEF_ABSTRACT) scripts/check_lef_abstract.tcl
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@DB=$(LAYOUT_DB) LEF=$(LEF_ABSTRACT) $(call layout_check,scripts/check_lef_abstract.tcl,$(VIEWS_CHECK_LOGS)/check_lef.log)
	@grep "^lef abstract" $(VIEWS_CHECK_LOGS)/check_lef.log

POWERED_NETLIST ?= $(VIEWS)/algieba_pg.v

views-check-netlists: $(VIEWS)/algieba.v $(POWERED_NETLIST) $(LAYOUT_NETLIST) scripts/check_netlists.tcl
	@cmp $(VIEWS)/algieba.v $(LAYOUT_NETLIST) \
		|| { echo "netlists: FAIL, $(VIEWS)/algieba.v is not the netlist that make equiv proves"; exit 1; }
	@tclsh scripts/check_netlists.tcl $(VIEWS)/algieba.v $(POWERED_NETLIST)

TYPICAL_SPEF ?= $(VIEWS)/algieba_typical.spef

views-check-parasitics: $(VIEWS)/algieba_slow.spef $(TYPICAL_SPEF) $(VIEWS)/algieba_fast.spef scripts/check_parasitics.tcl
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@tclsh scripts/check_parasitics.tcl $(VIEWS)/algieba_slow.spef $(TYPICAL_SPEF) $(VIEWS)/algieba_fast.spef \
		> $(VIEWS_CHECK_LOGS)/check_parasitics.log 2>&1 || { cat $(VIEWS_CHECK_LOGS)/check_parasitics.log; exit 1; }
	@tail -n 1 $(VIEWS_CHECK_LOGS)/check_parasitics.log

# Each mode's constraints, and any other corner's copy of them, read by OpenSTA with the kit's
# Liberty and the netlist view, for the board's load at every output. SDC_VIEW names another file
# to read in place of the mode's own.
BOARD_LOAD_PF := 10

views-check-sdc: $(foreach mode,$(MODES),views-check-sdc-$(mode))

views-check-sdc-%: $(VIEWS)/%.sdc $(VIEWS)/algieba.v scripts/check_sdc_view.tcl flow/views/corner.tcl
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@status=0; \
	for view in $(if $(SDC_VIEW),slow:$(SDC_VIEW),slow:$(VIEWS)/$*.sdc typical:$(VIEWS)/$*_typical.sdc fast:$(VIEWS)/$*_fast.sdc); do \
		corner=$${view%%:*}; sdc=$${view#*:}; \
		if [ $$corner != slow ] && [ ! -f $$sdc ]; then continue; fi; \
		log=$(VIEWS_CHECK_LOGS)/check_sdc_$$(basename $$sdc .sdc).log; \
		CORNER=$$corner SDC=$$sdc NETLIST=$(VIEWS)/algieba.v BOARD_LOAD=$(BOARD_LOAD_PF) \
			sta -no_splash -exit scripts/check_sdc_view.tcl > $$log 2>&1 || status=1; \
		grep "^sdc view" $$log || { tail -n 20 $$log; echo "sdc view $$sdc: FAIL, no verdict"; status=1; }; \
		grep -q "^sdc view .*: PASS" $$log || status=1; \
	done; \
	exit $$status

# The GDS is judged by a sign-off run's DRC and LVS: SIGNOFF_RUN must name the run that read it.
GDS_VIEW ?= $(VIEWS)/algieba.gds

views-check-gds: $(GDS_VIEW) scripts/check_gds.py
	@python3 scripts/check_gds.py $(GDS_VIEW) $(SIGNOFF_RUN)

# Inputs that the checks must reject, each one edit away from a view

VIEWS_BAD := $(RESULTS)/bad/views

# A view from sign-off without its units line reads in the Liberty's pF. A view written here is
# in pF already, so its units line is changed to fF instead.
ifneq ($(VIEWS_SIGNOFF_RUN),)
SDC_BREAK := sed '/^set_units /d'
SDC_BROKEN := the func constraints without their set_units line
else
SDC_BREAK := sed '1s/-capacitance pF/-capacitance fF/'
SDC_BROKEN := the func constraints with fF in place of pF in their set_units line
endif

# $(call must_fail,TARGET AND VARIABLES,WHAT WAS BROKEN)
must_fail = if $(MAKE) --no-print-directory $(1) VIEWS_CHECK_LOGS=$(VIEWS_BAD) > $(VIEWS_BAD)/$(word 1,$(1)).log 2>&1; then \
		echo "views bad input: $(word 1,$(1)) accepted $(2)"; status=1; \
	else grep -h "FAIL" $(VIEWS_BAD)/$(word 1,$(1)).log | tail -n 1; echo "views bad input: $(word 1,$(1)) rejected $(2)"; fi;

views-bad-inputs: $(VIEW_FILES)
	@mkdir -p $(VIEWS_BAD)
	@awk '/PIN gpio\[3\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 10; $$4 += 10; moved = 0 } { print }' \
		$(VIEWS)/algieba.lef > $(VIEWS_BAD)/pin_moved.lef
	@awk '!done && /^ sg13g2_buf_2 / { sub(/sg13g2_buf_2/, "sg13g2_buf_4"); done = 1 } { print }' \
		$(VIEWS)/algieba_pg.v > $(VIEWS_BAD)/resized_pg.v
	@awk '!done && /^\*D_NET/ { $$3 *= 1.5; done = 1 } { print }' $(VIEWS)/algieba_typical.spef > $(VIEWS_BAD)/typical.spef
	@head -c 1000000 $(VIEWS)/algieba.gds > $(VIEWS_BAD)/cut.gds
	@$(SDC_BREAK) $(VIEWS)/func.sdc > $(VIEWS_BAD)/func_units.sdc
	@status=0; \
	$(call must_fail,views-check-timing-fast TIMING_MODEL=$(VIEWS)/algieba_slow.lib,the slow model in place of the fast one) \
	$(call must_fail,views-check-lef LEF_ABSTRACT=$(VIEWS_BAD)/pin_moved.lef,the pin of gpio[3] moved by 10 um) \
	$(call must_fail,views-check-netlists POWERED_NETLIST=$(VIEWS_BAD)/resized_pg.v,one buffer resized in the netlist with supply pins) \
	$(call must_fail,views-check-parasitics TYPICAL_SPEF=$(VIEWS_BAD)/typical.spef,one net's capacitance raised by half at typical) \
	$(call must_fail,views-check-gds GDS_VIEW=$(VIEWS_BAD)/cut.gds,the GDS cut short after 1 MB) \
	$(call must_fail,views-check-sdc-func SDC_VIEW=$(VIEWS_BAD)/func_units.sdc,$(SDC_BROKEN)) \
	exit $$status

.PHONY: views views-check views-check-timing views-check-lef views-check-netlists views-check-parasitics views-check-sdc \
	views-check-gds views-bad-inputs
