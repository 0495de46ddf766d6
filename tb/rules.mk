TB_BUILD := $(BUILD)/tb
TB_BINARY := $(TB_BUILD)/obj/Vpimento_pce_tb
TB_DESIGN := designs/pimento_pce.json
TB_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))')
TB_MODELS = tb/cells/ICGx1_ASAP7_75t_R.v $(wildcard rtl/macros/*.v)
TB_FLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module pimento_pce_tb -Irtl -Itb --Mdir $(TB_BUILD)/obj -o Vpimento_pce_tb

.PHONY: sim

$(TB_BINARY): tb/pimento_pce_tb.sv $(TB_DESIGN) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/*.vh)
	mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) $(TB_MODELS) $(TB_RTL) tb/pimento_pce_tb.sv > $(TB_BUILD)/verilator.log 2>&1 || (tail -n 30 $(TB_BUILD)/verilator.log; exit 1)

# every run of the bench object, from the project root, as the sign-off runs them
sim: $(TB_BINARY)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' > $(TB_BUILD)/plusargs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  $(TB_BINARY) $$args +period_ns=1 > $(TB_BUILD)/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -n 1); \
	  echo "$$args: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(TB_BUILD)/plusargs.txt; \
	exit $$status

# A unit proven equal to its version at an earlier commit (tb/equiv.tcl), registers paired by
# name: $(call equiv_run,folder,module,commit,sources[,revision of the sources]).
define equiv_run
	mkdir -p $(BUILD)/$(1)
	git show $(3):rtl/$(2).v > $(BUILD)/$(1)/$(2)_reference.v
	$(foreach file,$(if $(5),$(4)),git show $(5):$(file) > $(BUILD)/$(1)/$(notdir $(file));)
	@yosys -q -l $(BUILD)/$(1)/$(1).log -c tb/equiv.tcl -- \
	  $(2) $(BUILD)/$(1)/$(2)_reference.v $(if $(5),$(addprefix $(BUILD)/$(1)/,$(notdir $(4))),$(4)) > /dev/null 2>&1; \
	  status=$$?; \
	  grep -E '^Proved|^Found [0-9]+ \$$equiv|are proven|Unproven|successfully proven|^ERROR' $(BUILD)/$(1)/$(1).log; \
	  exit $$status
endef

# the cache against its last version before the bit slices
CACHE_EQUIV_REFERENCE ?= 8a98901
CACHE_EQUIV_RTL ?= rtl/pce_cache_slice.v rtl/pce_rule_cache.v

# the configuration unit against its last version before the answer slices. The sliced side is
# read at the slices' own commit, because the rule write drain that followed (8a8c019) changed the
# unit's function, which the bench checks.
CONFIG_EQUIV_REFERENCE ?= 6915e6d
CONFIG_EQUIV_REVISION ?= 5f409b5
CONFIG_EQUIV_RTL ?= rtl/pce_answer_slice.v rtl/pce_config.v

.PHONY: cache-equiv config-equiv

cache-equiv:
	$(call equiv_run,cache_equiv,pce_rule_cache,$(CACHE_EQUIV_REFERENCE),$(CACHE_EQUIV_RTL))

config-equiv:
	$(call equiv_run,config_equiv,pce_config,$(CONFIG_EQUIV_REFERENCE),$(CONFIG_EQUIV_RTL),$(CONFIG_EQUIV_REVISION))
