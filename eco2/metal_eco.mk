# RELEASE 1.4 AS A METAL-ONLY ECO ON RELEASE 1.3'S ROUTED DATABASE
# Release 1.4 was first built as a metal-only change with ten of release 1.3's spares (flow/eco2.tcl,
# flow/eco2_hold.py, flow/eco2_route.tcl, flow/eco2_read.tcl and flow/settings_eco2.tcl), signed off in run R33 at
# commit b313a37. Release 1.4 is now laid out again by the common flow (eco2/eco2.mk), so these rules are not
# included in the Makefile and run only at that commit, where eco2/eco2.mk holds them.
ECO2_LAYOUT := $(ECO2)/layout
ECO2_START := $(COMPACT)/final/$(TOP)
ECO2_SETTINGS := flow/settings_eco2.tcl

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

# MASKS
# Release 1.4's GDS against release 1.3's: the cells placed and every layer but Metal1 to Metal3 with Via1 and Via2
# (GDS layers 8, 19, 10, 29 and 30, all datatypes) must be the same, fill included.
ECO2_MASKS := 8 19 10 29 30

.PHONY: eco2-masks
eco2-masks: eco2-gds compact-gds
	$(PYTHON_EXE) checks/compare_gds_layers.py $(COMPACT)/final/$(TOP).gds $(ECO2_FINAL)/$(TOP).gds $(TOP) $(ECO2_MASKS)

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
