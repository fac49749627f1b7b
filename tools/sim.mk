# Scan shift and four-state reset simulations, run by Poppy. Included by the top Makefile.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_THREADS ?= 4

SIM_BUILD := $(CURDIR)/build/weaver_dmvr/sim
SCAN_NETLIST ?= $(CURDIR)/build/weaver_dmvr/place.v
XCHECK_NETLIST ?= $(CURDIR)/build/weaver_dmvr/synth.v

SIM_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
MACRO_MODEL := $(CURDIR)/tb/models/fakeregfile_128x64.v
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)
SEQ_MODEL := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

# The kit models only the RVT cells. LVT and SLVT cells share their function,
# so renamed copies are written outside the checkout at run time.
VT_MODELS := $(foreach vt,L SL,$(foreach model,$(KIT_MODELS),$(SIM_BUILD)/models/$(basename $(notdir $(model)))_$(vt).v))
NETLIST_MODELS := $(KIT_MODELS) $(VT_MODELS) $(MACRO_MODEL)

# A build thread runs beside the simulation threads, so more than one would
# take the run past SIM_THREADS cores.
POPPY := poppy sim --threads $(SIM_THREADS) --build-threads 1 --timescale 1ns/10ps -nospecify

.PHONY: scan-sim scan-sim-test xcheck xcheck-rtl xcheck-netlist xcheck-final xcheck-test sim-models

sim-models: $(VT_MODELS)
	@test $(words $(KIT_MODELS)) -eq 6 || { echo "sim-models: expected 5 cell model files and empty.v in $(CELL_MODEL_DIR)"; exit 1; }
	@test -f $(MACRO_MODEL) || { echo "sim-models: $(MACRO_MODEL) not found"; exit 1; }

$(SIM_BUILD)/models/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/models/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# scan shift through every chain of the stitched netlist
SCAN_DIR := $(SIM_BUILD)/scan

