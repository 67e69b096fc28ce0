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
	vvp -n $(FOUR_STATE_BUILD)/sim | tee $(FOUR_STATE_BUILD)/four_state.log
	grep -q "^1 passed, 0 failed" $(FOUR_STATE_BUILD)/four_state.log
