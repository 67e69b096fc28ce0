# Hand-off views of the routed variants

# Variants and places
# The base is the database that sign-off reads (FINAL_RESULTS, the repair variant), eco1 and eco2 the revisions
# with the first ECO and with both. Each variant takes three to five minutes on three cores.
VIEWS_VARIANTS ?= $(notdir $(FINAL_RESULTS)) eco1 eco2
VIEWS_SOURCE_ROOT ?= $(FLOW_WORK)/results/ihp-sg13g2/iapetus_dfe
VIEWS_ROOT ?= $(FLOW_PROJECT)/build/views
VIEWS_JOBS ?= 3
VIEWS_SOURCE_FILES := 6_final.odb 6_final.v 6_final.gds 6_final.spef

# Corners and their views
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C, as in the flow's settings.
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
VIEWS_CELL_CORNER_slow := slow_1p08V_125C
VIEWS_CELL_CORNER_typ := typ_1p20V_25C
VIEWS_CELL_CORNER_fast := fast_1p32V_m40C
VIEWS_MACRO_CORNER_slow := slow_1p08V_125C
VIEWS_MACRO_CORNER_typ := typ_1p20V_25C
VIEWS_MACRO_CORNER_fast := fast_1p32V_m55C
views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEWS_CELL_CORNER_$(1)).lib \
    $(foreach macro,$(VIEWS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(VIEWS_MACRO_CORNER_$(1)).lib)
views_model = iapetus_dfe_$(VIEWS_CELL_CORNER_$(1)).lib

# Capacitance of each corner's parasitics
# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC, which the repair rounds
# model by scaling the unit of the extraction's capacitance (repair.mk). The views are scaled the same way.
VIEWS_C_UNIT_slow = $(REPAIR_SLOW_C_SCALE)
VIEWS_C_UNIT_typ = 1
VIEWS_C_UNIT_fast = $(REPAIR_FAST_C_SCALE)

# One variant's files
VIEWS_VARIANT ?=
VIEWS_SOURCE = $(VIEWS_SOURCE_ROOT)/$(VIEWS_VARIANT)
VIEWS_DIR = $(VIEWS_ROOT)/$(VIEWS_VARIANT)
VIEWS_WORK = $(VIEWS_ROOT)/work/$(VIEWS_VARIANT)
VIEWS_FILES = $(VIEWS_DIR)/iapetus_dfe.gds $(VIEWS_DIR)/iapetus_dfe.v $(VIEWS_DIR)/iapetus_dfe.lef \
    $(VIEWS_MODES:%=$(VIEWS_DIR)/iapetus_dfe.%.sdc) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/iapetus_dfe_%.spef) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(call views_model,$(corner)))
VIEWS_OPENROAD = openroad -no_init -no_splash -exit
.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_WORK)/clocks_%.tcl)

# Run one tool into its log, and show the log's end when it fails: $(1) label, $(2) log, $(3) command
define views_run
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(VIEWS_VARIANT) $(1), log in $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -20 $(2); echo "views: $(VIEWS_VARIANT) $(1) failed"; exit 1; fi; \
	echo "views: $(VIEWS_VARIANT) $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-variant check-views check-views-variant check-views-broken

# Build every variant's views, after making sure that each variant has its routed database
views:
	@missing=; \
	for variant in $(VIEWS_VARIANTS); do \
	    for file in $(VIEWS_SOURCE_FILES); do \
	        test -f $(VIEWS_SOURCE_ROOT)/$$variant/$$file || missing="$$missing $$variant/$$file"; \
	    done; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "views: no routed database for the views in $(VIEWS_SOURCE_ROOT), missing:$$missing"; exit 1; \
	fi
	@for variant in $(VIEWS_VARIANTS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-variant VIEWS_VARIANT=$$variant || exit 1; \
	    echo "views: $$variant built in $$(( $$(date +%s) - start )) s, $(VIEWS_JOBS) jobs of one thread, in $(VIEWS_ROOT)/$$variant"; \
	done

views-variant: $(VIEWS_FILES)

# Copy the layout
$(VIEWS_DIR)/iapetus_dfe.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the netlist with the antenna diodes that 6_final.v leaves out
$(VIEWS_DIR)/iapetus_dfe.v: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.v $(FLOW_SCRIPTS)/views_netlist.tcl
	$(call views_run,netlist,$(VIEWS_WORK)/netlist.log,\
	    VIEWS_DB=$< VIEWS_NETLIST=$@.partial $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/views_netlist.tcl)
	@extra=$$(( $$(grep -c '^ *sg13g2_\|^ *RM_IHPSG13_' $@.partial) - $$(grep -c '^ *sg13g2_\|^ *RM_IHPSG13_' $(VIEWS_SOURCE)/6_final.v) )); \
	diodes=$$(grep -c '^ *sg13g2_antennanp ' $@.partial); \
	echo "views: $(VIEWS_VARIANT) netlist holds $$extra cells more than 6_final.v, $$diodes of them antenna diodes"; \
	if [ $$extra != $$diodes ]; then echo "views: the netlist differs from 6_final.v by more than its diodes"; exit 1; fi
	mv $@.partial $@

# Scale the extraction to each corner
$(VIEWS_DIR)/iapetus_dfe_%.spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_C_UNIT_$*) PF/' $< > $@.partial
	@grep -q '^\*C_UNIT $(VIEWS_C_UNIT_$*) PF$$' $@.partial || \
	    { echo "views: $< has no '*C_UNIT 1 PF' line to scale"; rm -f $@.partial; exit 1; }
	mv $@.partial $@

