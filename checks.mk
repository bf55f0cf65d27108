# The project's own checks: equivalence, reset and scan simulations, scan balance

# The layout folder is set in the Makefile
LAYOUT_NAME := $(notdir $(abspath $(LAYOUT)))
LAYOUT_NETLIST := $(BUILD)/netlists/$(LAYOUT_NAME)/algieba.v

# The layout's netlist is named after its folder alone, so a layout outside BUILD could be
# judged by the netlist of another layout of the same name.
ifneq ($(abspath $(LAYOUT)/..),$(abspath $(BUILD)))
$(error LAYOUT=$(LAYOUT) is not a folder of BUILD=$(BUILD))
endif

# LAYOUT named on the command line moves the checks that CI runs on the placed layout onto it
ON_LAYOUT := $(filter command line environment override,$(origin LAYOUT))

# Reports, views and the checks' work folders go below RESULTS, which can be pointed elsewhere to
# keep the results of two layouts apart
RESULTS ?= $(BUILD)
REPORTS ?= $(RESULTS)/reports

KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PLACED_NETLIST := $(BUILD)/netlists/detail_place.v
FINAL_NETLIST := $(BUILD)/netlists/final/algieba.v

# Pads and SRAMs from the kit's models
MACRO_MODELS := $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
KIT_CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Netlists of layout databases, without the pad ring's bond pads, corners and fillers
$(BUILD)/netlists/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(call layout_check,scripts/write_netlist.tcl,$(@:.v=.log))

# Equivalence with the RTL, of the placed netlist or the layout's

EQUIV_NETLIST ?= $(if $(ON_LAYOUT),$(LAYOUT_NETLIST),$(PLACED_NETLIST))

equiv: $(EQUIV_NETLIST)
	$(call equivalence,$<,$(RESULTS)/equiv,$(RTL_FILES))

# Four-state reset simulation on the RTL and on each netlist, the synthesized one and the placed
# or the layout's

XCHECK_NETLISTS ?= $(BUILD)/synth/algieba.v $(if $(ON_LAYOUT),$(LAYOUT_NETLIST),$(PLACED_NETLIST) \
	$(if $(wildcard $(BUILD)/final/algieba.odb),$(FINAL_NETLIST)))
XCHECK_DIR := $(RESULTS)/reset_xcheck

# $(call reset_xcheck,NAME,DESIGN_FILES)
define reset_xcheck
	@printf '%s\n' $(2) $(KIT_CELL_MODELS) $(MACRO_MODELS) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/$(1).f
	@$(call simulate,$(XCHECK_DIR)/$(1).f,reset_xcheck_tb,1) > $(XCHECK_DIR)/$(1).log 2>&1 \
		|| { grep -m 10 ERROR $(XCHECK_DIR)/$(1).log; tail -n 3 $(XCHECK_DIR)/$(1).log; exit 1; }
	@grep 'RESET XCHECK' $(XCHECK_DIR)/$(1).log | sed 's/^/$(1): /'
	@grep -q 'RESET XCHECK PASS' $(XCHECK_DIR)/$(1).log

endef

reset-xcheck: $(XCHECK_NETLISTS) $(RTL_FILES)
	@mkdir -p $(XCHECK_DIR)
	$(call reset_xcheck,rtl,$(RTL_FILES))
	$(foreach netlist,$(XCHECK_NETLISTS),$(call reset_xcheck,$(subst /,_,$(patsubst $(BUILD)/%.v,%,$(netlist))),$(netlist)))

# Scan shift, capture and unload through the six chains. SCAN_DB and SCAN_NETLIST must be the same
# layout: the order of the chains is read from the first, and the second is simulated.

SCAN_DB ?= $(if $(ON_LAYOUT),$(LAYOUT)/algieba.odb,$(BUILD)/detail_place.odb)
SCAN_NETLIST ?= $(if $(ON_LAYOUT),$(LAYOUT_NETLIST),$(PLACED_NETLIST))
SCAN_DIR := $(RESULTS)/scan_sim

$(SCAN_DIR)/cells.v: $(STDCELL_LIB)
	@mkdir -p $(@D)
	$(call cell_models,$<,$@)

