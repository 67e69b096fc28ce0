# Iapetus-DFE implementation stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 12

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/iapetus_dfe/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_SDC_FILES = $(FLOW_PROJECT)/constraints/iapetus_dfe.func.sdc $(FLOW_PROJECT)/constraints/iapetus_dfe.shift.sdc

# Inputs of each stage
# A stage runs again only when the content of its inputs or of an earlier stage's inputs changes, so a fresh
# checkout with old file times rebuilds nothing that is current.
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)) $(FLOW_SDC_FILES) $(FLOW_SCRIPTS)/synth_prepare.tcl \
    $(FLOW_SCRIPTS)/synth_names.tcl $(FLOW_SCRIPTS)/synth_clock_gates.tcl $(FLOW_SCRIPTS)/clock_gate_select.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pdn.tcl \
    $(FLOW_SCRIPTS)/make_tracks.tcl $(FLOW_SCRIPTS)/fastroute.tcl
FLOW_PLACE_INPUTS = $(FLOW_SCRIPTS)/post_global_place.tcl $(FLOW_SCRIPTS)/post_detail_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spare_cells.tcl \
    $(FLOW_SCRIPTS)/tie_share.tcl
FLOW_CTS_INPUTS = $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/macro_clock_tap.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl \
    $(FLOW_SCRIPTS)/scan_hold.tcl $(FLOW_SCRIPTS)/rebuffer_chains.tcl $(FLOW_SCRIPTS)/gate_skew.tcl \
    $(FLOW_SCRIPTS)/useful_skew.tcl $(FLOW_SCRIPTS)/port_registers.tcl
FLOW_ROUTE_INPUTS = $(FLOW_SCRIPTS)/pre_global_route.tcl $(FLOW_SCRIPTS)/global_route_layers.tcl \
    $(FLOW_SCRIPTS)/macro_diodes.tcl $(FLOW_SCRIPTS)/post_global_route.tcl
FLOW_FINAL_INPUTS =

# Write a stage's input digest, touching the file only when the digest changes
# A stage's digest covers its own section of the settings (with the shared ones at the top), its scripts and
# the digest of the stage before.
define flow_digest
	@mkdir -p $(FLOW_STAMPS)
	@{ awk -v want=$(2) 'previous == "" && /^# / {section = $$2} {previous = $$0} \
	    section == "" || section == "Memories" || section == "Corners" || section == "Constraints" || section == want' \
	    $(FLOW_DIR)/config.mk; cat $(3) $(if $(4),$(FLOW_STAMPS)/$(4).sha) /dev/null; } | sha256sum > $(FLOW_STAMPS)/$(1).sha.new.$$PPID
	@if cmp -s $(FLOW_STAMPS)/$(1).sha.new.$$PPID $(FLOW_STAMPS)/$(1).sha; then rm $(FLOW_STAMPS)/$(1).sha.new.$$PPID; \
	else mv $(FLOW_STAMPS)/$(1).sha.new.$$PPID $(FLOW_STAMPS)/$(1).sha; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call flow_digest,synth,Synthesis,$(FLOW_SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call flow_digest,floorplan,Floorplan,$(FLOW_FLOORPLAN_INPUTS),synth)
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call flow_digest,place,Placement,$(FLOW_PLACE_INPUTS),floorplan)
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call flow_digest,cts,Clock,$(FLOW_CTS_INPUTS),place)
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call flow_digest,route,Routing,$(FLOW_ROUTE_INPUTS),cts)
$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call flow_digest,final,Final,$(FLOW_FINAL_INPUTS),route)

# Record each stage's wall time
FLOW_TIMES = $(FLOW_WORK)/stage_times.txt
define flow_time_start
	@mkdir -p $(FLOW_STAMPS) && date +%s > $(FLOW_STAMPS)/$(1).start
