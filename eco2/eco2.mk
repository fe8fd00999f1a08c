# RELEASE 1.4: RELEASE 1.3 WITH THE GATE WINDOW AND THE MENDS, LAID OUT AGAIN AT RELEASE 1.3'S OUTLINE
# The RTL and bench changes are eco2/eco2.patch (the datapath's gate window) and eco2/mend.patch (the lookup
# release, the drain in a held reset, the soft resets' masks and ID 0x584C5404), applied in that order to a copy of
# release 1.3's sources (release 1.2's: rtl/ with eco/eco1.patch and lp/lp.patch). The copy is synthesized and laid
# out by the common flow with flow/settings_1v4.tcl, release 1.3's settings and one more, in a build folder of its
# own (the plan's sections Release 1.4 and Mends in releases 1.4 and 2.0).
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_DESIGN := $(ECO2)/design.json
ECO2_FINAL := $(ECO2)/final
ECO2_VIEWS := $(ECO2)/views
ECO2_SYNTH := $(ECO2)/synth/$(TOP).v
ECO2_SIGNOFF_OUT := $(ECO2)/signoff/full
ECO2_SETTINGS := flow/settings_1v4.tcl
ECO2_SOURCES := design.json $(RTL_FILES) $(wildcard tb/* model/* tests/latency/*)
ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-src eco2-synth eco2-latency

# PATCHED SOURCES
eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): eco/eco1.patch lp/lp.patch eco2/eco2.patch eco2/mend.patch eco/design_paths.py $(ECO2_SOURCES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/latency $(ECO2_SRC)/tests/
	cp design.json $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/eco1.patch
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/lp/lp.patch
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco2/eco2.patch
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco2/mend.patch
	cp $(ECO2_SRC)/design.json $@
	$(PYTHON) eco/design_paths.py $@ $(ECO2_SRC)

# SYNTHESIS
eco2-synth: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2)/synth RTL_FILES="$(ECO2_RTL_FILES)" $(ECO2_SYNTH)

eco2-latency: eco2-src
	LATENCY_BUILD=$(abspath $(ECO2))/latency $(ECO2_SRC)/tests/latency/run.sh

# LAYOUT
# Every rule of the common flow serves, in release 1.4's build folder, with release 1.3's settings, so the die, core,
# macros, pins, grid and spares are placed as in release 1.3. Its GDS is filled as release 1.3's.
# The die side for the seal ring and fill is release 1.3's, which flow/settings_1v4.tcl takes by sourcing its
# settings, where the Makefile's own reading of the settings files does not see it.
ECO2_DIE_SIDE := $(shell sed -n 's/^set frozen_die_side \([0-9.]*\).*/\1/p' flow/settings.tcl $(COMPACT_SETTINGS) \
  $(ECO2_SETTINGS) | tail -1)
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) SYNTH_NETLIST=$(ECO2_SYNTH) RTL_FILES="$(ECO2_RTL_FILES)" \
  FLOW_SETTINGS=$(ECO2_SETTINGS) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) DIE_SIDE=$(ECO2_DIE_SIDE) \
  RESET_XCHECK_DESIGN=$(ECO2_DESIGN) RESET_XCHECK_FILES="$(ECO2_RTL_FILES)" \
  GDS_LEAST_FILL_WIDTH=1.0 GDS_METAL2_FILL_SPACE=0.44 ECO_FROM=balance READ_VIEWS_DIE_ROW="release 1.3 die" \
  READ_VIEWS_SPARES="spare_*" GDS_FEOL_FILL=46,54,4.5,4.1

.PHONY: eco2 eco2-place eco2-judge eco2-gds eco2-views eco2-ci-flow eco2-own-checks eco2-soft-resets

eco2-place: eco2-synth
	$(ECO2_MAKE) place

eco2-judge: eco2-synth
	$(ECO2_MAKE) judge

eco2: eco2-synth
	$(ECO2_MAKE) final

eco2-gds: eco2
	$(ECO2_MAKE) gds

eco2-views: eco2
	$(ECO2_MAKE) gds views

