BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-function ci-flow ci-bank-early ci-top-early floorplan-test clean

all: bank-place top-place

-include tb/rules.mk
-include model/rules.mk
include flow/pce_bank/rules.mk
include flow/pimento_pce/rules.mk
include flow/flat.mk
include flow/views.mk
include tb/netlist.mk

# the test command: model tests and the floorplan check's cases, then the function checks of both
# levels beside the flow
ci: model-test floorplan-test layout-gaps-test
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-function ci-flow

# two sign-off runs side by side broke the second one's bench build, so these go one at a time
ci-function:
	$(SIGNOFF) run signoff/pce_bank.toml --only lock,design,bench,coverage,mutants -j 7 --out $(BUILD)/signoff/ci_pce_bank_function
	$(SIGNOFF) run signoff/pimento_pce.toml --only lock,design,bench,coverage,mutants -j 7 --out $(BUILD)/signoff/ci_pimento_pce_function

# the partition through placement with its checks, its views, then the top's synthesis
ci-flow:
	$(MAKE) --no-print-directory -j1 bank-place
	$(MAKE) --no-print-directory -j1 bank-check
	$(MAKE) --no-print-directory -j1 bank-abstract
	$(MAKE) --no-print-directory ci-bank-early
	$(MAKE) --no-print-directory -j1 top-synth
	$(MAKE) --no-print-directory ci-top-early

ci-bank-early:
	$(SIGNOFF) run signoff/pce_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(BUILD)/signoff/ci_pce_bank_early

ci-top-early:
	$(SIGNOFF) run signoff/pimento_pce.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ci_pimento_pce_early

# pins on the wrong side of small databases, each of which the floorplan check must name
floorplan-test:
	$(PYTHON) scripts/check_floorplan_cases.py

clean:
	rm -rf $(BUILD)/*

.PHONY: signoff ir-levels scan-timing layout-gaps layout-gaps-test bank-layout-gaps top-layout-gaps

# small layouts that the whole-die gap check must pass or fail
layout-gaps-test:
	$(PYTHON) scripts/layout_gaps_cases.py

# Gaps under each metal's least spacing, at any edge, and cuts under each via's least width, over the
# whole die of each level's final GDS (scripts/layout_gaps.py), where sign-off reads some windows
# with a deck that leaves out the gaps at short edges. Each layer listed must hold shapes.
LAYOUT_GAPS = $(PYTHON) scripts/layout_gaps.py --threads 4
BANK_GAP_LAYERS = M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
TOP_GAP_LAYERS = M1,M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V7,V8
layout-gaps:
	status=0; \
	$(MAKE) --no-print-directory bank-layout-gaps || status=1; \
	$(MAKE) --no-print-directory top-layout-gaps || status=1; \
	exit $$status

bank-layout-gaps:
	@mkdir -p $(BUILD)/layout_gaps
	$(LAYOUT_GAPS) $(BANK_RESULTS)/6_final.gds --top pce_bank --layers $(BANK_GAP_LAYERS) --report $(BUILD)/layout_gaps/pce_bank.txt

top-layout-gaps:
	@mkdir -p $(BUILD)/layout_gaps
	$(LAYOUT_GAPS) $(TOP_RESULTS)/6_final.gds --top pimento_pce --layers $(TOP_GAP_LAYERS) --blocks pce_bank --report $(BUILD)/layout_gaps/pimento_pce.txt

# scan shift hops of both levels, which sign-off's shift mode leaves untimed behind clock gates
scan-timing: bank-scan-timing top-scan-timing

# static drop across both levels, from the two sign-off runs
ir-levels:
	$(PYTHON) scripts/ir_levels.py --top $(BUILD)/signoff/pimento_pce --bank $(BUILD)/signoff/pce_bank

# Both levels from a clean build to GDS, the partition's views, sign-off of the partition and
# then the top with their figures recorded, and the project's own checks. Every step runs, and
# the target fails if any of them did.
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory -j1 bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-final
	$(MAKE) --no-print-directory -j1 bank-abstract bank-clocks bank-check
	status=0; \
	$(SIGNOFF) run signoff/pce_bank.toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -j1 top-synth top-floorplan top-place top-place-repair top-cts top-route top-final top-clocks top-abstract || status=1; \
	$(MAKE) --no-print-directory -j1 top-check || status=1; \
	$(SIGNOFF) run signoff/pimento_pce.toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -k flat-timing scan-timing layout-gaps layout-figures ir-levels netlist-checks views || status=1; \
	exit $$status
