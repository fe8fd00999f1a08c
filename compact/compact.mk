# RELEASE 1.3: RELEASE 1.2'S FUNCTION ON A SMALLER DIE
# Release 1.2's synthesized netlist is laid out again by the same flow, in a build folder of its own, with the
# settings of flow/settings_compact.tcl on top of release 1.2's. The sources, the bench and the synthesis are
# release 1.2's, so only the layout and what follows it are built here.
COMPACT := $(BUILD)/compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_SIGNOFF_OUT := $(COMPACT)/signoff/full
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) SYNTH_NETLIST=$(LP)/synth/$(TOP).v \
  RTL_FILES="$(LP_RTL_FILES)" FLOW_SETTINGS=$(COMPACT_SETTINGS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) \
  RESET_XCHECK_DESIGN=$(LP_DESIGN) RESET_XCHECK_FILES="$(LP_RTL_FILES)" \
  GDS_LEAST_FILL_WIDTH=1.0 GDS_METAL2_FILL_SPACE=0.44 ECO_FROM=balance READ_VIEWS_DIE_ROW="release 1.3 die" \
  READ_VIEWS_SPARES="spare_*" GDS_FEOL_FILL=46,54,4.5,4.1

.PHONY: compact compact-judge compact-place compact-gds compact-views compact-ci-flow compact-own-checks compact-signoff

compact-place: lp-synth
	$(COMPACT_MAKE) place

compact-judge: lp-synth
	$(COMPACT_MAKE) judge

compact: lp-synth
	$(COMPACT_MAKE) final

# The GDS and views wait for the final layout, so that a make that also asks for compact (release 1.4 does) builds
# its stages once and not in two sub-makes side by side.
compact-gds: compact
	$(COMPACT_MAKE) gds

compact-views: compact
	$(COMPACT_MAKE) gds views

# The flow through placement with its checks, the spares' check with its planted faults on the placed DEF, and the
# early sign-off of that DEF
compact-ci-flow: lp-synth
	$(COMPACT_MAKE) ci-flow
	$(COMPACT_MAKE) CHECK_SPARES_DEF=$(COMPACT)/layout/dplace.def check-spares check-spares-broken
	signoff run signoff/xlt_chip_compact.toml --early $(COMPACT)/layout/dplace.def --out $(BUILD)/signoff/early_compact \
	  -j $(THREADS)

compact-own-checks: compact-views
	$(COMPACT_MAKE) own-checks

# The package check compares the ports and their order with release 1.2's final layout.
compact-signoff: compact-views lp-views
	@failed=""; \
	signoff run signoff/xlt_chip_compact.toml --out $(COMPACT_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(COMPACT_MAKE) check-placed || failed="$$failed placed"; \
	$(COMPACT_MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make compact-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make compact-signoff: sign-off and every own check passed for release 1.3"
