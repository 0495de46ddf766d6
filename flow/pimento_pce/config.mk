PCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = pimento_pce
export DESIGN_NICKNAME = pimento_pce
export PLATFORM = asap7

# synthesis
# The bank is a hard macro here, read from its Liberty view, so its own RTL stays out.
PCE_TOP_FILES := $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith(".v")))' $(PCE_ROOT)/designs/pimento_pce.json)
export VERILOG_FILES = $(addprefix $(PCE_ROOT)/,$(filter-out rtl/pce_bank%.v rtl/pce_sram_256x%.v,$(PCE_TOP_FILES)))
export VERILOG_INCLUDE_DIRS = $(PCE_ROOT)/rtl
export SDC_FILE = $(PCE_ROOT)/constraints/pimento_pce.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
# With SLVT offered, synthesis gave it 27 to 31% of the cells, over the 28% allowed. LVT flops
# and clock buffers, RVT and LVT logic.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Modules keep their names, so that the floorplan can find each unit's cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# macros and corners
# BANK_ABSTRACT can point at another set of views, for example one written from the bank's floorplan.
BANK_ABSTRACT ?= $(PCE_ROOT)/build/flow/pce_bank/abstract
PCE_REGFILE = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(PCE_REGFILE).lef $(BANK_ABSTRACT)/pce_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PCE_REGFILE).lib $(BANK_ABSTRACT)/pce_bank_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PCE_REGFILE).lib $(BANK_ABSTRACT)/pce_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PCE_REGFILE).lib $(BANK_ABSTRACT)/pce_bank_fast.lib
# typical view of the top for the level above, written in a session of its own
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PCE_REGFILE).lib $(BANK_ABSTRACT)/pce_bank_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PCE_COMMON = $(PCE_ROOT)/flow/common
export PCE_TOP = $(PCE_ROOT)/flow/pimento_pce
export PRE_FLOORPLAN_TCL = $(PCE_TOP)/floorplan.tcl
export FOOTPRINT_TCL = $(PCE_TOP)/pins.tcl
export POST_FLOORPLAN_TCL = $(PCE_TOP)/post_floorplan.tcl
export PCE_TARGETS = $(PCE_TOP)/targets.json
export PCE_LIMITS = $(PCE_ROOT)/signoff/pimento_pce.limits.toml
# the cache's band is filled below the placement density, to give its pins room
export PCE_CACHE_FILL = 0.5
export MACRO_PLACEMENT_TCL = $(PCE_TOP)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PCE_TOP)/pdn.tcl
export POST_PDN_TCL = $(PCE_TOP)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# The stock reports after each stage take minutes here, so they are skipped, and
# flow/pimento_pce/place_report.tcl reads the placed paths instead.
export SKIP_REPORT_METRICS = 1

# placement
# Routability mode inflated the cells in the middle of the spine, where every bus crosses, and
# pushed the lanes and reorder buffers 150 um apart. Timing-driven placement alone keeps them together.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement weights the nets but keeps none of its trial repairs. Kept, they added
# 12,000 buffers of no region on the fenced parts' nets, which global placement could push only
# into the free rows between bands, and it diverged (pimento_pce_floorplan_trial_6). Repair after
# global placement adds them, and the fences are released before detailed placement.
export GPL_KEEP_OVERFLOW = 0
export PRE_DETAIL_PLACE_TCL = $(PCE_TOP)/release_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(PCE_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PCE_COMMON)/post_detail_place.tcl
export PCE_SCAN_CHAINS = 4
export PCE_SCAN_LOCKUP = DLLx1_ASAP7_75t_L
export PCE_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export PCE_SCAN_BANKS = u_bank0 u_bank1 u_bank2 u_bank3

# clock tree and repair
# The register files and the partitions join the register tree after it is built. Each
# partition's clock pin is fed where the top's mean less the partition's own insertion falls
# (PCE_BANK_INSERTION, from its clock report, set by the top-cts target).
export PRE_CTS_TCL = $(PCE_COMMON)/pre_cts.tcl
# with PCE_CTS_BANDS set, the clock net's sinks are split into bands before the tree
export PCE_CTS_SINKS_TCL = $(PCE_TOP)/clock_bands.tcl
export PCE_CTS_DETACH = fakeregfile* pce_bank
export PCE_CTS_MACRO_LEAD = 30
export PCE_CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# no non-default rule on the tree: global routing otherwise strips it net by net in the spine and restarts its congestion iterations each time
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none
# leaves over 15 um from their registers move to them, and registers later than the mean by
# more than 25 ps move to a leaf within 15 um
export PCE_CTS_LATE_LIMIT = 25
export PCE_CTS_LEAF_REACH = 15
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCE_COMMON)/post_cts.tcl
# Hold repair only after the tree: setup repair stalls on the clock gates' enables, which the tree
# clocks up to 260 ps before their launching registers, at about 25 iterations a minute.
export PCE_CTS_REPAIR_ARGS = -hold
# Slew and capacitance repair after the tree, then setup repair bounded to 300 iterations (about
# twelve minutes at the rate above), before the hold repair.
export PCE_CTS_REPAIR_DESIGN = 1
export PCE_CTS_SETUP_ARGS = -max_iterations 300
export PCE_KEEP_MACRO_READ_DATA = $(PCE_REGFILE)
export TNS_END_PERCENT = 5
export PCE_FLOW_SDC = $(SDC_FILE)

# routing
export FASTROUTE_TCL = $(PCE_TOP)/fastroute.tcl
export PCE_TRACK_RESERVE = 0.25
export PCE_GRT_REPORT_TCL = $(PCE_TOP)/route_cuts.tcl
# Global routing keeps its overflow (the flow's own step stops at its second, incremental route),
# and detailed routing is bounded, so that a congested spine ends with its violations listed.
# Slew and capacitance are repaired on the global route's parasitics
# (flow/common/global_route_congested.tcl); its setup repair stalled on the clock gates' enables
# (pimento_pce_route_5), so PCE_GRT_SETUP_ARGS is left unset.
export SKIP_INCREMENTAL_REPAIR = 0
export PCE_GRT_ITERATIONS = 10
# Detailed routing's passes take 24 min each here at twelve threads. The second left 29,176
# violations, and a third pass removed only 254 more (pimento_pce_route_3), so they stop after
# the second (iteration 1). The antenna repair, which would route everything again, is left out.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PCE_TOP)/final_rc.tcl

# layout
BANK_GDS ?= $(PCE_ROOT)/build/flow/pce_bank/results/asap7/pce_bank/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
