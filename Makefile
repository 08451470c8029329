# Gozo-BRU block build: synthesis, floorplan, power grid, scan, placement,
# clock tree, routing, the final layout and ECOs

DESIGN := bru
BUILD := build/$(DESIGN)

# A trial with another lane count than the RTL's default builds beside the
# main one: make place LANES=4
LANES ?=
ifneq ($(LANES),)
BUILD := build/$(DESIGN)-lanes$(LANES)
export SYNTH_LANES := $(LANES)
endif
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
PLACE_THREADS ?= 8

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*.v)
endif

include tools/tools.mk
include checks/checks.mk

export PLATFORM_DIR
export DESIGN_TOP := $(DESIGN)
export RTL_FILES
export SDC_FILE := $(abspath $(SDC))
export MACRO_NAMES := fakeram7_256x256 fakeregfile_128x64
export SYNTH_THREADS
export SYNTH_EFFORT
export RESULTS_DIR := $(abspath $(BUILD))
export REPORTS_DIR := $(abspath $(REPORTS))
export NETLIST := $(abspath $(BUILD)/synth.v)

# Synthesis and the layout stages leave scan_en free, so that shift paths
# get hold repair and scan_en a buffer tree. Only their commands get it: the
# views, the checks and the sign-off read the constraints as committed, with
# scan_en held low in functional mode.
FLOW_ENV := SCAN_EN_FREE=1

FLOW_COMMON := flow/common.tcl flow/settings.tcl
FLOW_CORNERS := flow/corners.tcl flow/clock_report.tcl
STAMP := scripts/stamp

.PHONY: all synth floorplan pdn place cts scan repair route final gds eco picture views clean FORCE

all: place picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
scan: $(BUILD)/scan.odb
repair: $(BUILD)/repair.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.gds $(BUILD)/final.png
gds: $(BUILD)/final.gds
eco: $(BUILD)/eco.gds
picture: $(BUILD)/place.png

$(BUILD) $(LOGS) $(REPORTS):
	mkdir -p $@

# Stamps hold the sums of each stage's inputs and change only with them
$(STAMPS)/synth: $(RTL_FILES) $(SDC) FORCE
	@$(STAMP) $@ -t "$(RTL_FILES) $(PLATFORM_DIR) $(SYNTH_EFFORT) $(LANES)" $(TOOLS_INPUTS) $(SDC) $(RTL_FILES)

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" $(TOOLS_INPUTS) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(SDC) $<

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) flow/pdn.tcl $<

$(STAMPS)/place: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) flow/place.tcl $(SDC) $<

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/cts.tcl $(SDC) $<

$(STAMPS)/scan: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/scan.tcl $(SDC) $<

$(STAMPS)/repair: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/repair.tcl $(SDC) $<

$(STAMPS)/route: $(BUILD)/repair.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/route.tcl $(SDC) $<

$(STAMPS)/final: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/final.tcl $(SDC) $<

$(STAMPS)/picture: $(BUILD)/place.def FORCE
	@$(STAMP) $@ flow/picture.tcl $(FLOW_COMMON) $<

# Stages
$(BUILD)/synth.v: $(STAMPS)/synth | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call synthesize,$(LOGS)/synth.log) || (tail -20 $(LOGS)/synth.log; exit 1)

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(STAMPS)/floorplan | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log) || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(STAMPS)/pdn | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/pdn.tcl,$(LOGS)/pdn.log) || (tail -20 $(LOGS)/pdn.log; exit 1)

$(BUILD)/place.odb $(BUILD)/place.def &: $(STAMPS)/place | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/place.tcl,$(LOGS)/place.log) || (tail -20 $(LOGS)/place.log; exit 1)

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/cts.tcl,$(LOGS)/cts.log) || (tail -20 $(LOGS)/cts.log; exit 1)

$(BUILD)/scan.odb $(BUILD)/scan.def $(BUILD)/scan_chains.txt &: $(STAMPS)/scan | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/scan.tcl,$(LOGS)/scan.log) || (tail -20 $(LOGS)/scan.log; exit 1)

