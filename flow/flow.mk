# FLOW (OpenROAD-flow-scripts)
# Every stage writes its database under build/flow. FC_VERILOG_FILES may point the flow at
# other sources; by default it reads rtl/*.sv.
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(abspath $(BUILD))/flow
FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fc_tx_crypt/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/fc_tx_crypt/base
FLOW_THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin, and
# the clock gates stay ICGx1.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	$(if $(FC_VERILOG_FILES),'FC_VERILOG_FILES=$(FC_VERILOG_FILES)')

.PHONY: synth floorplan place cts grt route place-check place-timing check-floorplan check-floorplan-test flow-ci flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# Placed database against the functional constraints, the macro rules and the supplies. In
# shift mode OpenSTA passes no clock through a clock gate held open by SE, so the shift
# constraints are judged by signoff run --early instead.
place-check: place
	FC_MODE=func $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=3_7_check_func

place-timing: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_8_report_placed

check-floorplan: place
	FLOW_HOME=$(FLOW_HOME) FC_DESIGN=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
		scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_WORK)/check_floorplan.log; exit $${PIPESTATUS[0]}

# The check must fail on a placed DEF with one macro turned by 90 degrees
check-floorplan-test: place
	FC_DESIGN=$(FLOW_RESULTS)/3_place.odb FC_OUTPUT=$(FLOW_WORK)/tests/rotated_macro.def \
		openroad -no_init -no_splash -exit tests/cases/rotated_macro/make_input.tcl
	FLOW_HOME=$(FLOW_HOME) FC_DESIGN=$(FLOW_WORK)/tests/rotated_macro.def openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_WORK)/tests/rotated_macro.log 2>&1; \
		status=$$?; grep -F -f tests/cases/rotated_macro/expected.txt $(FLOW_WORK)/tests/rotated_macro.log && test $$status -ne 0

flow-ci: place-check place-timing check-floorplan check-floorplan-test

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ECO AND FINISH
# The ECO round reads the routed block and repairs what it misses with extracted wires. Its
# database then stands in for 5_route.odb, from which the flow fills and streams the GDS.
.PHONY: eco final

# A round that fails leaves the routed block as it is, with a marker, and the flow goes on
# from it (run 13)
ECO_DONE = $(FLOW_RESULTS)/5_4_eco.done

eco: route
	@if [ ! -f $(ECO_DONE) ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(ECO_DONE) ] \
		|| [ flow/eco.tcl -nt $(ECO_DONE) ] || [ flow/eco_route.tcl -nt $(ECO_DONE) ]; then \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract || exit 1; \
		rm -f $(FLOW_RESULTS)/5_4_eco_clear.txt $(FLOW_RESULTS)/5_4_eco.odb; \
		FC_ECO_LOG=$(FLOW_LOGS)/5_4_eco.log $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
			|| for attempt in 2 3; do \
				[ -f $(FLOW_RESULTS)/5_4_eco_clear.txt ] || break; \
				FC_ECO_LOG=$(FLOW_LOGS)/5_4_eco_retry$$attempt.log $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_retry.tcl) \
					RUN_LOG_NAME_STEM=5_4_eco_retry$$attempt && break; \
			done; \
		if [ -f $(FLOW_RESULTS)/5_4_eco.odb ] && [ $(FLOW_RESULTS)/5_4_eco.odb -nt $(FLOW_RESULTS)/5_4_eco_input.spef ]; then \
			cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
			cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc && \
			echo "eco: round applied" > $(ECO_DONE); \
		else \
			echo "eco: round failed, the routed block goes on without it" | tee $(ECO_DONE); \
		fi; \
	fi

final: eco
	$(ORFS) finish
