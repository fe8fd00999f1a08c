# RELEASE 1.4: METAL-ONLY ECO ON RELEASE 1.3'S ROUTED DATABASE
# The RTL and bench change is eco2/eco2.patch, applied to a copy of release 1.3's sources (release 1.2's: rtl/ with
# eco/eco1.patch and lp/lp.patch). The patched RTL is synthesized for sign-off's equivalence check only: the layout
# is release 1.3's final database with its spare cells connected by flow/eco2.tcl, which changes no cell, place or
# orientation and routes the touched nets alone on the metal layers that the plan names (the plan's section
# Release 1.4 ECO).
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_DESIGN := $(ECO2)/design.json
ECO2_LAYOUT := $(ECO2)/layout
ECO2_FINAL := $(ECO2)/final
ECO2_VIEWS := $(ECO2)/views
ECO2_SYNTH := $(ECO2)/synth/$(TOP).v
ECO2_SIGNOFF_OUT := $(ECO2)/signoff/full
ECO2_SETTINGS := flow/settings_eco2.tcl
# Release 1.3's final database and its build folder
ECO2_START := $(COMPACT)/final/$(TOP)
ECO2_SOURCES := design.json $(RTL_FILES) $(wildcard tb/* model/* tests/latency/*)
ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-src eco2-synth eco2-latency

# PATCHED SOURCES
eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): eco/eco1.patch lp/lp.patch eco2/eco2.patch eco/design_paths.py $(ECO2_SOURCES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/latency $(ECO2_SRC)/tests/
	cp design.json $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/eco1.patch
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/lp/lp.patch
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco2/eco2.patch
	cp $(ECO2_SRC)/design.json $@
	$(PYTHON) eco/design_paths.py $@ $(ECO2_SRC)

# SYNTHESIS OF THE PATCHED RTL, for sign-off's equivalence check
eco2-synth: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2)/synth RTL_FILES="$(ECO2_RTL_FILES)" $(ECO2_SYNTH)

eco2-latency: eco2-src
	LATENCY_BUILD=$(abspath $(ECO2))/latency $(ECO2_SRC)/tests/latency/run.sh

# LAYOUT
# The edit stage connects the spares on release 1.3's final database and takes the wires off the touched nets.
# flow/eco2_hold.py turns every other wire into fixed special wiring in a scratch copy, the router routes the touched
# nets there on the plan's layers, and their wiring is spliced back into the edited DEF. The flow's final stage
# then checks placement, antennas and routing on the result.
ECO2_FLOW_ENV = $(STAGE_ENV) FLOW_SETTINGS=$(ECO2_SETTINGS)

$(ECO2_LAYOUT)/eco2_edit.sha: $(ECO2_START).odb flow/eco2.tcl $(ECO2_SETTINGS) $(FLOW_COMMON) content-changed
	@mkdir -p $(ECO2_LAYOUT)
	$(call content_stamp,eco2_edit,$(ECO2_START).odb flow/eco2.tcl $(ECO2_SETTINGS) $(FLOW_COMMON))

$(ECO2_LAYOUT)/eco2_edit.def: $(ECO2_LAYOUT)/eco2_edit.sha
	$(ECO2_FLOW_ENV) IN=$(ECO2_START) OUT=$(ECO2_LAYOUT)/eco2_edit $(PNR) -exit flow/eco2.tcl 2>&1 \
	  | tee $(ECO2_LAYOUT)/eco2_edit.log

$(ECO2_LAYOUT)/eco2_scratch.def: $(ECO2_LAYOUT)/eco2_edit.def flow/eco2_hold.py
	$(PYTHON) flow/eco2_hold.py hold $< $(ECO2_LAYOUT)/eco2_edit_nets.txt $@

$(ECO2_LAYOUT)/eco2_scratch_routed.def: $(ECO2_LAYOUT)/eco2_scratch.def flow/eco2_route.tcl
	$(ECO2_FLOW_ENV) IN=$(ECO2_LAYOUT)/eco2_scratch OUT=$(ECO2_LAYOUT)/eco2_scratch_routed $(PNR) -exit \
	  flow/eco2_route.tcl 2>&1 | tee $(ECO2_LAYOUT)/eco2_route.log

$(ECO2_LAYOUT)/eco2.def: $(ECO2_LAYOUT)/eco2_scratch_routed.def flow/eco2_hold.py
	$(PYTHON) flow/eco2_hold.py splice $(ECO2_LAYOUT)/eco2_edit.def $< $(ECO2_LAYOUT)/eco2_edit_nets.txt \
	  $(ECO2_LAYOUT)/eco2_scratch_routed_drc.rpt $@

$(ECO2_LAYOUT)/eco2.odb: $(ECO2_LAYOUT)/eco2.def flow/eco2_read.tcl
	$(ECO2_FLOW_ENV) IN=$(ECO2_LAYOUT)/eco2 OUT=$(ECO2_LAYOUT)/eco2 $(PNR) -exit flow/eco2_read.tcl 2>&1 \
	  | tee $(ECO2_LAYOUT)/eco2_read.log

$(ECO2_FINAL)/$(TOP).odb: $(ECO2_LAYOUT)/eco2.odb flow/finish.tcl
	@mkdir -p $(ECO2_FINAL)
	$(ECO2_FLOW_ENV) IN=$(ECO2_LAYOUT)/eco2 OUT=$(ECO2_FINAL)/$(TOP) $(PNR) -exit flow/finish.tcl 2>&1 \
	  | tee $(ECO2_FINAL)/finish.log

$(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).v: $(ECO2_FINAL)/$(TOP).odb ;

# GDS, VIEWS AND OWN CHECKS
# Release 1.3's rules serve, in its build folder, with the ECO's final files taken as made. The GDS is merged,
# sealed and filled as release 1.3's, so fill on the layers that the change leaves alone comes out the same. The
# die side is read from release 1.3's settings, which release 1.4's source.
ECO2_DIE_SIDE := $(shell sed -n 's/^set frozen_die_side \([0-9.]*\).*/\1/p' flow/settings.tcl $(COMPACT_SETTINGS) | tail -1)
ECO2_MAKE = $(COMPACT_MAKE) FINAL=$(ECO2_FINAL) VIEWS=$(ECO2_VIEWS) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
  DIE_SIDE=$(ECO2_DIE_SIDE) \
  FLOW_SETTINGS=$(ECO2_SETTINGS) NETSIM_DIR=$(ECO2)/netsim READ_VIEWS_DIR=$(ECO2)/read_views \
  RESET_XCHECK_DIR=$(ECO2)/reset_xcheck RESET_XCHECK_DESIGN=$(ECO2_DESIGN) RESET_XCHECK_FILES="$(ECO2_RTL_FILES)" \
  CHECK_PLACED_DEF=$(ECO2_FINAL)/$(TOP).def CHECK_LOG_DIR=$(ECO2) READ_VIEWS_SPARES="spare_* _30208_*" \
  OLD_FILES="$(ECO2_MADE_FILES)" $(ECO2_MADE_FILES)
# The ECO's final files are made by the rules above, and release 1.3's rules would lay them out again from release
# 1.3's stages, whose stamps hold release 1.3's settings; so every make of release 1.4's GDS, views and own checks,
# sub-makes included (OLD_FILES), takes them and the release 1.3 files that the checks read as made. Without that,
# R32's own checks laid release 1.3 out again with release 1.4's settings and wrote it over release 1.4's final DEF.
ECO2_MADE_FILES = $(foreach file,odb def v,-o $(ECO2_FINAL)/$(TOP).$(file)) \
  $(foreach stage,floorplan dplace,-o $(COMPACT)/layout/$(stage).odb -o $(COMPACT)/layout/$(stage).def) \
  -o $(COMPACT)/layout/scan_chains.txt

.PHONY: eco2 eco2-gds eco2-views eco2-own-checks

eco2: compact eco2-src
	$(MAKE) --no-print-directory $(ECO2_FINAL)/$(TOP).odb

eco2-gds: eco2
	$(ECO2_MAKE) gds

eco2-views: eco2-gds
	$(ECO2_MAKE) views

eco2-own-checks: eco2-views
	$(ECO2_MAKE) own-checks

# RELEASE 1.4 AGAINST RELEASE 1.3, BY PROOF
# The patched RTL's synthesized netlist against release 1.3's RTL with the new ID alone, the clock gates taken as
# enables. The checker found no relation for the window register, which has no partner, and left the job undecided
# within its budget (run record R27), so sign-off rests on the lockstep run below, and this target stays for a
# later checker. The window register changes the gates' enables only while the datapath is held in reset,
# where every register behind them is held by its clear, and the proof takes the edge that ends a clear as still
# inside it, as sign-off's recovery check makes it. The window register has no partner in release 1.3's RTL, so
# both designs start from a held rst_n, which clears it.
ECO2_REF := $(ECO2)/reference
ECO2_REF_FILES = $(patsubst $(LP_SRC)/rtl/%,$(ECO2_REF)/rtl/%,$(LP_RTL_FILES))

$(ECO2_REF)/rtl/csr.sv: $(LP_DESIGN)
	rm -rf $(ECO2_REF) && mkdir -p $(ECO2_REF)
	cp -r $(LP_SRC)/rtl $(ECO2_REF)/
	sed -i "s/DEVICE_ID = 32'h584C_5402;/DEVICE_ID = 32'h584C_5403;/" $@
	test "$$(grep -c "DEVICE_ID = 32'h584C_5403;" $@)" = 1

.PHONY: eco2-equivalence
eco2-equivalence: eco2-synth lp-src $(ECO2_REF)/rtl/csr.sv
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2)/synth RTL_FILES="$(ECO2_REF_FILES)" EQ_NETLIST=$(ECO2_SYNTH) \
	  EQ_DIR=$(realpath $(BUILD))/eco2/equivalence EQ_GATES_AS_ENABLES=1 EQ_RACE_HOLD=1 EQ_RESET="rst_n: 0" \
	  -o $(ECO2_SYNTH) equivalence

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

