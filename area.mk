# Standard-cell area of releases 1.3 and 1.4 by cause

AREA_DIR ?= $(RESULTS)/area
AREA_REPORT ?= $(REPORTS)/area.rpt

# Release 1.4's layout is rebuilt from its commit as gpio.mk rebuilds release 1.3's, with the same
# care that no variable of this make reaches the copy's make.
AREA_RELEASE14 := c2cae2a
AREA_RELEASE14_DIR := $(BUILD)/release14

$(AREA_RELEASE14_DIR)/algieba/eco/algieba.def:
	rm -rf $(AREA_RELEASE14_DIR)/source
	mkdir -p $(AREA_RELEASE14_DIR)/source
	git archive -o $(AREA_RELEASE14_DIR)/source.tar $(AREA_RELEASE14)
	tar -x -f $(AREA_RELEASE14_DIR)/source.tar -C $(AREA_RELEASE14_DIR)/source
	env -u LAYOUT -u SIGNOFF_RUN -u SIGNOFF_ARGS -u RESULTS -u REPORTS -u BUILD MAKEFLAGS= MAKEOVERRIDES= \
		$(MAKE) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) -C $(AREA_RELEASE14_DIR)/source \
		BUILD=$(abspath $(AREA_RELEASE14_DIR)/algieba) THREADS=$(THREADS) eco

# The build folders that the report reads, by default the two rebuilds. A ready build folder of
# the same commit can be named instead, and then nothing is rebuilt.
AREA_RELEASE13_BUILD ?= $(GPIO_RELEASE_DIR)/algieba
AREA_RELEASE14_BUILD ?= $(AREA_RELEASE14_DIR)/algieba

# $(call area_rebuild,FOLDER,DEFAULT,TARGET): TARGET when FOLDER is the default one
area_rebuild = $(if $(filter $(abspath $(2)),$(abspath $(1))),$(3))

# The release runs full-13 and full-15: SHA-256 of their ECO DEFs, and the commits that wrote
# their figures to runs/signoff.csv
AREA_RELEASE13_SHA256 := 0317928511fbf3aa0b21d58bc651767ed01c7eab136d128375a689cee3280822
AREA_RELEASE14_SHA256 := 45afabcc52eea8b51cb5c8cb11b38bd4c08bebc24c036dc0f4237a7e29d379fe
AREA_RELEASE13_RECORD := fea4075
AREA_RELEASE14_RECORD := ed49ac9

# $(call area_classes,DEF,OUT): OUT.tsv with every standard cell of DEF and its class, and
# masters.tsv beside it
area_classes = DEF=$(1) CELLS=$(2).tsv MASTERS=$(dir $(2))masters.tsv $(call layout_check,scripts/area_classes.tcl,$(2).log)

# $(call area_signoff,COMMIT,ECO_FOLDER,OUT,CHECKS): a sign-off run of CHECKS (placement, which gives
# cell_area_um2, and for release 1.4 parasitics too, which the static tree rule reads) on
# ECO_FOLDER/signoff.odb, in a copy of the commit whose configuration reads that file
define area_signoff
	@rm -rf $(3)/project $(3)/signoff
	@mkdir -p $(3)/project/build/algieba
	@git archive $(1) | tar -x -C $(3)/project
	@ln -sfn $(abspath $(2)) $(3)/project/build/algieba/eco
	@cd $(3)/project && $(SIGNOFF) run signoff/algieba.toml -j $(CHECK_THREADS) --only $(4) \
		--out $(abspath $(3))/signoff > $(abspath $(3))/signoff.log 2>&1 \
		|| { tail -n 20 $(abspath $(3))/signoff.log; exit 1; }
endef

# $(call area_recorded,COMMIT): cell_area_um2 in runs/signoff.csv of COMMIT
area_recorded = $$(git show $(1):runs/signoff.csv | awk -F, '$$1 == "algieba" && $$2 == "cell_area_um2" { print $$3 }')

# $(call area_table,TITLE,BUILD_FOLDER,OUT,DATABASE_ARGS,SIGNOFF_JSON,RECORD,SHA256): OUT.rpt
area_table = python3 scripts/area_report.py --title "$(1)" --netlist $(2)/synth/algieba.v --masters $(3)/masters.tsv \
	$(4) --signoff $(5) --recorded "$(call area_recorded,$(6))" --def $(2)/eco/algieba.def --release-sha256 $(7) --out $(3).rpt

