# RELEASE 1.2: CLOCK GATING IN A NEW LAYOUT OF RELEASE 1.1'S FUNCTION
# Release 1.1's sources (rtl/ with eco/eco1.patch) take lp/lp.patch, an RTL-only change, in a copy. The copy is
# synthesized and laid out by release 1.0's flow in a build folder of its own, with the settings of
# flow/settings_lp.tcl on top of the release's.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_DESIGN := $(LP)/design.json
LP_SIGNOFF_OUT := $(LP)/signoff/full
LP_SOURCES := design.json $(RTL_FILES) $(wildcard tb/* model/* tests/latency/*)
LP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_SETTINGS := flow/settings_lp.tcl

.PHONY: lp-src lp-synth lp lp-gds lp-views lp-own-checks lp-signoff lp-latency lp-equivalence lp-ci-flow

# PATCHED SOURCES
# The copy keeps a design.json with paths inside it, for the latency test, which runs from its own tree. The one
# beside it names the files by their path from the project's root, for synthesis and sign-off.
lp-src: $(LP_DESIGN)

$(LP_DESIGN): eco/eco1.patch lp/lp.patch eco/design_paths.py $(LP_SOURCES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/tests
	cp -r rtl tb model $(LP_SRC)/
	cp -r tests/latency $(LP_SRC)/tests/
	cp design.json $(LP_SRC)/design.json
	cd $(LP_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/eco1.patch
	cd $(LP_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/lp/lp.patch
	@! grep -l '^+++ b/\(tb\|model\|tests\)/' lp/lp.patch || { echo "lp.patch may change the RTL only" >&2; exit 1; }
	cp $(LP_SRC)/design.json $@
	$(PYTHON) eco/design_paths.py $@ $(LP_SRC)

# RELEASE FLOW
# Every rule of the release serves, in the build folder of release 1.2 and with its RTL and settings.
# Its GDS is filled as release 1.1's, for the kit's extra rules, with the Metal2 squares closer together.
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL_FILES="$(LP_RTL_FILES)" FLOW_SETTINGS=$(LP_SETTINGS) \
  SIGNOFF_OUT=$(LP_SIGNOFF_OUT) RESET_XCHECK_DESIGN=$(LP_DESIGN) RESET_XCHECK_FILES="$(LP_RTL_FILES)" \
  GDS_LEAST_FILL_WIDTH=1.0 GDS_METAL2_FILL_SPACE=0.44

lp-synth: lp-src
	$(LP_MAKE) synth

lp: lp-src
	$(LP_MAKE) final

lp-gds: lp-src
	$(LP_MAKE) gds

lp-views: lp-synth
	$(LP_MAKE) gds views

lp-ci-flow: lp-src
	$(LP_MAKE) ci-flow

lp-own-checks: lp-views
	$(LP_MAKE) own-checks

# The latency test of the specification, on release 1.2's sources
lp-latency: lp-src
	LATENCY_BUILD=$(abspath $(LP))/latency $(LP_SRC)/tests/latency/run.sh

# RELEASE 1.2 AGAINST RELEASE 1.1
# Release 1.2's collars hold the macro's write and read enables low in a cycle without an access, where release 1.1
# left one of them high, so the chip is compared in two steps. Release 1.2's synthesized netlist is proved equal
# to release 1.1's RTL with that change alone in its collar (lp/collar_enables.patch), the clock gates taken as
# enables. The changed collar, seen through lp/collar_view.sv, which shows the write and read enables only in a
# cycle with the memory enable, as the macro takes them, is proved equal to release 1.1's collar. The gates are open
# in reset, so a gated register ticks at the edge that releases its clear; the proof takes that edge as still in the
# clear, as the recovery check of sign-off's timing makes it.
LP_REF := $(LP)/reference
LP_REF_COLLAR := $(LP_REF)/rtl/mbist_collar.sv
LP_REF_FILES = $(patsubst %/mbist_collar.sv,$(LP_REF_COLLAR),$(ECO1_RTL_FILES))

$(LP_REF_COLLAR): lp/collar_enables.patch $(ECO1_SRC)/design.json
	rm -rf $(LP_REF) && mkdir -p $(LP_REF)/rtl
	cp $(ECO1_SRC)/rtl/mbist_collar.sv $@
	cd $(LP_REF) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/lp/collar_enables.patch

lp-equivalence: lp-synth $(LP_REF_COLLAR)
	$(MAKE) --no-print-directory SYNTH_DIR=$(LP)/synth RTL_FILES="$(LP_REF_FILES)" EQ_NETLIST=$(LP)/synth/$(TOP).v \
	  EQ_DIR=$(realpath $(BUILD))/lp/equivalence EQ_GATES_AS_ENABLES=1 EQ_RACE_HOLD=1 -o $(LP)/synth/$(TOP).v equivalence
	$(MAKE) --no-print-directory TOP=collar_view SYNTH_DIR=$(LP)/collar_view SYNTH_SDC=lp/collar_view.sdc \
	  RTL_FILES="$(LP_REF_COLLAR) lp/collar_view.sv" $(LP)/collar_view/collar_view.v
	$(MAKE) --no-print-directory TOP=collar_view SYNTH_DIR=$(LP)/collar_view \
	  RTL_FILES="$(ECO1_SRC)/rtl/mbist_collar.sv lp/collar_view.sv" EQ_NETLIST=$(LP)/collar_view/collar_view.v \
	  EQ_DIR=$(realpath $(BUILD))/lp/collar_equivalence EQ_CLOCKS=clk EQ_CONSTANTS= \
	  -o $(LP)/collar_view/collar_view.v equivalence

lp-signoff: lp-views $(ECO1_FINAL)/$(TOP).def $(if $(SIGNOFF_WAVES),| signoff-release)
	@failed=""; \
	signoff run signoff/xlt_chip_lp.toml --out $(LP_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(LP_MAKE) check-placed || failed="$$failed placed"; \
	$(LP_MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make lp-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make lp-signoff: sign-off and every own check passed for release 1.2"
