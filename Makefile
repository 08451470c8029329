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
# The core clock period in ps that the layout is built and checked at: the
# 1.125 GHz grade's. The constraints read it from the environment; the
# sign-off configurations set it for each grade.
CLK_PERIOD_PS ?= 888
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
export CLK_PERIOD_PS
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
	@$(STAMP) $@ -t "$(RTL_FILES) $(PLATFORM_DIR) $(SYNTH_EFFORT) $(LANES)" $(TOOLS_INPUTS) $(SDC) -t "period $(CLK_PERIOD_PS)" $(RTL_FILES)

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" $(TOOLS_INPUTS) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) flow/pdn.tcl $<

$(STAMPS)/place: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/cts.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/scan: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/scan.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/repair: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/repair.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/route: $(BUILD)/repair.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/route.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

$(STAMPS)/final: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/final.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $<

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
	@$(STAMP) $@ -t "$(ECO_EDITS) $(ECO_SPEF)" $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) flow/eco.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" \
	    $(BUILD)/final.odb $(BUILD)/final.spef $(ECO_EDITS)

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco | $(LOGS) $(REPORTS)
	$(FLOW_ENV) ECO_EDITS=$(ECO_EDITS) ECO_SPEF=$(ECO_SPEF) $(call run_layout,flow/eco.tcl,$(LOGS)/eco.log) || (tail -20 $(LOGS)/eco.log; exit 1)

$(STAMPS)/eco_gds: $(BUILD)/eco.def FORCE
	@$(STAMP) $@ -t "$(PLATFORM_DIR)" scripts/gds_merge.py $<

$(BUILD)/eco.gds: $(STAMPS)/eco_gds | $(LOGS)
	$(call stream,$(BUILD)/eco.def,$@,$(LOGS)/eco_gds.log) || (tail $(LOGS)/eco_gds.log; exit 1)

# Functional ECOs on the final layout (eco/README.rst)
include eco/eco.mk

# Digests of the deterministic results of the layout (netlists, DEF,
# parasitics, chain file, abstract, pin map and Liberty views) in
# runs/build.sha256, so that a build on another machine can be compared
# with a signed-off one byte for byte. make digest writes the file from the
# build as it stands (DIGEST_LABEL names its run); make digest-check compares
# the build with it. Neither builds anything.
DIGEST_FILE ?= runs/build.sha256
DIGEST_LABEL ?= no run named
DIGEST_VIEWS := bru.lef bru.v bru_pg.v bru_pins.csv bru_SS.lib bru_TT.lib bru_FF.lib
DIGEST_FILES := $(addprefix $(BUILD)/,synth.v final.def final.v final.spef scan_chains.txt) \
	$(addprefix $(BUILD)/views/,$(DIGEST_VIEWS))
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

# Worst setup path of every core clock endpoint of a stage's database
# (default: final), at SS under the functional constraints as committed,
# classed by the units that it starts and ends in. It reads what the stage
# left and builds nothing.
CLASS_STAGE ?= final
CLASS_DIR ?= $(REPORTS)/path_classes_$(CLASS_STAGE)
CLASS_PATHS ?= 20000
# classes whose worst path has less slack than this (ps) are reported in full
CLASS_REPORT_SLACK ?= 60
# Power of a sign-off power run (report.json and power/instances.tsv in
# POWER_SIGNOFF) by component, kind of cell, threshold flavour and unit, with
# the masters and clock nets of POWER_NETLIST. It fails when a table does not
# add up to the run's total.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)-bru
POWER_NETLIST ?= $(BUILD)/final.v
POWER_TITLE ?=
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_NETLIST) --title "$(POWER_TITLE)"

