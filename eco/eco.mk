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
	@$(STAMP) $@ -t "$(PLATFORM_DIR) $(SYNTH_EFFORT)" $(TOOLS_INPUTS) $(SDC) -t "period $(CLK_PERIOD_PS)" $(ECO_BUILD)/design.json \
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
	@$(STAMP) $@ $(TOOLS_INPUTS) $(FLOW_COMMON) $(FLOW_CORNERS) eco/$(ECO).tcl $(SDC) -t "period $(CLK_PERIOD_PS)" $(ECO_BUILD)/change.tcl \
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

# The ECO's cells over release 1.3's layout, for the run records
runs/eco1_cells.png: $(ECO_BUILD)/$(ECO)_cells.png
	convert $< -resize 1000x -colors 256 $@