# MASKS
# Release 1.4's GDS against release 1.3's: the cells placed and every layer but Metal1 to Metal3 with Via1 and Via2
# (GDS layers 8, 19, 10, 29 and 30, all datatypes) must be the same, fill included.
ECO2_MASKS := 8 19 10 29 30

.PHONY: eco2-masks
eco2-masks: eco2-gds compact-gds
	$(PYTHON_EXE) checks/compare_gds_layers.py $(COMPACT)/final/$(TOP).gds $(ECO2_FINAL)/$(TOP).gds $(TOP) $(ECO2_MASKS)

# SIGN-OFF
# The [frozen] check compares with release 1.3's final DEF, which compact-views builds.
.PHONY: eco2-signoff
eco2-signoff: eco2-views compact-views eco2-synth
	@failed=""; \
	signoff run signoff/xlt_chip_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(ECO2_MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco2-lockstep || failed="$$failed lockstep"; \
	$(MAKE) --no-print-directory eco2-gate-check || failed="$$failed gate-check"; \
	$(MAKE) --no-print-directory eco2-masks || failed="$$failed masks"; \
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

# LOCKSTEP AGAINST RELEASE 1.3
# Release 1.3's RTL with the new ID alone (the proof's reference) runs beside release 1.4's RTL under every run of
# the bench, and every output pin must match at every edge of every clock (eco2/lockstep.sv). The window register
# and the build term change the gates' enables only in a held reset, where the gated registers are held by their
# clears, so no pin may differ. Release 1.3's RTL as it is, with its own ID, must fail at the ID read, which
# shows that the comparison sees a difference.
ECO2_LOCKSTEP := $(ECO2)/lockstep
ECO2_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ":") for run in json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))')

