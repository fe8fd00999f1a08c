BUILD ?= build
THREADS ?= 4
CI_JOBS ?= 12
ROUTE_THREADS ?= 8
LAYOUT := $(BUILD)/layout
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
SYNTH_NETLIST ?= $(BUILD)/synth/xlt_chip.v
FLOW_SDC ?= constraints/flow.sdc
OPENROAD ?= openroad

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk
include checks/netsim.mk

STAGE_ENV = THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  SCAN_CHAIN_REPORT=$(LAYOUT)/scan_chains.txt FLOW_SETTINGS=$(FLOW_SETTINGS)
# A release may add settings of its own (lp/lp.mk)
FLOW_SETTINGS ?=
# Files that the own checks' sub-makes take as made ("-o FILE ..."), since make does not pass -o down. A release
# whose final layout has no stage of its own in $(BUILD) (release 1.4) names its final files and the stages that the
# checks read, so that no sub-make lays out $(BUILD) again.
OLD_FILES ?=
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc)

.PHONY: ci synth floorplan place ci-flow check-placed check-floorplan picture early
.PHONY: all cts route eco final gds views signoff timing clean-layout

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT)/pdn.odb

place: $(LAYOUT)/dplace.odb

cts: $(LAYOUT)/forward.odb

route: $(LAYOUT)/route.odb

eco: $(LAYOUT)/eco.odb

final: $(FINAL)/$(TOP).odb

gds: $(FINAL)/$(TOP).gds

all: gds

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it. A stage reruns when
# the content of its inputs changes: its stamp (STAGE.sha) holds their sums and is rewritten only on a change, so
# that a touched file or a fresh checkout with the build folder in place redoes nothing.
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

# stage_stamp(stage, inputs): the stamp of a stage over its scripts and the database it reads.
define stage_stamp
$(LAYOUT)/$(1).sha: $(2) content-changed
	$$(call content_stamp,$(1),$(2))
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
SCAN_SWAP_INPUTS = $(LAYOUT)/floorplan.odb flow/hook.tcl $(wildcard flow/scan_swap.tcl) $(FLOW_COMMON)
MACROS_INPUTS = $(LAYOUT)/scan_swap.odb flow/macros.tcl $(FLOW_COMMON)
PDN_INPUTS = $(LAYOUT)/macros.odb flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS = $(LAYOUT)/pdn.odb flow/place.tcl $(FLOW_COMMON)
SCAN_STITCH_INPUTS = $(LAYOUT)/place.odb flow/hook.tcl $(wildcard flow/scan_stitch.tcl) $(FLOW_COMMON)
DPLACE_INPUTS = $(LAYOUT)/scan_stitch.odb flow/dplace.tcl $(wildcard flow/spares.tcl) $(FLOW_COMMON)
CTS_INPUTS = $(LAYOUT)/dplace.odb flow/cts.tcl $(FLOW_COMMON)
FORWARD_INPUTS = $(LAYOUT)/cts.odb flow/forward.tcl $(FLOW_COMMON)
ROUTE_INPUTS = $(LAYOUT)/forward.odb flow/route.tcl $(FLOW_COMMON)
BALANCE_INPUTS = $(LAYOUT)/route.odb flow/balance.tcl $(FLOW_COMMON)
# A release may balance its egress outputs on the routed wires before the ECO stage (ECO_FROM=balance)
ECO_FROM ?= route
ECO_INPUTS = $(LAYOUT)/$(ECO_FROM).odb flow/eco.tcl $(FLOW_COMMON)

$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_stamp,scan_swap,$(SCAN_SWAP_INPUTS)))
$(eval $(call stage_stamp,macros,$(MACROS_INPUTS)))
$(eval $(call stage_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS)))
$(eval $(call stage_stamp,scan_stitch,$(SCAN_STITCH_INPUTS)))
$(eval $(call stage_stamp,dplace,$(DPLACE_INPUTS)))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS)))
$(eval $(call stage_stamp,forward,$(FORWARD_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,balance,$(BALANCE_INPUTS)))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS)))