# The flow through placement with its checks, the spares' check with its planted faults on the placed DEF, the
# early sign-off of that DEF and the equivalence of the placed netlist with release 1.4's RTL
eco2-ci-flow: eco2-synth
	$(ECO2_MAKE) ci-flow
	$(ECO2_MAKE) CHECK_SPARES_DEF=$(ECO2)/layout/dplace.def check-spares check-spares-broken
	signoff run signoff/xlt_chip_eco2.toml --early $(ECO2)/layout/dplace.def --out $(BUILD)/signoff/early_eco2 \
	  -j $(THREADS)
	$(ECO2_MAKE) equivalence

eco2-own-checks: eco2-views
	$(ECO2_MAKE) own-checks

# SOFT RESETS
# No register outside a soft reset takes a value from one that it clears (checks/check_soft_resets.py). Release 1.3's
# RTL, which has none of the masks, must fail.
eco2-soft-resets: eco2-src lp-src
	$(PYTHON) checks/check_soft_resets.py $(ECO2_DESIGN) $(ECO2)/soft_resets
	@if $(PYTHON) checks/check_soft_resets.py $(LP_DESIGN) $(ECO2)/soft_resets_1v3 > $(ECO2)/soft_resets_1v3.log 2>&1; then \
	  echo "eco2-soft-resets: release 1.3's RTL passed, so the check sees nothing" >&2; exit 1; \
	else \
	  echo "eco2-soft-resets: release 1.3's RTL fails as it must: $$(tail -1 $(ECO2)/soft_resets_1v3.log | cut -c1-120)"; \
	fi

# POWER WINDOWS
# Sign-off's power check over the idle window (+test=idle: BIST, then the datapath held with DP_RUN at 0) and the
# BIST window, at the typical corner, on release 1.4 and on release 1.3. Both windows come from the bench's run
# bist,idle, since sign-off takes a workload only from the bench's list. Release 1.3's runs take release 1.4's
# configuration with release 1.3's layout, its RTL and release 1.4's bench, which reads release 1.3's ID when told.
ECO2_BASELINE := $(ECO2)/baseline/design.json
ECO2_POWER := $(ECO2)/signoff
ECO2_IDLE_RUN := power_run=test=bist,idle +nominal_spi
ECO2_BIST_RUN := power_run=test=bist,idle +nominal_spi
ECO2_OLD_ID := +expect_id=584C5402
ECO2_OLD_FILES := -D release_design=$(ECO2_BASELINE) -D release_synth=$(LP)/synth/$(TOP).v \
  -D release_final=$(COMPACT)/final

$(ECO2_BASELINE): $(ECO2_DESIGN) $(LP_DESIGN)
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; new = json.load(open("$(ECO2_DESIGN)")); \
	  new["files"] = json.load(open("$(LP_DESIGN)"))["files"]; json.dump(new, open("$@", "w"), indent=2)'

