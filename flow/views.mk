VIEWS = $(abspath $(BUILD))/views
VIEWS_BANK = $(VIEWS)/pce_bank
VIEWS_TOP = $(VIEWS)/pimento_pce
VIEWS_CORES = 2
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift bist
VIEWS_BANK_SIGNOFF ?= $(abspath $(BUILD))/signoff/pce_bank
VIEWS_TOP_SIGNOFF ?= $(abspath $(BUILD))/signoff/pimento_pce
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Sign-off extracts each level once, with the platform's only rule set, and writes that SPEF
# under the name of every corner.
extraction_slow = SS
extraction_typical = TT
extraction_fast = FF

VIEWS_BANK_INPUTS = $(addprefix $(BANK_RESULTS)/6_final.,gds v) \
	$(addprefix $(VIEWS_BANK_SIGNOFF)/,layout/final.v layout/final.odb parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)
VIEWS_TOP_INPUTS = $(addprefix $(TOP_RESULTS)/6_final.,gds v) \
	$(addprefix $(VIEWS_TOP_SIGNOFF)/,layout/final.v layout/final.odb parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)

VIEWS_BANK_FILES = $(addprefix $(VIEWS_BANK)/,pce_bank.gds pce_bank.lef pce_bank.v \
	$(foreach corner,$(VIEWS_CORNERS),pce_bank_$(corner).lib pce_bank_$(corner).spef))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/,pimento_pce.gds pimento_pce.lef pimento_pce.v \
	$(foreach corner,$(VIEWS_CORNERS),pimento_pce_$(corner).lib pimento_pce_$(corner).spef))

.PHONY: views views-bank views-top views-bank-sdc views-top-sdc

# one session at a time, each on VIEWS_CORES threads
.NOTPARALLEL: views views-bank views-top

views: views-bank views-top
	@cd $(VIEWS) && find . -path ./logs -prune -o -type f -printf '%10s  %p\n' | sort -k2

views-bank: $(VIEWS_BANK_FILES) $(VIEWS_BANK)/names.log views-bank-sdc

views-top: $(VIEWS_TOP_FILES) $(VIEWS_TOP)/names.log views-top-sdc

# missing inputs
$(addprefix $(BANK_RESULTS)/6_final.,gds v) $(addprefix $(TOP_RESULTS)/6_final.,gds v):
	@echo "views: $@ is missing; the level has not been through its final stage (make bank-final, make top-final)" >&2
	@exit 1

$(filter $(VIEWS_BANK_SIGNOFF)/%,$(VIEWS_BANK_INPUTS)):
	@echo "views: $@ is missing; the partition's views take the extraction of its whole sign-off run (VIEWS_BANK_SIGNOFF)" >&2
	@exit 1

$(filter $(VIEWS_TOP_SIGNOFF)/%,$(VIEWS_TOP_INPUTS)):
	@echo "views: $@ is missing; the top's views take the extraction of its whole sign-off run (VIEWS_TOP_SIGNOFF)" >&2
	@exit 1

# The inputs of a level by place, time and size, rewritten only when one of them changes, so
# that every view of the level is rebuilt from another build or sign-off run. The sign-off run
# must be of this very netlist.
$(VIEWS_BANK)/inputs.txt: $(VIEWS_BANK_INPUTS) FORCE
	@cmp -s $(VIEWS_BANK_SIGNOFF)/layout/final.v $(BANK_RESULTS)/6_final.v || \
		{ echo "views: $(VIEWS_BANK_SIGNOFF) signed off another netlist than $(BANK_RESULTS)/6_final.v" >&2; exit 1; }
	@mkdir -p $(@D)
	@for file in $(VIEWS_BANK_INPUTS); do echo "$$(realpath $$file) $$(stat -L -c '%Y %s' $$file)"; done > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS_TOP)/inputs.txt: $(VIEWS_TOP_INPUTS) FORCE
	@cmp -s $(VIEWS_TOP_SIGNOFF)/layout/final.v $(TOP_RESULTS)/6_final.v || \
		{ echo "views: $(VIEWS_TOP_SIGNOFF) signed off another netlist than $(TOP_RESULTS)/6_final.v" >&2; exit 1; }
	@mkdir -p $(@D)
	@for file in $(VIEWS_TOP_INPUTS); do echo "$$(realpath $$file) $$(stat -L -c '%Y %s' $$file)"; done > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# partition