$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.sha
	$(call run_stage,floorplan,)

$(LAYOUT)/scan_swap.odb: $(LAYOUT)/scan_swap.sha
	$(call run_hook,scan_swap,floorplan)

$(LAYOUT)/macros.odb: $(LAYOUT)/macros.sha
	$(call run_stage,macros,scan_swap)

$(LAYOUT)/pdn.odb: $(LAYOUT)/pdn.sha
	$(call run_stage,pdn,macros)

$(LAYOUT)/place.odb: $(LAYOUT)/place.sha
	$(call run_stage,place,pdn)

$(LAYOUT)/scan_stitch.odb: $(LAYOUT)/scan_stitch.sha
	$(call run_hook,scan_stitch,place)

$(LAYOUT)/dplace.odb: $(LAYOUT)/dplace.sha
	$(call run_stage,dplace,scan_stitch)

# Clock trees and repair at both corners, then the egress outputs balanced
# against their forwarded clocks at the fast corner alone.
$(LAYOUT)/cts.odb: $(LAYOUT)/cts.sha
	$(call run_stage,cts,dplace)

$(LAYOUT)/forward.odb: $(LAYOUT)/forward.sha
	$(call run_stage,forward,cts)

$(LAYOUT)/route.odb: $(LAYOUT)/route.sha
	$(call run_stage,route,forward)

$(LAYOUT)/balance.odb: $(LAYOUT)/balance.sha
	$(call run_stage,balance,route)

# The ECO stage on the routed database changes nothing where nothing fails.
$(LAYOUT)/eco.odb: $(LAYOUT)/eco.sha
	$(call run_stage,eco,$(ECO_FROM))

$(LAYOUT)/%.def: $(LAYOUT)/%.odb ;

$(LAYOUT)/scan_chains.txt: $(LAYOUT)/scan_stitch.odb ;

# FINAL DATABASE AND GDS
# The GDS is merged from the final DEF with the kit's cell, pad, bond pad and SRAM layouts, then gets the seal
# ring and the fill in its top cell: the kit's TopMetal fill, and an own fill of Activ and GatPoly outside the
# cells and of Metal1 to Metal5, since the kit's script does not end in useful time on this die for the first
# and leaves the routed core under the window density of the others.
KLAYOUT := klayout
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_TECH)/tech/scripts
KLAYOUT_ENV := KLAYOUT_PATH=$(KIT_TECH) PDK=ihp-sg13g2
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
# A release's own settings may set another die
DIE_SIDE = $(shell sed -n 's/^set frozen_die_side \([0-9.]*\).*/\1/p' flow/settings.tcl $(FLOW_SETTINGS) | tail -1)

$(FINAL)/$(TOP).sha: $(LAYOUT)/eco.odb flow/finish.tcl $(FLOW_COMMON) content-changed
	$(call content_stamp,final,$(LAYOUT)/eco.odb flow/finish.tcl $(FLOW_COMMON))

$(FINAL)/$(TOP).odb: $(FINAL)/$(TOP).sha
	@mkdir -p $(FINAL)
	$(STAGE_ENV) IN=$(LAYOUT)/eco OUT=$(FINAL)/$(TOP) $(PNR) -exit flow/finish.tcl 2>&1 | tee $(FINAL)/finish.log

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(FINAL)/$(TOP).odb ;

# Every release's GDS meets the kit's extra rules, which ask for fill of 1 um and more (MxFil.a1). Release 1.0
# also sets the space between its Metal2 fill squares as releases 1.2 to 2.0 do, since its Metal2 windows over the
# logic keep the least margin over the 25% of MFil.h without the 0.6 um squares. Another release sets its own
# (lp/lp.mk).
GDS_LEAST_FILL_WIDTH ?= 1.0
GDS_METAL2_FILL_SPACE ?= 0.44
GDS_FEOL_FILL ?=

