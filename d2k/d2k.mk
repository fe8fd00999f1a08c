# RELEASE 2.0: THE DERIVATIVE WITH 2,048 VC CONNECTIONS AND 1,024 LEAVES
# Release 1.4's sources (rtl/ with eco/eco1.patch, lp/lp.patch, eco2/eco2.patch and eco2/mend.patch) take
# d2k/rtl.patch, the RTL change with the 1024-word wrappers, and d2k/bench.patch, the bench, model and latency test at
# the new sizes, in a copy. d2k/design_2k.py adds the new wrappers and macros to the copy's design.json and takes its bench runs from
# d2k/bench_runs.txt. The copy is synthesized and laid out by the common flow in a build folder of its own, with
# flow/settings_2k.tcl on top of release 1.3's settings.
D2K := $(BUILD)/d2k
D2K_SRC := $(D2K)/src
D2K_DESIGN := $(D2K)/design.json
D2K_SOURCES := design.json $(RTL_FILES) $(wildcard tb/* model/* tests/latency/*)
D2K_PATCHES := eco/eco1.patch lp/lp.patch eco2/eco2.patch eco2/mend.patch $(wildcard d2k/rtl.patch d2k/bench.patch)
D2K_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(D2K_DESIGN)"))["files"]))')
D2K_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist

.PHONY: d2k-src d2k-latency

# PATCHED SOURCES
d2k-src: $(D2K_DESIGN)

$(D2K_DESIGN): $(D2K_PATCHES) d2k/design_2k.py $(wildcard d2k/bench_runs.txt) eco/design_paths.py $(D2K_SOURCES)
	rm -rf $(D2K_SRC) && mkdir -p $(D2K_SRC)/tests
	cp -r rtl tb model $(D2K_SRC)/
	cp -r tests/latency $(D2K_SRC)/tests/
	cp design.json $(D2K_SRC)/design.json
	for patch in $(D2K_PATCHES); do \
	  (cd $(D2K_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$patch) || exit 1; \
	done
	@! grep -l '^+++ b/\(tb\|model\|tests\)/' $(wildcard d2k/rtl.patch) /dev/null \
	  || { echo "d2k/rtl.patch may change the RTL only" >&2; exit 1; }
	@! grep -l '^+++ b/rtl/' $(wildcard d2k/bench.patch) /dev/null \
	  || { echo "d2k/bench.patch may not change the RTL" >&2; exit 1; }
	$(PYTHON) d2k/design_2k.py $(D2K_SRC)/design.json $(wildcard d2k/bench_runs.txt)
	cp $(D2K_SRC)/design.json $@
	$(PYTHON) eco/design_paths.py $@ $(D2K_SRC)

d2k-latency: d2k-src
	LATENCY_BUILD=$(abspath $(D2K))/latency $(D2K_SRC)/tests/latency/run.sh

# SYNTHESIS
# The four macro kinds' Liberty goes to every sub-make of the derivative, and to none of the earlier releases.
D2K_SYNTH := $(D2K)/synth/$(TOP).v

.PHONY: d2k-synth
d2k-synth: $(D2K_DESIGN)
	$(MAKE) --no-print-directory SYNTH_DIR=$(D2K)/synth RTL_FILES="$(D2K_RTL_FILES)" SRAM_MACROS="$(D2K_MACROS)" \
	  $(D2K_SYNTH)

# LAYOUT
# Every rule of the common flow serves, in the derivative's build folder, with its RTL, macros and settings. Its GDS
# is filled as release 1.3's.
D2K_SETTINGS := flow/settings_2k.tcl
D2K_SIGNOFF_OUT := $(D2K)/signoff/full
# The configuration's files, for a build folder other than build/
D2K_SIGNOFF_FILES = -D release_design=$(D2K_DESIGN) -D release_synth=$(D2K_SYNTH) -D release_final=$(D2K)/final
D2K_MAKE = $(MAKE) --no-print-directory BUILD=$(D2K) SYNTH_NETLIST=$(D2K_SYNTH) RTL_FILES="$(D2K_RTL_FILES)" \
  SRAM_MACROS="$(D2K_MACROS)" FLOW_SETTINGS=$(D2K_SETTINGS) SIGNOFF_OUT=$(D2K_SIGNOFF_OUT) \
  RESET_XCHECK_DESIGN=$(D2K_DESIGN) RESET_XCHECK_FILES="$(D2K_RTL_FILES)" \
  GDS_LEAST_FILL_WIDTH=1.0 GDS_METAL2_FILL_SPACE=0.44 ECO_FROM=balance READ_VIEWS_DIE_ROW="release 2.0 die" \
  READ_VIEWS_SPARES="spare_*" GDS_FEOL_FILL=46,54,4.5,4.1

.PHONY: d2k-floorplan d2k-place d2k-judge d2k d2k-gds d2k-views d2k-ci-flow d2k-own-checks d2k-signoff

d2k-floorplan: d2k-synth
	$(D2K_MAKE) floorplan

d2k-place: d2k-synth
	$(D2K_MAKE) place

d2k-judge: d2k-synth
	$(D2K_MAKE) judge

d2k: d2k-synth
	$(D2K_MAKE) final

d2k-gds: d2k
	$(D2K_MAKE) gds

d2k-views: d2k
	$(D2K_MAKE) gds views

# The flow through placement with its checks, the spares' check with its planted faults on the placed DEF, the
# early sign-off of that DEF and the equivalence of the placed netlist with the derivative's RTL
d2k-ci-flow: d2k-synth
	$(D2K_MAKE) ci-flow
	$(D2K_MAKE) CHECK_SPARES_DEF=$(D2K)/layout/dplace.def check-spares check-spares-broken
	signoff run signoff/xlt_chip_2k.toml --early $(D2K)/layout/dplace.def --out $(BUILD)/signoff/early_2k -j $(THREADS) \
	  $(D2K_SIGNOFF_FILES)
	$(D2K_MAKE) equivalence

d2k-own-checks: d2k-views
	$(D2K_MAKE) own-checks

# No register outside a soft reset takes a value from one that it clears (checks/check_soft_resets.py)
.PHONY: d2k-soft-resets
d2k-soft-resets: d2k-src
	$(PYTHON) checks/check_soft_resets.py $(D2K_DESIGN) $(D2K)/soft_resets

# POWER WINDOWS
# Sign-off's power check over the idle window (+test=idle: BIST, then the datapath held with DP_RUN at 0) and the
# BIST window of the bench's run bist,idle, at the typical corner. The idle window must stay within its goal.
D2K_POWER := $(D2K)/signoff
D2K_IDLE_MAX := 14.0

.PHONY: d2k-power-windows
d2k-power-windows: d2k-views
	@mkdir -p $(D2K_POWER) && rm -f $(D2K_POWER)/*.failed; \
	for window in idle bist; do \
	  mode=bist; if [ $$window = idle ]; then mode=func; fi; \
	  { signoff run signoff/xlt_chip_2k.toml --only power --out $(D2K_POWER)/$$window -j 2 $(D2K_SIGNOFF_FILES) \
	      -D "power_run=test=bist,idle +nominal_spi" -D power_from=$${window}_from_ns -D power_to=$${window}_to_ns \
	      -D power_mode=$$mode > $(D2K_POWER)/$$window.log 2>&1 || touch $(D2K_POWER)/$$window.failed; } & \
	done; wait; \
	failed="$$(ls $(D2K_POWER) | sed -n 's/\.failed$$//p' | tr '\n' ' ')"; \
	grep -h "SIGNOFF\|power_mw=" $(D2K_POWER)/idle.log $(D2K_POWER)/bist.log || true; \
	$(PYTHON) checks/check_power_windows.py --idle-max $(D2K_IDLE_MAX) $(D2K_POWER)/idle/report.json \
	  $(D2K_POWER)/bist/report.json || failed="$$failed goals"; \
	if [ -n "$$failed" ]; then echo "make d2k-power-windows: failed: $$failed" >&2; exit 1; fi

# SIGN-OFF
# The package check compares the ports and their order with release 1.4's final layout.
d2k-signoff: d2k-views eco2-views $(if $(SIGNOFF_WAVES),| compact-signoff)
	@failed=""; \
	signoff run signoff/xlt_chip_2k.toml --out $(D2K_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(D2K_SIGNOFF_FILES) \
	  || failed="$$failed signoff"; \
	$(D2K_MAKE) check-placed || failed="$$failed placed"; \
	$(D2K_MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory d2k-latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory d2k-bist-fault || failed="$$failed bist-fault"; \
	$(MAKE) --no-print-directory d2k-power-windows || failed="$$failed power-windows"; \
	$(MAKE) --no-print-directory d2k-soft-resets || failed="$$failed soft-resets"; \
	$(MAKE) --no-print-directory d2k-datapath-check || failed="$$failed datapath-check"; \
	if [ -n "$$failed" ]; then echo "make d2k-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make d2k-signoff: sign-off and every own check passed for release 2.0"

# BIST WITH PLANTED FAULTS
# The bench's run bist_fault writes stuck-at and coupling faults into one macro of each kind through the SRAM
# models' hierarchy, which sign-off's builds do not keep, so it is compiled only with SRAM_FAULT_CHECK and runs
# here, four-state. The derivative's RTL must pass, with exactly the planted macros failing and the exact irq
# count. Release 1.4's RTL, with its ID given, must fail on the count.
D2K_FAULT_DIR := $(D2K)/bist_fault
D2K_SIM_MODELS = $(filter-out %_512x64_c2_bm_bist.v %_512x32_c2_bm_bist.v,$(SIM_CELL_MODELS)) \
  $(foreach macro,$(D2K_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
D2K_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(D2K_DESIGN)"))["bench"]["files"]))')

.PHONY: d2k-bist-fault
d2k-bist-fault: d2k-src eco2-src
	@rm -rf $(D2K_FAULT_DIR) && mkdir -p $(D2K_FAULT_DIR)
	@printf '%s\n' $(D2K_SIM_MODELS) $(D2K_RTL_FILES) $(D2K_BENCH_FILES) > $(D2K_FAULT_DIR)/2v0.f
	@printf '%s\n' $(D2K_SIM_MODELS) $(ECO2_RTL_FILES) $(D2K_BENCH_FILES) > $(D2K_FAULT_DIR)/1v4.f
	@$(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,SRAM_FAULT_CHECK) -f $(D2K_FAULT_DIR)/2v0.f --top xlt_tb --seed 1 \
	  +test=bist_fault > $(D2K_FAULT_DIR)/2v0.log 2>&1 & \
	$(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,SRAM_FAULT_CHECK) -f $(D2K_FAULT_DIR)/1v4.f --top xlt_tb --seed 1 \
	  +test=bist_fault +expect_id=584C5404 > $(D2K_FAULT_DIR)/1v4.log 2>&1 & \
	wait; failed=""; \
	if grep -q "BENCH PASS" $(D2K_FAULT_DIR)/2v0.log && ! grep -q "ERROR" $(D2K_FAULT_DIR)/2v0.log; then \
	  echo "d2k-bist-fault: release 2.0: pass"; \
	else \
	  echo "d2k-bist-fault: release 2.0: FAIL"; grep -m5 "ERROR\|BENCH\|rror" $(D2K_FAULT_DIR)/2v0.log; failed="$$failed 2.0"; \
	fi; \
	if grep -q "BENCH FAIL" $(D2K_FAULT_DIR)/1v4.log && grep -q "66616" $(D2K_FAULT_DIR)/1v4.log; then \
	  echo "d2k-bist-fault: release 1.4: fails as it must: $$(grep -m1 'ERROR' $(D2K_FAULT_DIR)/1v4.log | cut -c1-110)"; \
	else \
	  echo "d2k-bist-fault: release 1.4: the planted faults and the count found nothing"; failed="$$failed 1.4"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make d2k-bist-fault: failed:$$failed" >&2; exit 1; fi

# PICTURE
# The layout picture of release 2.0 (doc/xlt_chip_2k.png is a copy); the picture's script reads the derivative's
# macro views through its settings.
.PHONY: d2k-picture
d2k-picture: d2k
	$(D2K_MAKE) picture

# DATAPATH CHECK
# The bench's late-clear model and the counts of lookups cancelled in the cycle of a leaf word, compiled with
# DATAPATH_CHECK as for release 1.4 (eco2/eco2.mk); release 2.0's RTL must pass each run.
D2K_DATAPATH_RUNS := late_clear cut_walk,cut_reset
D2K_DATAPATH_DIR := $(D2K)/datapath_check

.PHONY: d2k-datapath-check
d2k-datapath-check: d2k-src
	@rm -rf $(D2K_DATAPATH_DIR) && mkdir -p $(D2K_DATAPATH_DIR)
	@printf '%s\n' $(D2K_SIM_MODELS) $(D2K_RTL_FILES) $(D2K_BENCH_FILES) > $(D2K_DATAPATH_DIR)/2v0.f
	@for run in $(D2K_DATAPATH_RUNS); do \
	  $(SIM) $(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,DATAPATH_CHECK) -f $(D2K_DATAPATH_DIR)/2v0.f --top xlt_tb --seed 1 \
	    +test=$$run > $(D2K_DATAPATH_DIR)/2v0_$$run.log 2>&1 & \
	done; wait; \
	failed=""; \
	for run in $(D2K_DATAPATH_RUNS); do \
	  if grep -q "BENCH PASS" $(D2K_DATAPATH_DIR)/2v0_$$run.log && ! grep -q "ERROR" $(D2K_DATAPATH_DIR)/2v0_$$run.log; then \
	    echo "d2k-datapath-check: release 2.0, +test=$$run: pass"; \
	  else \
	    echo "d2k-datapath-check: release 2.0, +test=$$run: FAIL"; grep -m5 "ERROR\|BENCH" $(D2K_DATAPATH_DIR)/2v0_$$run.log; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make d2k-datapath-check: failed:$$failed" >&2; exit 1; fi
