BUILD ?= build
THREADS ?= 4
LAYOUT := $(BUILD)/layout
SYNTH_NETLIST ?= $(BUILD)/synth/xlt_chip.v
FLOW_SDC ?= constraints/flow.sdc
OPENROAD ?= openroad

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk

STAGE_ENV = THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  SCAN_CHAIN_REPORT=$(LAYOUT)/scan_chains.txt
FLOW_COMMON = flow/common.tcl flow/settings.tcl

.PHONY: ci synth floorplan place ci-flow check-placed check-floorplan picture early
.PHONY: cts route eco gds signoff clean-layout

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT)/pdn.odb

place: $(LAYOUT)/dplace.odb

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
define run_stage
	@mkdir -p $(LAYOUT)
	$(STAGE_ENV) $(if $(2),IN=$(LAYOUT)/$(2)) OUT=$(LAYOUT)/$(1) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT)/$(1).log
endef

# The scan scripts run inside a stage of their own; a missing one stops the flow.
define run_hook
	@mkdir -p $(LAYOUT)
	@test -f flow/$(1).tcl || { echo "make: flow/$(1).tcl is missing, so the flow cannot go on" >&2; exit 1; }
	$(STAGE_ENV) HOOK=flow/$(1).tcl IN=$(LAYOUT)/$(2) OUT=$(LAYOUT)/$(1) $(PNR) -exit flow/hook.tcl 2>&1 | tee $(LAYOUT)/$(1).log
endef

$(LAYOUT)/floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan,)

$(LAYOUT)/scan_swap.odb: $(LAYOUT)/floorplan.odb flow/hook.tcl $(wildcard flow/scan_swap.tcl) $(FLOW_COMMON)
	$(call run_hook,scan_swap,floorplan)

$(LAYOUT)/macros.odb: $(LAYOUT)/scan_swap.odb $(FLOW_SDC) flow/macros.tcl $(FLOW_COMMON)
	$(call run_stage,macros,scan_swap)

$(LAYOUT)/pdn.odb: $(LAYOUT)/macros.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn,macros)

$(LAYOUT)/place.odb: $(LAYOUT)/pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place,pdn)

$(LAYOUT)/scan_stitch.odb: $(LAYOUT)/place.odb flow/hook.tcl $(wildcard flow/scan_stitch.tcl) $(FLOW_COMMON)
	$(call run_hook,scan_stitch,place)

$(LAYOUT)/dplace.odb: $(LAYOUT)/scan_stitch.odb flow/dplace.tcl $(FLOW_COMMON)
	$(call run_stage,dplace,scan_stitch)

$(LAYOUT)/%.def: $(LAYOUT)/%.odb ;

$(LAYOUT)/scan_chains.txt: $(LAYOUT)/scan_stitch.odb ;

# CI
# Sign-off's source checks, the flow through placement with its checks, the
# equivalence of the placed netlist and the early sign-off of the placed DEF.
ci:
	signoff run signoff/xlt_chip.toml --only lock,design,bench --out $(BUILD)/signoff/ci -j $(THREADS)
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early

# CHECKS
# The CI flow ends at placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply,
# and on a miss of the floorplan and scan targets.
ci-flow: check-placed check-floorplan

check-placed: $(LAYOUT)/dplace.odb checks/check_placed.tcl
	$(STAGE_ENV) IN=$(LAYOUT)/dplace $(PNR) -exit checks/check_placed.tcl 2>&1 | tee $(LAYOUT)/check_placed.log

check-floorplan: $(LAYOUT)/floorplan.def $(LAYOUT)/dplace.def $(LAYOUT)/scan_chains.txt checks/check_floorplan.tcl
	tclsh checks/check_floorplan.tcl $(LAYOUT)/floorplan.def $(LAYOUT)/dplace.def $(LAYOUT)/scan_chains.txt \
	  2>&1 | tee $(LAYOUT)/check_floorplan.log

# PICTURE AND EARLY SIGN-OFF
picture: $(LAYOUT)/placed.png

$(LAYOUT)/placed.png: $(LAYOUT)/dplace.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log
	test -s $@

early: $(LAYOUT)/dplace.def
	signoff run signoff/xlt_chip.toml --early $< --out $(BUILD)/signoff/early -j $(THREADS)

# LATER STAGES
cts route eco gds signoff:
	@echo "make $@: not implemented" >&2
	@exit 1

clean-layout:
	rm -rf $(LAYOUT)
