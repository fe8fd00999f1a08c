# HAND-OFF VIEWS READ BACK
# Each view is read by a tool other than the one that wrote it: the netlist, SPEF and constraints by OpenSTA,
# the LEF by KLayout, the GDS by KLayout and Magic, the Liberty by Yosys and OpenSTA. Every read runs even when
# another fails, and the target fails at the end if any did.
STA ?= sta
YOSYS ?= yosys
MAGIC ?= magic
MAGIC_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2.tech
READ_VIEWS_DIR := $(BUILD)/read_views
READ_VIEWS_MODES := func shift capture bist
READ_VIEWS_DOCS := doc/padlist.rst doc/plan.rst
READ_VIEWS_SCRIPTS := checks/read_views.tcl checks/read_views.py

# One OpenSTA session for each mode at slow and fast, and the functional mode at typical for its SPEF.
READ_VIEWS_NETLIST := $(foreach mode,$(READ_VIEWS_MODES),$(foreach corner,slow fast,netlist_$(mode)_$(corner))) \
  netlist_func_typ
READ_VIEWS_CHECKS := $(READ_VIEWS_NETLIST) board liberty_slow liberty_fast liberty_ports gds layout

.PHONY: read-views
read-views: $(VIEW_FILES) $(READ_VIEWS_DOCS) $(READ_VIEWS_SCRIPTS)
	@rm -rf $(READ_VIEWS_DIR) && mkdir -p $(READ_VIEWS_DIR)
	@$(MAKE) --no-print-directory $(OLD_FILES) -f $(firstword $(MAKEFILE_LIST)) -k -j $(THREADS) \
	  $(foreach check,$(READ_VIEWS_CHECKS),$(READ_VIEWS_DIR)/$(check).ok) > $(READ_VIEWS_DIR)/make.log 2>&1 || true
	@failed=""; \
	for check in $(READ_VIEWS_CHECKS); do \
	  grep -sh '^read_views:' $(READ_VIEWS_DIR)/$$check.log || echo "read_views: $$check: no log"; \
	  test -f $(READ_VIEWS_DIR)/$$check.ok || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "read-views: failed:$$failed (logs in $(READ_VIEWS_DIR))" >&2; exit 1; fi; \
	echo "read-views: every view read back"

$(READ_VIEWS_DIR)/netlist_%.ok:
	VIEW=netlist VIEWS=$(VIEWS) MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) -no_init -no_splash -exit checks/read_views.tcl > $(@:.ok=.log) 2>&1
	touch $@

# The model is timed on a board that the pad list's port budgets and the plan's clocks describe.
$(READ_VIEWS_DIR)/board.ok:
	$(PYTHON_EXE) checks/read_views.py board $(READ_VIEWS_DOCS) $(READ_VIEWS_DIR)/board > $(@:.ok=.log) 2>&1
	touch $@

$(READ_VIEWS_DIR)/liberty_%.ok: $(READ_VIEWS_DIR)/board.ok
	VIEW=liberty VIEWS=$(VIEWS) BOARD=$(READ_VIEWS_DIR)/board TIMING_CORNER=$* \
	  $(STA) -no_init -no_splash -exit checks/read_views.tcl > $(@:.ok=.log) 2>&1
	touch $@

$(READ_VIEWS_DIR)/liberty_ports.ok:
	{ for corner in slow typ fast; do \
	    $(YOSYS) -q -p "read_liberty -lib $(VIEWS)/$(TOP)_$$corner.lib; write_json $(@D)/$(TOP)_$$corner.json"; \
	  done; \
	  $(PYTHON_EXE) checks/read_views.py liberty-ports doc/padlist.rst \
	    $(foreach corner,slow typ fast,$(READ_VIEWS_DIR)/$(TOP)_$(corner).json); } > $(@:.ok=.log) 2>&1
	touch $@

$(READ_VIEWS_DIR)/gds.ok:
	VIEW=gds VIEWS=$(VIEWS) GDS_CELLS=$(READ_VIEWS_DIR)/gds_cells.txt \
	  $(MAGIC) -dnull -noconsole -T $(MAGIC_TECH) checks/read_views.tcl > $(@:.ok=.log) 2>&1
	touch $@

$(READ_VIEWS_DIR)/layout.ok: $(READ_VIEWS_DIR)/gds.ok
	$(PYTHON_EXE) checks/read_views.py layout $(READ_VIEWS_DOCS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds \
	  $(READ_VIEWS_DIR)/gds_cells.txt > $(@:.ok=.log) 2>&1
	touch $@