# Idle power of the routed block: both resets, CTRL.enable written over APB,
# then IDLE_CYCLES clk cycles without traffic at IDLE_PERIOD_PS. The idle
# window alone is dumped and priced at SS with the final parasitics, less
# the macros. It fails when the dump covers under 95% of the pins.
IDLE_NETLIST ?= $(BUILD)/final.v
IDLE_SPEF ?= $(BUILD)/final.spef
IDLE_PERIOD_PS ?= 941
IDLE_CYCLES ?= 4000
IDLE_DIR ?= $(REPORTS)/power_idle
.PHONY: power-idle
power-idle:
	SIM_NETLIST="$(SIM_NETLIST)" STA="$(STA)" python3 scripts/power_idle.py $(IDLE_NETLIST) $(IDLE_SPEF) \
	    --sdc $(CHECK_SDC) --period-ps $(IDLE_PERIOD_PS) --cycles $(IDLE_CYCLES) --models $(MACRO_MODELS) \
	    --work $(IDLE_DIR)

# Area and power of the spare cells on the final layout
.PHONY: spare-cost
spare-cost: | $(LOGS)
	test -s $(BUILD)/final.odb || (echo "no $(BUILD)/final.odb"; exit 1)
	$(call run_layout,flow/spare_cost.tcl,$(LOGS)/spare_cost.log) || (tail -20 $(LOGS)/spare_cost.log; exit 1)
	cat $(REPORTS)/spare_cost.txt

# Clearance of the spare clusters from the critical cones of the final
# layout (the ECO targets run it on the ECO's layout)
SPARE_CONES_STAGE ?= final
.PHONY: spare-cones
spare-cones: | $(LOGS)
	test -s $(BUILD)/$(SPARE_CONES_STAGE).odb || (echo "no $(BUILD)/$(SPARE_CONES_STAGE).odb"; exit 1)
	SPARE_CONES_STAGE=$(SPARE_CONES_STAGE) \
	    $(call run_layout,flow/spare_cones.tcl,$(LOGS)/spare_cones.log) || (tail -20 $(LOGS)/spare_cones.log; exit 1)
	tail -1 $(REPORTS)/spare_cones.txt

.PHONY: path-classes
path-classes: | $(LOGS)
	test -s $(BUILD)/$(CLASS_STAGE).odb || (echo "no $(BUILD)/$(CLASS_STAGE).odb"; exit 1)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_DIR=$(abspath $(CLASS_DIR)) CLASS_PATHS=$(CLASS_PATHS) CLASS_REPORT_SLACK=$(CLASS_REPORT_SLACK) \
	    $(call run_layout,flow/path_classes.tcl,$(LOGS)/path_classes_$(CLASS_STAGE).log) || \
	    (tail -20 $(LOGS)/path_classes_$(CLASS_STAGE).log; exit 1)
	python3 scripts/path_classes.py $(CLASS_DIR)/paths.tsv | tee $(CLASS_DIR)/classes.txt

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
VIEW_GRADES := 888 941
VIEW_FILES := $(addprefix $(VIEWS)/,bru.gds bru.lef bru.v bru_pg.v bru_pins.csv bru.spef) \
	$(foreach mode,func shift,$(foreach grade,$(VIEW_GRADES),$(VIEWS)/bru_$(mode)_$(grade).sdc)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bru_$(corner).lib)

views: $(VIEW_FILES)

$(STAMPS)/views: $(BUILD)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ -t "$(VIEW_STAGE)" $(TOOLS_INPUTS) $(FLOW_COMMON) flow/views.tcl $<

$(STAMPS)/timing_views: $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/$(VIEW_STAGE).spef FORCE
	@$(STAMP) $@ -t "$(VIEW_STAGE)" $(TOOLS_INPUTS) $(VIEW_TIMING_HOOK) $(FLOW_COMMON) flow/timing_view.tcl $(SDC) -t "period $(CLK_PERIOD_PS)" \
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

# The constraints of each mode at each grade, with the period written in
$(VIEWS)/bru_func_%.sdc: constraints/func.sdc scripts/grade_sdc.py
	mkdir -p $(VIEWS)
	python3 scripts/grade_sdc.py $< $@ --period-ps $*

