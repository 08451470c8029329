# Functional and metal-only ECOs on a release's final layout
# (eco/README.rst), such as
#   make eco-layout ECO=eco3 ECO_SCOPE=u_regs
#   make eco-layout ECO=eco3 ECO_SCOPE=u_regs ECO_MODE=metal
# with the change in eco/eco3.patch. The head holds no patch: each ECO's
# patch stays in the commit of its release.
ECO ?=
ECO_MODE ?= functional
ifeq ($(filter $(ECO_MODE),functional metal),)
$(error ECO_MODE=$(ECO_MODE) is neither functional nor metal)
endif
ECO_PATCH ?= eco/$(ECO).patch
ECO_BASE ?= build/$(DESIGN)
ECO_BUILD ?= build/$(DESIGN)-$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/eco-stamps
ECO_TREE := design.json $(sort $(wildcard rtl/*.v rtl/models/*.v tb/* tests/model/*.py))

# The views of an ECO are made with VIEW_STAGE=$(ECO) in its own folder, where
# a stage's name would pick up that stage's rules
ifneq ($(filter $(ECO),synth floorplan pdn place cts scan repair route final eco),)
$(error ECO=$(ECO) is the name of a layout stage; choose another, such as eco3)
endif

ifneq ($(filter eco-src eco-synth eco-layout eco-views eco-checks,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO)),)
$(error ECO is not set: name the change, as in make eco-layout ECO=eco3 ECO_SCOPE=u_regs with eco/eco3.patch)
endif
endif

# The instances whose RTL the patch changes. It has no default, because a
# wrong scope does not fail: it only leaves changed endpoints out.
ECO_SCOPE ?=
ifneq ($(filter eco-layout eco-views eco-checks,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_SCOPE)),)
$(error ECO_SCOPE is not set: name the instances that $(ECO_PATCH) changes, as in make eco-layout ECO=$(ECO) ECO_SCOPE=u_regs)
endif
endif

# The views of the ECO layout are made by make itself with BUILD set to
# the ECO's folder, where these rules stay out of the way
ifneq ($(BUILD),$(ECO_BUILD))
.PHONY: eco-src eco-synth eco-layout eco-views eco-checks
eco-src: $(ECO_BUILD)/design.json $(ECO_BUILD)/design_$(CLK_PERIOD_PS).json
eco-synth: $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/$(ECO).gds $(ECO_BUILD)/$(ECO).png $(ECO_BUILD)/$(ECO)_cells.png $(ECO_BUILD)/reports/spare_cones.txt

$(ECO_STAMPS)/src: FORCE
	@test -f $(ECO_PATCH) || { echo "eco-src: no patch $(ECO_PATCH)"; exit 1; }
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_PATCH) eco/design_json.py $(ECO_TREE)

# The copy: the tree's sources, the patch applied exactly, and the bench
# cases generated again from the patched model. The tree itself keeps
# building the release.
$(ECO_BUILD)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases/*.hex
	cd $(ECO_SRC) && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(ECO_SRC) && python3 tests/model/gen_cases.py > /dev/null
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# The copy's description at the layout's clock period, for a sign-off at
# that grade
$(ECO_BUILD)/design_$(CLK_PERIOD_PS).json: $(ECO_BUILD)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --period-ns $$(python3 -c 'print($(CLK_PERIOD_PS) / 1000)')

$(ECO_STAMPS)/synth: $(ECO_BUILD)/design.json FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR) $(SYNTH_EFFORT)" $(TOOLS_INPUTS) $(SDC) -t "period $(CLK_PERIOD_PS)" $(ECO_BUILD)/design.json \
	    $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) NETLIST=$(abspath $@) \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')" \
	    $(FLOW_ENV) $(call synthesize,$(ECO_BUILD)/logs/synth.log) || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)

# The change: new registers, and the cones of the endpoints in the scope
# whose logic reads other registers than before. The base is read as it
# stands and never rebuilt from here: its files are stamped, not made.
$(ECO_STAMPS)/change: $(ECO_BUILD)/synth.v FORCE
	@test -n "$(strip $(ECO_SCOPE))" || { echo "eco: ECO_SCOPE is not set"; exit 1; }
	@$(STAMP) $@ -t "$(ECO_SCOPE)" eco/find_change.py $(ECO_BASE)/synth.v $(ECO_BUILD)/synth.v

$(ECO_BUILD)/change.tcl: $(ECO_STAMPS)/change
	python3 eco/find_change.py $(ECO_BASE)/synth.v $(ECO_BUILD)/synth.v --lef $(KIT_LEFS) \
	    --scope $(ECO_SCOPE) --tcl $@ --report $(ECO_BUILD)/reports/change.txt > /dev/null

ifeq ($(ECO_MODE),functional)
# The ECO layout, from the base's final database, parasitics and chains
$(ECO_STAMPS)/layout: $(ECO_BUILD)/change.tcl FORCE
	@$(STAMP) $@ -t "$(ECO)" $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) eco/eco.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" \
	    $(ECO_BUILD)/change.tcl $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/scan_chains.txt

$(ECO_BUILD)/$(ECO).odb $(ECO_BUILD)/$(ECO).def $(ECO_BUILD)/$(ECO).spef $(ECO_BUILD)/scan_chains.txt &: $(ECO_STAMPS)/layout
	ECO_NAME=$(ECO) ECO_START_DB=$(abspath $(ECO_BASE)/final.odb) ECO_START_SPEF=$(abspath $(ECO_BASE)/final.spef) \
	    ECO_START_CHAINS=$(abspath $(ECO_BASE)/scan_chains.txt) ECO_CHANGE=$(abspath $(ECO_BUILD)/change.tcl) \
	    RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) \
	    $(FLOW_ENV) $(call run_layout,eco/eco.tcl,$(ECO_BUILD)/logs/$(ECO).log) || (tail -20 $(ECO_BUILD)/logs/$(ECO).log; exit 1)

else
# Metal-only: the changed logic above the nets that the layout already
# has, synthesized onto the spare kinds and wired to free spares
include tools/spares.mk
SPARE_SETTINGS := $(shell printf '%s\n' 'source flow/settings.tcl' \
    'puts "$$spare_prefix [expr {2 * $$spare_reach}]"' \
    'foreach {kind master count} $$spare_kinds {puts $$master}' \
    'foreach {kind master} $$spare_ties {puts $$master}' | tclsh)
SPARE_PREFIX := $(word 1,$(SPARE_SETTINGS))
SPARE_MASTERS := $(wordlist 3,$(words $(SPARE_SETTINGS)),$(SPARE_SETTINGS))
ifeq ($(strip $(SPARE_MASTERS)),)
$(error ECO_MODE=metal: no spare kinds could be read from flow/settings.tcl)
endif
SPARE_PROXIES := $(shell python3 eco/spare_cone.py proxies --masters $(SPARE_MASTERS))
# Twice the plan's reach (Functional ECOs, Metal-only ECOs, says why)
ECO_REACH ?= $(word 2,$(SPARE_SETTINGS))
ECO_LIBERTY := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(ECO_STAMPS)/cone: $(ECO_BUILD)/change.tcl FORCE
	@$(STAMP) $@ -t "$(ECO_SCOPE) $(ECO) $(SPARE_PREFIX) $(SPARE_MASTERS)" eco/spare_cone.py eco/find_change.py \
	    $(ECO_BASE)/synth.v $(ECO_BASE)/final.v $(ECO_BUILD)/synth.v

$(ECO_BUILD)/spares/change.v: $(ECO_STAMPS)/cone
	@command -v z3 > /dev/null || { echo "eco: z3 is not installed; a metal-only ECO takes over no layout net without its proof (README, Tools)"; exit 1; }
	mkdir -p $(ECO_BUILD)/spares
	python3 eco/spare_cone.py cut $(ECO_BASE)/synth.v $(ECO_BUILD)/synth.v $(ECO_BASE)/final.v --lef $(KIT_LEFS) \
	    --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --spare-prefix $(SPARE_PREFIX) --masters $(SPARE_MASTERS) --top $(ECO)_change \
	    --verilog $@ --ports $(ECO_BUILD)/spares/ports.json --report $(ECO_BUILD)/reports/spare_cone.txt > /dev/null

$(ECO_STAMPS)/spare_synth: $(ECO_BUILD)/spares/change.v FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR) $(SPARE_MASTERS) $(SPARE_PROXIES)" $(SPARE_TOOLS_INPUTS) $<

$(ECO_BUILD)/spares/mapped.v: $(ECO_STAMPS)/spare_synth
	PATCH_TOP=$(ECO)_change PATCH_RTL=$(abspath $(ECO_BUILD)/spares/change.v) PATCH_NETLIST=$(abspath $@) \
	    PATCH_REPORT=$(abspath $(ECO_BUILD)/reports/spare_cells.txt) SPARE_MASTERS="$(SPARE_MASTERS)" SPARE_PROXIES="$(SPARE_PROXIES)" \
	    $(call spare_synthesize,$(ECO_BUILD)/logs/spare_synth.log) || (tail -20 $(ECO_BUILD)/logs/spare_synth.log; exit 1)

$(ECO_BUILD)/spares/change.tcl: $(ECO_BUILD)/spares/mapped.v eco/spare_cone.py
	python3 eco/spare_cone.py tcl $< --ports $(ECO_BUILD)/spares/ports.json --lef $(KIT_LEFS) \
	    --liberty $(ECO_LIBERTY) --masters $(SPARE_MASTERS) --tcl $@

# The metal-only layout, from the base's final database, parasitics and
# chains
$(ECO_STAMPS)/layout: $(ECO_BUILD)/spares/change.tcl FORCE
	@$(STAMP) $@ -t "$(ECO) $(ECO_REACH)" $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) eco/metal.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" \
	    $(ECO_BUILD)/spares/change.tcl $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/scan_chains.txt

$(ECO_BUILD)/$(ECO).odb $(ECO_BUILD)/$(ECO).def $(ECO_BUILD)/$(ECO).spef $(ECO_BUILD)/scan_chains.txt &: $(ECO_STAMPS)/layout
	ECO_NAME=$(ECO) ECO_REACH=$(ECO_REACH) ECO_START_DB=$(abspath $(ECO_BASE)/final.odb) \
	    ECO_START_SPEF=$(abspath $(ECO_BASE)/final.spef) ECO_START_CHAINS=$(abspath $(ECO_BASE)/scan_chains.txt) \
	    ECO_CHANGE=$(abspath $(ECO_BUILD)/spares/change.tcl) \
	    RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) \
	    $(FLOW_ENV) $(call run_layout,eco/metal.tcl,$(ECO_BUILD)/logs/$(ECO).log) || (tail -20 $(ECO_BUILD)/logs/$(ECO).log; exit 1)
endif

$(ECO_STAMPS)/gds: $(ECO_BUILD)/$(ECO).def FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" scripts/gds_merge.py $<

$(ECO_BUILD)/$(ECO).gds: $(ECO_STAMPS)/gds
	$(call stream,$(ECO_BUILD)/$(ECO).def,$@,$(ECO_BUILD)/logs/gds.log) || (tail $(ECO_BUILD)/logs/gds.log; exit 1)

$(ECO_STAMPS)/picture: $(ECO_BUILD)/$(ECO).def FORCE
	@$(STAMP) $@ flow/picture.tcl $(FLOW_COMMON) $<

$(ECO_BUILD)/$(ECO).png: $(ECO_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/$(ECO).def IMAGE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || (tail $(ECO_BUILD)/logs/picture.log; exit 1)
	test -s $@

# The spare clusters against the critical cones of the ECO layout, as
# make spare-cones measures the release's: the keep-outs end at fill, so
# the ECO's own cells and wires are measured here
$(ECO_STAMPS)/spare_cones: $(ECO_BUILD)/$(ECO).odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) flow/spare_cones.tcl flow/stage_timing.tcl $(SDC) \
	    -t "period $(CLK_PERIOD_PS)" $(ECO_BUILD)/$(ECO).odb $(ECO_BUILD)/$(ECO).spef

$(ECO_BUILD)/reports/spare_cones.txt: $(ECO_STAMPS)/spare_cones
	SPARE_CONES_STAGE=$(ECO) RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) \
	    $(call run_layout,flow/spare_cones.tcl,$(ECO_BUILD)/logs/spare_cones.log) || (tail -20 $(ECO_BUILD)/logs/spare_cones.log; exit 1)
	tail -1 $@

# The ECO's cells over the placed block
$(ECO_STAMPS)/cells_picture: $(ECO_BUILD)/$(ECO).def FORCE
	@$(STAMP) $@ -t "$(ECO_MODE)" eco/picture.tcl $(FLOW_COMMON) $< $(ECO_BUILD)/reports/$(ECO)_change.txt

$(ECO_BUILD)/$(ECO)_cells.png: $(ECO_STAMPS)/cells_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/$(ECO).def IMAGE_FILE=$(abspath $@) \
	    CHANGE_REPORT=$(ECO_BUILD)/reports/$(ECO)_change.txt ECO_MODE=$(ECO_MODE) \
	    openroad -no_init -no_splash -exit eco/picture.tcl > $(ECO_BUILD)/logs/cells_picture.log 2>&1 || (tail $(ECO_BUILD)/logs/cells_picture.log; exit 1)
	test -s $@
endif

# Hand-off views of the ECO layout, by the same rules as the release's
eco-views: $(ECO_BUILD)/$(ECO).gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEW_STAGE=$(ECO) views

# The project's own checks on the ECO layout
eco-checks: eco-views
	$(MAKE) --no-print-directory checks CHECK_BLOCK=$(ECO_BUILD) CHECK_DEF=$(ECO_BUILD)/$(ECO).def \
	    CHECK_ROUTED_DEF=$(ECO_BUILD)/$(ECO).def CHECK_SPEF=$(ECO_BUILD)/$(ECO).spef CHECKS_DIR=build/checks-$(ECO) \
	    CHECK_PLACED_DEF=$(ECO_BASE)/place.def $(if $(filter metal,$(ECO_MODE)),CHECK_SPARES_USED=$(ECO_BUILD)/reports/$(ECO)_change.txt)