scan-sim: $(SCAN_DB) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v \
		tests/scan_sim_tb.sv tests/clock_gate_model.v
	SCAN_DB=$(SCAN_DB) SCAN_ORDER=$(SCAN_DIR)/order.txt \
		$(call layout_check,scripts/scan_order.tcl,$(SCAN_DIR)/order.log)
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_DIR)/cells.v tests/clock_gate_model.v $(MACRO_MODELS) \
		tests/scan_sim_tb.sv > $(SCAN_DIR)/files.f
	@$(call simulate,$(SCAN_DIR)/files.f,scan_sim_tb,1,+order=$(SCAN_DIR)/order.txt) > $(SCAN_DIR)/sim.log 2>&1 \
		|| { grep -m 10 ERROR $(SCAN_DIR)/sim.log; tail -n 3 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -E "^(chains|capture|spare flops|SCAN SIM)" $(SCAN_DIR)/sim.log
	@grep -q "SCAN SIM PASS" $(SCAN_DIR)/sim.log

# Chain lengths and balance, from the floorplan check's scan lines

scan-report: $(SCAN_DB)
	@mkdir -p $(REPORTS)
	@CHECK_DB=$(SCAN_DB) $(call layout_verdict,scripts/check_floorplan.tcl,$(REPORTS)/scan_report.log)
	@awk '/^(PASS|FAIL) +scan_/ { print; lines++; if ($$1 != "PASS") failed++ } \
		END { if (lines != 2 || failed) { print "scan report: FAIL"; exit 1 } print "scan report: PASS" }' \
		$(REPORTS)/scan_report.log

# Memory BIST fault case on the layout's netlist. The bench's BIST run must pass on the netlist as
# it is, and fail with tests/bist_fault.sv, which holds bit 17 of Y bank 2's read data at 0: both
# of its BIST runs must then read BIST_PASS as 2ff (Y2 failed, the other nine passed), with no
# other error. BIST_FAULT_ARGS=+no_fault takes the fault out, which the check must then reject.

BIST_FAULT_NETLIST ?= $(LAYOUT_NETLIST)
BIST_FAULT_ARGS ?=
BIST_DIR := $(RESULTS)/bist_fault
BENCH_FILES := rtl/dsp_pkg.sv model/algieba_asm_pkg.sv model/algieba_model_pkg.sv \
	tb/algieba_bench_pkg.sv tb/algieba_bench_model_pkg.sv tb/spi_host.sv tb/tdm_source.sv tb/tdm_sink.sv \
	$(sort $(wildcard tb/test_*.sv)) tb/algieba_tb.sv

bist-fault: $(BIST_FAULT_NETLIST) $(SCAN_DIR)/cells.v \
		tests/bist_fault.sv tests/clock_gate_model.v $(BENCH_FILES)
	@mkdir -p $(BIST_DIR)
	@printf '%s\n' -DFUNCTIONAL $(BIST_FAULT_NETLIST) $(SCAN_DIR)/cells.v tests/clock_gate_model.v \
		$(MACRO_MODELS) $(BENCH_FILES) > $(BIST_DIR)/clean.f
	@cp $(BIST_DIR)/clean.f $(BIST_DIR)/fault.f
	@echo tests/bist_fault.sv >> $(BIST_DIR)/fault.f
	@$(call simulate,$(BIST_DIR)/clean.f,algieba_tb,1,+test=bist) > $(BIST_DIR)/clean.log 2>&1; \
		grep -q "^BENCH PASS" $(BIST_DIR)/clean.log || { tail -n 5 $(BIST_DIR)/clean.log; echo "bist fault: FAIL, the run without the fault does not pass"; exit 1; }
	@$(call simulate,$(BIST_DIR)/fault.f,algieba_tb,1,+test=bist $(BIST_FAULT_ARGS)) > $(BIST_DIR)/fault.log 2>&1; \
		grep "^ERROR\|^BENCH" $(BIST_DIR)/fault.log; \
		test "$$(grep -c '^ERROR.*BIST_PASS of all ten SRAMs: got 2ff, expected 3ff$$' $(BIST_DIR)/fault.log)" -eq 2 \
		&& grep -q "^BENCH FAIL 2 errors in bist$$" $(BIST_DIR)/fault.log \
		|| { echo "bist fault: FAIL, the stuck bit in Y bank 2 was not reported as expected"; exit 1; }
	@echo "bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone"

# test_mode changed while rst_n is low, on the layout's netlist: every flop must keep its reset
# state and no SRAM may be accessed. It runs with the Liberty-made cell models of the scan
# simulation and with the kit's own. The bad input makes the same changes with rst_n released,
# which the check must reject.

TEST_MODE_NETLIST ?= $(LAYOUT_NETLIST)
TEST_MODE_DIR := $(RESULTS)/test_mode_reset
TEST_MODE_INPUTS := $(TEST_MODE_DIR)/flops.txt $(SCAN_DIR)/cells.v \
	tests/clock_gate_model.v tests/test_mode_reset_tb.sv
LIBERTY_CELL_MODELS := $(SCAN_DIR)/cells.v tests/clock_gate_model.v

$(TEST_MODE_DIR)/flops.txt: $(TEST_MODE_NETLIST) $(STDCELL_LIB) scripts/list_flops.py
	@mkdir -p $(@D)
	python3 scripts/list_flops.py $(STDCELL_LIB) $(TEST_MODE_NETLIST) $@

# $(call test_mode_files,NAME,CELL_MODELS)
test_mode_files = printf '%s\n' -DFUNCTIONAL $(TEST_MODE_NETLIST) $(2) $(MACRO_MODELS) \
	tests/test_mode_reset_tb.sv > $(TEST_MODE_DIR)/$(1).f

# $(call test_mode_reset,NAME,CELL_MODELS)
define test_mode_reset
	@$(call test_mode_files,$(1),$(2))
	@$(call simulate,$(TEST_MODE_DIR)/$(1).f,test_mode_reset_tb,1,+flops=$(TEST_MODE_DIR)/flops.txt +change_in_reset=1) \
		> $(TEST_MODE_DIR)/$(1).log 2>&1 || { grep -m 10 ERROR $(TEST_MODE_DIR)/$(1).log; tail -n 3 $(TEST_MODE_DIR)/$(1).log; exit 1; }
	@grep -E "^(case|flops compared|SRAM clock|TEST MODE RESET)" $(TEST_MODE_DIR)/$(1).log | sed 's/^/$(1): /'
	@grep -q "^TEST MODE RESET PASS" $(TEST_MODE_DIR)/$(1).log

endef

test-mode-reset: $(TEST_MODE_INPUTS)
	$(call test_mode_reset,liberty_models,$(LIBERTY_CELL_MODELS))
	$(call test_mode_reset,kit_models,$(KIT_CELL_MODELS))

test-mode-reset-bad-input: $(TEST_MODE_INPUTS)
	@$(call test_mode_files,bad_input,$(LIBERTY_CELL_MODELS))
	@$(call simulate,$(TEST_MODE_DIR)/bad_input.f,test_mode_reset_tb,1,+flops=$(TEST_MODE_DIR)/flops.txt +change_in_reset=0) \
		> $(TEST_MODE_DIR)/bad_input.log 2>&1; \
		grep -E "^(case|flops compared|SRAM clock|TEST MODE RESET)" $(TEST_MODE_DIR)/bad_input.log; \
		grep -q "^TEST MODE RESET FAIL: [1-9][0-9]* faults .* with rst_n high$$" $(TEST_MODE_DIR)/bad_input.log \
		|| { echo "test mode reset bad input: FAIL, the changes with rst_n high were not rejected"; exit 1; }
	@echo "test mode reset bad input: PASS, the changes with rst_n high were rejected"

# Inputs that the checks above must reject, each one edit away from the placed layout

BAD_DIR := $(BUILD)/bad

bad-inputs: $(PLACED_NETLIST) $(BUILD)/detail_place.odb
	@mkdir -p $(BAD_DIR)
	SCAN_DB=$(BUILD)/detail_place.odb SCAN_ORDER=$(BAD_DIR)/order.txt \
		$(call layout_check,scripts/scan_order.tcl,$(BAD_DIR)/order.log)
	tclsh tests/cases/bad_netlists.tcl $(PLACED_NETLIST) $(BAD_DIR)/order.txt $(BAD_DIR)
	SCAN_DB=$(BUILD)/detail_place.odb SCAN_ORDER=$(BAD_DIR)/order.txt CUT_AT=half BAD_DB=$(BAD_DIR)/recut_half.odb \
		$(call layout_check,tests/cases/recut_chain.tcl,$(BAD_DIR)/recut_half.log)
	SCAN_DB=$(BUILD)/detail_place.odb SCAN_ORDER=$(BAD_DIR)/order.txt CUT_AT=stage1 BAD_DB=$(BAD_DIR)/recut_stage1.odb \
		$(call layout_check,tests/cases/recut_chain.tcl,$(BAD_DIR)/recut_stage1.log)

.PHONY: equiv reset-xcheck scan-sim scan-report bist-fault bad-inputs
.PHONY: test-mode-reset test-mode-reset-bad-input

# The transmit rule on the RTL, plain and with an extra crossing edge. tests/tx_crossing_hold.sv
# holds the first stage of the transmit FIFO's write pointer synchronizer for one bit clock edge
# at each request of test=tx_underrun. It is a force into the design, which the sign-off bench
# may not hold, so it runs here. Both runs must pass, and each must print its own case line.

TX_BENCH_DIR := $(RESULTS)/tx_underrun_bench
TX_HOLD := tests/tx_crossing_hold.sv
TX_RULE_FAULT := tests/faults/tx_lane_step_release11.patch

# $(call tx_bench,NAME,RTL_ROOT,EXTRA_FILES): NAME.log, which ends with the simulator's exit status
define tx_bench
	@printf '%s\n' $(addprefix $(2),$(RTL_FILES)) $(KIT_CELL_MODELS) $(MACRO_MODELS) \
		$(filter-out rtl/%,$(BENCH_FILES)) $(3) > $(TX_BENCH_DIR)/$(1).f
	@$(call simulate,$(TX_BENCH_DIR)/$(1).f,algieba_tb,1,+test=tx_underrun) > $(TX_BENCH_DIR)/$(1).log 2>&1; \
		echo "simulator exit status $$?" >> $(TX_BENCH_DIR)/$(1).log
	@grep -E "^BENCH|extra crossing edge|stage1 held" $(TX_BENCH_DIR)/$(1).log | sort | uniq -c | sed 's/^ */$(1): /'

endef

# $(call tx_bench_verdict,NAME,CASE_LINE): passes if NAME.log passed and holds CASE_LINE
tx_bench_verdict = grep -q "^BENCH PASS" $(TX_BENCH_DIR)/$(1).log && grep -q "$(2)" $(TX_BENCH_DIR)/$(1).log

TX_PLAIN_LINE := ^NOTE tx_underrun: the extra crossing edge is not run
TX_HELD_LINE := ^tx_underrun: the extra crossing edge is forced by the bench in slot

tx-underrun-bench: $(RTL_FILES) $(BENCH_FILES) $(TX_HOLD)
	@mkdir -p $(TX_BENCH_DIR)
	$(call tx_bench,plain,,)
	$(call tx_bench,held,,$(TX_HOLD))
	@status=0; \
	$(call tx_bench_verdict,plain,$(TX_PLAIN_LINE)) || { echo "tx_underrun bench: FAIL, the plain run"; status=1; }; \
	$(call tx_bench_verdict,held,$(TX_HELD_LINE)) && grep -q "^tx_crossing_hold: stage1 held" $(TX_BENCH_DIR)/held.log \
		|| { echo "tx_underrun bench: FAIL, the run with the held synchronizer stage"; status=1; }; \
	test $$status -eq 0 && echo "tx_underrun bench: PASS, plain and with the held synchronizer stage"

# The held run on a copy of the RTL with release 1.1's transmit rule, which must fail
tx-underrun-bench-bad-input: $(RTL_FILES) $(BENCH_FILES) $(TX_HOLD) $(TX_RULE_FAULT)
	@rm -rf $(TX_BENCH_DIR)/release11
	@mkdir -p $(TX_BENCH_DIR)/release11
	@cp -r rtl $(TX_BENCH_DIR)/release11/
	@patch -s -p1 -d $(TX_BENCH_DIR)/release11 --no-backup-if-mismatch < $(TX_RULE_FAULT)
	$(call tx_bench,release11_held,$(TX_BENCH_DIR)/release11/,$(TX_HOLD))
	@if $(call tx_bench_verdict,release11_held,$(TX_HELD_LINE)); then \
		echo "tx_underrun bench bad input: FAIL, release 1.1's rule passed"; exit 1; fi
	@grep -q "^BENCH FAIL [1-9][0-9]* errors in tx_underrun" $(TX_BENCH_DIR)/release11_held.log \
		|| { tail -n 5 $(TX_BENCH_DIR)/release11_held.log; echo "tx_underrun bench bad input: FAIL, no bench verdict"; exit 1; }
	@echo "tx_underrun bench bad input: PASS, release 1.1's rule fails the held run"

.PHONY: tx-underrun-bench tx-underrun-bench-bad-input

# TDM_RESET into the transmitter on the RTL. tests/tdm_reset_edge.sv, bound into the bench, errors when
# the transmitter's bit clock reset or the transmit FIFO's read-side reset changes in a time step with
# no tdm_bclk rising edge while rst_n is high. It reaches into the design, which the sign-off bench may
# not, so it runs here on test=resets. The run must pass and see some changes, and a copy of the RTL
# that asserts TDM_RESET at once must fail it.

RESET_EDGE_DIR := $(RESULTS)/tdm_reset_edge
RESET_EDGE_CHECK := tests/tdm_reset_edge.sv
RESET_EDGE_FAULT := tests/faults/tdm_reset_async.patch

# $(call reset_edge_bench,NAME,RTL_ROOT): NAME.log, which ends with the simulator's exit status
define reset_edge_bench
	@printf '%s\n' $(addprefix $(2),$(RTL_FILES)) $(KIT_CELL_MODELS) $(MACRO_MODELS) \
		$(filter-out rtl/%,$(BENCH_FILES)) $(RESET_EDGE_CHECK) > $(RESET_EDGE_DIR)/$(1).f
	@$(call simulate,$(RESET_EDGE_DIR)/$(1).f,algieba_tb,1,+test=resets) > $(RESET_EDGE_DIR)/$(1).log 2>&1; \
		echo "simulator exit status $$?" >> $(RESET_EDGE_DIR)/$(1).log
	@grep -E "^BENCH|^tdm_reset_edge: [0-9]+ changes|^simulator exit status" $(RESET_EDGE_DIR)/$(1).log | sed 's/^/$(1): /'
	@echo "$(1): $$(grep -c 'tdm_reset_edge: .* went' $(RESET_EDGE_DIR)/$(1).log) changes off a tdm_bclk edge"

endef

tdm-reset-edge: $(RTL_FILES) $(BENCH_FILES) $(RESET_EDGE_CHECK)
	@mkdir -p $(RESET_EDGE_DIR)
	$(call reset_edge_bench,plain,)
	@grep -q "^BENCH PASS" $(RESET_EDGE_DIR)/plain.log && grep -q "^simulator exit status 0$$" $(RESET_EDGE_DIR)/plain.log \
		&& grep -q "^tdm_reset_edge: [1-9][0-9]* changes" $(RESET_EDGE_DIR)/plain.log \
		&& ! grep -q "tdm_reset_edge: .* went" $(RESET_EDGE_DIR)/plain.log \
		|| { echo "tdm reset edge: FAIL"; exit 1; }
	@echo "tdm reset edge: PASS, the transmitter's bit clock reset changes at tdm_bclk edges only"

# The same run on a copy of the RTL in which TDM_RESET asserts the bit clock side at once, which must fail
tdm-reset-edge-bad-input: $(RTL_FILES) $(BENCH_FILES) $(RESET_EDGE_CHECK) $(RESET_EDGE_FAULT)
	@rm -rf $(RESET_EDGE_DIR)/async
	@mkdir -p $(RESET_EDGE_DIR)/async
	@cp -r rtl $(RESET_EDGE_DIR)/async/
	@patch -s -p1 -d $(RESET_EDGE_DIR)/async --no-backup-if-mismatch < $(RESET_EDGE_FAULT)
	$(call reset_edge_bench,async,$(RESET_EDGE_DIR)/async/)
	@grep -q "^tdm_reset_edge: [0-9][0-9]* changes" $(RESET_EDGE_DIR)/async.log \
		|| { tail -n 5 $(RESET_EDGE_DIR)/async.log; echo "tdm reset edge bad input: FAIL, the check did not run"; exit 1; }
	@grep -q "tdm_reset_edge: .* went" $(RESET_EDGE_DIR)/async.log \
		|| { echo "tdm reset edge bad input: FAIL, the asynchronous TDM reset passed"; exit 1; }
	@echo "tdm reset edge bad input: PASS, the asynchronous TDM reset fails the check"

.PHONY: tdm-reset-edge tdm-reset-edge-bad-input
