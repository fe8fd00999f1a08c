# NETLIST SIMULATIONS
# Memory BIST and scan shift on the final netlist, with the kit's cell, pad and SRAM models and no timing.
# Each has a second target on a copy with a planted fault, which passes only when the check reports that
# fault where it was planted and nowhere else.
NETSIM_NETLIST ?= $(FINAL)/$(TOP).v
NETSIM_CHAINS ?= $(LAYOUT)/scan_chains.txt
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_SEED ?= 1
BIST_FAULT_MACRO ?= u_core.u_vcctx1.u_macro
SCAN_BREAK_CHAIN ?= 3

BIST_NETLIST_INPUTS = $(NETSIM_NETLIST) checks/bist_netlist.tcl checks/bist_netlist_tb.sv
SCAN_SHIFT_INPUTS = $(NETSIM_NETLIST) $(NETSIM_CHAINS) checks/scan_shift.tcl checks/scan_shift_tb.sv

.PHONY: bist-netlist bist-netlist-fault scan-shift scan-shift-broken

bist-netlist: $(BIST_NETLIST_INPUTS)
	tclsh checks/bist_netlist.tcl $(NETSIM_NETLIST) $(NETSIM_DIR)/bist $(SIM_CELL_MODELS) -- \
	  $(call SIM_NETLIST_RUN,$(NETSIM_DIR)/bist/files.f,bist_netlist_tb,$(NETSIM_SEED))

bist-netlist-fault: $(BIST_NETLIST_INPUTS)
	tclsh checks/bist_netlist.tcl -fault $(BIST_FAULT_MACRO) $(NETSIM_NETLIST) $(NETSIM_DIR)/bist_fault \
	  $(SIM_CELL_MODELS) -- $(call SIM_NETLIST_RUN,$(NETSIM_DIR)/bist_fault/files.f,bist_netlist_tb,$(NETSIM_SEED))

scan-shift: $(SCAN_SHIFT_INPUTS)
	tclsh checks/scan_shift.tcl $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_DIR)/scan_shift $(SIM_CELL_MODELS) -- \
	  $(call SIM_NETLIST_RUN,$(NETSIM_DIR)/scan_shift/files.f,scan_shift_tb,$(NETSIM_SEED))

scan-shift-broken: $(SCAN_SHIFT_INPUTS)
	tclsh checks/scan_shift.tcl -break $(SCAN_BREAK_CHAIN) $(NETSIM_NETLIST) $(NETSIM_CHAINS) \
	  $(NETSIM_DIR)/scan_shift_broken $(SIM_CELL_MODELS) -- \
	  $(call SIM_NETLIST_RUN,$(NETSIM_DIR)/scan_shift_broken/files.f,scan_shift_tb,$(NETSIM_SEED))
