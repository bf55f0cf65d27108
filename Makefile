# Algieba-DSP: synthesis and layout

BUILD ?= build/algieba
THREADS ?= 8
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MODES := func shift mbist

# The routed layout that the own checks, reports and hand-off views read: the signed-off stage
LAYOUT ?= $(BUILD)/eco

# Build folder lock
#
# The first make in a build folder takes BUILD_LOCK while it reads this file, before it looks
# at any target, and a background waitpid keeps it until that make exits. Another run in the
# same folder waits here and then finds the stages up to date. Makes started by a recipe see
# the folder in BUILD_LOCKS and do not lock it again, and a dry run (-n) takes no lock.
BUILD_LOCK := $(abspath $(BUILD))/make.lock

ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
ifeq ($(filter $(realpath $(BUILD_LOCK)),$(BUILD_LOCKS)),)
build_lock_holder := $(shell mkdir -p $(dir $(BUILD_LOCK)) && exec 9>>$(BUILD_LOCK) \
	&& { flock -n 9 || { echo "Waiting for $(BUILD_LOCK), held by another make run" >&2; flock 9; }; } \
	&& { waitpid -t 0.01 $$PPID; test $$? -eq 3; } \
	&& { waitpid $$PPID < /dev/null > /dev/null 2>&1 & echo $$!; })
ifeq ($(build_lock_holder),)
$(error Could not lock $(BUILD_LOCK))
endif
export BUILD_LOCKS := $(strip $(BUILD_LOCKS) $(realpath $(BUILD_LOCK)))
endif
endif

# A long run gives the lock back once the stages that it needs are built, so that the lock
# covers the stage chain and the sign-off runs after it can overlap.
release_build_lock = $(if $(build_lock_holder),kill $(build_lock_holder) 2> /dev/null || true,true)

# A make that such a run starts afterwards takes the lock again for itself, so that it waits
# for any other run that holds it before it hashes the stages.
after_release = $(if $(build_lock_holder),BUILD_LOCKS=)

all: place

include tools/tools.mk
include ci.mk
include checks.mk
include races.mk
include em.mk
include handoff.mk
include views.mk
include spares.mk
include reports.mk
include branches.mk
include picture.mk
include noise.mk
include wirefit.mk
include gpio.mk
include area.mk
include resetpicture.mk
include treerule.mk
include treedrivers.mk
include padrow.mk

synth: $(BUILD)/synth/algieba.v
floorplan: $(BUILD)/floorplan.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/reports/timing.done
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
final: $(BUILD)/final/algieba.def
gds: $(BUILD)/final/algieba.gds
eco: $(BUILD)/eco/algieba.gds

# Each stage reruns when the hash of its inputs changes, whatever their dates.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.hash: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
$(BUILD)/synth/algieba.v: $(BUILD)/synth.hash
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_FILES))

$(BUILD)/floorplan.hash: $(BUILD)/synth/algieba.v flow/kit.tcl flow/floorplan.tcl
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(BUILD)/scan_swap.hash: $(BUILD)/floorplan.odb flow/kit.tcl flow/scan_swap.tcl
$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.hash
	$(call layout,flow/scan_swap.tcl,$(BUILD)/scan_swap.log)

$(BUILD)/power_grid.hash: $(BUILD)/scan_swap.odb flow/kit.tcl flow/power_grid.tcl
$(BUILD)/power_grid.odb: $(BUILD)/power_grid.hash
	$(call layout,flow/power_grid.tcl,$(BUILD)/power_grid.log)

$(BUILD)/global_place.hash: $(BUILD)/power_grid.odb flow/kit.tcl flow/global_place.tcl $(CONSTRAINTS)
$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call layout,flow/global_place.tcl,$(BUILD)/global_place.log)

$(BUILD)/scan_stitch.hash: $(BUILD)/global_place.odb flow/kit.tcl flow/scan_stitch.tcl $(CONSTRAINTS)
$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.hash
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/scan_stitch.log)

$(BUILD)/spares.hash: $(BUILD)/scan_stitch.odb flow/kit.tcl flow/regions.tcl flow/spares.tcl
$(BUILD)/spares.odb: $(BUILD)/spares.hash
	$(call layout,flow/spares.tcl,$(BUILD)/spares.log)

$(BUILD)/detail_place.hash: $(BUILD)/spares.odb flow/kit.tcl flow/regions.tcl flow/detail_place.tcl $(CONSTRAINTS)
$(BUILD)/detail_place.odb: $(BUILD)/detail_place.hash
	$(call layout,flow/detail_place.tcl,$(BUILD)/detail_place.log)