scan-sim: sim-models
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: netlist $(SCAN_NETLIST) not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(NETLIST_MODELS) --args $(SCAN_DIR)/chains.args \
	  > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@cat $(SCAN_DIR)/chains.log
	printf '%s\n' $(NETLIST_MODELS) $(SCAN_NETLIST) $(CURDIR)/tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/scan.f
	cat $(SCAN_DIR)/chains.args >> $(SCAN_DIR)/scan.f
	$(POPPY) -f $(SCAN_DIR)/scan.f --top scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1 || { tail -30 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -A 9 "^chain  length" $(SCAN_DIR)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log || { echo "scan-sim: no pass line in $(SCAN_DIR)/shift.log"; exit 1; }

# Both checks must fail on a copy of the netlist with one SI pin of chain 3 left open.
scan-sim-test: scan-sim
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(NETLIST_MODELS) \
	  --break-chain 3 --broken-netlist $(SCAN_DIR)/broken.v > $(SCAN_DIR)/break.log 2>&1 || { cat $(SCAN_DIR)/break.log; exit 1; }
	@grep "^broken copy" $(SCAN_DIR)/break.log
	@if python3 scripts/scan_chains.py $(SCAN_DIR)/broken.v --models $(NETLIST_MODELS) > $(SCAN_DIR)/broken_chains.log 2>&1; then \
	  echo "scan-sim-test: the chain trace passed the broken netlist"; exit 1; fi
	@grep -q "chain 3 is broken" $(SCAN_DIR)/broken_chains.log || { cat $(SCAN_DIR)/broken_chains.log; exit 1; }
	@grep "chain 3 is broken" $(SCAN_DIR)/broken_chains.log
	sed 's#^$(SCAN_NETLIST)$$#$(SCAN_DIR)/broken.v#' $(SCAN_DIR)/scan.f > $(SCAN_DIR)/broken.f
	@grep -qx '$(SCAN_DIR)/broken.v' $(SCAN_DIR)/broken.f || { echo "scan-sim-test: netlist not replaced in the file list"; exit 1; }
	@if $(POPPY) -f $(SCAN_DIR)/broken.f --top scan_shift_tb > $(SCAN_DIR)/broken_shift.log 2>&1; then \
	  echo "scan-sim-test: the shift simulation passed the broken netlist"; exit 1; fi
	@grep -q "^chain 3: scan_out" $(SCAN_DIR)/broken_shift.log && grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/broken_shift.log \
	  || { tail -30 $(SCAN_DIR)/broken_shift.log; echo "scan-sim-test: failed for another reason"; exit 1; }
	@grep -A 9 "^chain  length" $(SCAN_DIR)/broken_shift.log
	@echo "scan-sim-test: PASS, both checks fail on the broken chain"

# four-state reset check on the RTL, the synthesized netlist and the final netlist
XCHECK_DIR := $(SIM_BUILD)/xcheck
XCHECK_TB := $(CURDIR)/tb/xcheck/gated_xcheck_tb.sv
XCHECK_FINAL ?= $(VIEW_DIR)/weaver_dmvr.v

# The bench must find a state probe on every sequential cell that this
# pattern counts in the netlist.
XCHECK_CELLS := ^[[:space:]]*(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)[[:space:]]

# $(call xcheck_gates,NETLIST,RUN) writes RUN.f and RUN.log and ends with the simulator's status
xcheck_gates = flops=$$(grep -cE '$(XCHECK_CELLS)' $(1)) || { echo "$@: no sequential cells in $(1)"; exit 1; }; \
  printf '%s\n' $(NETLIST_MODELS) $(1) $(XCHECK_TB) > $(2).f; \
  $(POPPY) +define+GATE_LEVEL -f $(2).f --top xcheck_tb +flops=$$flops > $(2).log 2>&1

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@test -n "$(SEQ_MODEL)" || { echo "xcheck-rtl: no sequential cell model in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(KIT_MODELS) $(MACRO_MODEL) $(SIM_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/rtl.f
	$(POPPY) -f $(XCHECK_DIR)/rtl.f --top xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -30 $(XCHECK_DIR)/rtl.log; exit 1; }
	@grep -A 8 "^group without reset" $(XCHECK_DIR)/rtl.log
	@grep "^XCHECK PASS" $(XCHECK_DIR)/rtl.log || { echo "xcheck-rtl: no pass line in $(XCHECK_DIR)/rtl.log"; exit 1; }

xcheck-netlist: sim-models
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist: netlist $(XCHECK_NETLIST) not found"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_gates,$(XCHECK_NETLIST),$(XCHECK_DIR)/netlist) || { tail -30 $(XCHECK_DIR)/netlist.log; exit 1; }
	@grep -A 9 "^group without reset" $(XCHECK_DIR)/netlist.log
	@grep "^XCHECK PASS" $(XCHECK_DIR)/netlist.log || { echo "xcheck-netlist: no pass line in $(XCHECK_DIR)/netlist.log"; exit 1; }

# the netlist of the hand-off views, with scan, clock tree, taps and fill
xcheck-final: sim-models
	@test -f $(XCHECK_FINAL) || { echo "xcheck-final: netlist $(XCHECK_FINAL) not found"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_gates,$(XCHECK_FINAL),$(XCHECK_DIR)/final) || { tail -30 $(XCHECK_DIR)/final.log; exit 1; }
	@grep -A 9 "^group without reset" $(XCHECK_DIR)/final.log
	@grep "^XCHECK PASS" $(XCHECK_DIR)/final.log || { echo "xcheck-final: no pass line in $(XCHECK_DIR)/final.log"; exit 1; }

# A copy of the RTL whose register clock gate lacks the reset term must fail,
# as RTL and as its synthesized netlist. So must a copy of the final netlist
# in which the sequencer's registered reset is tied high, and a copy of the
# RTL with a border gate that lacks its reset term and a macro port gate held
# open. The RTL copies read every cell model, since the reset synchronizer
# instantiates combinational cells.
XCHECK_BAD := $(XCHECK_DIR)/bad
BAD_RTL := $(foreach file,$(SIM_RTL),$(XCHECK_BAD)/rtl/$(notdir $(file)))

xcheck-test: sim-models
	@test -f $(XCHECK_FINAL) || { echo "xcheck-test: netlist $(XCHECK_FINAL) not found"; exit 1; }
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl $(XCHECK_BAD)/synth
	cp $(SIM_RTL) $(XCHECK_BAD)/rtl/
	sed -i 's/wire gate_enable = !rst_n_q || /wire gate_enable = /' $(XCHECK_BAD)/rtl/cfg_regs.v
	@test $$(diff $(CURDIR)/rtl/cfg_regs.v $(XCHECK_BAD)/rtl/cfg_regs.v | grep -c '^>') -eq 1 \
	  || { echo "xcheck-test: the reset term was not removed from cfg_regs.v"; exit 1; }
	printf '%s\n' $(KIT_MODELS) $(MACRO_MODEL) $(BAD_RTL) $(XCHECK_TB) > $(XCHECK_BAD)/rtl.f
	@if $(POPPY) -f $(XCHECK_BAD)/rtl.f --top xcheck_tb > $(XCHECK_BAD)/rtl.log 2>&1; then \
	  echo "xcheck-test: the RTL check passed the bad copy"; exit 1; fi
	@grep "XCHECK FAIL" $(XCHECK_BAD)/rtl.log | head -6
	@grep -q "u_cfg_regs.u_clock_gate.* during the core reset" $(XCHECK_BAD)/rtl.log \
	  || { echo "xcheck-test: the RTL check failed for another reason"; exit 1; }
	cd $(XCHECK_BAD)/synth && PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(SIM_THREADS) SDC=$(CURDIR)/constraints/weaver_dmvr_func.sdc \
	  gatesyn $(CURDIR)/tools/synth.tcl $(XCHECK_BAD)/synth $(or $(LANES),2) $(BAD_RTL) > $(XCHECK_BAD)/synth/synth.log 2>&1 \
	  || { tail -20 $(XCHECK_BAD)/synth/synth.log; exit 1; }
	@if $(call xcheck_gates,$(XCHECK_BAD)/synth/synth.v,$(XCHECK_BAD)/netlist); then \
	  echo "xcheck-test: the netlist check passed the bad copy"; exit 1; fi
	@grep "XCHECK FAIL" $(XCHECK_BAD)/netlist.log | grep -v "is unknown in reset" | head -3
	@grep -q "unknown control output" $(XCHECK_BAD)/netlist.log \
	  || { echo "xcheck-test: the netlist check failed for another reason"; exit 1; }
	sed '/\\u_seq\.rst_n_q\$$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1\x27b1)/' $(XCHECK_FINAL) > $(XCHECK_BAD)/final.v
	@test $$(diff $(XCHECK_FINAL) $(XCHECK_BAD)/final.v | grep -c "^> *\.D(1'b1)") -eq 1 \
	  || { echo "xcheck-test: the reset of u_seq.rst_n_q was not tied off in the final netlist"; exit 1; }
	@if $(call xcheck_gates,$(XCHECK_BAD)/final.v,$(XCHECK_BAD)/final); then \
	  echo "xcheck-test: the final netlist check passed the bad copy"; exit 1; fi
	@grep -m 1 "unknown control output: cmd_ready x" $(XCHECK_BAD)/final.log \
	  && grep "flops outside the groups without reset are unknown in reset" $(XCHECK_BAD)/final.log \
	  || { echo "xcheck-test: the final netlist check failed for another reason"; exit 1; }
	rm -rf $(XCHECK_BAD)/gates && mkdir -p $(XCHECK_BAD)/gates
	cp $(SIM_RTL) $(XCHECK_BAD)/gates/
	sed -i 's/wire border_enable = !rst_n_q || /wire border_enable = /' $(XCHECK_BAD)/gates/interp_list.v
	sed -i '/clock_gate u_read_gate (/,/);/ s/\.enable      (re_q)/.enable      (1'"'"'b1)/' $(XCHECK_BAD)/gates/win_bank.v
	@test $$(diff $(CURDIR)/rtl/interp_list.v $(XCHECK_BAD)/gates/interp_list.v | grep -c '^>') -eq 1 \
	  && test $$(diff $(CURDIR)/rtl/win_bank.v $(XCHECK_BAD)/gates/win_bank.v | grep -c '^>') -eq 1 \
	  || { echo "xcheck-test: the gate enables were not changed in the copy"; exit 1; }
	printf '%s\n' $(KIT_MODELS) $(MACRO_MODEL) $(foreach file,$(SIM_RTL),$(XCHECK_BAD)/gates/$(notdir $(file))) $(XCHECK_TB) > $(XCHECK_BAD)/gates.f
	@if $(POPPY) -f $(XCHECK_BAD)/gates.f --top xcheck_tb > $(XCHECK_BAD)/gates.log 2>&1; then \
	  echo "xcheck-test: the RTL check passed the copy with bad gate enables"; exit 1; fi
	@grep -q "u_interp0.g_border_slot\[0\].u_border_gate.* during the core reset" $(XCHECK_BAD)/gates.log \
	  && grep -q "u_bank0.u_read_gate.* has enable 1 during the core reset" $(XCHECK_BAD)/gates.log \
	  || { echo "xcheck-test: the gate copy failed for another reason"; exit 1; }
	@grep "u_interp0.g_border_slot\[0\].u_border_gate\|g_win_bank\[0\].u_bank0.u_read_gate" $(XCHECK_BAD)/gates.log | head -2
	@echo "xcheck-test: PASS, all four runs fail on their bad copy"