$(VIEWS_BANK)/pce_bank.gds: $(VIEWS_BANK)/inputs.txt
	cp $(BANK_RESULTS)/6_final.gds $@

$(VIEWS_BANK)/pce_bank.v: $(VIEWS_BANK)/inputs.txt
	cp $(BANK_RESULTS)/6_final.v $@

$(VIEWS_BANK)/pce_bank_%.spef: $(VIEWS_BANK)/inputs.txt
	cp $(VIEWS_BANK_SIGNOFF)/parasitics/$(extraction_$*).spef $@

# LEF and Liberty come from sign-off's export of the database, which the SPEF's names match.
$(VIEWS_BANK)/pce_bank_%.lib: BANK_CORES = $(VIEWS_CORES)
$(VIEWS_BANK)/pce_bank_%.lib: $(VIEWS_BANK)/inputs.txt constraints/pce_bank_view.sdc constraints/pce_bank_ports.sdc flow/common/write_abstract.tcl
	$(PYTHON) scripts/sdc_sources.py --forbid set_driving_cell --forbid set_drive constraints/pce_bank_view.sdc
	$(BANK_RUN)/write_abstract.tcl LOG_DIR=$(VIEWS)/logs RUN_LOG_NAME_STEM=pce_bank_$* \
		PCE_VIEW_CORNER=$* PCE_VIEW_SDC=$(CURDIR)/constraints/pce_bank_view.sdc \
		PCE_VIEW_ODB=$(VIEWS_BANK_SIGNOFF)/layout/final.odb \
		PCE_VIEW_SPEF=$(VIEWS_BANK_SIGNOFF)/parasitics/$(extraction_$*).spef PCE_ABSTRACT=$(VIEWS_BANK)

# the slow session writes the LEF as well
$(VIEWS_BANK)/pce_bank.lef: $(VIEWS_BANK)/pce_bank_slow.lib
	@test -s $@ || { echo "views: $@ is missing; the slow session writes it with $<, so remove that and run again" >&2; exit 1; }

