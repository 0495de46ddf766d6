NETLIST_BUILD := $(abspath $(BUILD))/netlist
NETLIST_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BANK_NETLIST ?= $(abspath $(BUILD))/flow/pce_bank/results/asap7/pce_bank/base/6_final.v
TOP_NETLIST ?= $(abspath $(BUILD))/flow/pimento_pce/results/asap7/pimento_pce/base/6_final.v
NETLIST_THREADS ?= 3
PYTHON ?= python3

NETLIST_CELLS := $(NETLIST_BUILD)/cells/asap7_cells.v
NETLIST_MACROS := $(wildcard rtl/macros/*.v)
NETLIST_MODELS = $(NETLIST_CELLS) tb/cells/ICGx1_ASAP7_75t_R.v $(NETLIST_MACROS)
NETLIST_VERILATOR = verilator --binary --timing -j $(NETLIST_THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-COMBDLY -Wno-MULTIDRIVEN
NETLIST_TRACE = $(PYTHON) scripts/scan_chains.py

.PHONY: netlist-cells netlist-chains netlist-scan netlist-scan-bank netlist-scan-top
.PHONY: netlist-checks scan-map

netlist-cells: $(NETLIST_CELLS)

$(NETLIST_CELLS): scripts/netlist_cells.tcl
	mkdir -p $(dir $@)
	yosys -q -c scripts/netlist_cells.tcl -- $(NETLIST_PLATFORM) $@

# chains traced through each level's netlist
$(NETLIST_BUILD)/chains_bank.txt: $(BANK_NETLIST) $(NETLIST_CELLS) scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(NETLIST_BUILD)
	$(NETLIST_TRACE) $(BANK_NETLIST) --top pce_bank --json $(NETLIST_BUILD)/chains_bank.json --plusargs $@.new \
		--cells $(NETLIST_MODELS) > $(NETLIST_BUILD)/chains_bank.log 2>&1; \
	  status=$$?; cat $(NETLIST_BUILD)/chains_bank.log; exit $$status
	mv $@.new $@

$(NETLIST_BUILD)/chains_top.txt: $(TOP_NETLIST) $(BANK_NETLIST) $(NETLIST_CELLS) scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(NETLIST_BUILD)
	$(NETLIST_TRACE) $(TOP_NETLIST) --top pimento_pce --block pce_bank=$(BANK_NETLIST) \
		--json $(NETLIST_BUILD)/chains_top.json --plusargs $@.new \
		--cells $(NETLIST_MODELS) > $(NETLIST_BUILD)/chains_top.log 2>&1; \
	  status=$$?; cat $(NETLIST_BUILD)/chains_top.log; exit $$status
	mv $@.new $@

netlist-chains: $(NETLIST_BUILD)/chains_bank.txt $(NETLIST_BUILD)/chains_top.txt

# shift simulation through every chain
$(NETLIST_BUILD)/scan_bank/Vscan_shift_tb: tb/netlist/scan_shift_tb.sv $(BANK_NETLIST) $(NETLIST_MODELS)
	mkdir -p $(dir $@)
	$(NETLIST_VERILATOR) --top-module scan_shift_tb --Mdir $(dir $@) -o Vscan_shift_tb \
		$(NETLIST_MODELS) $(BANK_NETLIST) tb/netlist/scan_shift_tb.sv > $(dir $@)verilator.log 2>&1 \
		|| (tail -n 30 $(dir $@)verilator.log; exit 1)

$(NETLIST_BUILD)/scan_top/Vscan_shift_tb: tb/netlist/scan_shift_tb.sv $(TOP_NETLIST) $(BANK_NETLIST) $(NETLIST_MODELS)
	mkdir -p $(dir $@)
	$(NETLIST_VERILATOR) --top-module scan_shift_tb -DPCE_TOP --Mdir $(dir $@) -o Vscan_shift_tb \
		$(NETLIST_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) tb/netlist/scan_shift_tb.sv > $(dir $@)verilator.log 2>&1 \
		|| (tail -n 30 $(dir $@)verilator.log; exit 1)

netlist-scan-bank: $(NETLIST_BUILD)/scan_bank/Vscan_shift_tb $(NETLIST_BUILD)/chains_bank.txt
	$< $$(cat $(NETLIST_BUILD)/chains_bank.txt) > $(NETLIST_BUILD)/scan_bank.log 2>&1; \
	  grep -v '^- ' $(NETLIST_BUILD)/scan_bank.log; grep -v '^- ' $(NETLIST_BUILD)/scan_bank.log | tail -n 1 | grep -qx 'SCAN PASS'

netlist-scan-top: $(NETLIST_BUILD)/scan_top/Vscan_shift_tb $(NETLIST_BUILD)/chains_top.txt
	$< $$(cat $(NETLIST_BUILD)/chains_top.txt) > $(NETLIST_BUILD)/scan_top.log 2>&1; \
	  grep -v '^- ' $(NETLIST_BUILD)/scan_top.log; grep -v '^- ' $(NETLIST_BUILD)/scan_top.log | tail -n 1 | grep -qx 'SCAN PASS'

netlist-scan: netlist-scan-bank netlist-scan-top

# the scan map in doc/, from the top's netlist
scan-map: $(NETLIST_BUILD)/chains_top.txt
	$(NETLIST_TRACE) $(TOP_NETLIST) --top pimento_pce --block pce_bank=$(BANK_NETLIST) --rst doc/scan_map.rst \
		--cells $(NETLIST_MODELS)
