# Supply electromigration of the core grid, on the currents of a sign-off run

SIGNOFF_RUN ?= build/signoff/algieba
# The run's own copy of the layout, on which its currents were solved
EM_DB ?= $(SIGNOFF_RUN)/layout/final.odb
EM_REPORT ?= $(BUILD)/reports/supply_em.rpt
EM_ACTIVITY ?= the peak workload (test=workload, the sustained FIR with TDM streaming)

supply-em: $(EM_DB) scripts/supply_em.tcl
	@mkdir -p $(dir $(EM_REPORT))
	@SIGNOFF_RUN=$(SIGNOFF_RUN) EM_DB=$(EM_DB) EM_REPORT=$(EM_REPORT) EM_ACTIVITY="$(EM_ACTIVITY)" \
		openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/supply_em.tcl \
		> $(EM_REPORT:.rpt=.log) 2>&1 || { tail -n 12 $(EM_REPORT:.rpt=.log); exit 1; }
	@tail -n 1 $(EM_REPORT)

# A copy of the run's currents at 100 times, beside its layout, which supply-em must fail
EM_BAD_RUN := $(BUILD)/bad/em_currents_x100

supply-em-bad-input:
	@mkdir -p $(EM_BAD_RUN)/ir
	@ln -sfn $(abspath $(SIGNOFF_RUN))/layout $(EM_BAD_RUN)/layout
	@for net in VDD VSS; do \
		awk -F, -v OFS=, 'NR == 1 { print; next } { $$7 = $$7 * 100; print }' \
			$(SIGNOFF_RUN)/ir/$$net.current.csv > $(EM_BAD_RUN)/ir/$$net.current.csv || exit 1; \
	done
	@echo "make supply-em SIGNOFF_RUN=$(EM_BAD_RUN) EM_REPORT=$(BUILD)/bad/supply_em.rpt must fail"

# The BIST-current case: power and IR over BIST pass 0, which runs program macro 0 with the
# south-corner banks X0 and Y0, then supply EM on those currents

BIST_RUN := build/signoff/bist

supply-em-bist: $(BUILD)/eco/algieba.gds
	$(SIGNOFF) run signoff/algieba_bist.toml -j $(THREADS) --only power,ir --out $(BIST_RUN) || true
	@$(MAKE) --no-print-directory supply-em SIGNOFF_RUN=$(BIST_RUN) EM_REPORT=$(BUILD)/reports/supply_em_bist.rpt \
		EM_ACTIVITY="memory BIST pass 0 (test=bist), program macro 0 with banks X0 and Y0"
	python3 -c "import json, sys; sys.exit(json.load(open('$(BIST_RUN)/report.json'))['verdict'] not in ('PASS', 'PARTIAL'))"

.PHONY: supply-em supply-em-bist supply-em-bad-input
