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

# Clock gating report

GATING_REPORT_NETLIST ?= $(FINAL_RESULTS)/6_final.v
GATING_REPORT_SIGNOFF ?= build/signoff/iapetus_dfe
GATING_REPORT_ACTIVITY ?= $(GATING_REPORT_SIGNOFF)/activity/activity.tcl
GATING_REPORT_POWER ?= $(GATING_REPORT_SIGNOFF)/power/instances.tsv
GATING_REPORT_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATING_REPORT_BUILD ?= build/gating_report
GATING_REPORT_OUTPUT ?= $(GATING_REPORT_BUILD)/gating_report.txt

.PHONY: gating-report gating-report-broken

# Report gated and enabled flip-flops with the workload activity of sign-off
gating-report:
	@mkdir -p $(dir $(GATING_REPORT_OUTPUT))
	@set -o pipefail; $(PYTHON) scripts/gating_report.py --netlist $(GATING_REPORT_NETLIST) \
		--activity $(GATING_REPORT_ACTIVITY) --power $(GATING_REPORT_POWER) --liberty $(GATING_REPORT_LIBERTY) \
		| tee $(GATING_REPORT_OUTPUT)
	@tail -1 $(GATING_REPORT_OUTPUT) | grep -qx 'gating-report: done' \
		|| { echo "gating-report: the report in $(GATING_REPORT_OUTPUT) is incomplete"; exit 1; }

# Drop one clock gate's enable from a copy of the activity and require the report to fail on it
gating-report-broken:
	@test -f $(GATING_REPORT_ACTIVITY) || { echo "gating-report-broken: no activity $(GATING_REPORT_ACTIVITY)"; exit 1; }
	@mkdir -p $(GATING_REPORT_BUILD)/broken
	@entry=$$(grep -m1 -o '::so::activity([^)]*\.GATE)' $(GATING_REPORT_ACTIVITY)); \
	test -n "$$entry" || { echo "gating-report-broken: no clock gate enable in $(GATING_REPORT_ACTIVITY)"; exit 1; }; \
	grep -vF "\"$$entry\"" $(GATING_REPORT_ACTIVITY) > $(GATING_REPORT_BUILD)/broken/activity.tcl; \
	pin=$$(sed -e 's/^::so::activity(//' -e 's/)$$//' -e 's/\\//g' <<< "$$entry"); \
	echo "gating-report-broken: dropped $$pin"; \
	if $(MAKE) --no-print-directory gating-report GATING_REPORT_ACTIVITY=$(GATING_REPORT_BUILD)/broken/activity.tcl \
		GATING_REPORT_OUTPUT=$(GATING_REPORT_BUILD)/broken/gating_report.txt > $(GATING_REPORT_BUILD)/broken/make.log 2>&1; then \
		echo "gating-report-broken: the damaged activity passed"; exit 1; \
	fi; \
	tail -1 $(GATING_REPORT_BUILD)/broken/gating_report.txt \
		| grep -qxF "gating-report: FAIL no activity entry for gate enable $$pin" \
		|| { tail -3 $(GATING_REPORT_BUILD)/broken/make.log; echo "gating-report-broken: the run failed for another reason"; exit 1; }; \
	tail -1 $(GATING_REPORT_BUILD)/broken/gating_report.txt; \
	echo "gating-report-broken: the damaged activity fails as expected"

# Clock tree power estimate

CTS_POWER_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CTS_POWER_ACTIVITY ?= build/signoff/cts_power/activity/activity.tcl
CTS_POWER_SDC ?= constraints/iapetus_dfe.func.sdc
CTS_POWER_BUILD ?= build/cts_power
CTS_POWER_OUTPUT ?= $(CTS_POWER_BUILD)/cts_power.txt
CTS_POWER_TIMEOUT ?= 1200

.PHONY: cts-power cts-power-broken

