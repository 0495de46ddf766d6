PCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = pce_bank
export DESIGN_NICKNAME = pce_bank
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(addprefix $(PCE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith(".v")))' $(PCE_ROOT)/designs/pce_bank.json))
export VERILOG_INCLUDE_DIRS = $(PCE_ROOT)/rtl
export SDC_FILE = $(PCE_ROOT)/constraints/pce_bank_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# macros and corners
PCE_FAKERAM = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(PCE_FAKERAM),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PCE_FAKERAM),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view of the partition for the top, written in a session of its own
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PCE_COMMON = $(PCE_ROOT)/flow/common
export PCE_TARGETS = $(PCE_ROOT)/flow/pce_bank/targets.json
export PRE_FLOORPLAN_TCL = $(PCE_ROOT)/flow/pce_bank/floorplan.tcl
export FOOTPRINT_TCL = $(PCE_ROOT)/flow/pce_bank/pins.tcl
export PCE_PIN_LAYER = M4
export POST_FLOORPLAN_TCL = $(PCE_ROOT)/flow/pce_bank/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PCE_ROOT)/flow/pce_bank/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# grid and layers
export PDN_TCL = $(PCE_ROOT)/flow/pce_bank/pdn.tcl
export POST_PDN_TCL = $(PCE_ROOT)/flow/pce_bank/post_pdn.tcl
export PCE_WEST_STRIP = 13.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The tree is estimated on M5 and routed on M5 and M6, so that its routed delays follow the
# estimate that the builder and the balancing step use. Routed from M4, the tree's
# delays after extraction came to up to twice the estimate, and the port registers spread over 110 ps.
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PCE_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PCE_COMMON)/post_detail_place.tcl
export PCE_SCAN_CHAINS = 4
export PCE_SCAN_LOCKUP = DLLx1_ASAP7_75t_L
export PCE_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export PCE_SCAN_OUT_GATE = AND2x2_ASAP7_75t_R test_mode

# clock tree and repair
export PRE_CTS_TCL = $(PCE_COMMON)/pre_cts.tcl
export PCE_CTS_DETACH = fakeram*
export PCE_CTS_MACRO_LEAD = 30
export PCE_CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# clock gates with more than 16 registers, cell and threshold
export PCE_CTS_GATE = ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R 16
# levels balanced across the clock gates, whose branches the builder otherwise leaves up to 100 ps apart
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
# leaves over 15 um from their registers are moved to them, and registers later than the mean by
# more than 25 ps move to a leaf within 15 um
export PCE_CTS_LATE_LIMIT = 25
export PCE_CTS_LEAF_REACH = 15
# Hold repair keeps 30 ps of setup, because the kit's delay cells that it uses take two to three
# times longer at SS than at FF, and the request inputs lost 80 ps of setup to them after routing.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# hold margin of the routed database's repair: flat timing read hold inside a partition up to
# 6 ps worse than the partition alone
export PCE_ECO_HOLD_MARGIN = 8
# The clock pins' slew at SS is about 5% over TT's, where the limit is 60 ps.
export PCE_ECO_CLOCK_PIN_SLEW = 60
export PCE_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCE_COMMON)/post_cts.tcl
export PCE_FLOW_SDC = $(SDC_FILE)

# routing and layout
# the kit's fakerams have no GDS, so the merge keeps them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*
