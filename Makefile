# fc_tx_crypt block build
# Every result lands under build/ (a link to a cache folder on the build machine).

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
CONFIG     := signoff/fc_tx_crypt.toml

.PHONY: all model bench mutants coverage lock early signoff check-floorplan ci clean

all: place

# MODELS
model:
	$(MAKE) -f model/model.mk model

# SIMULATION AND SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# FLOW
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# From a clean checkout: release 1.1's block rebuilt from its release commit, the functional
# patch on it to GDS, the signoff command on every check, and the project's own checks with
# their bad inputs
signoff: frozen-except
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# LAYOUT PICTURE
# A database as a DEF (the placed one unless PICTURE_STAGE names another, such as 6_final),
# drawn by unit for the run records
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_128x64.lef)

PICTURE_STAGE ?= 3_place

picture:
	openroad -no_init -no_splash -exit -python scripts/write_def.py $(FLOW_RESULTS)/$(PICTURE_STAGE).odb $(FLOW_WORK)/$(PICTURE_STAGE).def
	python3 scripts/layout_image.py $(FLOW_WORK)/$(PICTURE_STAGE).def $(FLOW_WORK)/$(PICTURE_STAGE).png $(PICTURE_LEFS)

layout-picture:
	klayout -zz -r scripts/gds_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
		-rd out=$(FLOW_WORK)/6_final_layout.png

# OWN CHECKS
-include scripts/checks.mk
-include scripts/rules.mk
-include scripts/views.mk
-include scripts/pictures.mk
