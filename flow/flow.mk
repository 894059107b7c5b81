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

.PHONY: synth floorplan place cts grt trunk route trunk-held-test place-check place-timing check-floorplan check-floorplan-test flow-ci flow-clean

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

# TRUNK ROUTE
# The core_clk trunk routed alone after global routing and written into 5_1_grt.odb as FIXED
# wires, which the detailed route and the ECO round's route keep (flow/trunk.sh; doc/plan.rst,
# "Trunk route"). TRUNK_THREADS may differ from FLOW_THREADS; a pass repeats exactly only at
# the same count.
TRUNK_WORK    := $(FLOW_WORK)/trunk
TRUNK_THREADS ?= $(FLOW_THREADS)

trunk: grt
	FLOW_HOME=$(FLOW_HOME) bash flow/trunk.sh $(FLOW_RESULTS) $(FLOW_LOGS) $(TRUNK_WORK) $(TRUNK_THREADS)

route: trunk
	$(ORFS) route
	$(MAKE) --no-print-directory trunk-held-5_2_route

# TRUNK HELD
# The trunk wires of a later database against those written by the trunk stage, shape by shape
# (flow/trunk_compare.py), and no route of the stage behind it reached the router's near-marker
# passes (iteration 23 on), which rip up wires near a marker without regard to FIXED.
TRUNK_ROUTE_LOGS_5_2_route = $(FLOW_LOGS)/5_2_route.log
TRUNK_ROUTE_LOGS_5_route   = $(wildcard $(FLOW_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_4_eco_retry*.log)
TRUNK_ROUTE_LOGS_6_final   =

trunk-held-%:
	@mkdir -p $(TRUNK_WORK)
	@for log in $(TRUNK_ROUTE_LOGS_$*); do \
		[ -f $$log ] || { echo "trunk-held: no log $$log"; exit 1; }; \
		if grep -qE 'Start (2[3-9]|[3-9][0-9])(st|nd|rd|th) [a-z ]*iteration' $$log; then \
			echo "trunk-held: $$log reached the near-marker passes (iteration 23 on)"; exit 1; \
		fi; \
	done
	FC_TRUNK=$(TRUNK_WORK)/trunk_nets.txt FC_PAIR="$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/$*.odb" \
		openroad -no_init -no_splash -exit -python flow/trunk_compare.py 2>&1 | tee $(TRUNK_WORK)/held_$*.log; \
		exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of the final block with one trunk wire's M6 end moved
trunk-held-test:
	@mkdir -p $(TRUNK_WORK)/tests
	FC_DESIGN=$(FLOW_RESULTS)/6_final.odb FC_TRUNK=$(TRUNK_WORK)/trunk_nets.txt FC_OUTPUT=$(TRUNK_WORK)/tests/moved_trunk_wire.odb \
		openroad -no_init -no_splash -exit -python tests/cases/trunk_moved_wire/make_input.py \
		> $(TRUNK_WORK)/tests/moved_trunk_wire.make.log 2>&1
	@FC_TRUNK=$(TRUNK_WORK)/trunk_nets.txt FC_PAIR="$(FLOW_RESULTS)/6_final.odb $(TRUNK_WORK)/tests/moved_trunk_wire.odb" \
		openroad -no_init -no_splash -exit -python flow/trunk_compare.py > $(TRUNK_WORK)/tests/moved_trunk_wire.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "FAIL trunk_moved_wire: the comparison passed"; exit 1; fi; \
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(TRUNK_WORK)/tests/moved_trunk_wire.log || { echo "FAIL trunk_moved_wire: no line '$$line'"; exit 1; }; \
	done < tests/cases/trunk_moved_wire/expected.txt; \
	echo "PASS trunk_moved_wire"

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

# A round that fails stops the flow and names its log. A round is redone when the content of
# the routed block or of one of its scripts changes (5_4_eco.done records their checksum), and
# starts again from the routed block (5_3_fillcell.odb, as the stock flow copies it), not from
# the block that an earlier round wrote over 5_route.odb.
ECO_DONE   = $(FLOW_RESULTS)/5_4_eco.done
ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/eco.tcl flow/eco_route.tcl \
	flow/eco_extract.tcl flow/eco_retry.tcl flow/plan.tcl flow/padding.tcl flow/fc_tx_crypt.sdc

eco: route
	@set -o pipefail; key=$$(sha256sum $(ECO_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(ECO_DONE) ] && [ "$$(sed -n 's/^key //p' $(ECO_DONE))" = "$$key" ]; then \
		echo "eco: up to date ($(ECO_DONE))"; \
	else \
		rm -f $(ECO_DONE); \
		cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc || exit 1; \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract \
			|| { echo "eco: extraction failed (log $(FLOW_LOGS)/5_4_eco_extract.log)"; exit 1; }; \
		rm -f $(FLOW_RESULTS)/5_4_eco_clear.txt $(FLOW_RESULTS)/5_4_eco.odb; \
		log=$(FLOW_LOGS)/5_4_eco.log; \
		FC_ECO_LOG=$$log $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
			|| for attempt in 2 3; do \
				[ -f $(FLOW_RESULTS)/5_4_eco_clear.txt ] || break; \
				log=$(FLOW_LOGS)/5_4_eco_retry$$attempt.log; \
				FC_ECO_LOG=$$log $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_retry.tcl) \
					RUN_LOG_NAME_STEM=5_4_eco_retry$$attempt && break; \
			done; \
		if [ -f $(FLOW_RESULTS)/5_4_eco.odb ] && [ $(FLOW_RESULTS)/5_4_eco.odb -nt $(FLOW_RESULTS)/5_4_eco_input.spef ]; then \
			cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
			cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc && \
			printf 'eco: round applied\nkey %s\n' "$$key" > $(ECO_DONE) || exit 1; \
		else \
			echo "eco: round failed, the flow stops (log $$log)"; exit 1; \
		fi; \
	fi
	$(MAKE) --no-print-directory trunk-held-5_route

final: eco
	$(ORFS) finish
	$(MAKE) --no-print-directory trunk-held-6_final

# START OF THE FUNCTIONAL ECO
# Release 1.1's block, rebuilt by its own make from the files committed at its release commit,
# in a folder of its own. The stage is keyed on that commit alone, and runs at 8 threads, the
# count at which release 1.1's build repeats byte for byte.
START_COMMIT  := 07f2225418fb0d6894d275f4d6298260be6b4d4b
START_WORK    := $(abspath $(BUILD))/start
START_RESULTS := $(START_WORK)/build/flow/results/asap7/fc_tx_crypt/base

.PHONY: start

start:
	@mkdir -p $(START_WORK)
	@if [ "$$(cat $(START_WORK)/start.done 2>/dev/null)" = "$(START_COMMIT)" ] && [ -f $(START_RESULTS)/6_final.odb ]; then \
		echo "start: release 1.1's block is built ($(START_RESULTS)/6_final.odb)"; exit 0; fi; \
	if [ "$$(cat $(START_WORK)/src.done 2>/dev/null)" != "$(START_COMMIT)" ]; then \
		rm -rf $(START_WORK)/src && mkdir -p $(START_WORK)/src && \
		git archive --format=tar $(START_COMMIT) | tar -x -C $(START_WORK)/src && \
		echo $(START_COMMIT) > $(START_WORK)/src.done || { echo "start: no tree for commit $(START_COMMIT)"; exit 1; }; \
	fi; \
	rm -f $(START_WORK)/start.done; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(START_WORK)/src final BUILD=$(START_WORK)/build \
		FLOW_THREADS=8 TRUNK_THREADS=8 FLOW_HOME=$(FLOW_HOME) > $(START_WORK)/start.log 2>&1 \
		|| { echo "start: release 1.1's build failed (log $(START_WORK)/start.log)"; exit 1; }; \
	sha256sum $(START_RESULTS)/6_final.odb | tee $(START_WORK)/start.sha256; \
	echo $(START_COMMIT) > $(START_WORK)/start.done

# FUNCTIONAL ECO
# The new RTL's synthesis, then the patch on release 1.1's block (flow/patch.sh; doc/plan.rst,
# "Functional ECO"), whose last stage fills the block and streams the GDS as the flow's finish
# does. Each stage is redone when the content of its inputs changes.
PATCH_WORK  := $(FLOW_WORK)/patch
START_TRUNK := $(START_WORK)/build/flow/trunk

.PHONY: patch frozen-except

patch: start synth
	ORFS_CMD="$(ORFS)" bash flow/patch.sh $(START_RESULTS) $(START_TRUNK) $(FLOW_RESULTS) $(PATCH_WORK) $(FLOW_THREADS)
	$(MAKE) --no-print-directory trunk-held-6_final

# The start's cells that the patch removed, listed for [frozen] in the sign-off configuration
FROZEN_EXCEPT := signoff/fc_tx_crypt.frozen.toml

frozen-except: patch
	{ echo "# Generated by make frozen-except from the patch's list of changes (flow/patch_cones.py)"; \
	  echo "[frozen]"; echo "except = ["; \
	  awk '$$1 == "removed" && $$2 != "net" { printf "    \"%s\",\n", $$2 }' $(PATCH_WORK)/patch_changes.txt; \
	  echo "]"; } > $(FROZEN_EXCEPT)