.PHONY: eco2-power-windows
eco2-power-windows: eco2-views compact-views eco2-synth $(ECO2_BASELINE)
	@mkdir -p $(ECO2_POWER) && rm -f $(ECO2_POWER)/*.failed; \
	for run in "idle_1v4:$(ECO2_IDLE_RUN)" "idle_1v3:$(ECO2_IDLE_RUN) $(ECO2_OLD_ID)" \
	  "bist_1v4:$(ECO2_BIST_RUN)" "bist_1v3:$(ECO2_BIST_RUN) $(ECO2_OLD_ID)"; do \
	  name=$${run%%:*}; window=$${name%_*}; mode=bist; files=""; \
	  if [ $$window = idle ]; then mode=func; fi; \
	  if [ $${name#*_} = 1v3 ]; then files="$(ECO2_OLD_FILES)"; fi; \
	  { signoff run signoff/xlt_chip_eco2.toml --only power --out $(ECO2_POWER)/$$name -j 2 -D "$${run#*:}" \
	      -D power_from=$${window}_from_ns -D power_to=$${window}_to_ns -D power_mode=$$mode $$files \
	      > $(ECO2_POWER)/$$name.log 2>&1 || touch $(ECO2_POWER)/$$name.failed; } & \
	done; wait; \
	failed="$$(ls $(ECO2_POWER) | sed -n 's/\.failed$$//p' | tr '\n' ' ')"; \
	grep -h "SIGNOFF\|power_mw=" $(foreach run,idle_1v4 idle_1v3 bist_1v4 bist_1v3,$(ECO2_POWER)/$(run).log) || true; \
	$(PYTHON) checks/check_power_windows.py $(foreach run,idle_1v4 idle_1v3 bist_1v4 bist_1v3,$(ECO2_POWER)/$(run)/report.json) \
	  || failed="$$failed goals"; \
	if [ -n "$$failed" ]; then echo "make eco2-power-windows: failed: $$failed" >&2; exit 1; fi

# SIGN-OFF
# The package check compares the ports, pins, pin order and outline with release 1.3's final layout.
.PHONY: eco2-signoff
eco2-signoff: eco2-views compact-views eco2-synth
	@failed=""; \
	signoff run signoff/xlt_chip_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(ECO2_MAKE) check-placed || failed="$$failed placed"; \
	$(ECO2_MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco2-soft-resets || failed="$$failed soft-resets"; \
	$(MAKE) --no-print-directory eco2-gate-check || failed="$$failed gate-check"; \
	$(MAKE) --no-print-directory eco2-datapath-check || failed="$$failed datapath-check"; \
	$(MAKE) --no-print-directory eco2-power-windows || failed="$$failed power-windows"; \
	if [ -n "$$failed" ]; then echo "make eco2-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco2-signoff: sign-off and every own check passed for release 1.4"

# CLOCK-GATE CHECK
# The bench's gate check reads the 25 datapath gates' outputs by their hierarchical names, which sign-off's builds
# do not keep, so it is compiled only with CLOCK_GATE_CHECK and runs here, four-state. Release 1.4's RTL must pass
# each run. Release 1.3's RTL, with its ID given, must fail each with the gate check's error, which shows that the
# check sees gates that stay open in a held reset.
ECO2_GATE_RUNS := reset_alone idle bist
ECO2_GATE_DIR := $(ECO2)/gate_check
ECO2_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["files"]))')

.PHONY: eco2-gate-check
eco2-gate-check: eco2-src lp-src
	@rm -rf $(ECO2_GATE_DIR) && mkdir -p $(ECO2_GATE_DIR)
	@printf '%s\n' $(SIM_CELL_MODELS) $(ECO2_RTL_FILES) $(ECO2_BENCH_FILES) > $(ECO2_GATE_DIR)/1v4.f
	@printf '%s\n' $(SIM_CELL_MODELS) $(LP_RTL_FILES) $(ECO2_BENCH_FILES) > $(ECO2_GATE_DIR)/1v3.f
	@for run in $(ECO2_GATE_RUNS); do \
	  $(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,CLOCK_GATE_CHECK) -f $(ECO2_GATE_DIR)/1v4.f --top xlt_tb --seed 1 \
	    +test=$$run > $(ECO2_GATE_DIR)/1v4_$$run.log 2>&1 & \
	  $(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,CLOCK_GATE_CHECK) -f $(ECO2_GATE_DIR)/1v3.f --top xlt_tb --seed 1 \
	    +test=$$run +expect_id=584C5402 > $(ECO2_GATE_DIR)/1v3_$$run.log 2>&1 & \
	done; wait; \
	failed=""; \
	for run in $(ECO2_GATE_RUNS); do \
	  if grep -q "BENCH PASS" $(ECO2_GATE_DIR)/1v4_$$run.log && ! grep -q "ERROR" $(ECO2_GATE_DIR)/1v4_$$run.log; then \
	    echo "eco2-gate-check: release 1.4, +test=$$run: pass"; \
	  else \
	    echo "eco2-gate-check: release 1.4, +test=$$run: FAIL"; grep -m5 "ERROR\|BENCH" $(ECO2_GATE_DIR)/1v4_$$run.log; \
	    failed="$$failed 1.4/$$run"; \
	  fi; \
	  if grep -q "ERROR clock gates:" $(ECO2_GATE_DIR)/1v3_$$run.log && grep -q "BENCH FAIL" $(ECO2_GATE_DIR)/1v3_$$run.log; then \
	    echo "eco2-gate-check: release 1.3, +test=$$run: fails as it must: $$(grep -m1 'ERROR clock gates:' $(ECO2_GATE_DIR)/1v3_$$run.log | cut -c1-110)"; \
	  else \
	    echo "eco2-gate-check: release 1.3, +test=$$run: the gate check found nothing"; failed="$$failed 1.3/$$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco2-gate-check: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco2-gate-check: release 1.4 passes every run, and release 1.3 fails each on its gates"

# DATAPATH CHECK
# The bench's late-clear model and the counts of lookups cancelled in the cycle of a leaf word read the RTL by
# hierarchical names, which sign-off's builds do not keep, so they are compiled only with DATAPATH_CHECK and run
# here, four-state. Release 1.4's RTL must pass each run. Release 1.3's RTL, with its ID given, must fail each, which
# shows that the runs see the faults that release 1.4 mends: the slot lost behind a walk, the drain lost in a held
# reset, and the datapath events registered as the clear arrives late.
ECO2_DATAPATH_RUNS := late_clear cut_walk,cut_reset drain_held
ECO2_DATAPATH_DIR := $(ECO2)/datapath_check

.PHONY: eco2-datapath-check
eco2-datapath-check: eco2-src lp-src
	@rm -rf $(ECO2_DATAPATH_DIR) && mkdir -p $(ECO2_DATAPATH_DIR)
	@printf '%s\n' $(SIM_CELL_MODELS) $(ECO2_RTL_FILES) $(ECO2_BENCH_FILES) > $(ECO2_DATAPATH_DIR)/1v4.f
	@printf '%s\n' $(SIM_CELL_MODELS) $(LP_RTL_FILES) $(ECO2_BENCH_FILES) > $(ECO2_DATAPATH_DIR)/1v3.f
	@for run in $(ECO2_DATAPATH_RUNS); do \
	  $(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,DATAPATH_CHECK) -f $(ECO2_DATAPATH_DIR)/1v4.f --top xlt_tb --seed 1 \
	    +test=$$run > $(ECO2_DATAPATH_DIR)/1v4_$$run.log 2>&1 & \
	  $(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,DATAPATH_CHECK) -f $(ECO2_DATAPATH_DIR)/1v3.f --top xlt_tb --seed 1 \
	    +test=$$run +expect_id=584C5402 > $(ECO2_DATAPATH_DIR)/1v3_$$run.log 2>&1 & \
	done; wait; \
	failed=""; \
	for run in $(ECO2_DATAPATH_RUNS); do \
	  if grep -q "BENCH PASS" $(ECO2_DATAPATH_DIR)/1v4_$$run.log && ! grep -q "ERROR" $(ECO2_DATAPATH_DIR)/1v4_$$run.log; then \
	    echo "eco2-datapath-check: release 1.4, +test=$$run: pass"; \
	  else \
	    echo "eco2-datapath-check: release 1.4, +test=$$run: FAIL"; grep -m5 "ERROR\|BENCH" $(ECO2_DATAPATH_DIR)/1v4_$$run.log; \
	    failed="$$failed 1.4/$$run"; \
	  fi; \
	  if grep -q "BENCH FAIL" $(ECO2_DATAPATH_DIR)/1v3_$$run.log; then \
	    echo "eco2-datapath-check: release 1.3, +test=$$run: fails as it must: $$(grep -m1 'ERROR' $(ECO2_DATAPATH_DIR)/1v3_$$run.log | cut -c1-120)"; \
	  else \
	    echo "eco2-datapath-check: release 1.3, +test=$$run: the run found nothing"; failed="$$failed 1.3/$$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco2-datapath-check: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco2-datapath-check: release 1.4 passes every run, and release 1.3 fails each"
