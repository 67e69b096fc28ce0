# Iapetus-DFE implementation stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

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
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)) $(FLOW_SDC_FILES) $(FLOW_SCRIPTS)/synth_names.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pdn.tcl \
    $(FLOW_SCRIPTS)/make_tracks.tcl $(FLOW_SCRIPTS)/fastroute.tcl
FLOW_PLACE_INPUTS = $(FLOW_SCRIPTS)/post_global_place.tcl $(FLOW_SCRIPTS)/post_detail_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spare_cells.tcl
FLOW_CTS_INPUTS = $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/macro_clock_tap.tcl $(FLOW_SCRIPTS)/scan_hold.tcl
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
	    $(FLOW_DIR)/config.mk; cat $(3) $(if $(4),$(FLOW_STAMPS)/$(4).sha) /dev/null; } | sha256sum > $(FLOW_STAMPS)/$(1).sha.new
	@if cmp -s $(FLOW_STAMPS)/$(1).sha.new $(FLOW_STAMPS)/$(1).sha; then rm $(FLOW_STAMPS)/$(1).sha.new; \
	else mv $(FLOW_STAMPS)/$(1).sha.new $(FLOW_STAMPS)/$(1).sha; echo "flow: $(1) inputs changed"; fi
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

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	@echo "flow: synthesis"
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha $(FLOW_RESULTS)/1_synth.odb
	@echo "flow: floorplan, scan replacement, macros, pins and power grid"
	$(FLOW_ORFS) do-floorplan
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sha $(FLOW_RESULTS)/2_floorplan.odb
	@echo "flow: global placement and scan stitching"
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "flow: repair and detailed placement"
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha $(FLOW_RESULTS)/3_place.odb
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-cts
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha $(FLOW_RESULTS)/4_cts.odb
	@echo "flow: routing"
	$(FLOW_ORFS) do-route
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha $(FLOW_RESULTS)/5_route.odb
	@echo "flow: final"
	$(FLOW_ORFS) do-finish do-gds

.PHONY: synth floorplan place cts route final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# Repairs on the routed database
# Three rounds of eco_repair.tcl follow the final stage, each into a variant of its own with its fill stage,
# final report and GDS. eco repairs the base variant's database. eco2 repairs eco's, with two edits of its own:
# well keep-outs at the SRAM corners (eco_well_keepout.tcl) and the capacitance misses that repair_design
# leaves (eco_cap_edits.tcl). eco3 repairs eco2's with the capacitance edits alone, because a buffer that
# repair_design adds is judged with no wire and may come out over its limit again. Each round reads its
# source's 6_final.spef for every corner, with the capacitance scaled as sign-off's corners take it (max RC
# at slow, min RC at fast; repair.mk).
ECO_INPUTS = $(FLOW_DIR)/repair.mk $(FLOW_SCRIPTS)/eco_repair.tcl
ECO2_EDITS = $(FLOW_SCRIPTS)/eco_well_keepout.tcl $(FLOW_SCRIPTS)/eco_cap_edits.tcl
ECO2_INPUTS = $(FLOW_DIR)/repair.mk $(FLOW_SCRIPTS)/eco_repair.tcl $(ECO2_EDITS)
ECO3_EDITS = $(FLOW_SCRIPTS)/eco_cap_edits.tcl
ECO3_INPUTS = $(FLOW_DIR)/repair.mk $(FLOW_SCRIPTS)/eco_repair.tcl $(ECO3_EDITS)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/eco
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/eco2
ECO3_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/eco3
ECO_PARASITICS_DIR = $(FLOW_WORK)/eco_parasitics
include $(FLOW_DIR)/repair.mk

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/final.sha FORCE
	$(call flow_digest,eco,Repair,$(ECO_INPUTS),final)
$(FLOW_STAMPS)/eco2.sha: $(FLOW_STAMPS)/eco.sha FORCE
	$(call flow_digest,eco2,Repair,$(ECO2_INPUTS),eco)
$(FLOW_STAMPS)/eco3.sha: $(FLOW_STAMPS)/eco2.sha FORCE
	$(call flow_digest,eco3,Repair,$(ECO3_INPUTS),eco2)

# One round: $(1) source results, $(2) variant, $(3) edits, $(4) 0 to skip repair_design
define eco_round
	@echo "flow: repair round $(2) on $(1)/6_final.odb"
	@rm -rf $(ECO_PARASITICS_DIR)/$(2) && mkdir -p $(ECO_PARASITICS_DIR)/$(2)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(ECO_SLOW_C_SCALE) PF/' $(1)/6_final.spef > $(ECO_PARASITICS_DIR)/$(2)/slow_$(2).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(ECO_FAST_C_SCALE) PF/' $(1)/6_final.spef > $(ECO_PARASITICS_DIR)/$(2)/fast_$(2).spef
	cp $(1)/6_final.spef $(ECO_PARASITICS_DIR)/$(2)/typ_$(2).spef
	@grep -q '^\*C_UNIT $(ECO_SLOW_C_SCALE) PF$$' $(ECO_PARASITICS_DIR)/$(2)/slow_$(2).spef && \
	    grep -q '^\*C_UNIT $(ECO_FAST_C_SCALE) PF$$' $(ECO_PARASITICS_DIR)/$(2)/fast_$(2).spef || \
	    { echo "flow: 6_final.spef has no '*C_UNIT 1 PF' line to scale"; exit 1; }
	ECO_DB=$(1)/6_final.odb ECO_SPEF=$(1)/6_final.spef ECO_PARASITICS=$(ECO_PARASITICS_DIR)/$(2) ECO_EDITS="$(3)" ECO_REPAIR_DESIGN=$(4) \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(2) NUM_CORES=$(NUM_CORES) \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/$(2)/6_1_fill.sdc $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe/$(2)/6_final.sdc
	@echo "flow: final report and GDS of $(2)"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(2) NUM_CORES=$(NUM_CORES) do-6_report do-gds
endef

$(ECO_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco.sha $(FLOW_RESULTS)/6_final.odb
	$(call eco_round,$(FLOW_RESULTS),eco,)
$(ECO2_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco2.sha $(ECO_RESULTS)/6_final.odb
	$(call eco_round,$(ECO_RESULTS),eco2,$(ECO2_EDITS))
$(ECO3_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco3.sha $(ECO2_RESULTS)/6_final.odb
	$(call eco_round,$(ECO2_RESULTS),eco3,$(ECO3_EDITS),0)

.PHONY: eco eco2 eco3
eco: $(ECO_RESULTS)/6_final.odb
eco2: $(ECO2_RESULTS)/6_final.odb
eco3: $(ECO3_RESULTS)/6_final.odb

# The database that sign-off and the own checks read: the last repair round's
FINAL_RESULTS = $(ECO3_RESULTS)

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
