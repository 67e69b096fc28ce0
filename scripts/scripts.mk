# Own checks beside sign-off

FOUR_STATE_BUILD := build/four_state
FOUR_STATE_NETLIST ?= build/flow/results/ihp-sg13g2/iapetus_dfe/base/1_2_yosys.v
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FOUR_STATE_MODELS := \
	$(KIT_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_CELLS)/sg13g2_udp.v

.PHONY: four-state

# Simulate the synthesized netlist in four states from an unknown start
# Icarus cannot read the kit's timing checks, so a run-time copy of the cell
# models without them is made in the build folder.
four-state: $(FOUR_STATE_NETLIST)
	@mkdir -p $(FOUR_STATE_BUILD)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' $(KIT_CELLS)/sg13g2_stdcell.v > $(FOUR_STATE_BUILD)/cells.v
	iverilog -g2012 -DFUNCTIONAL -o $(FOUR_STATE_BUILD)/sim -s four_state_tb scripts/four_state_tb.sv \
		$(FOUR_STATE_NETLIST) $(FOUR_STATE_BUILD)/cells.v $(FOUR_STATE_MODELS)
	vvp -n $(FOUR_STATE_BUILD)/sim $(FOUR_STATE_ARGS) | tee $(FOUR_STATE_BUILD)/four_state.log
	grep -q "^1 passed, 0 failed" $(FOUR_STATE_BUILD)/four_state.log

# Simulate the final netlist the same way, with the scan chains in
.PHONY: four-state-final
FOUR_STATE_FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FOUR_STATE_FINAL_BUILD ?= build/four_state_final
four-state-final:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FOUR_STATE_FINAL_NETLIST) \
		FOUR_STATE_BUILD=$(FOUR_STATE_FINAL_BUILD) FOUR_STATE_ARGS=+scan_inserted

SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_SHIFT_WORK ?= $(SCAN_SHIFT_BUILD)/netlist
SCAN_SHIFT_BREAK ?= swap
SCAN_SHIFT_TIMEOUT ?= 600
SCAN_SHIFT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SHIFT_MEMORIES := $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SCAN_SHIFT_PASS := ^scan-shift: [0-9]+ chains, ([0-9]+) of \1 flops, 0 broken, ([1-9][0-9]*) of \2 memories, ([1-9][0-9]*) of \3 ports, 0 enabled$$

.PHONY: scan-shift scan-shift-broken