AREA_RELEASE13_TITLE = Release 1.3, commit $(GPIO_RELEASE), run full-13 rebuilt from its commit
AREA_RELEASE14_TITLE = Release 1.4, commit $(AREA_RELEASE14), run full-15 rebuilt from its commit
AREA_RELEASE13_DATABASES = --database final=$(AREA_DIR)/release13/final.tsv \
	--database "eco_1=none:release 1.3 ran one ECO round" --database eco=$(AREA_DIR)/release13/eco.tsv
AREA_RELEASE14_DATABASES = $(foreach stage,final eco_1 eco,--database $(stage)=$(AREA_DIR)/release14/$(stage).tsv)

area-release13: scripts/area_classes.tcl scripts/area_report.py \
	$(call area_rebuild,$(AREA_RELEASE13_BUILD),$(GPIO_RELEASE_DIR)/algieba,$(GPIO_RELEASE_DIR)/algieba/netlists/eco/algieba.v)
	@rm -rf $(AREA_DIR)/release13 $(AREA_DIR)/release13.rpt
	@mkdir -p $(AREA_DIR)/release13
	@$(foreach stage,final eco,$(call area_classes,$(AREA_RELEASE13_BUILD)/$(stage)/algieba.def,$(AREA_DIR)/release13/$(stage)) &&) true
	$(call area_signoff,$(GPIO_RELEASE),$(AREA_RELEASE13_BUILD)/eco,$(AREA_DIR)/release13,placement)
	@$(call area_table,$(AREA_RELEASE13_TITLE),$(AREA_RELEASE13_BUILD),$(AREA_DIR)/release13,$(AREA_RELEASE13_DATABASES),$(AREA_DIR)/release13/signoff/report.json,$(AREA_RELEASE13_RECORD),$(AREA_RELEASE13_SHA256))

area-release14: scripts/area_classes.tcl scripts/area_report.py \
	$(call area_rebuild,$(AREA_RELEASE14_BUILD),$(AREA_RELEASE14_DIR)/algieba,$(AREA_RELEASE14_DIR)/algieba/eco/algieba.def)
	@rm -rf $(AREA_DIR)/release14 $(AREA_DIR)/release14.rpt
	@mkdir -p $(AREA_DIR)/release14
	@$(foreach stage,final eco_1 eco,$(call area_classes,$(AREA_RELEASE14_BUILD)/$(stage)/algieba.def,$(AREA_DIR)/release14/$(stage)) &&) true
	$(call area_signoff,$(AREA_RELEASE14),$(AREA_RELEASE14_BUILD)/eco,$(AREA_DIR)/release14,placement$(,)parasitics)
	@$(call area_table,$(AREA_RELEASE14_TITLE),$(AREA_RELEASE14_BUILD),$(AREA_DIR)/release14,$(AREA_RELEASE14_DATABASES),$(AREA_DIR)/release14/signoff/report.json,$(AREA_RELEASE14_RECORD),$(AREA_RELEASE14_SHA256))

# The layout in LAYOUT's build folder, against the sign-off run on it
AREA_CURRENT_TITLE = This layout, $(if $(RUN_NAME),run $(RUN_NAME)$(,) )commit $(RUN_COMMIT)
AREA_CURRENT_DATABASES = $(foreach stage,final eco_1 eco,--database $(stage)=$(AREA_DIR)/current/$(stage).tsv)

area-current: scripts/area_classes.tcl scripts/area_report.py
	@test -s $(BUILD)/eco/algieba.def -a -s $(SIGNOFF_RUN)/report.json || { echo "area report: FAIL, no ECO database or sign-off run in $(BUILD)"; exit 1; }
	@rm -rf $(AREA_DIR)/current $(AREA_DIR)/current.rpt
	@mkdir -p $(AREA_DIR)/current
	@$(foreach stage,final eco_1 eco,$(call area_classes,$(BUILD)/$(stage)/algieba.def,$(AREA_DIR)/current/$(stage)) &&) true
	@python3 scripts/area_report.py --title "$(AREA_CURRENT_TITLE)" --netlist $(BUILD)/synth/algieba.v \
		--masters $(AREA_DIR)/current/masters.tsv $(AREA_CURRENT_DATABASES) --signoff $(SIGNOFF_RUN)/report.json \
		--def $(BUILD)/eco/algieba.def --out $(AREA_DIR)/current.rpt

