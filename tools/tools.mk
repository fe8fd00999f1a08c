# TOOLS
BUILD ?= build
THREADS ?= 4
TOP ?= xlt_chip
PYTHON ?= python3
comma := ,
empty :=
space := $(empty) $(empty)

GATESYN := gatesyn
EQCHECK := eqcheck
PNR := laypnr -no_init -no_splash -threads $(THREADS)
POPPY := poppy

# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# DESIGN
# design.json keeps the one list of RTL files.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))' 2>/dev/null)

# CONTENT STAMPS
# A stage's recipe depends on a stamp that holds the sha256 of its inputs. The stamp is rewritten only when that
# sum changes, so a stage reruns on new content and not on a new date (a fresh checkout, a touched file).
define content_stamp
	@mkdir -p $(dir $@)
	@{ $(foreach word,$(1),echo "$(word)";) sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: content-changed
content-changed:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
SYNTH_INPUTS = design.json $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) $(wildcard constraints/*.sdc) \
  $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SYNTH_LEFS)

$(SYNTH_DIR)/inputs.sha: content-changed
	$(call content_stamp,$(shell $(GATESYN) --version) $(SYNTH_DONT_USE),$(SYNTH_INPUTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json lists no RTL files" >&2; exit 1; }
	@rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The last netlist of the CI flow (after scan swap and global placement) against the RTL. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real build folder with its inputs one level below.
# It compares pad cells as boxes, and then scan_en held at its port would not reach the scan flops: the run-time
# copies of the Liberty files lose the pad_cell attribute, so that each pad is its function (p2c = pad, pad = c2p).
EQ_NETLIST ?= $(BUILD)/layout/dplace.v
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_CLOCKS := core_clk ing_clk egr_clk spi_sclk
EQ_BUDGET_S := 1800
EQ_CONSTANTS ?= scan_en: 0, test_mode: 0
# Set to compare a gated netlist with an RTL that holds the same registers through enables
EQ_GATES_AS_ENABLES ?=
# Set where a register's clock may tick at the edge that ends its clear, which sign-off's recovery check times
EQ_RACE_HOLD ?=
# Set to hold inputs through the first ticks ("rst_n: 0"), where the candidate has registers that the reference
# lacks and only their reset relates them
EQ_RESET ?=
EQ_RESET_CYCLES ?= 4

.PHONY: eqcheck
eqcheck: $(SYNTH_DIR)/$(TOP).v $(EQ_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "eqcheck: design.json lists no RTL files" >&2; exit 1; }
	@test -d "$(realpath $(BUILD))" || { echo "eqcheck: no build folder $(BUILD)" >&2; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(addprefix -I,$(RTL_INCLUDES)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(foreach lib,$(SLOW_LIBS),sed '/pad_cell *: *true/d' $(lib) > $(EQ_DIR)/in/$(notdir $(lib));)
	@golden_x=free; \
	if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	  golden_x=dont_care; \
	  echo "eqcheck: the reference leaves values open, so an x of the RTL may take any value:"; \
	  grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'in/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  $(if $(EQ_CONSTANTS),echo "constants: {$(EQ_CONSTANTS)}";) \
	  $(if $(EQ_GATES_AS_ENABLES),echo "clock_gates: as_enables";) \
	  $(if $(EQ_RACE_HOLD),echo "race: hold";) \
	  $(if $(EQ_RESET),echo "reset: {$(EQ_RESET)}"; echo "reset_cycles: $(EQ_RESET_CYCLES)";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# SIMULATION
# Four-state runs of the RTL and of netlists. A netlist runs with the kit's cell models, without their timing.
SIM := $(POPPY) sim --threads $(THREADS)
SIM_VERILATE := $(POPPY) verilate
SIM_NETLIST_FLAGS := -nospecify
# SIM_DEFINE(NAME): a define for the simulator's compile
SIM_DEFINE = -D $(1)
# SIM_NETLIST_RUN(FILE_LIST, TOP, SEED): a zero-delay four-state run of a netlist bench
SIM_NETLIST_RUN = $(SIM) $(SIM_NETLIST_FLAGS) -f $(1) --top $(2) --seed $(3)
SIM_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Tool-neutral names for the Makefile
.PHONY: equivalence
equivalence: eqcheck

# FOUR-STATE RESET CHECK
RESET_XCHECK_DIR := $(BUILD)/reset_xcheck
RESET_XCHECK_DESIGN ?= design.json
RESET_XCHECK_FILES ?= $(RTL_FILES)
.PHONY: reset-xcheck
reset-xcheck: $(RESET_XCHECK_DESIGN) $(RESET_XCHECK_FILES) checks/reset_xcheck.tcl checks/reset_xcheck_tb.sv
	tclsh checks/reset_xcheck.tcl $(RESET_XCHECK_DESIGN) $(RESET_XCHECK_DIR) -- \
	  $(SIM) -nospecify -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb --seed 1
