# Command lines of the team's tools, included by the Makefile

SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0

# Synthesis: $(1) is the log file
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# A layout stage: $(1) is the stage script, $(2) the log file
run_layout = laypnr -threads $(PLACE_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Inputs that change what the tools do
TOOLS_INPUTS := tools/tools.mk tools/synth.tcl

# Timer setting of the layout tool for the hand-off Liberty views (sourced
# by flow/timing_view.tcl; see the file)
VIEW_TIMING_HOOK := tools/view_timing.tcl
export VIEW_TIMING_HOOK_FILE := $(abspath $(VIEW_TIMING_HOOK))

# Equivalence of the placed netlist with the RTL (eqcheck). The checker
# refuses paths through a link and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(BUILD)/scan.v
EQUIV_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_WALL_S ?= 2400

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_WALL_S)
threads: 4
report_json: 'report.json'
log_file: 'equiv.log'
endef
comma := ,
export equiv_job

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail $(EQUIV_DIR)/ref.log; exit 1)
	python3 scripts/netlist_drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# Equivalence of the RTL with an earlier release's (default: release 3.0),
# with the bank and register file wrappers as black boxes on both sides.
# The reference of the tree's RTL is made gate-level for the checker, which
# refuses word-level cells in the candidate; its unknown values become 0,
# so the proof holds whatever the earlier release's unknowns hold.
RTL_EQUIV_BASE ?= b63aa27
RTL_EQUIV_BOXES := bru_sram_256x256 bru_regfile_128x64
RTL_EQUIV_DIR = $(realpath $(BUILD))/rtl-equiv
RTL_EQUIV_LIBS = $(filter-out %fakeram7_256x256.lib %fakeregfile_128x64.lib,$(EQUIV_LIBS))
RTL_EQUIV_WALL_S ?= 900

define rtl_equiv_job
input_paths:
  - ['in/base.v', 'in/base.v.boxes']
  - ['in/tree.v', 'in/base.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(RTL_EQUIV_LIBS),'$(lib)'))]
registers: paired
coarse_cells: true
fine_cells: both
clock: ['clk', 'pclk']
control_rule: off
budget_wall_s: $(RTL_EQUIV_WALL_S)
threads: 4
report_json: 'report.json'
log_file: 'equiv.log'
endef
export rtl_equiv_job

define rtl_equiv_gates
read_verilog -sv -icells in/tree_words.v
read_verilog -lib in/tree_words.v.boxes
hierarchy -top $(DESIGN)
proc
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr in/tree.v
endef
export rtl_equiv_gates

.PHONY: rtl-equiv
rtl-equiv: | $(LOGS)
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/in $(RTL_EQUIV_DIR)/base
	git archive $(RTL_EQUIV_BASE) rtl design.json | tar -x -C $(RTL_EQUIV_DIR)/base
	cd $(RTL_EQUIV_DIR)/base && gatesyn ref --top $(DESIGN) $(foreach lib,$(RTL_EQUIV_LIBS),--lib $(lib)) \
	    $(foreach box,$(RTL_EQUIV_BOXES),--blackbox $(box)) -o ../in/base.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > ../base_ref.log 2>&1 \
	    || (tail ../base_ref.log; exit 1)
	gatesyn ref --top $(DESIGN) $(foreach lib,$(RTL_EQUIV_LIBS),--lib $(lib)) \
	    $(foreach box,$(RTL_EQUIV_BOXES),--blackbox $(box)) -o $(RTL_EQUIV_DIR)/in/tree_words.v $(RTL_FILES) \
	    > $(RTL_EQUIV_DIR)/tree_ref.log 2>&1 || (tail $(RTL_EQUIV_DIR)/tree_ref.log; exit 1)
	cmp -s $(RTL_EQUIV_DIR)/in/base.v.boxes $(RTL_EQUIV_DIR)/in/tree_words.v.boxes \
	    || { echo "rtl-equiv: the black boxes' ports differ from $(RTL_EQUIV_BASE)'s"; exit 1; }
	printf '%s\n' "$$rtl_equiv_gates" > $(RTL_EQUIV_DIR)/gates.ys
	cd $(RTL_EQUIV_DIR) && TMPDIR=/tmp yosys -q gates.ys > gates.log 2>&1 || (tail gates.log; exit 1)
	printf '%s\n' "$$rtl_equiv_job" > $(RTL_EQUIV_DIR)/job.yaml
	cd $(RTL_EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status

# Simulator command for the testbench script: {files} is a file list,
# {top} the bench's top module and {seed} the run's seed
export BENCH_SIM = poppy sim -f {files} --top {top} --seed {seed} --threads 4

# Four-state netlist simulation for the own checks (scan shift, unknown
# outputs after reset); the checks append the file list and the top
SIM_NETLIST := poppy sim -nospecify --threads 4
export SIM_NETLIST

# Every tool that the build and its checks call
TOOLS_REQUIRED := signoff make openroad sta klayout gatesyn laypnr eqcheck poppy verilator python3

.PHONY: tools-check
tools-check:
	@status=0; for tool in $(TOOLS_REQUIRED); do \
	    command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; status=1; }; \
	done; \
	if [ -z "$(FLOW_HOME)" ] || [ ! -d "$(PLATFORM_DIR)" ]; then echo "tools-check: no asap7 platform under FLOW_HOME"; status=1; fi; \
	[ $$status -eq 0 ] && echo "tools-check: all present"; exit $$status
