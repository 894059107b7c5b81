# HAND-OFF PICTURES
# The floorplan and the core_clk trunk of the final block, drawn into the flow folder unless
# PICTURES names another
PICTURES         ?= $(FLOW_WORK)
PICTURES_THREADS ?= 2
PICTURES_RUN      = openroad -no_init -no_splash -threads $(PICTURES_THREADS) -exit

.PHONY: floorplan-picture trunk-picture patch-picture

floorplan-picture:
	@mkdir -p $(PICTURES)
	$(PICTURES_RUN) -python scripts/floorplan_image.py $(FLOW_RESULTS)/6_final.odb $(PICTURES)/floorplan.png

# check_rules.tcl exits 1 while rule 2 fails, as it does on run 19, and the picture is there to
# show those segments: the target stops only when the check gives no verdict or no segment file
trunk-picture:
	@mkdir -p $(PICTURES)
	rm -f $(PICTURES)/clock_trunk_segments.txt
	-FLOW_HOME=$(FLOW_HOME) FC_DESIGN=$(FLOW_RESULTS)/6_final.odb FC_SEGMENTS=$(PICTURES)/clock_trunk_segments.txt \
		$(PICTURES_RUN) scripts/check_rules.tcl > $(PICTURES)/clock_trunk_rules.log 2>&1
	grep -q '^check_rules: ' $(PICTURES)/clock_trunk_rules.log && test -s $(PICTURES)/clock_trunk_segments.txt
	$(PICTURES_RUN) -python scripts/trunk_image.py $(FLOW_RESULTS)/6_final.odb $(PICTURES)/clock_trunk_segments.txt \
		$(PICTURES)/clock_trunk.png

# The functional patch on the floorplan: its cells, the start cells it removed and the nets it
# routed again
patch-picture:
	@mkdir -p $(PICTURES)
	$(PICTURES_RUN) -python scripts/patch_image.py $(START_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.odb \
		$(PATCH_WORK)/patch_nets_all.txt $(PICTURES)/patch.png $(PICTURES)/patch_windows.txt
