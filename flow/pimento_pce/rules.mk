TOP_WORK = $(abspath $(BUILD))/flow/pimento_pce
TOP_RESULTS = $(TOP_WORK)/results/asap7/pimento_pce/base
TOP_BANK_ABSTRACT ?= $(abspath $(BUILD))/flow/pce_bank/abstract
TOP_BANK_GDS ?= $(abspath $(BUILD))/flow/pce_bank/results/asap7/pce_bank/base/6_final.gds

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the flops are swapped to SDFH after synthesis. The wide AND-OR cells and OR5 are
# left out because the rule cache's compare, mapped onto them, crowded their pins beyond the
# router's reach.
TOP_WIDE_GATES = AO32x* AO33x* AO222x* AO322x* AO331x* AO332x* AO333x* OA222x* OA33x* OA331x* OA332x* OA333x* OR5x*
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* $(addsuffix _ASAP7*,$(TOP_WIDE_GATES))

TOP_CORES = 4
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/pimento_pce/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	BANK_ABSTRACT=$(TOP_BANK_ABSTRACT) \
	BANK_GDS=$(TOP_BANK_GDS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RUN = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow

.PHONY: top-synth top-floorplan top-place top-place-check top-place-repair top-cts top-route top-grt top-drt top-final
.PHONY: top-cts-trial top-abstract top-check top-stats top-early top-image top-route-image top-route-estimate top-cuts top-clocks top-clean

top-synth:
	$(TOP_FLOW) synth
	$(TOP_RUN)/common/stats.tcl RUN_LOG_NAME_STEM=1_4_stats PCE_STAGE=1_synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-place-check

top-place-check:
	$(TOP_RUN)/common/place_check.tcl RUN_LOG_NAME_STEM=3_7_place_check PCE_STAGE=3_place \
		PCE_CHECK_SDC=$(CURDIR)/constraints/pimento_pce.sdc
	$(TOP_RUN)/common/stats.tcl RUN_LOG_NAME_STEM=3_8_stats PCE_STAGE=3_place
	$(TOP_RUN)/pimento_pce/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report PCE_STAGE=3_place

# setup repair of the placed database, the flow's optional step before the clock tree. The flow's
# tree stage reads 3_place.odb, so the repaired database takes its place; without that the tree
# was built on the unrepaired placement (pimento_pce_route_3, -492.3 ps).
top-place-repair:
	$(TOP_FLOW) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_RUN)/pimento_pce/place_report.tcl RUN_LOG_NAME_STEM=3_12_place_repair_report \
		PCE_STAGE=3_6_place_repair_timing

top-cts:
	$(TOP_FLOW) cts PCE_BANK_INSERTION=$(call bank_insertion,slow)

# global routing keeps its overflow for detailed routing (flow/common/global_route_congested.tcl),
# which takes most of the top's time and gets more threads
top-route: top-grt top-drt

top-grt:
	$(TOP_RUN)/common/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt

top-drt: TOP_CORES = 12
top-drt:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_FLOW) finish

# views for the level above, from the latest stage reached, one session for each corner
TOP_ABSTRACT = $(TOP_WORK)/abstract
top-abstract:
	mkdir -p $(TOP_ABSTRACT)
	$(foreach corner,slow fast typical,$(TOP_RUN)/common/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(corner) \
		PCE_VIEW_CORNER=$(corner) PCE_VIEW_SDC=$(CURDIR)/constraints/pimento_pce_view.sdc PCE_ABSTRACT=$(TOP_ABSTRACT) &&) true

top-check:
	$(PYTHON) scripts/check_floorplan.py --targets flow/pimento_pce/targets.json \
		--results $(TOP_RESULTS) --config flow/pimento_pce/config.mk

# trial global route of the placement, for its congestion report
top-route-estimate:
	mkdir -p $(abspath $(BUILD))/flow/scratch_top
	$(TOP_RUN)/common/route_estimate.tcl RUN_LOG_NAME_STEM=3_11_route_estimate PCE_STAGE=3_place \
		PCE_REPORT_DIR=$(abspath $(BUILD))/flow/scratch_top PCE_CONGESTION_IMAGE=$(abspath $(BUILD))/flow/scratch_top/congestion.png

# insertion delay and skew of the tree, each corner in a session of its own, with the partition's
# own mean insertion from its report at the same corner
BANK_REPORTS = $(abspath $(BUILD))/flow/pce_bank/reports/asap7/pce_bank/base
bank_insertion = $(shell sed -n 's/^registers .* mean \([0-9.]*\) max.*/\1/p' $(BANK_REPORTS)/clock_6_final_$(1).txt)
top-clocks:
	$(TOP_RUN)/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_slow PCE_STAGE=$(or $(STAGE),6_final) PCE_CLOCK_CORNER=slow PCE_FLOW_SDC=$(CURDIR)/constraints/pimento_pce.sdc PCE_BANK_INSERTION=$(call bank_insertion,slow)
	$(TOP_RUN)/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_fast PCE_STAGE=$(or $(STAGE),6_final) PCE_CLOCK_CORNER=fast PCE_FLOW_SDC=$(CURDIR)/constraints/pimento_pce.sdc PCE_BANK_INSERTION=$(call bank_insertion,fast)