# Make cell models from the kit's Liberty
# read_liberty leaves the clock gate out, so its own model is compiled beside them. The SRAMs are
# shells without contents because no chain passes through them.
$(SCAN_SHIFT_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/memory_shells.v &: $(SCAN_SHIFT_LIBERTY) $(SCAN_SHIFT_MEMORIES)
	@mkdir -p $(SCAN_SHIFT_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_SHIFT_LIBERTY); read_liberty -lib $(SCAN_SHIFT_MEMORIES); \
		write_verilog -noattr $(SCAN_SHIFT_BUILD)/cells.v; write_verilog -noattr -blackboxes $(SCAN_SHIFT_BUILD)/memory_shells.v"

# Place an enable monitor on every SRAM port
$(SCAN_SHIFT_BUILD)/memories.v: $(SCAN_SHIFT_BUILD)/memory_shells.v scripts/scan_shift_chains.py
	$(PYTHON) scripts/scan_shift_chains.py monitor $< $@

# Shift a pattern through every chain of a gate-level netlist and watch every SRAM enable
# Verilator is two-state, so every X is made to read as 1 (--x-assign 1, +verilator+rand+reset+1)
# and an unknown memory enable fails instead of passing as 0.
scan-shift: $(SCAN_SHIFT_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/memories.v
	@for tool in $(PYTHON) verilator timeout; do \
		command -v $$tool > /dev/null || { echo "scan-shift: $$tool not found"; exit 1; }; \
	done
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift: no netlist $(SCAN_SHIFT_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_SHIFT_WORK)/obj $(SCAN_SHIFT_WORK)/chains.txt $(SCAN_SHIFT_WORK)/scan_shift.log
	@mkdir -p $(SCAN_SHIFT_WORK)
	$(PYTHON) scripts/scan_shift_chains.py trace --memories $(SCAN_SHIFT_BUILD)/memories.v $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_WORK)/chains.txt
	@echo "scan-shift: compiling $(SCAN_SHIFT_NETLIST), log in $(SCAN_SHIFT_WORK)/build.log"
	@timeout 1800 verilator --binary --timing --threads 1 -j 4 --timescale 1ns/1ps --x-assign 1 --x-initial unique \
		-Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir $(SCAN_SHIFT_WORK)/obj -o scan_shift_tb \
		scripts/scan_shift_tb.sv $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/memories.v \
		tb/models/sg13g2_slgcp_1.v > $(SCAN_SHIFT_WORK)/build.log 2>&1 \
		|| { tail -20 $(SCAN_SHIFT_WORK)/build.log; echo "scan-shift: compile failed or timed out"; exit 1; }
	@set -o pipefail; \
	timeout $(SCAN_SHIFT_TIMEOUT) $(SCAN_SHIFT_WORK)/obj/scan_shift_tb +chains=$(SCAN_SHIFT_WORK)/chains.txt +verilator+rand+reset+1 2>&1 \
		| tee $(SCAN_SHIFT_WORK)/scan_shift.log; \
	status=$$?; \
	summary=$$(grep -E '^scan-shift: [0-9]+ chains, ' $(SCAN_SHIFT_WORK)/scan_shift.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "scan-shift: timed out after $(SCAN_SHIFT_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -Eq '$(SCAN_SHIFT_PASS)' <<< "$$summary"; then \
		echo "scan-shift: FAIL, exit status $$status, see $(SCAN_SHIFT_WORK)/scan_shift.log"; exit 1; \
	fi; \
	echo "$$summary"

# Break one chain link (swap, cut) or tie one SRAM enable high (enable) in a copy of the netlist
# and require the shift to fail on it
scan-shift-broken: $(SCAN_SHIFT_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/memories.v
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift-broken: no netlist $(SCAN_SHIFT_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_BUILD)/broken
	@rm -f $(SCAN_SHIFT_BUILD)/broken/macro.txt
	$(PYTHON) scripts/scan_shift_chains.py break --mode $(SCAN_SHIFT_BREAK) --memories $(SCAN_SHIFT_BUILD)/memories.v \
		--macro-file $(SCAN_SHIFT_BUILD)/broken/macro.txt $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD)/broken/netlist.v
	@if $(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_BUILD)/broken/netlist.v \
		SCAN_SHIFT_WORK=$(SCAN_SHIFT_BUILD)/broken; then \
		echo "scan-shift-broken: the broken copy passed"; exit 1; \
	fi
	@log=$(SCAN_SHIFT_BUILD)/broken/scan_shift.log; \
	if [ "$(SCAN_SHIFT_BREAK)" = enable ]; then \
		macro=$$(cat $(SCAN_SHIFT_BUILD)/broken/macro.txt); \
		grep -Eq '^scan-shift: [0-9]+ chains, .*, [1-9][0-9]* enabled$$' $$log \
			&& grep -F "scan-shift: memory $$macro port " $$log | grep -q ' ENABLED ' \
			|| { echo "scan-shift-broken: the run failed without naming memory $$macro as enabled"; exit 1; }; \
	else \
		grep -Eq '^scan-shift: [0-9]+ chains, [0-9]+ of [0-9]+ flops, [1-9][0-9]* broken, ' $$log \
			|| { echo "scan-shift-broken: the run failed without naming a broken chain"; exit 1; }; \
	fi
	@echo "scan-shift-broken: the $(SCAN_SHIFT_BREAK) copy fails as expected"