# The handed-off netlist and SPEF are read together in OpenSTA, at the slow corner's libraries,
# and any name of the SPEF that the netlist lacks fails the views.
$(VIEWS_BANK)/names.log: BANK_CORES = $(VIEWS_CORES)
$(VIEWS_BANK)/names.log: $(VIEWS_BANK)/pce_bank.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BANK)/pce_bank_$(corner).spef) scripts/views_names.tcl
	@libs=$$($(BANK_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); test -n "$$libs" || exit 1; \
	PCE_LIBS="$$libs" PCE_NETLIST=$< PCE_TOP=pce_bank PCE_SPEFS="$(filter %.spef,$^)" \
		$(STA) -no_init -no_splash -threads $(VIEWS_CORES) -exit scripts/views_names.tcl > $@.new 2>&1; \
	grep -q '^views_names: 3 SPEF files read' $@.new || { echo "views: the name check of pce_bank stopped, see $@.new" >&2; exit 1; }; \
	missing=$$(grep -c 'Warning.*\.spef' $@.new); \
	test $$missing -eq 0 || { echo "views: $$missing warnings on pce_bank's SPEF against its netlist, see $@.new" >&2; exit 1; }; \
	mv $@.new $@

views-bank-sdc:
	@mkdir -p $(VIEWS_BANK)/constraints
	@files=$$($(PYTHON) scripts/sdc_sources.py $(foreach mode,$(VIEWS_MODES),constraints/pce_bank_$(mode).sdc)) || exit 1; \
	for file in $$files; do \
	  case $$file in constraints/*) cp $$file $(VIEWS_BANK)/constraints/ ;; *) echo "views: pce_bank's constraints source $$file" ;; esac; \
	done

# top, with the partition's views of this folder
$(VIEWS_TOP)/pimento_pce.gds: $(VIEWS_TOP)/inputs.txt $(VIEWS_BANK)/inputs.txt scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --top $(TOP_RESULTS)/6_final.gds --block $(BANK_RESULTS)/6_final.gds \
		--cell pce_bank --allow-empty 'fake.*' --out $@

$(VIEWS_TOP)/pimento_pce.v: $(VIEWS_TOP)/inputs.txt
	cp $(TOP_RESULTS)/6_final.v $@

$(VIEWS_TOP)/pimento_pce_%.spef: $(VIEWS_TOP)/inputs.txt
	cp $(VIEWS_TOP_SIGNOFF)/parasitics/$(extraction_$*).spef $@

$(VIEWS_TOP)/pimento_pce_%.lib: TOP_CORES = $(VIEWS_CORES)
$(VIEWS_TOP)/pimento_pce_%.lib: TOP_BANK_ABSTRACT = $(VIEWS_BANK)
$(VIEWS_TOP)/pimento_pce_%.lib: $(VIEWS_TOP)/inputs.txt $(VIEWS_BANK)/pce_bank_%.lib constraints/pimento_pce_view.sdc constraints/pimento_pce_ports.sdc flow/common/write_abstract.tcl
	$(PYTHON) scripts/sdc_sources.py --forbid set_driving_cell --forbid set_drive constraints/pimento_pce_view.sdc
	$(TOP_RUN)/common/write_abstract.tcl LOG_DIR=$(VIEWS)/logs RUN_LOG_NAME_STEM=pimento_pce_$* \
		PCE_VIEW_CORNER=$* PCE_VIEW_SDC=$(CURDIR)/constraints/pimento_pce_view.sdc \
		PCE_VIEW_ODB=$(VIEWS_TOP_SIGNOFF)/layout/final.odb \
		PCE_VIEW_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(extraction_$*).spef PCE_ABSTRACT=$(VIEWS_TOP)

$(VIEWS_TOP)/pimento_pce.lef: $(VIEWS_TOP)/pimento_pce_slow.lib
	@test -s $@ || { echo "views: $@ is missing; the slow session writes it with $<, so remove that and run again" >&2; exit 1; }

$(VIEWS_TOP)/names.log: TOP_CORES = $(VIEWS_CORES)
$(VIEWS_TOP)/names.log: TOP_BANK_ABSTRACT = $(VIEWS_BANK)
$(VIEWS_TOP)/names.log: $(VIEWS_TOP)/pimento_pce.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/pimento_pce_$(corner).spef) $(VIEWS_BANK)/pce_bank_slow.lib scripts/views_names.tcl
	@libs=$$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); test -n "$$libs" || exit 1; \
	PCE_LIBS="$$libs" PCE_NETLIST=$< PCE_TOP=pimento_pce PCE_SPEFS="$(filter %.spef,$^)" \
		$(STA) -no_init -no_splash -threads $(VIEWS_CORES) -exit scripts/views_names.tcl > $@.new 2>&1; \
	grep -q '^views_names: 3 SPEF files read' $@.new || { echo "views: the name check of pimento_pce stopped, see $@.new" >&2; exit 1; }; \
	missing=$$(grep -c 'Warning.*\.spef' $@.new); \
	test $$missing -eq 0 || { echo "views: $$missing warnings on pimento_pce's SPEF against its netlist, see $@.new" >&2; exit 1; }; \
	mv $@.new $@

views-top-sdc:
	@mkdir -p $(VIEWS_TOP)/constraints
	@files=$$($(PYTHON) scripts/sdc_sources.py $(foreach mode,$(VIEWS_MODES),constraints/pimento_pce_$(mode).sdc)) || exit 1; \
	for file in $$files; do \
	  case $$file in constraints/*) cp $$file $(VIEWS_TOP)/constraints/ ;; *) echo "views: pimento_pce's constraints source $$file" ;; esac; \
	done