endef
define flow_time_end
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_STAMPS)/$(1).start) )) s, $(NUM_CORES) threads, ended $$(date -u +%FT%TZ)" | tee -a $(FLOW_TIMES)
endef

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(call flow_time_start,synth)
	@echo "flow: synthesis"
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_time_end,synth)
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha $(FLOW_RESULTS)/1_synth.odb
	$(call flow_time_start,floorplan)
	@echo "flow: floorplan, scan replacement, macros, pins and power grid"
	$(FLOW_ORFS) do-floorplan
	$(call flow_time_end,floorplan)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sha $(FLOW_RESULTS)/2_floorplan.odb
	$(call flow_time_start,global_place)
	@echo "flow: global placement and scan stitching"
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_time_end,global_place)
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_time_start,detail_place)
	@echo "flow: repair and detailed placement"
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_time_end,detail_place)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha $(FLOW_RESULTS)/3_place.odb
	$(call flow_time_start,cts)
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-cts
	$(call flow_time_end,cts)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha $(FLOW_RESULTS)/4_cts.odb
	$(call flow_time_start,route)
	@echo "flow: routing"
	$(FLOW_ORFS) do-route
	$(call flow_time_end,route)
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha $(FLOW_RESULTS)/5_route.odb
	$(call flow_time_start,final)
	@echo "flow: final"
	$(FLOW_ORFS) do-finish do-gds
	$(call flow_time_end,final)

.PHONY: synth floorplan place cts route final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# Repair stage on the routed database
# repair.tcl repairs the final stage's database into a variant of its own, with its fill stage, final report
# and GDS. It reads the final stage's 6_final.spef for every corner, with the capacitance scaled as sign-off's
# corners take it (max RC at slow, min RC at fast; repair.mk), so it starts from sign-off's parasitics. The
# repaired database is then checked on its own extraction, scaled the same way. Only where a pin is still over
# its capacitance or slew limit, or setup or hold is missed, does a second pass run from the first pass's result, with
# timing repair and the capacitance edits but no repair_design.
REPAIR_INPUTS = $(FLOW_DIR)/repair.mk $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/repair_capacitance.tcl \
    $(FLOW_SCRIPTS)/clock_pins.tcl $(FLOW_SCRIPTS)/port_registers.tcl $(FLOW_SCRIPTS)/endpoint_skew.tcl \
    $(FLOW_SCRIPTS)/repair_check.tcl $(FLOW_SCRIPTS)/sram_pin_limits.tcl
REPAIR_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/repair
REPAIR_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/iapetus_dfe/repair
REPAIR_PARASITICS_DIR = $(FLOW_WORK)/repair_parasitics
include $(FLOW_DIR)/repair.mk

$(FLOW_STAMPS)/repair.sha: $(FLOW_STAMPS)/final.sha FORCE
	$(call flow_digest,repair,Repair,$(REPAIR_INPUTS),final)

# Scale one database's extraction to the three corners: $(1) results folder, $(2) parasitics folder
define repair_parasitics
	@rm -rf $(2) && mkdir -p $(2)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(REPAIR_SLOW_C_SCALE) PF/' $(1)/6_final.spef > $(2)/slow_repair.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(REPAIR_FAST_C_SCALE) PF/' $(1)/6_final.spef > $(2)/fast_repair.spef
	cp $(1)/6_final.spef $(2)/typ_repair.spef
	@grep -q '^\*C_UNIT $(REPAIR_SLOW_C_SCALE) PF$$' $(2)/slow_repair.spef && \
	    grep -q '^\*C_UNIT $(REPAIR_FAST_C_SCALE) PF$$' $(2)/fast_repair.spef || \
	    { echo "flow: $(1)/6_final.spef has no '*C_UNIT 1 PF' line to scale"; exit 1; }
endef

# One pass: $(1) source database, $(2) its parasitics folder, $(3) pass number
define repair_pass
	@echo "flow: repair pass $(3) on $(1)"
	REPAIR_DB=$(1) REPAIR_PARASITICS=$(2) REPAIR_PASS=$(3) \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=repair NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/repair.tcl RUN_LOG_NAME_STEM=6_repair$(3)
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	@echo "flow: final report and GDS of pass $(3)"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=repair NUM_CORES=$(NUM_CORES) do-6_report do-gds
	$(call repair_parasitics,$(REPAIR_RESULTS),$(REPAIR_PARASITICS_DIR)/check$(3))
endef

# Check one pass's result: $(1) pass number
# The check writes the number of capacitance and slew pins and timing checks that miss, and no number when it fails.
define repair_check
	@rm -f $(REPAIR_LOGS)/6_repair$(1)_check.count
	REPAIR_CHECK_DB=$(REPAIR_RESULTS)/6_final.odb REPAIR_PARASITICS=$(REPAIR_PARASITICS_DIR)/check$(1) \
	    REPAIR_CHECK_REPORT=$(FLOW_WORK)/reports/ihp-sg13g2/iapetus_dfe/repair/6_repair$(1)_check.rpt \
	    REPAIR_CHECK_STATUS=$(REPAIR_LOGS)/6_repair$(1)_check.count \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=repair NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/repair_check.tcl RUN_LOG_NAME_STEM=6_repair$(1)_check
	@grep -Eq '^[0-9]+$$' $(REPAIR_LOGS)/6_repair$(1)_check.count || { echo "flow: repair check $(1) left no count"; exit 1; }