$(FINAL)/gds.sha: $(FINAL)/$(TOP).def flow/gds_merge.py flow/gds_fill.py flow/gds_check.py flow/settings.tcl content-changed
	$(call content_stamp,gds $(DIE_SIDE) $(GDS_LEAST_FILL_WIDTH) $(GDS_METAL2_FILL_SPACE) $(GDS_FEOL_FILL),$(FINAL)/$(TOP).def flow/gds_merge.py flow/gds_fill.py flow/gds_check.py flow/settings.tcl $(CELL_GDS))

$(FINAL)/$(TOP).gds: $(FINAL)/gds.sha
	$(call merge_gds,$(FINAL),$(GDS_LEAST_FILL_WIDTH),$(GDS_METAL2_FILL_SPACE),$(GDS_FEOL_FILL))

# merge_gds(FOLDER, LEAST_FILL_WIDTH, METAL2_FILL_SPACE, FEOL_FILL): the GDS of FOLDER/$(TOP).def, sealed and filled
define merge_gds
	test -n "$(DIE_SIDE)"
	$(PYTHON_EXE) flow/gds_merge.py $(1)/$(TOP).def $(1)/$(TOP)_merged.gds $(LAYER_MAP) $(GDS_LEFS) $(CELL_GDS) \
	  2>&1 | tee $(1)/gds_merge.log
	cd $(1) && $(KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) \
	  -rd height=$(DIE_SIDE) -rd input=$(TOP)_merged.gds -rd output=$(TOP)_sealed.gds 2>&1 | tee sealring.log
	cd $(1) && $(KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(TOP)_filled.gds \
	  -rd no_activ -rd no_metal $(TOP)_sealed.gds 2>&1 | tee filler.log
	$(PYTHON_EXE) flow/gds_fill.py $(1)/$(TOP)_filled.gds $(1)/$(TOP)_fill_all.gds "$(2)" "$(3)" $(4) 2>&1 \
	  | tee $(1)/gds_fill.log
	$(PYTHON_EXE) flow/gds_check.py $(1)/$(TOP)_fill_all.gds $(TOP)
	mv $(1)/$(TOP)_fill_all.gds $(1)/$(TOP).gds
	rm -f $(1)/$(TOP)_merged.gds $(1)/$(TOP)_sealed.gds $(1)/$(TOP)_filled.gds
endef

# TIMING REPORTS
# Each mode's constraints at the slow and the fast corner, one corner a session, on the latest stage given.
TIMING_STAGE ?= route
TIMING_MODES := func shift bist capture
timing: $(LAYOUT)/$(TIMING_STAGE).odb
	@for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  TIMING_CORNER=$$corner THREADS=$(THREADS) IN=$(LAYOUT)/$(TIMING_STAGE) MODE_SDC=constraints/$$mode.sdc \
	    $(PNR) -exit flow/report.tcl > $(LAYOUT)/timing_$(TIMING_STAGE)_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT)/timing_$(TIMING_STAGE)_$${mode}_$$corner.log; exit 1; }; \
	  grep '^timing:' $(LAYOUT)/timing_$(TIMING_STAGE)_$${mode}_$$corner.log; \
	done; done

# HAND-OFF VIEWS
# Each view is written in a session of its own, the timing views one corner at a time.
VIEW_CORNERS := slow typ fast
VIEW_SDC := constraints/func.sdc
VIEW_MODES := func shift capture bist
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc)

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(FINAL)/$(TOP).odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=lef IN=$(FINAL)/$(TOP) OUT=$@ THREADS=$(THREADS) $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS)/lef.log

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=netlist IN=$(FINAL)/$(TOP) OUT=$@ THREADS=$(THREADS) $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS)/netlist.log

$(VIEWS)/$(TOP)_%.spef: $(FINAL)/$(TOP).odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=spef TIMING_CORNER=$* IN=$(FINAL)/$(TOP) OUT=$@ THREADS=$(THREADS) $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(VIEWS)/spef_$*.log

