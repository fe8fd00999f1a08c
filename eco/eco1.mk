# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 DATABASE
# The RTL and bench change is eco/eco1.patch, applied to a copy of rtl/, tb/, model/ and design.json. The patched
# RTL is synthesized as release 1.0 was, eco/eco1.targets names the registers whose next state changes, and
# flow/eco_diff.py writes the plan: the cells to remove and add and the pins to connect. flow/eco1.tcl carries the
# plan out on release 1.0's final database, places the new cells with every old one locked, repairs and routes
# the touched nets; the ECO stage of the flow then mends what is left, and fill, GDS and views follow as for 1.0.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LAYOUT := $(ECO1)/layout
ECO1_FINAL := $(ECO1)/final
ECO1_VIEWS := $(ECO1)/views
ECO1_SYNTH := $(ECO1)/synth/$(TOP).v
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/eco1
# Release 1.0's final database, named apart from FINAL, which the ECO's own checks set to the ECO's folder
ECO1_START := $(BUILD)/final/$(TOP)
ECO1_SOURCES := design.json $(RTL_FILES) $(wildcard tb/* model/*)
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

.PHONY: eco1-src eco1-synth eco1-plan eco1 eco1-gds eco1-views eco1-signoff eco1-check-plan eco1-own-checks

# PATCHED SOURCES
# The copy's design.json names its files by their path from the project's root.
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: eco/eco1.patch eco/design_paths.py $(ECO1_SOURCES)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	cp design.json $(ECO1_SRC)/design.template.json
	cd $(ECO1_SRC) && mv design.template.json design.json && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/eco1.patch
	$(PYTHON) eco/design_paths.py $(ECO1_SRC)/design.json $(ECO1_SRC)

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_FILES)" $(ECO1_SYNTH)

# PLAN
# The plan is also applied to release 1.0's synthesized netlist, and that patched netlist must be equivalent to
# the patched RTL before the layout is touched.
$(ECO1)/plan.sha: eco1-synth $(SYNTH_NETLIST) $(ECO1_START).v eco/eco1.targets flow/eco_diff.py content-changed
	$(call content_stamp,plan,$(SYNTH_NETLIST) $(ECO1_SYNTH) $(ECO1_START).v eco/eco1.targets flow/eco_diff.py)

$(ECO1)/plan.tcl: $(ECO1)/plan.sha
	$(PYTHON) flow/eco_diff.py $(SYNTH_NETLIST) $(ECO1_SYNTH) $(ECO1_START).v eco/eco1.targets $@ $(ECO1)/patched.v \
	  eco1 $(ECO1_LEFS) | tee $(ECO1)/plan.log

eco1-plan: $(ECO1)/plan.tcl

eco1-check-plan: $(ECO1)/plan.proved

$(ECO1)/plan.proved: $(ECO1)/plan.tcl
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_FILES)" EQ_NETLIST=$(ECO1)/patched.v \
	  EQ_DIR=$(realpath $(BUILD))/eco1/equivalence -o $(ECO1_SYNTH) equivalence
	touch $@

# LAYOUT
$(ECO1_LAYOUT)/eco1.sha: $(ECO1)/plan.proved $(ECO1)/plan.tcl $(ECO1_START).odb $(LAYOUT)/scan_chains.txt \
  flow/eco1.tcl $(FLOW_COMMON) content-changed
	$(call content_stamp,eco1,$(ECO1)/plan.tcl $(ECO1_START).odb $(LAYOUT)/scan_chains.txt flow/eco1.tcl $(FLOW_COMMON))

$(ECO1_LAYOUT)/eco1.odb: $(ECO1_LAYOUT)/eco1.sha
	$(STAGE_ENV) ECO_PLAN=$(ECO1)/plan.tcl SCAN_CHAIN_REPORT=$(LAYOUT)/scan_chains.txt IN=$(ECO1_START) \
	  OUT=$(ECO1_LAYOUT)/eco1 $(PNR) -exit flow/eco1.tcl 2>&1 | tee $(ECO1_LAYOUT)/eco1.log

$(ECO1_LAYOUT)/eco1_scan_chains.txt: $(ECO1_LAYOUT)/eco1.odb ;

# The flow's ECO stage repairs what the first round left on the routed wires.
$(ECO1_LAYOUT)/eco.sha: $(ECO1_LAYOUT)/eco1.odb flow/eco.tcl $(FLOW_COMMON) content-changed
	$(call content_stamp,eco,$(ECO1_LAYOUT)/eco1.odb flow/eco.tcl $(FLOW_COMMON))

$(ECO1_LAYOUT)/eco.odb: $(ECO1_LAYOUT)/eco.sha
	$(STAGE_ENV) IN=$(ECO1_LAYOUT)/eco1 OUT=$(ECO1_LAYOUT)/eco $(PNR) -exit flow/eco.tcl 2>&1 | tee $(ECO1_LAYOUT)/eco.log

$(ECO1_FINAL)/$(TOP).sha: $(ECO1_LAYOUT)/eco.odb flow/finish.tcl $(FLOW_COMMON) content-changed
	$(call content_stamp,final,$(ECO1_LAYOUT)/eco.odb flow/finish.tcl $(FLOW_COMMON))

$(ECO1_FINAL)/$(TOP).odb: $(ECO1_FINAL)/$(TOP).sha
	@mkdir -p $(ECO1_FINAL)
	$(STAGE_ENV) IN=$(ECO1_LAYOUT)/eco OUT=$(ECO1_FINAL)/$(TOP) $(PNR) -exit flow/finish.tcl 2>&1 \
	  | tee $(ECO1_FINAL)/finish.log

$(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).v: $(ECO1_FINAL)/$(TOP).odb ;

eco1: $(ECO1_FINAL)/$(TOP).odb

$(ECO1_FINAL)/gds.sha: $(ECO1_FINAL)/$(TOP).def flow/gds_merge.py flow/gds_fill.py flow/gds_check.py flow/settings.tcl \
  content-changed
	$(call content_stamp,gds $(DIE_SIDE) 1.0,$(ECO1_FINAL)/$(TOP).def flow/gds_merge.py flow/gds_fill.py \
	  flow/gds_check.py flow/settings.tcl $(CELL_GDS))

# The kit's extra rules ask for fill of 1 um and more
$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/gds.sha
	$(call merge_gds,$(ECO1_FINAL),1.0)

eco1-gds: $(ECO1_FINAL)/$(TOP).gds

# VIEWS AND OWN CHECKS
# The release's rules serve, with the folders of the ECO and its final files taken as made. RTL_FILES stays the
# release's, since the release's own stages hang on it; release 1.0's floorplan is taken as made too.
ECO1_MAKE = $(MAKE) --no-print-directory FINAL=$(ECO1_FINAL) VIEWS=$(ECO1_VIEWS) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
  NETSIM_DIR=$(ECO1)/netsim NETSIM_CHAINS=$(ECO1_LAYOUT)/eco1_scan_chains.txt READ_VIEWS_DIR=$(ECO1)/read_views \
  RESET_XCHECK_DIR=$(ECO1)/reset_xcheck RESET_XCHECK_DESIGN=$(ECO1_SRC)/design.json \
  RESET_XCHECK_FILES="$(ECO1_RTL_FILES)" CHECK_PLACED_DEF=$(ECO1_FINAL)/$(TOP).def \
  CHECK_CHAINS=$(ECO1_LAYOUT)/eco1_scan_chains.txt CHECK_LOG_DIR=$(ECO1) \
  $(foreach file,odb def v gds,-o $(ECO1_FINAL)/$(TOP).$(file)) -o $(ECO1_LAYOUT)/eco1_scan_chains.txt \
  -o $(LAYOUT)/floorplan.odb -o $(LAYOUT)/floorplan.def -o $(ECO1_LAYOUT)/eco1.odb -o $(ECO1_LAYOUT)/eco.odb

eco1-views: eco1-gds
	$(ECO1_MAKE) views

eco1-own-checks: eco1-views
	$(ECO1_MAKE) own-checks

eco1-signoff: eco1-views
	@failed=""; \
	signoff run signoff/xlt_chip_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(ECO1_MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco1-signoff: sign-off and every own check passed for release 1.1"
