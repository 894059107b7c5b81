# PROJECT CHECKS
# The manufacturability rules, core_clk skew and the SLVT share, measured on the routed block.
# Each bad input under tests/cases is a small edit of a database and must make its check fail
# with the lines in its expected.txt. RULES_SPEF_SS and RULES_SPEF_FF may name sign-off's SPEF
# files for the skew check, which otherwise extracts its own.
RULES_WORK     = $(abspath $(BUILD))/rules
RULES_PLACED  ?= $(FLOW_RESULTS)/3_place.odb
RULES_ROUTED  ?= $(FLOW_RESULTS)/6_final.odb
RULES_THREADS ?= 4
RULES_SPEF_SS ?=
RULES_SPEF_FF ?=
RULES_RUN      = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(RULES_THREADS) -exit

RULES_PLACED_CASES = rules_m7_track rules_padding rules_clock_layer vt_slvt_share
RULES_ROUTED_CASES = skew_unrouted skew_late_branch utilization_overfull

.PHONY: check-rules check-skew check-vt check-utilization check-own-tests check-own-tests-placed

check-rules check-skew check-vt check-utilization: check-%:
	@mkdir -p $(RULES_WORK)
	FC_DESIGN=$(RULES_ROUTED) FC_SPEF_SS=$(RULES_SPEF_SS) FC_SPEF_FF=$(RULES_SPEF_FF) $(RULES_RUN) scripts/check_$*.tcl 2>&1 | tee $(RULES_WORK)/check_$*.log; exit $${PIPESTATUS[0]}

# BAD INPUTS
# The case's prefix names its check: rules_ for check_rules.tcl, skew_, vt_ and utilization_ likewise
rules-case-%:
	@mkdir -p $(RULES_WORK)/tests
	FC_DESIGN=$(if $(filter $*,$(RULES_ROUTED_CASES)),$(RULES_ROUTED),$(RULES_PLACED)) FC_OUTPUT=$(RULES_WORK)/tests/$*.odb \
		$(RULES_RUN) tests/cases/$*/make_input.tcl > $(RULES_WORK)/tests/$*.make.log 2>&1
	@FC_DESIGN=$(RULES_WORK)/tests/$*.odb $(RULES_RUN) scripts/check_$(firstword $(subst _, ,$*)).tcl \
		> $(RULES_WORK)/tests/$*.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "FAIL $*: the check passed"; exit 1; fi; \
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(RULES_WORK)/tests/$*.log || { echo "FAIL $*: no line '$$line'"; exit 1; }; \
	done < tests/cases/$*/expected.txt; \
	echo "PASS $*"

check-own-tests-placed: $(addprefix rules-case-,$(RULES_PLACED_CASES))

check-own-tests: $(addprefix rules-case-,$(RULES_PLACED_CASES) $(RULES_ROUTED_CASES))