# The timing models must not count a driving cell of the slow library into the arcs of the other corners.
$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb flow/views.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS)
	@! grep -n 'set_driving_cell' constraints/*.sdc || { echo "views: the constraints set a driving cell" >&2; exit 1; }
	VIEW=liberty TIMING_CORNER=$* MODE_SDC=$(VIEW_SDC) IN=$(FINAL)/$(TOP) OUT=$@ THREADS=$(THREADS) \
	  $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS)/liberty_$*.log

# One self-contained constraint file a mode, written from the final netlist's objects
$(VIEWS)/sdc/%.sdc: $(FINAL)/$(TOP).odb flow/views.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS)/sdc
	VIEW=sdc MODE_SDC=constraints/$*.sdc IN=$(FINAL)/$(TOP) OUT=$@ THREADS=$(THREADS) $(PNR) -exit flow/views.tcl 2>&1 \
	  | tee $(VIEWS)/sdc_$*.log

include checks/views.mk

# CI
# Sign-off's source checks of the five releases, the flow of releases 1.0, 1.2 and 1.3 through placement with its
# checks, the equivalence of release 1.0's placed netlist and of release 1.2's synthesized netlist with release
# 1.1's RTL, the early sign-off of release 1.0's placed DEF, and the latency test on the sources of releases 1.0,
# 1.2 and 1.4. Release 1.3 has release 1.2's sources, so their bench, mutants and coverage serve both. Release 1.4's
# bench and clock-gate check run here; its mutants, coverage, layout, power windows and proof against release 1.3
# are left to make signoff.
ci:
	signoff run signoff/xlt_chip.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci -j $(CI_JOBS)
	$(MAKE) eco1-src
	signoff run signoff/xlt_chip_eco1.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco1 \
	  -j $(CI_JOBS)
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) latency
	$(MAKE) reset-xcheck
	$(MAKE) lp-src
	signoff run signoff/xlt_chip_lp.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_lp \
	  -j $(CI_JOBS)
	$(MAKE) lp-ci-flow
	$(MAKE) lp-equivalence
	$(MAKE) lp-latency
	signoff run signoff/xlt_chip_compact.toml --only lock,design --out $(BUILD)/signoff/ci_compact -j $(CI_JOBS)
	$(MAKE) compact-ci-flow
	$(MAKE) eco2-src
	signoff run signoff/xlt_chip_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco2 -j $(CI_JOBS)
	$(MAKE) eco2-ci-flow
	$(MAKE) eco2-latency
	$(MAKE) eco2-gate-check
	$(MAKE) eco2-datapath-check
	$(MAKE) eco2-soft-resets
	$(MAKE) d2k-src
	signoff run signoff/xlt_chip_2k.toml --only lock,design,bench --out $(BUILD)/signoff/ci_2k -j $(CI_JOBS)
	$(MAKE) d2k-ci-flow
	$(MAKE) d2k-latency
	$(MAKE) d2k-bist-fault
	$(MAKE) d2k-datapath-check
	$(MAKE) d2k-soft-resets

# Header-to-descriptor latency against the specification's 12 core cycles
.PHONY: latency
latency:
	LATENCY_BUILD=$(abspath $(BUILD))/latency tests/latency/run.sh

# CHECKS
# The CI flow ends at placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply,
# and on a miss of the floorplan and scan targets.
ci-flow: check-placed check-floorplan

check-placed: $(LAYOUT)/dplace.odb checks/check_placed.tcl
	$(STAGE_ENV) IN=$(LAYOUT)/dplace $(PNR) -exit checks/check_placed.tcl 2>&1 | tee $(LAYOUT)/check_placed.log

CHECK_FLOORPLAN_DEF ?= $(LAYOUT)/floorplan.def
CHECK_PLACED_DEF ?= $(LAYOUT)/dplace.def
CHECK_CHAINS ?= $(LAYOUT)/scan_chains.txt
CHECK_LOG_DIR ?= $(LAYOUT)

check-floorplan: $(CHECK_FLOORPLAN_DEF) $(CHECK_PLACED_DEF) $(CHECK_CHAINS) checks/check_floorplan.tcl
	tclsh checks/check_floorplan.tcl $(CHECK_FLOORPLAN_DEF) $(CHECK_PLACED_DEF) $(CHECK_CHAINS) \
	  2>&1 | tee $(CHECK_LOG_DIR)/check_floorplan.log

# SPARE CELLS
# The spares of a release that sets spare_cells, on its final DEF: count and mix, inputs on their own cluster's
# ties, open outputs, no net shared with other cells, spread and macro halos. The second target plants one fault
# in a copy in memory (a spare input moved onto a functional net, a spare removed) and passes only when the check
# finds that fault and nothing else. A release without spares passes both.
CHECK_SPARES_DEF ?= $(FINAL)/$(TOP).def
.PHONY: check-spares check-spares-broken

check-spares: $(CHECK_SPARES_DEF) checks/check_spares.tcl
	DEF=$(CHECK_SPARES_DEF) FLOW_SETTINGS=$(FLOW_SETTINGS) THREADS=$(THREADS) $(PNR) -exit checks/check_spares.tcl

check-spares-broken: $(CHECK_SPARES_DEF) checks/check_spares.tcl
	for fault in input removed; do \
	  DEF=$(CHECK_SPARES_DEF) SPARE_FAULT=$$fault FLOW_SETTINGS=$(FLOW_SETTINGS) THREADS=$(THREADS) \
	    $(PNR) -exit checks/check_spares.tcl || exit 1; \
	done

# PICTURE AND EARLY SIGN-OFF
# The README's picture is of the final layout (doc/xlt_chip.png is a copy of $(FINAL)/$(TOP).png).
picture: $(FINAL)/$(TOP).png

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(FINAL)/picture.log
	test -s $@

$(LAYOUT)/placed.png: $(LAYOUT)/dplace.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log
	test -s $@

# FLOORPLAN JUDGEMENT
# The placed layout's cell density, its timing at the slow corner with sign-off's functional constraints, before
# and after a global route, and where that route overflows.
.PHONY: judge
judge: $(LAYOUT)/dplace.odb flow/judge.tcl
	$(STAGE_ENV) IN=$(LAYOUT)/dplace OUT=$(LAYOUT)/judge MODE_SDC=constraints/func.sdc TIMING_CORNER=slow \
	  $(PNR) -exit flow/judge.tcl 2>&1 | tee $(LAYOUT)/judge.log

early: $(LAYOUT)/dplace.def
	signoff run signoff/xlt_chip.toml --early $< --out $(BUILD)/signoff/early -j $(THREADS)

# RESET REACH
# Registers that the timer finds rst_n reaching in the functional modes: only reset synchronizer stages and the
# SPI slave may be among them.
.PHONY: reset-reach
reset-reach: $(FINAL)/$(TOP).def checks/check_reset_reach.tcl
	for mode in func bist; do \
	  DEF=$< SDC=constraints/$$mode.sdc THREADS=$(THREADS) $(PNR) -exit checks/check_reset_reach.tcl || exit 1; \
	done

# PORT TIMING
# Slack at each signal port in func, with the parasitics of the last whole sign-off run, for the pad list.
.PHONY: port-timing
port-timing: $(FINAL)/$(TOP).def flow/port_timing.tcl
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  DEF=$< SDC=constraints/func.sdc CORNER=$${corner%%:*} SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    OUT=$(VIEWS)/port_timing_$${corner%%:*}.tsv THREADS=$(THREADS) $(PNR) -exit flow/port_timing.tcl || exit 1; \
	done

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks that stand beside it. Every check
# runs even when one before it fails, and the target fails at the end if any did.
SIGNOFF_OUT := $(BUILD)/signoff/full
OWN_CHECK_MODES := func shift bist capture
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(filter-out %sg13g2_tech.lef,$(GDS_LEFS))

# The five releases are signed off side by side. Releases 1.2 and 1.3 are laid out beside release 1.0, release
# 1.1's ECO starts from release 1.0's final layout, release 1.3 lays out release 1.2's synthesized netlist, and
# release 1.4's ECO starts from release 1.3's final layout. Each sign-off run takes three jobs: three at 8 jobs ran
# out of memory. Release 1.4's run starts about an hour after the others, once their memory has passed its peak
# (42.8 GB of 47 in release run R26).
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff-release
# Four sign-off runs side by side peak near 43 GB (R26, R32), so release 1.2's waits for release 1.0's, the shortest,
# and release 2.0's for release 1.3's (SIGNOFF_WAVES), while every layout is built at once; release 1.4's, with its
# power windows after it, the longest, starts in the first four.
signoff:
	$(MAKE) -j 6 -k SIGNOFF_JOBS=3 SIGNOFF_WAVES=1 signoff-release eco1-signoff lp-signoff compact-signoff eco2-signoff \
	  d2k-signoff
	@echo "make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0"

signoff-release: gds views
	@failed=""; \
	signoff run signoff/xlt_chip.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(MAKE) check-placed || failed="$$failed placed"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-release: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff-release: sign-off and every own check passed for release 1.0"

# The own checks of a final layout: $(FINAL), $(VIEWS) and the chain report name it. The clock-tree check times
# the wires with the parasitics of the sign-off run in $(SIGNOFF_OUT), at each of its corners, and the
# electromigration check reads that run's IR drop.
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
.PHONY: own-checks
own-checks:
	@failed=""; \
	$(MAKE) $(OLD_FILES) check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) $(OLD_FILES) reset-xcheck || failed="$$failed reset-xcheck"; \
	$(MAKE) $(OLD_FILES) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) $(OLD_FILES) scan-shift-broken || failed="$$failed scan-shift-broken"; \
	$(MAKE) $(OLD_FILES) bist-netlist || failed="$$failed bist-netlist"; \
	$(MAKE) $(OLD_FILES) bist-netlist-fault || failed="$$failed bist-netlist-fault"; \
	$(MAKE) $(OLD_FILES) read-views || failed="$$failed read-views"; \
	$(MAKE) $(OLD_FILES) check-spares || failed="$$failed spares"; \
	$(MAKE) $(OLD_FILES) check-spares-broken || failed="$$failed spares-broken"; \
	for mode in func bist; do \
	  DEF=$(FINAL)/$(TOP).def SDC=constraints/$$mode.sdc THREADS=$(THREADS) $(PNR) -exit checks/check_reset_reach.tcl \
	    || failed="$$failed reset-reach/$$mode"; \
	done; \
	for mode in $(OWN_CHECK_MODES); do for corner in $(SIGNOFF_CORNERS); do \
	  DEF=$(FINAL)/$(TOP).def SDC=constraints/$$mode.sdc CORNER=$${corner%%:*} \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef THREADS=$(THREADS) $(PNR) -exit checks/check_clock_tree.tcl \
	    || failed="$$failed clock-tree/$$mode/$${corner%%:*}"; \
	done; done; \
	DEF=$(FINAL)/$(TOP).def IR_DIR=$(SIGNOFF_OUT)/ir THREADS=$(THREADS) $(PNR) -exit checks/check_em.tcl \
	  || failed="$$failed em"; \
	$(PYTHON) checks/check_signal_layers.py $(FINAL)/$(TOP).def $(CHECK_LEFS) || failed="$$failed signal-layers"; \
	$(PYTHON_EXE) checks/check_tm2_spacing.py $(FINAL)/$(TOP).gds || failed="$$failed tm2-spacing"; \
	if [ -n "$$failed" ]; then echo "own checks of $(FINAL): failed:$$failed" >&2; exit 1; fi; \
	echo "own checks of $(FINAL): every check passed"

include eco/eco1.mk
include lp/lp.mk
include compact/compact.mk
include eco2/eco2.mk
include d2k/d2k.mk

clean-layout:
	rm -rf $(LAYOUT)
