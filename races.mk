# Unit benches for the single-cycle races of the interface document, and their mutants

RACE_DIR = $(BUILD)/races

# Root of the sources that the benches read, for example the patched copy of an ECO
RACE_ROOT ?= .
RACE_MISSES := $(RACE_ROOT)/tests/races/known_misses.txt

# Benches, the races that each one judges, the module that decides them and its other sources
RACE_BENCHES := host_regs tdm

RACES_host_regs := halt_req_clear mbox_in_read mbox_out_take
RACE_MODULE_host_regs := $(RACE_ROOT)/rtl/host_regs.sv
RACE_SOURCES_host_regs = $(addprefix $(RACE_ROOT)/rtl/,dsp_pkg.sv sync_2ff.sv)

RACES_tdm := tdm_flag_clear
RACE_MODULE_tdm := $(RACE_ROOT)/rtl/tdm.sv
RACE_SOURCES_tdm = $(addprefix $(RACE_ROOT)/rtl/,dsp_pkg.sv sync_2ff.sv reset_sync.sv reset_request_sync.sv clock_gate.sv async_fifo.sv \
	tdm_frame.sv tdm_rx.sv tdm_tx.sv) $(KIT_CELL_MODELS)

RACE_INPUTS := $(foreach bench,$(RACE_BENCHES),$(RACE_ROOT)/tests/races/$(bench)_races_tb.sv $(RACE_MODULE_$(bench))) \
	$(RACE_ROOT)/tests/races/verdicts.py $(RACE_MISSES)

# RACE=LOG for each race, from the folder that holds the bench logs
race_logs = $(foreach bench,$(RACE_BENCHES),$(foreach race,$(RACES_$(bench)),$(race)=$(1)/$(bench).log))

# $(call race_sim,STEM,BENCH,MODULE_FILE): STEM.f and STEM.log, which ends with the exit status
define race_sim
	@printf '%s\n' $(RACE_SOURCES_$(2)) $(3) $(RACE_ROOT)/tests/races/$(2)_races_tb.sv > $(1).f
	@$(call simulate,$(1).f,$(2)_races_tb,1) > $(1).log 2>&1; echo "simulator exit status $$?" >> $(1).log

endef

race-tests: $(RACE_INPUTS)
	@mkdir -p $(RACE_DIR)
	$(foreach bench,$(RACE_BENCHES),$(call race_sim,$(RACE_DIR)/$(bench),$(bench),$(RACE_MODULE_$(bench))))
	@python3 $(RACE_ROOT)/tests/races/verdicts.py tests $(RACE_MISSES) $(call race_logs,$(RACE_DIR))

# The same benches in Verilator

RACE_VERILATOR_DIR = $(RACE_DIR)/verilator

# $(call race_verilate,BENCH)
define race_verilate
	@printf '%s\n' $(RACE_SOURCES_$(1)) $(RACE_MODULE_$(1)) $(RACE_ROOT)/tests/races/$(1)_races_tb.sv > $(RACE_VERILATOR_DIR)/$(1).f
	@verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_races_tb \
		-Mdir $(RACE_VERILATOR_DIR)/$(1) -f $(RACE_VERILATOR_DIR)/$(1).f > $(RACE_VERILATOR_DIR)/$(1).build.log 2>&1 \
		|| { tail -n 20 $(RACE_VERILATOR_DIR)/$(1).build.log; exit 1; }
	@$(RACE_VERILATOR_DIR)/$(1)/V$(1)_races_tb > $(RACE_VERILATOR_DIR)/$(1).log 2>&1; \
		echo "simulator exit status $$?" >> $(RACE_VERILATOR_DIR)/$(1).log

endef

race-tests-verilator: $(RACE_INPUTS)
	@mkdir -p $(RACE_VERILATOR_DIR)
	$(foreach bench,$(RACE_BENCHES),$(call race_verilate,$(bench)))
	@python3 $(RACE_ROOT)/tests/races/verdicts.py tests $(RACE_MISSES) $(call race_logs,$(RACE_VERILATOR_DIR))

