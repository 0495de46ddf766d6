BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-function ci-flow ci-bank-early ci-top-early clean

all: bank-place top-place

-include tb/rules.mk
-include model/rules.mk
include flow/pce_bank/rules.mk
include flow/pimento_pce/rules.mk
include flow/flat.mk

# the test command: model tests, then the function checks of both levels beside the flow
ci: model-test
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-function ci-flow

# two sign-off runs side by side broke the second one's bench build, so these go one at a time
ci-function:
	$(SIGNOFF) run signoff/pce_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_pce_bank_function
	$(SIGNOFF) run signoff/pimento_pce.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_pimento_pce_function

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

clean:
	rm -rf $(BUILD)/*