# Estimate the power of a clock tree database with the workload activity and placement parasitics
cts-power:
	@command -v openroad > /dev/null || { echo "cts-power: openroad not found"; exit 1; }
	@mkdir -p $(dir $(CTS_POWER_OUTPUT))
	@rm -f $(CTS_POWER_OUTPUT)
	@set -o pipefail; CTS_POWER_ODB=$(CTS_POWER_ODB) CTS_POWER_ACTIVITY=$(CTS_POWER_ACTIVITY) CTS_POWER_SDC=$(CTS_POWER_SDC) \
		timeout $(CTS_POWER_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit scripts/cts_power.tcl 2>&1 \
		| tee $(CTS_POWER_OUTPUT); \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "cts-power: timed out after $(CTS_POWER_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(CTS_POWER_OUTPUT))" != "cts-power: done" ]; then \
		echo "cts-power: FAIL, exit status $$status, see $(CTS_POWER_OUTPUT)"; exit 1; \
	fi

# Rename every tenth entry of a copy of the activity and require the estimate to fail on the mapping
cts-power-broken:
	@test -f $(CTS_POWER_ACTIVITY) || { echo "cts-power-broken: no activity $(CTS_POWER_ACTIVITY)"; exit 1; }
	@mkdir -p $(CTS_POWER_BUILD)/broken
	awk '/^set "::so::activity\(/ && ++entry % 10 == 0 { sub(/::so::activity\(/, "::so::activity(stale_") } { print }' \
		$(CTS_POWER_ACTIVITY) > $(CTS_POWER_BUILD)/broken/activity.tcl
	@if $(MAKE) --no-print-directory cts-power CTS_POWER_ACTIVITY=$(CTS_POWER_BUILD)/broken/activity.tcl \
		CTS_POWER_OUTPUT=$(CTS_POWER_BUILD)/broken/cts_power.txt > $(CTS_POWER_BUILD)/broken/make.log 2>&1; then \
		echo "cts-power-broken: the damaged activity passed"; exit 1; \
	fi
	@tail -1 $(CTS_POWER_BUILD)/broken/cts_power.txt \
		| grep -Eqx 'cts-power: FAIL only [0-9.]+% of the activity entries map to a pin or port' \
		|| { tail -3 $(CTS_POWER_BUILD)/broken/make.log; echo "cts-power-broken: the run failed for another reason"; exit 1; }
	@tail -1 $(CTS_POWER_BUILD)/broken/cts_power.txt
	@echo "cts-power-broken: the damaged activity fails as expected"

# Clock tree report from sign-off's database copy, parasitics and activity
CLOCK_REPORT_SIGNOFF ?= build/signoff/iapetus_dfe
CLOCK_REPORT_ODB ?= $(CLOCK_REPORT_SIGNOFF)/layout/final.odb
CLOCK_REPORT_SDC ?= constraints/iapetus_dfe.func.sdc
CLOCK_REPORT_CORNERS ?= slow fast typ
CLOCK_REPORT_BUILD ?= build/clock_tree
CLOCK_REPORT_OUTPUT ?= $(CLOCK_REPORT_BUILD)/clock_tree_report.txt
CLOCK_REPORT_BROKEN := build/clock_tree_broken

.PHONY: clock-tree-report clock-tree-report-broken

