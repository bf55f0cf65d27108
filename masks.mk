# Mask list of the metal-only ECO against release 1.1

# Both streams are read as they stand and never rebuilt here, so run make eco and the ECO's layout
# first. A missing stream fails the check.
MASKS_BEFORE ?= $(BUILD)/eco/algieba.gds
MASKS_AFTER ?= $(BUILD)/tx_underrun/algieba.gds
MASKS_REPORT ?= $(BUILD)/reports/masks.rpt
MASKS_HELD ?= Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2
MASKS_THREADS ?= 4
MASKS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(call check_masks,AFTER,REPORT)
check_masks = python3 scripts/check_masks.py $(MASKS_BEFORE) $(1) --report $(2) \
	--layers $(MASKS_LAYERS) --held "$(MASKS_HELD)" --threads $(MASKS_THREADS)

check-masks: scripts/check_masks.py
	@mkdir -p $(dir $(MASKS_REPORT))
	$(call check_masks,$(MASKS_AFTER),$(MASKS_REPORT))

# Release 1.1's stream with one logic cell moved by a placement site, which must fail on the
# front-end layers
MASKS_MOVED := $(dir $(MASKS_REPORT))masks_moved_cell

check-masks-bad-input: scripts/check_masks.py tests/cases/altered_gds.py
	@mkdir -p $(dir $(MASKS_REPORT))
	@rm -f $(MASKS_MOVED).gds $(MASKS_MOVED).rpt
	python3 tests/cases/altered_gds.py move-cell $(MASKS_BEFORE) $(MASKS_MOVED).gds
	@$(call check_masks,$(MASKS_MOVED).gds,$(MASKS_MOVED).rpt) > $(MASKS_MOVED).log 2>&1; status=$$?; \
		sed -n '/^Changed layers/,/^$$/p' $(MASKS_MOVED).log; grep '^MASKS ' $(MASKS_MOVED).log; \
		test $$status -ne 0 && grep -q '^MASKS FAIL: [0-9]* layers\? of the base or held masks changed (.*Activ 1/0.*GatPoly 5/0' $(MASKS_MOVED).rpt \
		|| { echo "masks bad input: FAIL, the stream with a moved cell was not rejected on Activ and GatPoly"; exit 1; }
	@rm -f $(MASKS_MOVED).gds
	@echo "masks bad input: PASS, the stream with a moved cell was rejected"

.PHONY: check-masks check-masks-bad-input
