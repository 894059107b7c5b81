# DESIGN
export FC_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FC_FLOW          := $(FC_ROOT)/flow
export DESIGN_NAME       = fc_tx_crypt
export DESIGN_NICKNAME   = fc_tx_crypt
export PLATFORM          = asap7

FC_VERILOG_FILES        ?= $(sort $(wildcard $(FC_ROOT)/rtl/*.sv))
export VERILOG_FILES     = $(FC_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

# The flow's own SDC leaves scan_en and test_mode free. Sign-off reads constraints/ by mode.
export SDC_FILE          = $(FC_FLOW)/fc_tx_crypt.sdc
export FC_FUNC_SDC       = $(FC_ROOT)/constraints/func.sdc
# The trunk nets that the trunk stage routed and holds as FIXED wires (flow/trunk.sh)
export FC_TRUNK_NETS     = $(WORK_HOME)/trunk/trunk_nets.txt
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
FC_MACROS                = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS   = $(foreach m,$(FC_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS   = $(foreach m,$(FC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY   = fake.*

# LIBRARIES AND CORNERS
# LVT first gives the flops and clock buffers. SLVT is capped at a quarter of the cells.
# The macros have a typical view only, so the same file serves both corners.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and ABC inside synth gave slow arithmetic at this size
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc
export ABC_AREA          = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# Outline frozen with the RTL of 9cce983: 56,092 synthesized cells and 13 macros at 46% of the
# core (flops at their scan twin's size), 1.6:1. core_area.tcl computed it and keeps it as given.
export DIE_AREA            = 0 0 265.248 166.320
export CORE_AREA           = 1.080 1.080 264.168 165.240
export PRE_FLOORPLAN_TCL   = $(FC_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL       = $(FC_FLOW)/pin_place.tcl
export POST_FLOORPLAN_TCL  = $(FC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FC_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FC_FLOW)/regions.tcl
export TAPCELL_TCL         = $(FC_FLOW)/tapcell.tcl
export PDN_TCL             = $(FC_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY       = 0.60
# Routability-driven inflation made global placement diverge (GPL-0307) on the full netlist,
# so routability is judged at global routing instead
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FC_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FC_FLOW)/padding.tcl
# Port buffers join the rxdma stage groups after global placement, wherever it left them
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export POST_DETAIL_PLACE_TCL = $(FC_FLOW)/post_detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FC_FLOW)/padding.tcl
export PRE_CTS_TCL           = $(FC_FLOW)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FC_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FC_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FC_FLOW)/pre_detail_route.tcl

# CLOCK TREE
# Run 5 stacked BUFx24 gate buffers in the full gap between two key RAMs, where they could not
# be legalized. Narrower buffers fit beside the logic they drive.
# Leaf clusters of at most 16 sinks within 20 um keep each leaf wire short, where the builder's
# own clustering gave keystream-buffer leaves of 4 to 12 flops spread over 60 um (run 9). With
# level balancing the gated trees get as many levels as the free one.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-sink_clustering_size 16 -sink_clustering_max_diameter 20 -buf_list {$(CTS_BUF_LIST)}
# Port budgets follow the built tree, so the SDC is read again after it and timing repaired there
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FC_FLOW)/post_cts.tcl
# Shift hops get hold buffers after the chains are ordered by clock arrival (scan_restitch.tcl).
# Margins over the estimates of placement and global routing, from run 13's gap to its
# extracted wires: global routing's repair left setup at +2.6 and hold at +10.0 ps, extraction
# read -21.3 ps of setup at SS and -2.5 ps of hold at FF. Slew came out up to 20% over the
# estimates (129 pins over 0.32 ns at SS, most within 0.34), so repair aims 20% under the limit.
export HOLD_SLACK_MARGIN   = 15
export SETUP_SLACK_MARGIN  = 25
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 10

# ROUTING
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# FINISH
# Static IR drop is judged by sign-off with the block's real supply points, so the flow's own
# analysis (fed over every top strap) is left out
export POST_FINAL_REPORT_TCL = $(FC_FLOW)/post_final_report.tcl
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =

# The stage reports did not end at the floorplan (report_checks through the reset bypass), so
# timing is reported by report_placed.tcl instead
export SKIP_REPORT_METRICS = 1