# Find each mode's reference pins on the routed database
$(VIEWS_WORK)/clocks_%.tcl: $(VIEWS_SOURCE)/6_final.odb $(FLOW_PROJECT)/constraints/iapetus_dfe.%.sdc \
    $(FLOW_SCRIPTS)/views_clocks.tcl $(VIEWS_CORNERS:%=$(VIEWS_DIR)/iapetus_dfe_%.spef)
	$(call views_run,clock arrivals for $*,$(VIEWS_WORK)/clocks_$*.log,\
	    VIEWS_THREADS=1 VIEWS_DB=$< VIEWS_SDC=$(FLOW_PROJECT)/constraints/iapetus_dfe.$*.sdc VIEWS_SPEF_DIR=$(VIEWS_DIR) \
	    VIEWS_LIBS_SLOW="$(call views_libs,slow)" VIEWS_LIBS_TYP="$(call views_libs,typ)" \
	    VIEWS_LIBS_FAST="$(call views_libs,fast)" VIEWS_CLOCKS=$@.partial $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/views_clocks.tcl)
	mv $@.partial $@

# Resolve each mode's constraints
$(VIEWS_DIR)/iapetus_dfe.%.sdc: $(FLOW_PROJECT)/constraints/iapetus_dfe.%.sdc $(VIEWS_WORK)/clocks_%.tcl \
    $(FLOW_PROJECT)/scripts/views_sdc.tcl
	cd $(FLOW_PROJECT) && tclsh scripts/views_sdc.tcl -source constraints/iapetus_dfe.$*.sdc \
	    -clocks $(VIEWS_WORK)/clocks_$*.tcl -variant $(VIEWS_VARIANT) -output $@.partial
	mv $@.partial $@

# Constraints of the timing model
# The model takes the flow's view of the functional mode, with scan_en and test_mode free, so that every port
# keeps its arcs, and no driving cell, whose delay write_timing_model would count into every arc.
$(VIEWS_WORK)/iapetus_dfe.model.sdc: $(FLOW_PROJECT)/constraints/iapetus_dfe.func.sdc $(VIEWS_WORK)/clocks_func.tcl \
    $(FLOW_PROJECT)/scripts/views_sdc.tcl
	cd $(FLOW_PROJECT) && tclsh scripts/views_sdc.tcl -source constraints/iapetus_dfe.func.sdc \
	    -clocks $(VIEWS_WORK)/clocks_func.tcl -variant $(VIEWS_VARIANT) -output $@.partial \
	    -test_inputs_free -drop set_driving_cell
	mv $@.partial $@

# Write each corner's timing model in a session of its own
define views_model_rule
$(VIEWS_DIR)/$(call views_model,$(1)): $(VIEWS_SOURCE)/6_final.odb $(VIEWS_WORK)/iapetus_dfe.model.sdc \
    $(VIEWS_DIR)/iapetus_dfe_$(1).spef $(FLOW_SCRIPTS)/views_model.tcl
	$$(call views_run,timing model $(VIEWS_CELL_CORNER_$(1)),$(VIEWS_WORK)/model_$(1).log,\
	    VIEWS_THREADS=1 VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_SOURCE)/6_final.odb VIEWS_SDC=$(VIEWS_WORK)/iapetus_dfe.model.sdc \
	    VIEWS_SPEF=$(VIEWS_DIR)/iapetus_dfe_$(1).spef VIEWS_LIBS="$(call views_libs,$(1))" \
	    VIEWS_LIBRARY=$(basename $(call views_model,$(1))) VIEWS_VOLTAGE=$(VIEWS_VOLTAGE_$(1)) \
	    VIEWS_LIBERTY=$$@.partial $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/views_model.tcl)
	mv $$@.partial $$@
