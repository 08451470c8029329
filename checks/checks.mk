# Project checks of the layout and its netlists, beside the sign-off command

CHECK_BLOCK ?= build/bru
CHECKS_DIR ?= build/checks
CHECK_PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

# The latest layout stage by default; CHECK_DEF=... checks another
CHECK_DEF ?= $(firstword $(wildcard $(addprefix $(CHECK_BLOCK)/,final.def route.def cts.def place.def)))
CHECK_ROUTED_DEF ?= $(firstword $(wildcard $(addprefix $(CHECK_BLOCK)/,final.def route.def)))
CHECK_SYNTH ?= $(CHECK_BLOCK)/synth.v
CHECK_CHAINS ?= $(CHECK_BLOCK)/scan_chains.txt
CHECK_SDC ?= constraints/func.sdc
CHECK_SETTINGS ?= flow/settings.tcl
MACRO_MODELS ?= rtl/models/fakeram7_256x256.v rtl/models/fakeregfile_128x64.v

# Hand-off Liberty views (make views), with %s for the corner
CHECK_VIEWS ?= $(CHECK_BLOCK)/views/bru_%s.lib

# Parasitics per corner, with %s for SS, TT or FF; empty: estimated from placement
CHECK_SPEF ?=

CHECK_NAMES := utilization slvt clock-tree pin-match abstract scan-shift xstate liberty-views routing-layers spares

.PHONY: checks checks-bad $(addprefix check-,$(CHECK_NAMES))

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECK_NAMES)) passed"

$(CHECKS_DIR):
	mkdir -p $@

# A check given no database fails, naming what it missed
check-input = $(if $(1),,$(error FAIL $(2): cannot run: no $(3) under $(CHECK_BLOCK)))

check-utilization:
	$(call check-input,$(CHECK_DEF),utilization,DEF)
	$(CHECK_PYTHON) checks/utilization.py $(CHECK_DEF) $(CHECK_SYNTH)

check-slvt:
	$(call check-input,$(CHECK_DEF),slvt_share,DEF)
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_DEF)

check-pin-match:
	$(call check-input,$(CHECK_DEF),pin_match,DEF)
	$(CHECK_PYTHON) checks/pin_match.py $(CHECK_DEF)

check-abstract:
	$(call check-input,$(wildcard $(CHECK_BLOCK)/views/bru.lef),abstract,views/bru.lef (make views))
	$(CHECK_PYTHON) checks/abstract.py $(CHECK_BLOCK)/views/bru.lef

check-routing-layers:
	$(call check-input,$(CHECK_ROUTED_DEF),routing_layers,routed DEF)
	$(CHECK_PYTHON) checks/routing_layers.py $(CHECK_ROUTED_DEF) --settings $(CHECK_SETTINGS) --flow flow

# Spare cells against the placement stage beside the checked one. From the
# scan stage on the spare flops must be in the chains, and the share of
# placed cells is judged on a routed layout only.
CHECK_PLACED_DEF ?= $(dir $(CHECK_DEF))place.def
# A metal-only ECO's layout is routed, and its change report names the
# spares that it wired in
CHECK_SPARES_USED ?=
SPARE_CHAINS = $(if $(filter place cts,$(basename $(notdir $(CHECK_DEF)))),,--stitched) \
	$(if $(filter route final,$(basename $(notdir $(CHECK_DEF))))$(CHECK_SPARES_USED),,--unrouted) \
	$(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

check-spares:
	$(call check-input,$(CHECK_DEF),spares,DEF)
	$(CHECK_PYTHON) checks/spares.py $(CHECK_DEF) --placed $(CHECK_PLACED_DEF) --settings $(CHECK_SETTINGS) \
	    $(SPARE_CHAINS)

check-clock-tree: | $(CHECKS_DIR)
	$(call check-input,$(CHECK_DEF),clock_tree,DEF)
	OPENROAD="$(OPENROAD)" $(CHECK_PYTHON) checks/clock_tree.py $(CHECK_DEF) --sdc $(CHECK_SDC) \
	    --settings $(CHECK_SETTINGS) --spef "$(CHECK_SPEF)" --work $(CHECKS_DIR)/clock_tree

LIBERTY_VIEWS = OPENROAD="$(OPENROAD)" STA="$(STA)" $(CHECK_PYTHON) checks/liberty_views.py $(CHECK_DEF) --sdc $(CHECK_SDC) \
	--settings $(CHECK_SETTINGS) --spef "$(CHECK_SPEF)" --work $(CHECKS_DIR)/views

check-liberty-views: | $(CHECKS_DIR)
	$(call check-input,$(CHECK_DEF),liberty_views,DEF)
	$(LIBERTY_VIEWS) --view $(CHECK_VIEWS)

# Netlist of the layout stage, with the stitched scan chains
CHECK_NETLIST := $(CHECKS_DIR)/$(notdir $(basename $(CHECK_DEF))).v

$(CHECK_NETLIST): $(CHECK_DEF) checks/write_netlist.tcl checks/kit.tcl | $(CHECKS_DIR)
	$(call check-input,$(CHECK_DEF),netlist,DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit checks/write_netlist.tcl \
	    > $(basename $@).log 2>&1 || (tail -5 $(basename $@).log; exit 1)

check-scan-shift: $(CHECK_NETLIST)
	SIM_NETLIST="$(SIM_NETLIST)" $(CHECK_PYTHON) checks/scan_shift.py $< $(CHECK_CHAINS) \
	    --models $(MACRO_MODELS) --work $(CHECKS_DIR)/scan_shift

check-xstate: $(CHECK_NETLIST)
	SIM_NETLIST="$(SIM_NETLIST)" $(CHECK_PYTHON) checks/xstate.py $< --models $(MACRO_MODELS) \
	    --work $(CHECKS_DIR)/xstate

# Each check against its own bad input, which it must fail
checks-bad: | $(CHECKS_DIR)
	SIM_NETLIST="$(SIM_NETLIST)" OPENROAD="$(OPENROAD)" STA="$(STA)" PYTHON=$(CHECK_PYTHON) \
	    checks/run_bad.sh $(CHECKS_DIR)/bad
