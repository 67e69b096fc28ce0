# Functional ECOs on the routed database

# Each revision synthesizes its patched RTL with the flow's own settings into <revision>_synth, whose netlist is
# the revision's reference for equivalence. eco_round.tcl then patches the start database into the variant
# <revision> and routes it, and eco_routed.tcl repairs that on its own extraction in a second session: eco1
# from the repair stage's result, eco2 from eco1's. ECO1_RTL and ECO2_RTL may name other RTL;
# by default make eco-copy writes the patched RTL. ECO1_START may name another start database, and then the
# base flow is not run in FLOW_WORK. eco2 waits for eco1's .done file; ECO2_AFTER= (empty) starts it from
# another eco1 result.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/$(1)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/iapetus_dfe/$(1)
ECO_PARASITICS_DIR = $(FLOW_WORK)/eco_parasitics/$(1)
ECO1_START ?= $(FINAL_RESULTS)/6_final.odb
ECO2_START ?= $(call ECO_RESULTS,eco1)/6_final.odb
ECO2_AFTER ?= $(call ECO_RESULTS,eco1)/eco1.done
ECO_INPUTS = $(FLOW_DIR)/eco.mk $(FLOW_DIR)/repair.mk $(FLOW_SCRIPTS)/eco_round.tcl $(FLOW_SCRIPTS)/eco_patch.py \
    $(FLOW_SCRIPTS)/eco_check.tcl $(FLOW_SCRIPTS)/eco_frozen.py $(FLOW_SCRIPTS)/eco_extract.tcl \
    $(FLOW_SCRIPTS)/sram_pin_limits.tcl $(FLOW_SCRIPTS)/eco_measure.tcl \
    $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/eco_routed.tcl
