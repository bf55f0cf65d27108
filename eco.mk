# Functional ECO on the released layout: a patched copy of the sources, its synthesis as the
# reference netlist, and the metal-only change of the routed database

ECO_NAME ?= tx_underrun
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.sv tests/*.sv tests/*.v))

# The patched copy: every source copied, then each patch applied to it
$(ECO_BUILD)/sources.hash: $(ECO_SOURCES) $(ECO_PATCHES) design.json scripts/eco_design.py
$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

eco-sources: $(ECO_BUILD)/design.json

.PHONY: eco-sources

# Reference netlist: the patched RTL through the same synthesis as the base
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_RTL_FILES): $(ECO_BUILD)/design.json ;

$(ECO_BUILD)/synth.hash: $(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
$(ECO_BUILD)/synth/algieba.v: $(ECO_BUILD)/synth.hash
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(ECO_RTL_FILES))

eco-synth: $(ECO_BUILD)/synth/algieba.v

.PHONY: eco-synth

# The metal-only change on release 1.1's routed layout, which must be that release's own
ECO_BASE_DEF := $(BUILD)/eco/algieba.def
ECO_BASE_SHA256 := fb97013dca8f992e9bea6bd4b3cd8233d13af721029ec8b4ba3c56cb6fae2333

# $(call eco_guard,DEF): stops unless DEF is release 1.1's layout
eco_guard = test "$$(sha256sum < $(1) | cut -d ' ' -f 1)" = "$(ECO_BASE_SHA256)" \
	|| { echo "ECO guard: $(1) is not release 1.1's layout (SHA-256 $$(sha256sum < $(1) | cut -c 1-12)...)"; exit 1; }

$(ECO_BUILD)/layout.hash: $(ECO_BASE_DEF) flow/tx_underrun.tcl flow/tx_underrun_db.tcl scripts/splice_nets.py
$(ECO_BUILD)/algieba.def: $(ECO_BUILD)/layout.hash
	@$(call eco_guard,$(ECO_BASE_DEF))
	@rm -f $(ECO_BUILD)/scratch.def $(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/spares_used.txt
	$(call layout,flow/tx_underrun.tcl,$(ECO_BUILD)/route.log)
	python3 scripts/splice_nets.py $(ECO_BASE_DEF) $(ECO_BUILD)/scratch.def $@.new $$(cat $(ECO_BUILD)/touched_nets.txt)
	mv $@.new $@
	$(call layout,flow/tx_underrun_db.tcl,$(ECO_BUILD)/database.log)
	$(call extract,$(ECO_BUILD))
	@mkdir -p $(BUILD)/reports
	$(call routed_timing,$(ECO_BUILD),$(BUILD)/reports/tx_underrun_timing)
	$(call picture,$@,layout,$(BUILD)/reports/tx_underrun_layout.png)

$(ECO_BUILD)/gds.hash: $(ECO_BUILD)/algieba.def flow/gds.py flow/fill.py
$(ECO_BUILD)/algieba.gds: $(ECO_BUILD)/gds.hash
	$(call stream,$(ECO_BUILD)/algieba.def,$@,$(ECO_BUILD)/gds.log)

tx_underrun: $(ECO_BUILD)/algieba.gds

# The guard on a copy of release 1.1's layout with one coordinate changed, which it must refuse
eco-guard-bad-input: $(ECO_BASE_DEF)
	@mkdir -p $(ECO_BUILD)/bad
	@sed '0,/FIXED ( \([0-9]*\)0 /s//FIXED ( \11 /' $(ECO_BASE_DEF) > $(ECO_BUILD)/bad/algieba.def
	@! cmp -s $(ECO_BASE_DEF) $(ECO_BUILD)/bad/algieba.def || { echo "ECO guard bad input: FAIL, the copy is unchanged"; exit 1; }
	@$(call eco_guard,$(ECO_BASE_DEF))
	@if ( $(call eco_guard,$(ECO_BUILD)/bad/algieba.def) ); then \
	    echo "ECO guard bad input: FAIL, the changed layout was accepted"; exit 1; fi
	@echo "ECO guard bad input: PASS, release 1.1's layout accepted and the changed copy refused"

.PHONY: tx_underrun eco-guard-bad-input

# Pins, length per layer and vias of each touched net, before and after the ECO
eco-wires: $(ECO_BUILD)/algieba.def scripts/eco_wires.py
	@mkdir -p $(REPORTS)
	python3 scripts/eco_wires.py --before $(ECO_BASE_DEF) --after $< --nets $(ECO_BUILD)/touched_nets.txt \
		--report $(REPORTS)/eco_wires.rpt

.PHONY: eco-wires

# New and removed wires of the ECO against release 1.1, round its touched nets. The layouts are
# read as they stand and are no prerequisites, because their rules sit behind the stage hashes.
ECO_PATCH_PICTURE ?= $(REPORTS)/$(ECO_NAME)_patch.png
ECO_PATCH_INPUTS = $(ECO_BUILD)/algieba.def $(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/spares_used.txt

eco-patch-picture: scripts/patch_picture.py
	@mkdir -p $(dir $(ECO_PATCH_PICTURE))
	$(PYTHON_EXE) scripts/patch_picture.py $(ECO_BASE_DEF:.def=.gds) $(ECO_BUILD)/algieba.gds \
		$(ECO_PATCH_INPUTS) $(ECO_PATCH_PICTURE)

# The ECO's layout compared with itself, which must be refused for want of changed shapes
ECO_PATCH_BAD = $(RESULTS)/bad/eco_patch_picture

eco-patch-picture-bad-input: scripts/patch_picture.py
	@mkdir -p $(ECO_PATCH_BAD)
	@rm -f $(ECO_PATCH_BAD)/same.png
	@if $(PYTHON_EXE) scripts/patch_picture.py $(ECO_BUILD)/algieba.gds $(ECO_BUILD)/algieba.gds \
		$(ECO_PATCH_INPUTS) $(ECO_PATCH_BAD)/same.png > $(ECO_PATCH_BAD)/run.log 2>&1; then \
		echo "ECO patch picture bad input: FAIL, a layout compared with itself was accepted"; exit 1; fi
	@grep -q "no shape on .* differs" $(ECO_PATCH_BAD)/run.log && test ! -e $(ECO_PATCH_BAD)/same.png \
		|| { tail -n 5 $(ECO_PATCH_BAD)/run.log; echo "ECO patch picture bad input: FAIL, refused for another reason"; exit 1; }
	@echo "ECO patch picture bad input: PASS, no changed shape between a layout and itself"

.PHONY: eco-patch-picture eco-patch-picture-bad-input

# The ECO's test on each side of the change. test=tx_underrun of the patched bench must pass on
# the patched RTL, also with the first stage of the write pointer's synchronizer held for one
# edge (tests/tx_crossing_hold.sv, a force that only this run binds in), and must fail on release
# 1.1's RTL; release 1.1's own test must fail on the patched RTL.
ECO_BENCH_DIR = $(RESULTS)/$(ECO_NAME)_bench

# $(call eco_bench,NAME,RTL_ROOT,BENCH_ROOT,EXTRA_FILES): NAME.log, which ends with the exit status
define eco_bench
	@printf '%s\n' $(addprefix $(2),$(RTL_FILES)) $(KIT_CELL_MODELS) $(MACRO_MODELS) \
		$(addprefix $(3),$(filter-out rtl/%,$(BENCH_FILES))) $(4) > $(ECO_BENCH_DIR)/$(1).f
	@$(call simulate,$(ECO_BENCH_DIR)/$(1).f,algieba_tb,1,+test=tx_underrun) > $(ECO_BENCH_DIR)/$(1).log 2>&1; \
		echo "simulator exit status $$?" >> $(ECO_BENCH_DIR)/$(1).log
	@grep -E "^BENCH|held" $(ECO_BENCH_DIR)/$(1).log | sed 's/^/$(1): /'

endef

eco-bench: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	$(call eco_bench,patched,$(ECO_SRC)/,$(ECO_SRC)/,)
	$(call eco_bench,patched_hold,$(ECO_SRC)/,$(ECO_SRC)/,$(ECO_SRC)/tests/tx_crossing_hold.sv)
	$(call eco_bench,patched_test_release11_rtl,,$(ECO_SRC)/,)
	$(call eco_bench,release11_test_patched_rtl,$(ECO_SRC)/,,)
	@status=0; \
	grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/patched.log || { echo "ECO bench: FAIL, the patched test does not pass on the patched RTL"; status=1; }; \
	grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/patched_hold.log && grep -q "held" $(ECO_BENCH_DIR)/patched_hold.log \
		|| { echo "ECO bench: FAIL, the run with the held synchronizer stage does not pass"; status=1; }; \
	grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/patched_test_release11_rtl.log \
		|| { echo "ECO bench: FAIL, the patched test does not fail on release 1.1's RTL"; status=1; }; \
	grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/release11_test_patched_rtl.log \
		|| { echo "ECO bench: FAIL, release 1.1's test does not fail on the patched RTL"; status=1; }; \
	test $$status -eq 0 && echo "ECO bench: PASS, the patched test passes on the patched RTL and each test fails on the other RTL"

.PHONY: eco-bench

# The race benches and their mutants on the patched copy
eco-races: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory race-tests race-mutants race-tests-verilator RACE_ROOT=$(ECO_SRC) \
		RACE_DIR=$(RESULTS)/$(ECO_NAME)_races

.PHONY: eco-races

# Timing at the changed paths: the worst setup and hold paths through the lane step gate's input
# and the spare's inputs, in release 1.1's layout and the ECO's, in func and shift mode
ECO_PATHS_REPORT ?= $(REPORTS)/$(ECO_NAME)_paths.rpt
ECO_PATH_PINS_BEFORE := _34580_/B
ECO_PATH_PINS_AFTER := _34580_/B spare_00_and2_0/A spare_00_and2_0/B

# $(call eco_paths,LAYOUT_FOLDER,PINS,MODE,CORNER)
eco_paths = MODE=$(3) CORNER=$(4) DB=$(1)/algieba.odb SPEF=$(1)/$(4).spef PINS="$(2)" REPORT=$(ECO_PATHS_REPORT) \
	$(call layout_check,scripts/eco_paths.tcl,$(RESULTS)/$(ECO_NAME)_paths.log)

eco-paths: scripts/eco_paths.tcl
	@mkdir -p $(dir $(ECO_PATHS_REPORT))
	@printf '%-6s %-5s %-8s %-24s %8s %8s  %s\n' mode check corner pin slack arrival path > $(ECO_PATHS_REPORT)
	@echo "# release 1.1 ($(ECO_BASE_DEF))" >> $(ECO_PATHS_REPORT)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_paths,$(dir $(ECO_BASE_DEF)),$(ECO_PATH_PINS_BEFORE),$(mode),$(corner)) &&)) true
	@echo "# ECO $(ECO_NAME) ($(ECO_BUILD)/algieba.def)" >> $(ECO_PATHS_REPORT)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_paths,$(ECO_BUILD),$(ECO_PATH_PINS_AFTER),$(mode),$(corner)) &&)) true
	@cat $(ECO_PATHS_REPORT)

.PHONY: eco-paths