$(BUILD)/repair.odb $(BUILD)/repair.def &: $(STAMPS)/repair | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/repair.tcl,$(LOGS)/repair.log) || (tail -20 $(LOGS)/repair.log; exit 1)

$(BUILD)/route.odb $(BUILD)/route.def &: $(STAMPS)/route | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/route.tcl,$(LOGS)/route.log) || (tail -20 $(LOGS)/route.log; exit 1)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef &: $(STAMPS)/final | $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(call run_layout,flow/final.tcl,$(LOGS)/final.log) || (tail -20 $(LOGS)/final.log; exit 1)

# GDS of a stage's DEF with the kit's cells merged in, by KLayout: $(1) DEF,
# $(2) GDS, $(3) log. The macros have no layout and stay black boxes.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	-rd def=$(1) -rd top=$(DESIGN) -rd out=$(2) -rd empty='fake.*' -r scripts/gds_merge.py > $(3) 2>&1

$(STAMPS)/final_gds: $(BUILD)/final.def FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" scripts/gds_merge.py $<

$(BUILD)/final.gds: $(STAMPS)/final_gds | $(LOGS)
	$(call stream,$(BUILD)/final.def,$@,$(LOGS)/final_gds.log) || (tail $(LOGS)/final_gds.log; exit 1)

# ECO on the final layout. ECO_EDITS names a script of edits, in place of
# the incremental repair; ECO_SPEF the parasitics to start from (%s for the
# corner), by default the final stage's.
$(STAMPS)/eco: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	@$(STAMP) $@ -t "$(ECO_EDITS) $(ECO_SPEF)" $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/eco.tcl $(SDC) \
	    $(BUILD)/final.odb $(BUILD)/final.spef $(ECO_EDITS)

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco | $(LOGS) $(REPORTS)
	$(FLOW_ENV) ECO_EDITS=$(ECO_EDITS) ECO_SPEF=$(ECO_SPEF) $(call run_layout,flow/eco.tcl,$(LOGS)/eco.log) || (tail -20 $(LOGS)/eco.log; exit 1)

$(STAMPS)/eco_gds: $(BUILD)/eco.def FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" scripts/gds_merge.py $<

$(BUILD)/eco.gds: $(STAMPS)/eco_gds | $(LOGS)
	$(call stream,$(BUILD)/eco.def,$@,$(LOGS)/eco_gds.log) || (tail $(LOGS)/eco_gds.log; exit 1)