$(VIEWS)/bru_shift_%.sdc: constraints/shift.sdc scripts/grade_sdc.py
	mkdir -p $(VIEWS)
	python3 scripts/grade_sdc.py $< $@ --period-ps $*

# Drop-in: the abstract's outline, pins and power pins and the pin map
# equal to release 1.3's (views/README.rst), and so to releases 2.0, 2.1 and
# 2.2, whose release runs found them equal to it
.PHONY: dropin
dropin: $(VIEWS)/bru.lef $(VIEWS)/bru_pins.csv
	python3 scripts/dropin.py check $(VIEWS)/bru.lef $(VIEWS)/bru_pins.csv views/release13_abstract.txt views/release13_pins.csv

# Sign-off of the release: the layout at both speed grades (888 ps in
# bru_1125, 941 ps in bru), then the project's own checks and the drop-in
# comparison. SIGNOFF_PARALLEL runs go side by side: four at once ran out
# of the machine's 47 GB in the first try of R59. SIGNOFF_FLAGS=--record
# runs them one after the other, since each writes runs/signoff.csv, and
# SIGNOFF_CONFIGS can name fewer of them.
SIGNOFF_CONFIGS ?= bru_1125 bru
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= 7
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(BUILD)/final.gds views
	@status=0; pids=""; running=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    out=$(SIGNOFF_OUT)-$$config; \
	    echo "signoff: signoff/$$config.toml in $$out"; \
	    case " $(SIGNOFF_FLAGS) " in \
	    *" --record "*) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_FLAGS) \
	                        > $$out.log 2>&1 || status=1;; \
	    *) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_FLAGS) > $$out.log 2>&1 & \
	       pids="$$pids $$!"; running=$$((running + 1));; \
	    esac; \
	    if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then \
	        for pid in $$pids; do wait $$pid || status=1; done; \
	        pids=""; running=0; \
	    fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat $(SIGNOFF_OUT)-$$config.log; done; \
	$(MAKE) --no-print-directory checks CHECK_SPEF=$(BUILD)/final.spef || status=1; \
	$(MAKE) --no-print-directory dropin || status=1; \
	[ $$status -eq 0 ]

# The final layout with its spare clusters marked, from the placement
# stage's spare report
.PHONY: spare-picture
spare-picture: $(BUILD)/final_spares.png

$(STAMPS)/spare_picture: $(BUILD)/final.def FORCE
	@$(STAMP) $@ flow/spare_picture.tcl $(FLOW_COMMON) $< $(REPORTS)/spares.txt

$(BUILD)/final_spares.png: $(STAMPS)/spare_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final.def SPARE_REPORT=$(REPORTS)/spares.txt IMAGE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/spare_picture.tcl > $(LOGS)/spare_picture.log 2>&1 || (tail $(LOGS)/spare_picture.log; exit 1)
	test -s $@

# The small picture of the delivered layout that the README shows, its spare
# clusters marked, made from the picture above by ImageMagick
runs/layout.png: $(BUILD)/final_spares.png
	convert $< -resize 1000x -colors 256 $@

# The unit picture that the floorplan section of the specification refers to
runs/placement_units.png: $(BUILD)/place_units.png
	convert $< -resize 1400x -colors 256 $@

clean:
	rm -rf $(BUILD)

FORCE:

# The 1.125 GHz grade's design description, generated from design.json
GRADE_DESIGN := python3 scripts/grade_design.py design.json designs/bru_1125.json --period-ns 0.888
.PHONY: designs designs-check
designs:
	$(GRADE_DESIGN)
designs-check:
	$(GRADE_DESIGN) --check

# Checks that CI runs on every landing (the README's test command)
.PHONY: ci bench
ci:
	bash scripts/ci.sh

# Every testbench run in both simulators, cases regenerated first
bench:
	tests/run_bench.sh

# The register block alone, in both simulators, and its flag mutants
.PHONY: regs-bench
regs-bench:
	tests/regs/run.sh
	tests/regs/run.sh --mutants