endef
VIEWS_VOLTAGE_slow := 1.08
VIEWS_VOLTAGE_typ := 1.20
VIEWS_VOLTAGE_fast := 1.32
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(corner))))

# Write the abstract
$(VIEWS_DIR)/iapetus_dfe.lef: $(VIEWS_SOURCE)/6_final.odb $(FLOW_SCRIPTS)/views_abstract.tcl
	$(call views_run,abstract,$(VIEWS_WORK)/abstract.log,\
	    VIEWS_DB=$< VIEWS_LEF=$@.partial VIEWS_TOP_LAYER=TopMetal1 \
	    VIEWS_CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/views_abstract.tcl)
	mv $@.partial $@

# Check the views
# The layout part reads the abstract and the timing models beside the database; each mode's part reads the netlist
# with the mode's constraints and a corner's parasitics in OpenSTA. Every part runs, even when another fails.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_PARTS ?= layout func shift
CHECK_VIEWS_CORNER_func := slow
CHECK_VIEWS_CORNER_shift := fast
CHECK_VIEWS_LOGS = $(VIEWS_ROOT)/work/check/$(notdir $(CHECK_VIEWS_DIR))
CHECK_VIEWS_PASS := ^check-views: [a-z]+, [1-9][0-9]* passed, 0 failed$$

check-views:
	@failed=; \
	for variant in $(VIEWS_VARIANTS); do \
	    $(MAKE) --no-print-directory check-views-variant VIEWS_VARIANT=$$variant || failed="$$failed $$variant"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL in$$failed"; exit 1; fi; \
	echo "check-views: PASS, $(words $(VIEWS_VARIANTS)) variants ($(VIEWS_VARIANTS))"

# Command of one part: layout, func or shift
check_views_layout = CHECK_VIEWS_PART=layout CHECK_VIEWS_DIR=$(CHECK_VIEWS_DIR) CHECK_VIEWS_DB=$(VIEWS_SOURCE)/6_final.odb \
    CHECK_VIEWS_SUPPLY_LAYER=TopMetal1 \
    CHECK_VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(call views_model,$(corner)))" \
    timeout 1200 $(VIEWS_OPENROAD) $(FLOW_PROJECT)/scripts/check_views.tcl
check_views_netlist = CHECK_VIEWS_PART=netlist CHECK_VIEWS_MODE=$(1) CHECK_VIEWS_CORNER=$(CHECK_VIEWS_CORNER_$(1)) \
    CHECK_VIEWS_DIR=$(CHECK_VIEWS_DIR) CHECK_VIEWS_LIBS="$(call views_libs,$(CHECK_VIEWS_CORNER_$(1)))" \
    CHECK_VIEWS_C_UNIT=$(VIEWS_C_UNIT_$(CHECK_VIEWS_CORNER_$(1))) CHECK_VIEWS_LOG=$(CHECK_VIEWS_LOGS)/$(1).sta.log \
    timeout 1200 sta -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_views.tcl
check_views_command = $(if $(filter layout,$(1)),$(check_views_layout),$(call check_views_netlist,$(1)))