# Report each corner in an openroad process of its own, the corners side by side
clock-tree-report:
	@mkdir -p $(CLOCK_REPORT_BUILD)
	@rm -f $(CLOCK_REPORT_OUTPUT) $(CLOCK_REPORT_CORNERS:%=$(CLOCK_REPORT_BUILD)/%.log) \
		$(CLOCK_REPORT_CORNERS:%=$(CLOCK_REPORT_BUILD)/%.status)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	    echo "clock-tree-report: $$corner started, log in $(CLOCK_REPORT_BUILD)/$$corner.log"; \
	    ( CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SIGNOFF=$(CLOCK_REPORT_SIGNOFF) CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) \
	      CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) timeout 1200 openroad -threads 1 -no_init -no_splash -exit \
	      scripts/clock_tree_report.tcl > $(CLOCK_REPORT_BUILD)/$$corner.log 2>&1; \
	      echo $$? > $(CLOCK_REPORT_BUILD)/$$corner.status ) & \
	done; \
	wait
	@failed=; \
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    log=$(CLOCK_REPORT_BUILD)/$$corner.log; \
	    if [ "$$(cat $(CLOCK_REPORT_BUILD)/$$corner.status)" != 0 ] || [ "$$(tail -1 $$log)" != "clock-tree-report: done" ]; then \
	        grep -E '^clock-tree-report: FAIL|^Error' $$log || tail -5 $$log; \
	        echo "clock-tree-report: $$corner failed with status $$(cat $(CLOCK_REPORT_BUILD)/$$corner.status), see $$log"; \
	        failed="$$failed $$corner"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-tree-report: FAIL in$$failed"; exit 1; fi
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	    grep -E '^clock |^clock-tree-report: ' $(CLOCK_REPORT_BUILD)/$$corner.log | grep -v '^clock-tree-report: done$$'; \
	done > $(CLOCK_REPORT_OUTPUT).partial
	@echo "clock-tree-report: done" >> $(CLOCK_REPORT_OUTPUT).partial
	@mv $(CLOCK_REPORT_OUTPUT).partial $(CLOCK_REPORT_OUTPUT)
	@grep -E '^clock \S+ corner \S+ (skew|sram_offset|leaves|buffers total|power total)' $(CLOCK_REPORT_OUTPUT)
	@echo "clock-tree-report: done, $(CLOCK_REPORT_CORNERS) in $(CLOCK_REPORT_OUTPUT)"

# Drop the parasitics of one clock leaf net from a copy of the slow corner's SPEF and require the report to fail
clock-tree-report-broken:
	@test -f $(CLOCK_REPORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		|| { echo "clock-tree-report-broken: no parasitics in $(CLOCK_REPORT_SIGNOFF)"; exit 1; }
	@rm -rf $(CLOCK_REPORT_BROKEN)
	@mkdir -p $(CLOCK_REPORT_BROKEN)/parasitics $(CLOCK_REPORT_BROKEN)/activity
	ln -s $(abspath $(CLOCK_REPORT_SIGNOFF)/activity/activity.tcl) $(CLOCK_REPORT_BROKEN)/activity/activity.tcl
	awk -v net_file=$(CLOCK_REPORT_BROKEN)/net.txt ' \
	    /^\*NAME_MAP/ { names = 1 } \
	    names && id == "" && $$2 ~ /^clknet_leaf_/ { id = $$1; print $$2 > net_file } \
	    /^\*D_NET / && $$2 == id { skip = 1 } \
	    !skip { print } \
	    skip && /^\*END/ { skip = 0 }' \
	    $(CLOCK_REPORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef > $(CLOCK_REPORT_BROKEN)/parasitics/slow_1p08V_125C.spef
	@test -s $(CLOCK_REPORT_BROKEN)/net.txt || { echo "clock-tree-report-broken: no clock leaf net in the SPEF"; exit 1; }
	@echo "clock-tree-report-broken: parasitics of $$(cat $(CLOCK_REPORT_BROKEN)/net.txt) removed"
	@if $(MAKE) --no-print-directory clock-tree-report CLOCK_REPORT_SIGNOFF=$(CLOCK_REPORT_BROKEN) \
	    CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_CORNERS=slow CLOCK_REPORT_BUILD=$(CLOCK_REPORT_BROKEN)/report \
	    CLOCK_REPORT_OUTPUT=$(CLOCK_REPORT_BROKEN)/report/clock_tree_report.txt; then \
	    echo "clock-tree-report-broken: the broken copy passed"; exit 1; \
	fi
	@grep -q '^clock-tree-report: FAIL clock tree nets without parasitics from .*: 1$$' $(CLOCK_REPORT_BROKEN)/report/slow.log \
		|| { echo "clock-tree-report-broken: the run failed for another reason"; exit 1; }
	@echo "clock-tree-report-broken: the copy without $$(cat $(CLOCK_REPORT_BROKEN)/net.txt) fails as expected"