# ECO 1: release 1.3 is release 1.2's final layout with the functional
# change of eco/eco1.patch. The patched sources live in a copy under
# $(ECO_BUILD), so that the tree as committed still builds release 1.2; the
# copy is synthesized, the change is found by comparing that netlist with
# release 1.2's register by register, and eco/eco1.tcl applies it to the
# final database.
ECO := eco1
RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)-$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO).patch
ECO_STAMPS := $(ECO_BUILD)/eco-stamps
# The patch changes the register block alone (bru_regs, instance u_regs);
# in bru it only connects a port
ECO_SCOPE := u_regs
ECO_TREE := design.json $(sort $(wildcard rtl/*.v rtl/models/*.v tb/* tests/model/*.py))

# The views of the ECO layout are made by make itself with BUILD set to
# the ECO's folder, where these rules stay out of the way
ifeq ($(BUILD),$(RELEASE_BUILD))
.PHONY: eco-src eco-synth eco-layout eco-views eco-checks
eco-src: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/$(ECO).gds $(ECO_BUILD)/$(ECO).png $(ECO_BUILD)/$(ECO)_cells.png

$(ECO_STAMPS)/src: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_PATCH) eco/design_json.py $(ECO_TREE)

# The copy: the tree's sources, the patch applied exactly, and the bench
# cases generated again from the patched model
$(ECO_BUILD)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases/*.hex
	cd $(ECO_SRC) && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(ECO_SRC) && python3 tests/model/gen_cases.py > /dev/null
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

$(ECO_STAMPS)/synth: $(ECO_BUILD)/design.json FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR) $(SYNTH_EFFORT)" $(TOOLS_INPUTS) $(SDC) $(ECO_BUILD)/design.json \
	    $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) NETLIST=$(abspath $@) \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')" \
	    $(FLOW_ENV) $(call synthesize,$(ECO_BUILD)/logs/synth.log) || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)

# The change: new registers, and the cones of the endpoints in the scope
# whose logic reads other registers than before
$(ECO_STAMPS)/change: $(ECO_BUILD)/synth.v FORCE
	@$(STAMP) $@ -t "$(ECO_SCOPE)" eco/find_change.py $(RELEASE_BUILD)/synth.v $(ECO_BUILD)/synth.v

$(ECO_BUILD)/change.tcl: $(ECO_STAMPS)/change $(RELEASE_BUILD)/synth.v
	python3 eco/find_change.py $(RELEASE_BUILD)/synth.v $(ECO_BUILD)/synth.v --lef $(KIT_LEFS) \
	    --scope $(ECO_SCOPE) --tcl $@ --report $(ECO_BUILD)/reports/change.txt > /dev/null

# The ECO layout, from release 1.2's final database and its parasitics
$(ECO_STAMPS)/layout: $(ECO_BUILD)/change.tcl $(RELEASE_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) eco/$(ECO).tcl $(SDC) $(ECO_BUILD)/change.tcl \
	    $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/final.spef $(RELEASE_BUILD)/scan_chains.txt

$(ECO_BUILD)/$(ECO).odb $(ECO_BUILD)/$(ECO).def $(ECO_BUILD)/$(ECO).spef $(ECO_BUILD)/scan_chains.txt &: $(ECO_STAMPS)/layout
	ECO_START_DB=$(abspath $(RELEASE_BUILD)/final.odb) ECO_START_SPEF=$(abspath $(RELEASE_BUILD)/final.spef) \
	    ECO_START_CHAINS=$(abspath $(RELEASE_BUILD)/scan_chains.txt) ECO_CHANGE=$(abspath $(ECO_BUILD)/change.tcl) \
	    RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) \
	    $(FLOW_ENV) $(call run_layout,eco/$(ECO).tcl,$(ECO_BUILD)/logs/$(ECO).log) || (tail -20 $(ECO_BUILD)/logs/$(ECO).log; exit 1)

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

# The ECO's cells over the placed block
$(ECO_STAMPS)/cells_picture: $(ECO_BUILD)/$(ECO).def FORCE
	@$(STAMP) $@ eco/picture.tcl $(FLOW_COMMON) $< $(ECO_BUILD)/reports/$(ECO)_change.txt

$(ECO_BUILD)/$(ECO)_cells.png: $(ECO_STAMPS)/cells_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/$(ECO).def IMAGE_FILE=$(abspath $@) \
	    CHANGE_REPORT=$(ECO_BUILD)/reports/$(ECO)_change.txt \
	    openroad -no_init -no_splash -exit eco/picture.tcl > $(ECO_BUILD)/logs/cells_picture.log 2>&1 || (tail $(ECO_BUILD)/logs/cells_picture.log; exit 1)
	test -s $@
endif

# Hand-off views of the ECO layout, by the same rules as release 1.2's
eco-views: $(ECO_BUILD)/$(ECO).gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEW_STAGE=$(ECO) views

# The project's own checks on the ECO layout
eco-checks: eco-views
	$(MAKE) --no-print-directory checks CHECK_BLOCK=$(ECO_BUILD) CHECK_DEF=$(ECO_BUILD)/$(ECO).def \
	    CHECK_ROUTED_DEF=$(ECO_BUILD)/$(ECO).def CHECK_SPEF=$(ECO_BUILD)/$(ECO).spef CHECKS_DIR=build/checks-$(ECO)

# Digests of both layouts' deterministic results (netlists, DEFs,
# parasitics, chain files, the change, abstract, pin maps and Liberty views)
# in runs/build.sha256, so that a build on another machine can be compared
# with a signed-off one byte for byte. make digest writes the file from the
# build as it stands (DIGEST_LABEL names its run); make digest-check compares
# the build with it. Neither builds anything.
DIGEST_FILE ?= runs/build.sha256
DIGEST_LABEL ?= no run named
DIGEST_VIEWS := bru.lef bru.v bru_pg.v bru_pins.csv bru_SS.lib bru_TT.lib bru_FF.lib
DIGEST_FILES := $(addprefix $(RELEASE_BUILD)/,synth.v final.def final.v final.spef scan_chains.txt) \
	$(addprefix $(RELEASE_BUILD)/views/,$(DIGEST_VIEWS)) \
	$(addprefix $(ECO_BUILD)/,synth.v change.tcl $(ECO).def $(ECO).v $(ECO).spef scan_chains.txt) \
	$(addprefix $(ECO_BUILD)/views/,$(DIGEST_VIEWS))
.PHONY: digest digest-check
digest:
	scripts/digest.sh write $(DIGEST_FILE) "$(DIGEST_LABEL)" $(DIGEST_FILES)
digest-check:
	scripts/digest.sh check $(DIGEST_FILE) $(DIGEST_FILES)

# Hold census of a stage's database (default: final): every hold buffer,
# followed to the pins that it reaches and classified by the path that it
# pads, at FF. It reads what the stage left and builds nothing.
CENSUS_STAGE ?= final
CENSUS_DIR ?= $(REPORTS)/census_$(CENSUS_STAGE)
.PHONY: hold-census
hold-census: | $(LOGS)
	test -s $(BUILD)/$(CENSUS_STAGE).odb || (echo "no $(BUILD)/$(CENSUS_STAGE).odb"; exit 1)
	$(FLOW_ENV) CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_DIR=$(abspath $(CENSUS_DIR)) \
	    $(call run_layout,flow/hold_census.tcl,$(LOGS)/hold_census_$(CENSUS_STAGE).log) || (tail -20 $(LOGS)/hold_census_$(CENSUS_STAGE).log; exit 1)
	cat $(CENSUS_DIR)/hold_census.txt

# Clock spread at the ports of a stage's database (default: final), at SS,
# TT and FF, one session a corner, under the functional constraints as
# committed: for each input the capture registers and gates that it reaches
# within one cycle, for each output its launching registers. It reads what
# the stage left and builds nothing.
SPREAD_STAGE ?= final
SPREAD_DIR ?= $(REPORTS)/port_spread_$(SPREAD_STAGE)
.PHONY: port-spread
port-spread: | $(LOGS)
	test -s $(BUILD)/$(SPREAD_STAGE).odb || (echo "no $(BUILD)/$(SPREAD_STAGE).odb"; exit 1)
	for corner in SS TT FF; do \
	    SPREAD_STAGE=$(SPREAD_STAGE) SPREAD_DIR=$(abspath $(SPREAD_DIR)) SPREAD_CORNER=$$corner \
	        $(call run_layout,flow/port_spread.tcl,$(LOGS)/port_spread_$${corner}.log) || \
	        { tail -20 $(LOGS)/port_spread_$${corner}.log; exit 1; }; \
	done
	python3 scripts/port_spread_table.py $(SPREAD_DIR)

# Pictures of the placed and the final block, drawn by OpenROAD from the DEF
$(BUILD)/place.png: $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/place.def IMAGE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail $(LOGS)/picture.log; exit 1)
	test -s $@

$(STAMPS)/final_picture: $(BUILD)/final.def FORCE
	@$(STAMP) $@ flow/picture.tcl $(FLOW_COMMON) $<

$(BUILD)/final.png: $(STAMPS)/final_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 || (tail $(LOGS)/final_picture.log; exit 1)
	test -s $@

# Picture of the placed block with the cells coloured by unit, to compare
# with the floorplan
.PHONY: unit-picture
unit-picture: $(BUILD)/place_units.png

$(STAMPS)/unit_picture: $(BUILD)/place.def FORCE
	@$(STAMP) $@ flow/unit_picture.tcl $(FLOW_COMMON) $<

$(BUILD)/place_units.png: $(STAMPS)/unit_picture | $(LOGS)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/place.def IMAGE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/unit_picture.tcl > $(LOGS)/unit_picture.log 2>&1 || (tail $(LOGS)/unit_picture.log; exit 1)
	test -s $@

# Hand-off views of the finished block, in $(VIEWS): GDS, abstract LEF,
# netlists, SPEF, the constraints of both modes, the pin map, and the
# functional Liberty view at SS, TT and FF, each corner in a session of its
# own. VIEW_STAGE=eco takes them from the ECO stage instead.
VIEW_STAGE ?= final
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS)/,bru.gds bru.lef bru.v bru_pg.v bru_pins.csv bru.spef bru_func.sdc bru_shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bru_$(corner).lib)

views: $(VIEW_FILES)

$(STAMPS)/views: $(BUILD)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ -t "$(VIEW_STAGE)" $(TOOLS_INPUTS) $(FLOW_COMMON) flow/views.tcl $<

$(STAMPS)/timing_views: $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/$(VIEW_STAGE).spef FORCE
	@$(STAMP) $@ -t "$(VIEW_STAGE)" $(TOOLS_INPUTS) $(VIEW_TIMING_HOOK) $(FLOW_COMMON) flow/timing_view.tcl $(SDC) \
	    $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/$(VIEW_STAGE).spef

$(VIEWS)/bru.lef $(VIEWS)/bru.v $(VIEWS)/bru_pg.v $(VIEWS)/bru_pins.csv &: $(STAMPS)/views | $(LOGS)
	VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(abspath $(VIEWS)) \
	    $(call run_layout,flow/views.tcl,$(LOGS)/views.log) || (tail -20 $(LOGS)/views.log; exit 1)

$(VIEWS)/bru_%.lib: $(STAMPS)/timing_views | $(LOGS)
	VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CORNER=$* \
	    $(call run_layout,flow/timing_view.tcl,$(LOGS)/view_$*.log) || (tail -20 $(LOGS)/view_$*.log; exit 1)

$(VIEWS)/bru.gds: $(BUILD)/$(VIEW_STAGE).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bru.spef: $(BUILD)/$(VIEW_STAGE).spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bru_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# Sign-off of both layouts: the sign-off command in full on release 1.2's
# final layout and on the ECO 1 layout, side by side, then the project's own
# checks on the ECO layout, which release 1.3 delivers, with its extracted
# parasitics (one set of extraction rules serves every corner).
# SIGNOFF_FLAGS=--record adds the runs to runs/signoff.csv, one after the
# other, since both write that file.
SIGNOFF_JOBS ?= 7
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(BUILD)/final.gds views eco-views
	@release_status=0; eco_status=0; \
	echo "signoff: release 1.2 in $(SIGNOFF_OUT), ECO 1 in $(SIGNOFF_OUT)-$(ECO)"; \
	signoff run signoff/bru.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 & release=$$!; \
	case " $(SIGNOFF_FLAGS) " in *" --record "*) wait $$release; release_status=$$?; release="";; esac; \
	signoff run signoff/bru_$(ECO).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)-$(ECO) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT)-$(ECO).log 2>&1 || eco_status=1; \
	if [ -n "$$release" ]; then wait $$release || release_status=1; fi; \
	cat $(SIGNOFF_OUT).log $(SIGNOFF_OUT)-$(ECO).log; \
	$(MAKE) --no-print-directory eco-checks || eco_status=1; \
	[ $$release_status -eq 0 ] && [ $$eco_status -eq 0 ]

# The small picture of the delivered layout (release 1.3, the ECO's) that
# the README shows, made from the stage's picture by ImageMagick
runs/layout.png: $(ECO_BUILD)/$(ECO).png
	convert $< -resize 800x -colors 256 $@

# The ECO's cells over release 1.3's layout, for the run records
runs/eco1_cells.png: $(ECO_BUILD)/$(ECO)_cells.png
	convert $< -resize 1000x -colors 256 $@

# The unit picture that the floorplan section of the specification refers to
runs/placement_units.png: $(BUILD)/place_units.png
	convert $< -resize 1400x -colors 256 $@

clean:
	rm -rf $(BUILD)

FORCE:

# Checks that CI runs on every landing (the README's test command)
.PHONY: ci bench
ci:
	bash scripts/ci.sh

# Every testbench run in both simulators, cases regenerated first
bench:
	tests/run_bench.sh