check-views-variant:
	@mkdir -p $(CHECK_VIEWS_LOGS) && rm -f $(CHECK_VIEWS_LOGS)/*.status
	@echo "check-views: $(CHECK_VIEWS_DIR) against $(VIEWS_SOURCE)/6_final.odb"
	@$(foreach part,$(CHECK_VIEWS_PARTS),\
	    ( $(call check_views_command,$(part)) > $(CHECK_VIEWS_LOGS)/$(part).log 2>&1; \
	      echo $$? > $(CHECK_VIEWS_LOGS)/$(part).status ) & \
	    echo "check-views: $(part) part started, log in $(CHECK_VIEWS_LOGS)/$(part).log";) \
	wait; \
	failed=; \
	for part in $(CHECK_VIEWS_PARTS); do \
	    echo "check-views: ---- $$part"; \
	    grep -E '^(pass|FAIL|    |check-views:)' $(CHECK_VIEWS_LOGS)/$$part.log; \
	    status=$$(cat $(CHECK_VIEWS_LOGS)/$$part.status 2> /dev/null); \
	    if [ "$$status" != 0 ] || ! grep -Eq '$(CHECK_VIEWS_PASS)' $(CHECK_VIEWS_LOGS)/$$part.log; then \
	        if [ "$$status" = 124 ]; then echo "check-views: $$part timed out"; fi; \
	        if ! grep -q '^check-views: [a-z]*, ' $(CHECK_VIEWS_LOGS)/$$part.log; then tail -5 $(CHECK_VIEWS_LOGS)/$$part.log; fi; \
	        failed="$$failed $$part"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: $(VIEWS_VARIANT) FAIL in$$failed"; exit 1; fi; \
	echo "check-views: $(VIEWS_VARIANT) passed ($(CHECK_VIEWS_PARTS))"

# Damage a copy of one variant's views and require the check to fail on it
# VIEWS_BREAK=pin removes one pin from the abstract, move shifts it along its edge, and port removes it from the
# slow timing model. Only the layout part runs, because it alone reads those views.
VIEWS_BREAK ?= pin
VIEWS_BREAK_PIN ?= m_axis_soft_tready
VIEWS_BROKEN_DIR = $(VIEWS_ROOT)/broken/$(VIEWS_VARIANT)-$(VIEWS_BREAK)

check-views-broken:
	@test -n "$(VIEWS_VARIANT)" || { echo "check-views-broken: name one variant with VIEWS_VARIANT="; exit 1; }
	@for file in $(notdir $(VIEWS_FILES)); do \
	    test -f $(VIEWS_DIR)/$$file || { echo "check-views-broken: no $(VIEWS_DIR)/$$file, run make views first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_BROKEN_DIR) && mkdir -p $(VIEWS_BROKEN_DIR)
	@for file in $(notdir $(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_BROKEN_DIR)/$$file; done
	@pin='$(VIEWS_BREAK_PIN)'; \
	case "$(VIEWS_BREAK)" in \
	    pin) file=iapetus_dfe.lef; \
	        script='$$0 == "  PIN " pin {skip = 1} !skip {print} $$0 == "  END " pin {skip = 0}';; \
	    move) file=iapetus_dfe.lef; \
	        script='$$0 == "  PIN " pin {inside = 1} inside && $$1 == "RECT" {$$3 += 10; $$5 += 10; $$0 = "        " $$0} {print} $$0 == "  END " pin {inside = 0}';; \
	    port) file=$(call views_model,slow); \
	        script='$$0 == "    pin(\"" pin "\") {" {skip = 1} !skip {print} skip && $$0 == "    }" {skip = 0}';; \
	    *) echo "check-views-broken: VIEWS_BREAK is pin, move or port"; exit 1;; \
	esac; \
	rm $(VIEWS_BROKEN_DIR)/$$file; \
	awk -v pin="$$pin" "$$script" $(VIEWS_DIR)/$$file > $(VIEWS_BROKEN_DIR)/$$file; \
	if cmp -s $(VIEWS_DIR)/$$file $(VIEWS_BROKEN_DIR)/$$file; then echo "check-views-broken: $$pin not found in $$file"; exit 1; fi; \
	echo "check-views-broken: $(VIEWS_BREAK) $$pin in a copy of $$file, $$(diff $(VIEWS_DIR)/$$file $(VIEWS_BROKEN_DIR)/$$file | grep -c '^[<>]') lines changed"
	@if $(MAKE) --no-print-directory check-views-variant CHECK_VIEWS_DIR=$(VIEWS_BROKEN_DIR) CHECK_VIEWS_PARTS=layout \
	    > $(VIEWS_BROKEN_DIR).log 2>&1; then \
	    cat $(VIEWS_BROKEN_DIR).log; echo "check-views-broken: the damaged copy passed"; exit 1; \
	fi
	@grep -E '^(FAIL|    )' $(VIEWS_BROKEN_DIR).log
	@grep -A20 '^FAIL' $(VIEWS_BROKEN_DIR).log | grep -q '^    .*$(VIEWS_BREAK_PIN)' \
	    || { echo "check-views-broken: the check failed without naming $(VIEWS_BREAK_PIN)"; exit 1; }
	@echo "check-views-broken: the $(VIEWS_BREAK) copy fails as expected"