$(BUILD)/timing.hash: $(BUILD)/detail_place.odb flow/kit.tcl flow/placed_timing.tcl $(CONSTRAINTS)
$(BUILD)/reports/timing.done: $(BUILD)/timing.hash
	@mkdir -p $(@D)
	@rm -f $(@D)/timing_summary.txt
	$(foreach mode,$(MODES),MODE=$(mode) $(call layout,flow/placed_timing.tcl,$(BUILD)/placed_timing_$(mode).log) &&) true
	@cat $(@D)/timing_summary.txt
	@touch $@

# Clock tree to routed database

LATE_STAGE := flow/corners.tcl flow/modes.tcl flow/clock_network.tcl flow/repair.tcl flow/regions.tcl flow/wire_rc.tcl \
	flow/root_delay.tcl flow/static_tree_sizes.tcl $(CONSTRAINTS) \
	$(sort $(wildcard tools/hooks/*.tcl))

$(BUILD)/cts.hash: $(BUILD)/detail_place.odb flow/cts.tcl $(LATE_STAGE)
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	@mkdir -p $(BUILD)/reports
	$(call layout,flow/cts.tcl,$(BUILD)/cts.log)

$(BUILD)/global_route.hash: $(BUILD)/cts.odb flow/global_route.tcl $(LATE_STAGE)
$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	$(call layout,flow/global_route.tcl,$(BUILD)/global_route.log)
	$(call picture,$(BUILD)/global_route.def,congestion,$(BUILD)/reports/congestion.png)

$(BUILD)/detail_route.hash: $(BUILD)/global_route.odb flow/detail_route.tcl $(LATE_STAGE)
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.hash
	$(call layout,flow/detail_route.tcl,$(BUILD)/detail_route.log)

# Final database, its parasitics and timing

$(BUILD)/final.hash: $(BUILD)/detail_route.odb flow/final.tcl $(LATE_STAGE)
$(BUILD)/final/algieba.def: $(BUILD)/final.hash
	$(call layout,flow/final.tcl,$(BUILD)/final.log)
	$(call extract,$(BUILD)/final)
	$(call routed_timing,$(BUILD)/final,$(BUILD)/reports/final_timing)

$(BUILD)/final/gds.hash: $(BUILD)/final/algieba.def flow/gds.py flow/fill.py
$(BUILD)/final/algieba.gds: $(BUILD)/final/gds.hash
	$(call stream,$(BUILD)/final/algieba.def,$@,$(BUILD)/final/gds.log)

# Noise thresholds of the pins that the final database's static and clock nets reach, which the
# clock leaf balancing asks before it weakens a leaf
$(BUILD)/noise/thresholds.tsv: $(BUILD)/final/algieba.def scripts/noise_report.py scripts/noise_thresholds.py
	$(MAKE) --no-print-directory noise-thresholds NOISE_DEF=$(BUILD)/final/algieba.def NOISE_DIR=$(BUILD)/noise \
		NOISE_THRESHOLDS=$@ NOISE_THREADS=$(THREADS)

# ECO on the final database, in two rounds

# The first round's reroute took up to 0.25 ns from the paths that it had repaired, so a second
# round repairs the first one's extracted result.
# The static tree drivers that the first round enlarges: those whose nets are over half their
# threshold on the final database, and the router's named worst net
$(BUILD)/tree_drivers.txt: $(BUILD)/final/algieba.def $(BUILD)/noise/thresholds.tsv scripts/noise_report.py \
		scripts/tree_drivers.py flow/tree_crosstalk.tcl $(wildcard tools/hooks/tree_crosstalk.tcl)
	python3 scripts/noise_report.py --def $(BUILD)/final/algieba.def --thresholds $(BUILD)/noise/thresholds.tsv \
		--spef slow=$(BUILD)/final/slow.spef --spef fast=$(BUILD)/final/fast.spef --jobs $(THREADS) \
		--report $(BUILD)/noise/final.rpt --tsv $(BUILD)/noise/final.tsv > /dev/null || test $$? -eq 1
	rm -f $(BUILD)/tree_crosstalk.txt
	for round in $$(seq 60); do \
		$(call layout,flow/tree_crosstalk.tcl,$(BUILD)/tree_crosstalk.log) || exit 1; \
		grep -q '^\(left\|not run\)' $(BUILD)/tree_crosstalk.txt && break; \
	done; grep -q '^\(left\|not run\)' $(BUILD)/tree_crosstalk.txt
	python3 scripts/tree_drivers.py $(BUILD)/noise/final.tsv --def $(BUILD)/final/algieba.def \
		--thresholds $(BUILD)/noise/thresholds.tsv --spef slow=$(BUILD)/final/slow.spef \
		--spef fast=$(BUILD)/final/fast.spef --router $(BUILD)/tree_crosstalk.txt --jobs $(THREADS) --out $@

$(BUILD)/eco.hash: $(BUILD)/final/algieba.def $(BUILD)/noise/thresholds.tsv $(BUILD)/tree_drivers.txt \
	flow/clock_leaves.tcl flow/clock_leaves_apply.tcl flow/tree_drivers_apply.tcl \
	flow/eco.tcl flow/extract.tcl scripts/noise_report.py $(LATE_STAGE)
$(BUILD)/eco/algieba.def: $(BUILD)/eco.hash
	@mkdir -p $(BUILD)/eco_1 $(BUILD)/eco
	LEAF_CLOCK=spi_sclk $(call layout,flow/clock_leaves.tcl,$(BUILD)/clock_leaves_spi_sclk.log)
	LEAF_EARLIER=$(BUILD)/clock_leaves_spi_sclk.txt $(call layout,flow/clock_leaves.tcl,$(BUILD)/clock_leaves.log)
	ECO_FROM=$(BUILD)/final ECO_TO=$(BUILD)/eco_1 $(call layout,flow/eco.tcl,$(BUILD)/eco_1.log)
	$(call extract,$(BUILD)/eco_1)
	ECO_FROM=$(BUILD)/eco_1 ECO_TO=$(BUILD)/eco $(call layout,flow/eco.tcl,$(BUILD)/eco.log)
	$(call extract,$(BUILD)/eco)
	rm -f $(BUILD)/reports/eco_crosstalk.txt
	CROSSTALK_FROM=$(BUILD)/eco CROSSTALK_ONCE=1 TREE_CROSSTALK=$(BUILD)/reports/eco_crosstalk.txt \
		$(call layout,flow/tree_crosstalk.tcl,$(BUILD)/eco_crosstalk.log)
	$(call routed_timing,$(BUILD)/eco,$(BUILD)/reports/eco_timing)
	$(call picture,$@,layout,$(BUILD)/reports/layout.png)

$(BUILD)/eco/gds.hash: $(BUILD)/eco/algieba.def flow/gds.py flow/fill.py
$(BUILD)/eco/algieba.gds: $(BUILD)/eco/gds.hash
	$(call stream,$(BUILD)/eco/algieba.def,$@,$(BUILD)/eco/gds.log)

check-clock-trunks: $(LAYOUT)/algieba.def
	@mkdir -p $(REPORTS)
	DEF=$(or $(DEF),$<) REPORT=$(REPORTS)/clock_trunk_width.rpt $(call layout,scripts/clock_trunk_width.tcl,$(RESULTS)/clock_trunk_width.log)

# $(call routed_timing,FOLDER,REPORT): timing of FOLDER/algieba.odb on FOLDER/*.spef
routed_timing = DB=$(1)/algieba.odb PARASITICS=$(1) REPORT=$(2) $(call layout,flow/routed_timing.tcl,$(2).log) && cat $(2).txt

# Pictures, parasitics and streams, with the open tools

# $(call picture,DEF,KIND,PNG): KIND is layout or congestion
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) KIND=$(2) IMAGE=$(3) WIDTH=800 \
	openroad -exit -no_splash flow/picture.tcl > $(3:.png=.log) 2>&1 || { tail -n 20 $(3:.png=.log); exit 1; }

# $(call extract,FOLDER): FOLDER/slow.spef and fast.spef from FOLDER/algieba.def
extract = DEF=$(1)/algieba.def OUT=$(1) openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl \
	> $(1)/extract.log 2>&1 || { tail -n 20 $(1)/extract.log; exit 1; }

# $(call stream,DEF,GDS,LOG): cells, pads and SRAMs merged with the routed DEF and the seal ring, then fill
stream = { PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	-rd def=$(1) -rd gds=$(2:.gds=.merged.gds) -r flow/gds.py \
	&& python3 flow/fill.py $(2:.gds=.merged.gds) $(2) $(THREADS) && rm $(2:.gds=.merged.gds); } \
	> $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

check-floorplan: $(BUILD)/scan_swap.odb $(BUILD)/detail_place.odb
	CHECK_STAGE=floorplan $(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_start.log)
	@grep -E '^(PASS|FAIL) ' $(BUILD)/check_floorplan_start.log
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(BUILD)/reports $(BUILD)/final $(BUILD)/eco_1 $(BUILD)/eco $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.guide $(BUILD)/*.log $(BUILD)/*.hash

FORCE:
.PHONY: all synth floorplan spares place cts route final gds eco check-floorplan check-clock-trunks clean FORCE