ECO_SYNTH_INPUTS = $(FLOW_DIR)/eco.mk $(FLOW_SCRIPTS)/eco_flatten.tcl
ECO1_PATCHES = $(sort $(wildcard $(FLOW_PROJECT)/eco/eco1/*))
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard $(FLOW_PROJECT)/eco/eco2/*))

# A revision's synthesis follows its patches and the base's synthesis settings, and its round follows the
# synthesis, the start database's stage and the ECO scripts.
$(FLOW_STAMPS)/eco1_synth.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call flow_digest,eco1_synth,Synthesis,$(ECO1_PATCHES) $(wildcard $(ECO1_RTL)/*.sv) $(ECO_SYNTH_INPUTS),synth)
$(FLOW_STAMPS)/eco2_synth.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call flow_digest,eco2_synth,Synthesis,$(ECO2_PATCHES) $(wildcard $(ECO2_RTL)/*.sv) $(ECO_SYNTH_INPUTS),synth)
$(FLOW_STAMPS)/eco1.sha: $(FLOW_STAMPS)/repair.sha $(FLOW_STAMPS)/eco1_synth.sha FORCE
	$(call flow_digest,eco1,ECO,$(ECO_INPUTS) $(FLOW_STAMPS)/eco1_synth.sha,repair)
$(FLOW_STAMPS)/eco2.sha: $(FLOW_STAMPS)/eco1.sha $(FLOW_STAMPS)/eco2_synth.sha FORCE
	$(call flow_digest,eco2,ECO,$(ECO_INPUTS) $(FLOW_STAMPS)/eco2_synth.sha,eco1)

# Synthesize a revision's RTL: $(1) revision
define eco_synth
	$(call flow_time_start,$(1)_synth)
	@echo "flow: $(1) synthesis of $(or $(ECO_RTL_$(1)),the patched RTL)"
	$(if $(ECO_RTL_$(1)),,$(MAKE) --no-print-directory -C $(FLOW_PROJECT) eco-copy VARIANT=$(1))
	@ls $(or $(ECO_RTL_$(1)),$(FLOW_PROJECT)/build/eco/$(1)/rtl)/*.sv > /dev/null || { echo "flow: no RTL for $(1)"; exit 1; }
	rm -rf $(call ECO_RESULTS,$(1)_synth) $(call ECO_LOGS,$(1)_synth)
	$(FLOW_ORFS) FLOW_VARIANT=$(1)_synth \
	    VERILOG_FILES="$$(ls $(or $(ECO_RTL_$(1)),$(FLOW_PROJECT)/build/eco/$(1)/rtl)/*.sv | tr '\n' ' ')" \
	    do-yosys-canonicalize do-yosys
	mv $(call ECO_RESULTS,$(1)_synth)/1_2_yosys.v $(call ECO_RESULTS,$(1)_synth)/1_2_yosys_blocks.v
	DESIGN_NAME=iapetus_dfe ECO_FLATTEN_IN=$(call ECO_RESULTS,$(1)_synth)/1_2_yosys_blocks.v \
	    ECO_FLATTEN_OUT=$(call ECO_RESULTS,$(1)_synth)/1_2_yosys.v ECO_FLATTEN_LIBS="$(ECO_FLATTEN_LIBS)" \
	    ECO_FLATTEN_RTL=$(or $(ECO_RTL_$(1)),$(FLOW_PROJECT)/build/eco/$(1)/rtl) \
	    ECO_FLATTEN_WORK=$(call ECO_RESULTS,$(1)_synth)/kept ECO_FLATTEN_DONT_USE="$(ECO_FLATTEN_DONT_USE)" \
	    ECO_FLATTEN_REMAP="$(ECO_FLATTEN_REMAP)" \
	    yosys -q -c $(FLOW_SCRIPTS)/eco_flatten.tcl > $(call ECO_LOGS,$(1)_synth)/1_3_flatten.log 2>&1 \
	    || { tail -20 $(call ECO_LOGS,$(1)_synth)/1_3_flatten.log; echo "flow: $(1) netlist not flattened"; exit 1; }
	@grep 'eco_flatten:' $(call ECO_LOGS,$(1)_synth)/1_3_flatten.log
	$(call flow_time_end,$(1)_synth)
endef
ECO_RTL_eco1 = $(ECO1_RTL)
# Modules that an ECO keeps and that are mapped again for the fewest cells (see flow/scripts/eco_flatten.tcl)
ECO_FLATTEN_REMAP = dfe_change_read
# The cells that the platform keeps out of synthesis, for the mapping of the modules that an ECO keeps
ECO_FLATTEN_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_FLATTEN_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_RTL_eco2 = $(ECO2_RTL)

# Patch, route, report and stream a revision: $(1) revision, $(2) start database
# The round's log must end with its own done line, because the ORFS run target does not pass on the tool's
# exit status.
define eco_round
	$(call flow_time_start,$(1))
	@rm -rf $(call ECO_RESULTS,$(1)) $(call ECO_LOGS,$(1)) && mkdir -p $(call ECO_LOGS,$(1))
	$(call repair_parasitics,$(dir $(2)),$(call ECO_PARASITICS_DIR,$(1))/start)
	@echo "flow: $(1) patch and route on $(2)"
	ECO_NAME=$(1) ECO_START_DB=$(2) ECO_PARASITICS=$(call ECO_PARASITICS_DIR,$(1))/start \
	    ECO_SYNTH=$(call ECO_RESULTS,$(1)_synth)/1_2_yosys.v \
	    ECO_C_SCALES="slow $(REPAIR_SLOW_C_SCALE) fast $(REPAIR_FAST_C_SCALE) typ 1" \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_round.tcl RUN_LOG_NAME_STEM=6_$(1)
	@grep -q "\[INFO FLW-0980\] $(1), [0-9]* s: pass 1 written" $(call ECO_LOGS,$(1))/6_$(1).log || \
	    { echo "flow: the $(1) round's first session did not finish, see $(call ECO_LOGS,$(1))/6_$(1).log"; exit 1; }
	@echo "flow: $(1) repairs on its own extraction"
	ECO_NAME=$(1) ECO_C_SCALES="slow $(REPAIR_SLOW_C_SCALE) fast $(REPAIR_FAST_C_SCALE) typ 1" \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_routed.tcl RUN_LOG_NAME_STEM=6_$(1)_routed
	@grep -q "\[INFO FLW-0980\] $(1), [0-9]* s: done" $(call ECO_LOGS,$(1))/6_$(1)_routed.log || \
	    { echo "flow: the $(1) round did not finish, see $(call ECO_LOGS,$(1))/6_$(1)_routed.log"; exit 1; }
	cp $(call ECO_RESULTS,$(1))/6_1_fill.sdc $(call ECO_RESULTS,$(1))/6_final.sdc
	@echo "flow: $(1) final report and GDS"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) do-6_report do-gds
	@test -f $(call ECO_RESULTS,$(1))/6_final.gds || { echo "flow: $(1) wrote no GDS"; exit 1; }
	$(call repair_parasitics,$(call ECO_RESULTS,$(1)),$(call ECO_PARASITICS_DIR,$(1))/result)
	@echo "flow: $(1) timing and limits on its own extraction"
	ECO_NAME=$(1) ECO_CHECK_DB=$(call ECO_RESULTS,$(1))/6_final.odb ECO_PARASITICS=$(call ECO_PARASITICS_DIR,$(1))/result \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_check.tcl RUN_LOG_NAME_STEM=6_$(1)_check
	@grep -h '^eco-figure $(1) ' $(call ECO_LOGS,$(1))/6_$(1).log $(call ECO_LOGS,$(1))/6_$(1)_routed.log \
	    $(call ECO_LOGS,$(1))/6_$(1)_check.log \
	    | tee $(call ECO_RESULTS,$(1))/$(1)_figures.txt
	$(PYTHON) $(FLOW_SCRIPTS)/eco_frozen.py --changes $(call ECO_RESULTS,$(1))/$(1)_changes.txt \
	    --start $(patsubst $(FLOW_PROJECT)/%,%,$(2)) --revision $(1) --output $(call ECO_RESULTS,$(1))/$(1)_frozen.toml
	@grep -q ' hold_slack_after_ns ' $(call ECO_RESULTS,$(1))/$(1)_figures.txt || { echo "flow: the $(1) check left no figures"; exit 1; }
	@awk '$$3 == "cells_added_and_moved" && $$4 > 400 {print "flow: $(1) added and moved " $$4 " cells, over 400, left to sign-off"} \
	    $$3 ~ /_slack_after_ns$$/ && $$4 < 0 {print "flow: $(1) " $$3 " is " $$4 ", left to sign-off"} \
	    $$3 ~ /_violations$$/ && $$4 > 0 {print "flow: $(1) " $$4 " " $$3 ", left to sign-off"}' \
	    $(call ECO_RESULTS,$(1))/$(1)_figures.txt
	touch $(call ECO_RESULTS,$(1))/$(1).done
	$(call flow_time_end,$(1))
endef

$(call ECO_RESULTS,eco1_synth)/1_2_yosys.v: $(FLOW_STAMPS)/eco1_synth.sha
	$(call eco_synth,eco1)
$(call ECO_RESULTS,eco2_synth)/1_2_yosys.v: $(FLOW_STAMPS)/eco2_synth.sha
	$(call eco_synth,eco2)

# A round writes its .done file once its database, GDS and figures are complete. What it misses is printed and
# judged by sign-off, as after the repair stage.
$(call ECO_RESULTS,eco1)/eco1.done: $(FLOW_STAMPS)/eco1.sha $(ECO1_START) $(call ECO_RESULTS,eco1_synth)/1_2_yosys.v
	$(call eco_round,eco1,$(ECO1_START))
$(call ECO_RESULTS,eco2)/eco2.done: $(FLOW_STAMPS)/eco2.sha $(ECO2_AFTER) $(ECO2_START) $(call ECO_RESULTS,eco2_synth)/1_2_yosys.v
	$(call eco_round,eco2,$(ECO2_START))

.PHONY: eco1 eco2 eco1-synth eco2-synth
eco1-synth: $(call ECO_RESULTS,eco1_synth)/1_2_yosys.v
eco2-synth: $(call ECO_RESULTS,eco2_synth)/1_2_yosys.v
eco1: $(call ECO_RESULTS,eco1)/eco1.done
eco2: $(call ECO_RESULTS,eco2)/eco2.done