# renamed_copy(FROM, TO): release 1.3's RTL files of FROM in TO, each module with the suffix _release_1v3
define renamed_copy
	rm -rf $(2) && mkdir -p $(2)
	cp $(1)/*.sv $(2)/
	for module in $$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(2)/*.sv); do \
	  sed -i "s/\b$$module\b/$${module}_release_1v3/g" $(2)/*.sv; \
	done
endef

.PHONY: eco2-lockstep
eco2-lockstep: eco2-src lp-src $(ECO2_REF)/rtl/csr.sv
	$(call renamed_copy,$(ECO2_REF)/rtl,$(ECO2_LOCKSTEP)/new_id)
	$(call renamed_copy,$(LP_SRC)/rtl,$(ECO2_LOCKSTEP)/old_id)
	@for other in new_id old_id; do \
	  printf '%s\n' $(SIM_CELL_MODELS) $(ECO2_RTL_FILES) \
	    $(addprefix $(ECO2_LOCKSTEP)/$$other/,$(notdir $(LP_RTL_FILES))) $(ECO2_BENCH_FILES) eco2/lockstep.sv \
	    > $(ECO2_LOCKSTEP)/$$other.f; \
	done
	@index=0; for run in $(ECO2_BENCH_RUNS) old_id:+test=idle; do \
	  index=$$((index + 1)); other=new_id; \
	  case $$run in old_id:*) other=old_id; run=$${run#old_id:};; esac; \
	  $(SIM) $(SIM_NETLIST_FLAGS) -f $(ECO2_LOCKSTEP)/$$other.f --top eco2_lockstep --seed 1 $${run//:/ } \
	    > $(ECO2_LOCKSTEP)/run_$${index}_$$other.log 2>&1 & \
	  if [ $$((index % 4)) = 0 ]; then wait; fi; \
	done; wait
	@failed=""; \
	for log in $(ECO2_LOCKSTEP)/run_*_new_id.log; do \
	  result="$$(grep -h '^lockstep:' $$log | tail -1)"; \
	  if grep -q '^LOCKSTEP PASS' $$log && grep -q '^BENCH PASS' $$log; then \
	    echo "eco2-lockstep: $$(basename $$log .log): $$result"; \
	  else \
	    echo "eco2-lockstep: $$(basename $$log .log): FAIL $$result"; grep -m3 'ERROR\|error' $$log; failed="$$failed $$log"; \
	  fi; \
	done; \
	for log in $(ECO2_LOCKSTEP)/run_*_old_id.log; do \
	  if grep -q '^LOCKSTEP FAIL' $$log; then \
	    echo "eco2-lockstep: release 1.3 with its own ID differs, as it must: $$(grep -m1 'lockstep: outputs differ' $$log | cut -c1-120)"; \
	  else \
	    echo "eco2-lockstep: release 1.3 with its own ID showed no difference"; failed="$$failed $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco2-lockstep: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco2-lockstep: every output of release 1.4 matched release 1.3's at every clock edge of every run"

# PICTURE OF THE CHANGE
# The cells, the spares used and the wires of the rerouted nets, drawn from the final DEF (doc/xlt_chip_eco2_change.png
# is a copy). The layout picture itself is `make FINAL=build/eco2/final -o build/eco2/final/xlt_chip.def picture`.
ECO2_SPARES_USED = $(shell sed -n '/^set spares_used {/,/^}/p' $(ECO2_SETTINGS) | grep -o 'spare_[0-9a-z_]*' | paste -sd,)
ECO2_PICTURE_LEFS := $(filter-out %_tech.lef,$(GDS_LEFS))

.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL)/$(TOP)_change.png

$(ECO2_FINAL)/$(TOP)_change.png: $(ECO2_FINAL)/$(TOP).def $(ECO2_LAYOUT)/eco2_edit_nets.txt runs/eco2_change_picture.py
	$(PYTHON_EXE) runs/eco2_change_picture.py $< $(ECO2_LAYOUT)/eco2_edit_nets.txt "$(ECO2_SPARES_USED)" $@ \
	  $(ECO2_PICTURE_LEFS)