endef

$(REPAIR_RESULTS)/6_final.odb: $(FLOW_STAMPS)/repair.sha $(FLOW_RESULTS)/6_final.odb
	$(call flow_time_start,repair)
	@rm -rf $(REPAIR_RESULTS) $(REPAIR_LOGS) && mkdir -p $(REPAIR_LOGS)
	$(call repair_parasitics,$(FLOW_RESULTS),$(REPAIR_PARASITICS_DIR)/pass1)
	$(call repair_pass,$(FLOW_RESULTS)/6_final.odb,$(REPAIR_PARASITICS_DIR)/pass1,1)
	$(call repair_check,1)
	@if [ "$$(cat $(REPAIR_LOGS)/6_repair1_check.count)" = 0 ]; then \
	    echo "flow: repair pass 1 left no capacitance, slew or timing miss"; \
	else \
	    echo "flow: $$(cat $(REPAIR_LOGS)/6_repair1_check.count) capacitance, slew or timing misses after pass 1, running pass 2"; \
	    cp $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_pass1.odb && \
	    $(MAKE) --no-print-directory repair-pass2 FLOW_WORK=$(FLOW_WORK) NUM_CORES=$(NUM_CORES); \
	fi
	@test -f $(REPAIR_RESULTS)/6_final.gds || { echo "flow: the repair stage wrote no GDS"; exit 1; }
	$(call flow_time_end,repair)

# Second pass, from the first pass's result
# What it leaves is reported and judged by sign-off.
.PHONY: repair-pass2
repair-pass2:
	$(call repair_pass,$(REPAIR_RESULTS)/6_pass1.odb,$(REPAIR_PARASITICS_DIR)/check1,2)
	$(call repair_check,2)
	@echo "flow: $$(cat $(REPAIR_LOGS)/6_repair2_check.count) capacitance, slew or timing misses after pass 2, left to sign-off"

.PHONY: repair
repair: $(REPAIR_RESULTS)/6_final.odb

# The database that sign-off and the own checks read
FINAL_RESULTS = $(REPAIR_RESULTS)

# Placed design against the floorplan and scan plan
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Picture of a stage for the run records
# make picture draws the placement; PICTURE_RESULTS=$(FINAL_RESULTS) PICTURE_STAGE=6_final PICTURE_NAME=routed
# draws the repaired routed design, whose Metal4 then holds signal wires as well as the SRAM supply bars.
PICTURE_DIR = $(FLOW_WORK)/picture
PICTURE_RESULTS ?= $(FLOW_RESULTS)
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed
.PHONY: picture
picture:
	@test -f $(PICTURE_RESULTS)/$(PICTURE_STAGE).odb || { echo "flow: no $(PICTURE_RESULTS)/$(PICTURE_STAGE).odb"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	echo "read_db $(PICTURE_RESULTS)/$(PICTURE_STAGE).odb; write_def $(PICTURE_DIR)/$(PICTURE_STAGE).def" | openroad -no_init -no_splash -exit
	PICTURE_DEF=$(PICTURE_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_PROJECT)/runs/iapetus_dfe_$(PICTURE_NAME).png \
	    klayout -zz -r $(FLOW_SCRIPTS)/layout_picture.py

# Continuous integration: through global placement, then the constraint, macro and supply checks
.PHONY: flow-ci
flow-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	@layout=1; for mode in func shift; do \
	    echo "flow-ci: $$mode constraints on the global placement"; \
	    CI_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CI_LOG_DIR=$(FLOW_LOGS) CI_LAYOUT=$$layout CI_SDC=$(FLOW_PROJECT)/constraints/iapetus_dfe.$$mode.sdc \
	        openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/ci_checks.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1; \
	    status=$$?; cat $(FLOW_LOGS)/ci_$$mode.log | grep -E '^(ci|FAIL|pass|    )'; \
	    if [ $$status -ne 0 ] || ! grep -q '^ci: 0 failed' $(FLOW_LOGS)/ci_$$mode.log; then echo "flow-ci: $$mode failed"; exit 1; fi; \
	    layout=0; \
	done
	@echo "flow-ci: passed"
include $(FLOW_DIR)/views.mk
include $(FLOW_DIR)/eco.mk