# Mutants. Each one is a copy of the deciding module with one line changed, so that the race
# goes the other way, and its race must then fail. The edits avoid quote characters because the
# shell takes them in single quotes.

RACE_MUTANT_DIR = $(RACE_DIR)/mutants
RACE_MUTANTS := halt_write_wins mbox_in_read_clears mbox_in_new_word mbox_out_take_clears \
	tdm_clear_wins tdm_error_dropped

# The clearing write wins over HALT
MUTANT_RACE_halt_write_wins := halt_req_clear
MUTANT_BENCH_halt_write_wins := host_regs
MUTANT_EDIT_halt_write_wins := s/if (halt_set) begin/if (halt_set \&\& !write_control) begin/

# The core's read clears MBOX_IN_FULL against the host's write
MUTANT_RACE_mbox_in_read_clears := mbox_in_read
MUTANT_BENCH_mbox_in_read_clears := host_regs
MUTANT_EDIT_mbox_in_read_clears := s/mbox_in_full <= 1.b1;/mbox_in_full <= !core_mbox_in_read;/

# The core's read takes the host's new word
MUTANT_RACE_mbox_in_new_word := mbox_in_read
MUTANT_BENCH_mbox_in_new_word := host_regs
MUTANT_EDIT_mbox_in_new_word := s/io_rdata = mbox_in;/io_rdata = write_mbox_in ? spi_write_data[23:0] : mbox_in;/

# The host's take clears MBOX_OUT_FULL against the core's write
MUTANT_RACE_mbox_out_take_clears := mbox_out_take
MUTANT_BENCH_mbox_out_take_clears := host_regs
MUTANT_EDIT_mbox_out_take_clears := s/mbox_out_full <= 1.b1;/mbox_out_full <= !mbox_taken;/

# The clearing OUT wins over the status event
MUTANT_RACE_tdm_clear_wins := tdm_flag_clear
MUTANT_BENCH_tdm_clear_wins := tdm
MUTANT_EDIT_tdm_clear_wins := s/flags       <= (flags & ~flag_clear) | flag_set;/flags       <= (flags | flag_set) \& ~flag_clear;/

# No TDM_ERROR for an event on a flag that is set, cleared or not
MUTANT_RACE_tdm_error_dropped := tdm_flag_clear
MUTANT_BENCH_tdm_error_dropped := tdm
MUTANT_EDIT_tdm_error_dropped := s/error_event <= |(flag_set & ~(flags & ~flag_clear));/error_event <= |(flag_set \& ~flags);/

# $(call race_mutant,NAME,ORIGINAL,COPY): the copy must differ from the original in exactly one line
define race_mutant
	@mkdir -p $(RACE_MUTANT_DIR)/$(1)
	@sed '$(MUTANT_EDIT_$(1))' $(2) > $(3)
	@test "$$(diff $(2) $(3) | grep -c '^[<>]')" -eq 2 \
		|| { echo "MUTANT $(1) FAIL: the edit does not change exactly one line of $(2)"; exit 1; }
	$(call race_sim,$(RACE_MUTANT_DIR)/$(1)/sim,$(MUTANT_BENCH_$(1)),$(3))
endef

mutant_original = $(RACE_MODULE_$(MUTANT_BENCH_$(1)))
mutant_copy = $(RACE_MUTANT_DIR)/$(1)/$(notdir $(call mutant_original,$(1)))

race-mutants: race-tests
	$(foreach mutant,$(RACE_MUTANTS),$(call race_mutant,$(mutant),$(call mutant_original,$(mutant)),$(call mutant_copy,$(mutant))))
	@python3 $(RACE_ROOT)/tests/races/verdicts.py mutants \
		$(foreach mutant,$(RACE_MUTANTS),$(mutant):$(MUTANT_RACE_$(mutant))=$(RACE_MUTANT_DIR)/$(mutant)/sim.log)

.PHONY: race-tests race-tests-verilator race-mutants