top-stats:
	$(TOP_RUN)/common/stats.tcl RUN_LOG_NAME_STEM=stats PCE_STAGE=$(or $(STAGE),3_place)

# placed nets across the middle by the unit that drives them
top-cuts:
	$(TOP_RUN)/pimento_pce/cut_parts.tcl RUN_LOG_NAME_STEM=3_13_cut_parts PCE_STAGE=$(or $(STAGE),3_place)

# layout picture of the latest placement
top-image:
	$(TOP_RUN)/pimento_pce/image.tcl RUN_LOG_NAME_STEM=3_10_image PCE_STAGE=3_place \
		PCE_IMAGE=$(CURDIR)/runs/pimento_pce_place.png

# routed top, with detailed routing's violation markers in red
top-route-image:
	openroad -no_init -python -exit flow/common/layout_image.py $(TOP_RESULTS)/6_final.odb \
		runs/pimento_pce_route.png 600 $(TOP_WORK)/reports/asap7/pimento_pce/base/5_route_drc.rpt

# constraints and taps of the placed top, before routing
top-early:
	$(SIGNOFF) run -j 4 signoff/pimento_pce.toml --early $(TOP_RESULTS)/3_place.odb \
		--out $(abspath $(BUILD))/flow/scratch_top/early

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# trial of the register tree on the placed top (flow/pimento_pce/cts_trial.tcl): TRIAL names the
# run, TRIAL_BANDS splits the sinks into bands first, TRIAL_ARGS adds tree builder options
top-cts-trial:
	$(TOP_RUN)/pimento_pce/cts_trial.tcl RUN_LOG_NAME_STEM=4_trial_$(TRIAL) PCE_CTS_TRIAL=$(TRIAL) \
		$(if $(TRIAL_BANDS),PCE_CTS_BANDS=$(TRIAL_BANDS)) $(if $(TRIAL_ARGS),PCE_CTS_TRIAL_ARGS='$(TRIAL_ARGS)')

# worst slack at each group of the top's ports from its sign-off netlist and SPEF, with the
# partition's timing view of the same corner, one session for each mode and corner (Integration
# notes, Ports and budgets)
TOP_SIGNOFF = $(abspath $(BUILD))/signoff/pimento_pce
.PHONY: top-port-slack
top-port-slack:
	$(foreach run,slow:func:SS slow:bist:SS fast:func:FF fast:shift:FF fast:bist:FF,\
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_DESIGN=pimento_pce \
	  PORT_CORNER=$(word 1,$(subst :, ,$(run))) PORT_MODE=$(word 2,$(subst :, ,$(run))) \
	  PORT_BLOCK_LIBERTY=$(TOP_BANK_ABSTRACT)/pce_bank_$(word 1,$(subst :, ,$(run))).lib \
	  PORT_NETLIST=$(TOP_SIGNOFF)/layout/final.v PORT_SPEF=$(TOP_SIGNOFF)/parasitics/$(word 3,$(subst :, ,$(run))).spef \
	  sta -no_init -exit scripts/port_slack.tcl &&) true

# scan shift hops of the top with the clock gates' SE pins left free, at SS and FF, with the
# partition's timing view of the same corner (scripts/scan_timing.tcl)
.PHONY: top-scan-timing
top-scan-timing:
	@mkdir -p $(abspath $(BUILD))/scan_timing; status=0; \
	for run in slow:SS fast:FF; do \
	  corner=$${run%:*}; log=$(abspath $(BUILD))/scan_timing/pimento_pce_$$corner.log; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_DESIGN=pimento_pce SCAN_CORNER=$$corner SCAN_BLOCK_LIBERTY=$(TOP_BANK_ABSTRACT)/pce_bank_$$corner.lib \
	  SCAN_NETLIST=$(TOP_SIGNOFF)/layout/final.v SCAN_SPEF=$(TOP_SIGNOFF)/parasitics/$${run#*:}.spef \
	  SCAN_OUT=$(abspath $(BUILD))/scan_timing sta -no_init -exit scripts/scan_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q '^scan_timing: PASS' $$log || status=1; \
	  grep '^scan_timing' $$log || { echo "scan_timing: FAIL pimento_pce $$corner: no result in $$log"; status=1; }; \
	done; \
	exit $$status
