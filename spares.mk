# Spare-cell clusters: reach, ties and positions

SPARES_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARES_CHECK := python3 scripts/check_spares.py --lef $(SPARES_LEF)

# The ECO layout, with every spare where detailed placement left it
check-spares: $(BUILD)/eco/algieba.def $(BUILD)/detail_place.odb scripts/check_spares.py
	@mkdir -p $(BUILD)/reports
	$(SPARES_CHECK) $(BUILD)/eco/algieba.def --reference $(BUILD)/detail_place.def --report $(BUILD)/reports/spares.rpt

check-spares-placed: $(BUILD)/detail_place.odb scripts/check_spares.py
	@mkdir -p $(BUILD)/reports
	$(SPARES_CHECK) $(BUILD)/detail_place.def --report $(BUILD)/reports/spares_placed.rpt

# The placed layout less the cluster that alone serves the most cells, which must fail on distance
check-spares-bad-input: $(BUILD)/detail_place.odb scripts/check_spares.py
	@mkdir -p $(BUILD)/reports
	@rm -f $(BUILD)/reports/spares_bad_input.rpt
	@$(SPARES_CHECK) $(BUILD)/detail_place.def --drop-cluster auto --report $(BUILD)/reports/spares_bad_input.rpt \
		> /dev/null; status=$$?; \
		grep -E "^(bad input|FAIL|SPARES)" $(BUILD)/reports/spares_bad_input.rpt; \
		test $$status -ne 0 && grep -q "^bad input: cluster spare_[0-9]* dropped" $(BUILD)/reports/spares_bad_input.rpt \
		&& grep -q "^SPARES FAIL: .* from the nearest complete cluster" $(BUILD)/reports/spares_bad_input.rpt \
		|| { echo "spares bad input: FAIL, the layout without one cluster was not rejected for distance"; exit 1; }
	@echo "spares bad input: PASS, the layout without one cluster was rejected"

# The tx_underrun layout: the spares that its ECO lists must be wired in, the others tied and open
ECO_SPARES_DEF := $(BUILD)/tx_underrun/algieba.def
ECO_SPARES_USED := $(BUILD)/tx_underrun/spares_used.txt
ECO_SPARES_SHORT := $(BUILD)/bad/spares_used_short.txt

check-spares-eco: $(ECO_SPARES_DEF) $(BUILD)/detail_place.odb scripts/check_spares.py
	@mkdir -p $(BUILD)/reports
	$(SPARES_CHECK) $(ECO_SPARES_DEF) --used $(ECO_SPARES_USED) --reference $(BUILD)/detail_place.def \
		--report $(BUILD)/reports/spares_eco.rpt

# The same layout against a copy of the list without its first spare, which must fail as connected
# and not listed
check-spares-eco-bad-input: $(ECO_SPARES_DEF) $(BUILD)/detail_place.odb scripts/check_spares.py
	@mkdir -p $(BUILD)/reports $(dir $(ECO_SPARES_SHORT))
	@rm -f $(BUILD)/reports/spares_eco_bad_input.rpt $(ECO_SPARES_SHORT)
	@test -f $(ECO_SPARES_USED) || { echo "spares ECO bad input: FAIL, no $(ECO_SPARES_USED)"; exit 1; }
	@dropped=$$(awk 'NF && $$1 !~ /^#/ { print $$1; exit }' $(ECO_SPARES_USED)); \
		test -n "$$dropped" || { echo "spares ECO bad input: FAIL, $(ECO_SPARES_USED) lists no spare"; exit 1; }; \
		awk -v dropped="$$dropped" '!(NF && $$1 == dropped)' $(ECO_SPARES_USED) > $(ECO_SPARES_SHORT); \
		echo "bad input: $$dropped left off the list"; \
		$(SPARES_CHECK) $(ECO_SPARES_DEF) --used $(ECO_SPARES_SHORT) --reference $(BUILD)/detail_place.def \
			--report $(BUILD)/reports/spares_eco_bad_input.rpt > /dev/null; status=$$?; \
		grep -E "^(FAIL|SPARES)" $(BUILD)/reports/spares_eco_bad_input.rpt; \
		test $$status -ne 0 && grep -q "^SPARES FAIL: .* but not on the list" $(BUILD)/reports/spares_eco_bad_input.rpt \
		&& grep -q -F "  $$dropped is connected (" $(BUILD)/reports/spares_eco_bad_input.rpt \
		|| { echo "spares ECO bad input: FAIL, the list without $$dropped was not rejected for it"; exit 1; }
	@echo "spares ECO bad input: PASS, the list without one used spare was rejected"

.PHONY: check-spares check-spares-placed check-spares-bad-input check-spares-eco check-spares-eco-bad-input
