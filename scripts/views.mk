# HAND-OFF VIEWS
# Written from the final database under build/views. The abstract and the two timing models are
# also kept in views/ (make views-commit), and the integration check holds those to the
# integration notes.
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_OUT      = $(abspath $(BUILD))/views
VIEWS_THREADS ?= 4
VIEWS_RUN      = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(VIEWS_OUT) \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_KEPT     = fc_tx_crypt.lef fc_tx_crypt_ss.lib fc_tx_crypt_ff.lib
VIEWS_CASES    = integration_moved_pin integration_m7_blocked
PIN_TABLE_LEF ?= views/fc_tx_crypt.lef

.PHONY: views views-commit pin-table check-integration check-integration-bad

views: $(addprefix $(VIEWS_OUT)/,$(VIEWS_KEPT) fc_tx_crypt_func.sdc fc_tx_crypt_shift.sdc)

# Abstract and netlists
$(VIEWS_OUT)/fc_tx_crypt.lef: $(VIEWS_ODB) scripts/write_views_layout.tcl flow/plan.tcl
	@mkdir -p $(VIEWS_OUT)
	$(VIEWS_RUN) scripts/write_views_layout.tcl > $(VIEWS_OUT)/layout.log 2>&1 \
		|| { tail -n 20 $(VIEWS_OUT)/layout.log; exit 1; }

# Parasitics
# The SPEF header carries the date of the run, which is blanked
$(VIEWS_OUT)/fc_tx_crypt.spef: $(VIEWS_ODB) scripts/write_views_extract.tcl
	@mkdir -p $(VIEWS_OUT)
	$(VIEWS_RUN) scripts/write_views_extract.tcl > $(VIEWS_OUT)/extract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_OUT)/extract.log; exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $@.part
	mv $@.part $@

# Timing models, one session a corner
$(VIEWS_OUT)/fc_tx_crypt_ss.lib $(VIEWS_OUT)/fc_tx_crypt_ff.lib: $(VIEWS_OUT)/fc_tx_crypt_%.lib: $(VIEWS_OUT)/fc_tx_crypt.spef \
		constraints/func.sdc scripts/write_views_timing.tcl scripts/views_libraries.tcl
	VIEWS_CORNER=$* $(VIEWS_RUN) scripts/write_views_timing.tcl > $(VIEWS_OUT)/timing_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_OUT)/timing_$*.log; exit 1; }

# Constraints by mode
$(VIEWS_OUT)/fc_tx_crypt_func.sdc $(VIEWS_OUT)/fc_tx_crypt_shift.sdc: $(VIEWS_OUT)/fc_tx_crypt_%.sdc: $(VIEWS_OUT)/fc_tx_crypt.spef \
		constraints/%.sdc scripts/write_views_sdc.tcl scripts/views_libraries.tcl
	VIEWS_MODE=$* $(VIEWS_RUN) scripts/write_views_sdc.tcl > $(VIEWS_OUT)/sdc_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_OUT)/sdc_$*.log; exit 1; }

views-commit: $(addprefix $(VIEWS_OUT)/,$(VIEWS_KEPT))
	@mkdir -p views
	cp $^ views/

# PIN TABLE
# Rewrites the generated pin table of the integration notes from the committed abstract
pin-table:
	python3 scripts/pin_table.py --lef $(PIN_TABLE_LEF) --doc doc/integration.rst

# INTEGRATION CHECK
check-integration:
	@mkdir -p $(VIEWS_OUT)
	python3 scripts/check_integration.py 2>&1 | tee $(VIEWS_OUT)/check_integration.log; exit $${PIPESTATUS[0]}

# Each bad input is the committed abstract edited by its case, and must fail the check with
# the lines of its expected.txt
integration-case-%:
	@mkdir -p $(VIEWS_OUT)/tests
	python3 tests/cases/$*/make_input.py views/fc_tx_crypt.lef $(VIEWS_OUT)/tests/$*.lef \
		> $(VIEWS_OUT)/tests/$*.make.log 2>&1 || { cat $(VIEWS_OUT)/tests/$*.make.log; exit 1; }
	@python3 scripts/check_integration.py --lef $(VIEWS_OUT)/tests/$*.lef > $(VIEWS_OUT)/tests/$*.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "FAIL $*: the check passed"; exit 1; fi; \
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(VIEWS_OUT)/tests/$*.log || { echo "FAIL $*: no line '$$line'"; exit 1; }; \
	done < tests/cases/$*/expected.txt; \
	echo "PASS $*"

check-integration-bad: $(addprefix integration-case-,$(VIEWS_CASES))