area-report: area-release13 area-release14 area-current
	@mkdir -p $(dir $(AREA_REPORT))
	@cat $(AREA_DIR)/release13.rpt > $(AREA_REPORT)
	@echo >> $(AREA_REPORT)
	@cat $(AREA_DIR)/release14.rpt >> $(AREA_REPORT)
	@echo >> $(AREA_REPORT)
	@cat $(AREA_DIR)/current.rpt >> $(AREA_REPORT)
	@cat $(AREA_REPORT)
	@echo "area report: PASS, every cell in one class and each ECO total equal to its sign-off run's cell_area_um2"

# Inputs that the report must refuse, on release 1.4's databases as the last report read them: a
# build folder without its ECO database, a copy of the ECO DEF with a cell that no step names and
# synthesis did not make and a tree builder's cell on no tree, and a sign-off figure 10 um2 off
# the total
AREA_BAD = $(RESULTS)/bad/area

# $(call area_refused,CASE,MESSAGE): CASE.log must hold MESSAGE and no CASE.rpt may be written
define area_refused
	@grep -q '$(2)' $(AREA_BAD)/$(1).log && test ! -e $(AREA_BAD)/$(1).rpt \
		|| { tail -n 5 $(AREA_BAD)/$(1).log; echo "area report bad input $(1): FAIL, not refused for this"; exit 1; }
	@echo "area report bad input $(1): refused, $$(grep -o '$(2).*' $(AREA_BAD)/$(1).log | head -n 1 | cut -c 1-100)"

endef

area-report-bad-input: scripts/area_classes.tcl scripts/area_report.py
	@test -s $(AREA_DIR)/release14/eco.tsv -a -s $(AREA_DIR)/release14/signoff/report.json \
		|| { echo "area report bad input: FAIL, run make area-report first ($(AREA_DIR)/release14)"; exit 1; }
	@rm -rf $(AREA_BAD)
	@mkdir -p $(AREA_BAD)/missing/eco $(AREA_BAD)/unknown
	@if ($(call area_classes,$(AREA_BAD)/missing/eco/algieba.def,$(AREA_BAD)/missing)) > /dev/null 2>&1; then \
		echo "area report bad input missing: FAIL, accepted"; exit 1; fi
	$(call area_refused,missing,no DEF)
	@awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 + 2 } \
		/^END COMPONENTS/ { print "- unnamed_cell_0 sg13g2_buf_1 + PLACED ( 400000 400000 ) N ;"; \
			print "- clkbuf_stray_0 sg13g2_buf_8 + PLACED ( 400000 403780 ) N ;" } { print }' \
		$(AREA_RELEASE14_BUILD)/eco/algieba.def > $(AREA_BAD)/unknown/algieba.def
	@$(call area_classes,$(AREA_BAD)/unknown/algieba.def,$(AREA_BAD)/unknown/eco)
	@if $(call area_table,unknown cell,$(AREA_RELEASE14_BUILD),$(AREA_BAD)/unknown,--database eco=$(AREA_BAD)/unknown/eco.tsv,$(AREA_DIR)/release14/signoff/report.json,$(AREA_RELEASE14_RECORD),$(AREA_RELEASE14_SHA256)) \
		> $(AREA_BAD)/unknown.log 2>&1; then echo "area report bad input unknown: FAIL, accepted"; exit 1; fi
	$(call area_refused,unknown,cells in no class: 2. first unnamed_cell_0 .*clkbuf_stray_0 (sg13g2_buf_8): unknown tree cell)
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['cell_area_um2'] += 10; \
		json.dump(report, open(sys.argv[2], 'w'))" $(AREA_DIR)/release14/signoff/report.json $(AREA_BAD)/signoff.json
	@mkdir -p $(AREA_BAD)/figure
	@cp $(AREA_DIR)/release14/masters.tsv $(AREA_BAD)/figure/masters.tsv
	@if $(call area_table,sign-off figure,$(AREA_RELEASE14_BUILD),$(AREA_BAD)/figure,--database eco=$(AREA_DIR)/release14/eco.tsv,$(AREA_BAD)/signoff.json,$(AREA_RELEASE14_RECORD),$(AREA_RELEASE14_SHA256)) \
		> $(AREA_BAD)/figure.log 2>&1; then echo "area report bad input figure: FAIL, accepted"; exit 1; fi
	$(call area_refused,figure,is not the sign-off run)
	@echo "area report bad input: PASS, the three bad inputs were refused"

.PHONY: area-release13 area-release14 area-current area-report area-report-bad-input
