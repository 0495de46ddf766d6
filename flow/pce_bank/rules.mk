BANK_WORK = $(abspath $(BUILD))/flow/pce_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/pce_bank/base
BANK_ABSTRACT = $(BANK_WORK)/abstract
BANK_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the flops are swapped to SDFH after synthesis.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/pce_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(BANK_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

BANK_RUN = $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common

.PHONY: bank-synth bank-floorplan bank-place bank-place-check bank-cts bank-route bank-eco bank-final
.PHONY: bank-abstract bank-check bank-stats bank-paths bank-congestion bank-image bank-clocks bank-clean

bank-synth:
	$(BANK_FLOW) synth
	$(BANK_RUN)/stats.tcl RUN_LOG_NAME_STEM=1_4_stats PCE_STAGE=1_synth

bank-floorplan:
	$(BANK_FLOW) floorplan

bank-place:
	$(BANK_FLOW) place
	$(MAKE) --no-print-directory bank-place-check

bank-place-check:
	$(BANK_RUN)/place_check.tcl RUN_LOG_NAME_STEM=3_7_place_check PCE_STAGE=3_place \
		PCE_CHECK_SDC="$(addprefix $(CURDIR)/constraints/pce_bank_,func.sdc shift.sdc bist.sdc flow.sdc)"
	$(BANK_RUN)/stats.tcl RUN_LOG_NAME_STEM=3_8_stats PCE_STAGE=3_place

bank-cts:
	$(BANK_FLOW) cts

bank-route:
	$(BANK_FLOW) route

# Slew, setup and hold repair on the routed database, which rewrites 5_route.odb from the router's
# 5_3_fillcell.odb. The parasitics before and after are extracted in sessions of their own.
bank-eco:
	$(BANK_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before PCE_ECO_STAGE=5_3_fillcell PCE_ECO_LABEL=before
	$(BANK_RUN)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(BANK_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after PCE_ECO_STAGE=5_route PCE_ECO_LABEL=after

bank-final:
	$(BANK_FLOW) finish

# views for the top, from the latest stage reached, one session for each corner
bank-abstract:
	mkdir -p $(BANK_ABSTRACT)
	$(BANK_RUN)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow PCE_VIEW_CORNER=slow PCE_VIEW_SDC=$(CURDIR)/constraints/pce_bank_view.sdc PCE_ABSTRACT=$(BANK_ABSTRACT)
	$(BANK_RUN)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast PCE_VIEW_CORNER=fast PCE_VIEW_SDC=$(CURDIR)/constraints/pce_bank_view.sdc PCE_ABSTRACT=$(BANK_ABSTRACT)
	$(BANK_RUN)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typical PCE_VIEW_CORNER=typical PCE_VIEW_SDC=$(CURDIR)/constraints/pce_bank_view.sdc PCE_ABSTRACT=$(BANK_ABSTRACT)

bank-check:
	$(PYTHON) scripts/check_floorplan.py --targets flow/pce_bank/targets.json \
		--results $(BANK_RESULTS) --config flow/pce_bank/config.mk

# insertion delay and skew of the tree, each corner in a session of its own
bank-clocks:
	$(BANK_RUN)/clock_report.tcl RUN_LOG_NAME_STEM=clock_slow PCE_STAGE=$(or $(STAGE),6_final) PCE_CLOCK_CORNER=slow PCE_FLOW_SDC=$(CURDIR)/constraints/pce_bank_flow.sdc
	$(BANK_RUN)/clock_report.tcl RUN_LOG_NAME_STEM=clock_fast PCE_STAGE=$(or $(STAGE),6_final) PCE_CLOCK_CORNER=fast PCE_FLOW_SDC=$(CURDIR)/constraints/pce_bank_flow.sdc

bank-stats:
	$(BANK_RUN)/stats.tcl RUN_LOG_NAME_STEM=stats PCE_STAGE=$(or $(STAGE),3_place)

bank-paths:
	$(BANK_RUN)/report_paths.tcl RUN_LOG_NAME_STEM=3_9_paths PCE_STAGE=$(or $(STAGE),3_place)

bank-congestion:
	$(BANK_RUN)/route_estimate.tcl RUN_LOG_NAME_STEM=3_10_congestion PCE_STAGE=3_place PCE_REPORT_DIR=$(BANK_WORK)

# the placement picture in runs/, drawn from the placed database
bank-image:
	openroad -no_init -python -exit flow/common/layout_image.py $(BANK_RESULTS)/3_place.odb runs/pce_bank_place.png 1000

bank-clean:
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects $(BANK_ABSTRACT)

# worst slack at each group of the partition's ports from its sign-off netlist and SPEF, one
# session for each mode and corner (Integration notes, Partition budgets)
BANK_SIGNOFF = $(abspath $(BUILD))/signoff/pce_bank
.PHONY: bank-port-slack
bank-port-slack:
	$(foreach run,slow:func:SS slow:bist:SS fast:func:FF fast:shift:FF fast:bist:FF,\
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_CORNER=$(word 1,$(subst :, ,$(run))) PORT_MODE=$(word 2,$(subst :, ,$(run))) \
	  PORT_NETLIST=$(BANK_SIGNOFF)/layout/final.v PORT_SPEF=$(BANK_SIGNOFF)/parasitics/$(word 3,$(subst :, ,$(run))).spef \
	  sta -no_init -exit scripts/port_slack.tcl &&) true

# scan shift hops of the partition with the clock gates' SE pins left free, at SS and FF
# (scripts/scan_timing.tcl), from its sign-off netlist and SPEF
.PHONY: bank-scan-timing
bank-scan-timing:
	@mkdir -p $(abspath $(BUILD))/scan_timing; status=0; \
	for run in slow:SS fast:FF; do \
	  corner=$${run%:*}; log=$(abspath $(BUILD))/scan_timing/pce_bank_$$corner.log; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_DESIGN=pce_bank SCAN_CORNER=$$corner \
	  SCAN_NETLIST=$(BANK_SIGNOFF)/layout/final.v SCAN_SPEF=$(BANK_SIGNOFF)/parasitics/$${run#*:}.spef \
	  SCAN_OUT=$(abspath $(BUILD))/scan_timing sta -no_init -exit scripts/scan_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q '^scan_timing: PASS' $$log || status=1; \
	  grep '^scan_timing' $$log || { echo "scan_timing: FAIL pce_bank $$corner: no result in $$log"; status=1; }; \
	done; \
	exit $$status
