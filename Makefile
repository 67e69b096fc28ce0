# Iapetus-DFE build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/iapetus_dfe.toml

.PHONY: all ci signoff release lock
all: place

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/scripts.mk
include eco/eco.mk

# Check the project against the locked limits
lock:
	signoff lock

# Run the landing checks
# The function checks and the flow share no files, so both parts run at once, each into its own log. A part
# that leaves no exit status counts as failed.
CI_BUILD := build/ci
CI_PARTS := function layout
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_LEGALIZED_ODB = $(CI_BUILD)/3_legalized.odb

.PHONY: ci ci-function ci-layout ci-early ci-check-floorplan
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_PARTS:%=$(CI_BUILD)/%.log) $(CI_PARTS:%=$(CI_BUILD)/%.status)
	@for part in $(CI_PARTS); do \
	    ( start=$$SECONDS; \
	      echo "ci: $$part started, log in $(CI_BUILD)/$$part.log"; \
	      $(MAKE) --no-print-directory ci-$$part > $(CI_BUILD)/$$part.log 2>&1; \
	      echo $$? > $(CI_BUILD)/$$part.status; \
	      echo "ci: $$part ended with status $$(cat $(CI_BUILD)/$$part.status) after $$((SECONDS - start)) s" ) & \
	done; \
	wait; \
	failed=; \
	for part in $(CI_PARTS); do \
	    echo "ci: ---- $(CI_BUILD)/$$part.log"; \
	    cat $(CI_BUILD)/$$part.log; \
	    [ "$$(cat $(CI_BUILD)/$$part.status 2> /dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; \
	echo "ci: passed"

# Model self-test, the ECO patch prover's self-test, ECO 1's midpoint proof, the two-lane bench and the function checks of sign-off
ci-function: model-test eco-patch-test eco-midpoint-proof bench-two-lanes
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Flow through global placement, then its checks side by side
# The flow runs on its own first, because the ORFS stage targets must not be given a job server.
ci-layout:
	$(MAKE) --no-print-directory $(GLOBAL_PLACED_ODB)
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target flow-ci ci-early ci-check-floorplan

ci-early: $(GLOBAL_PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# Legalize a copy of the global placement
# Cells of the raw global placement still sit in the macro pin channels. CI skips the repair steps of the
# placement stage, so the utilization seen here leaves out their buffers; make check-floorplan on 3_place.odb
# counts them.
$(CI_LEGALIZED_ODB): $(GLOBAL_PLACED_ODB) flow/scripts/ci_legalize.tcl
	@mkdir -p $(CI_BUILD)
	CI_DB=$(GLOBAL_PLACED_ODB) CI_LEGALIZED_DB=$@.partial openroad -no_init -no_splash -exit flow/scripts/ci_legalize.tcl
	mv $@.partial $@

# Legalized placement against the floorplan and scan plan
ci-check-floorplan: $(CI_LEGALIZED_ODB)
	CHECK_DB=$(CI_LEGALIZED_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Rebuild every level to GDS, with both revisions, and sign each off
# The base's sign-off starts when the repair stage ends, beside the ECO rounds, and each revision's sign-off
# when its round ends. Each variant's own checks run beside its sign-off run, each into its own log, and every
# one runs even when another fails. Only one sign-off run goes at a time: each holds up to 12 GB, and two of
# them beside an ECO round ran the machine's 48 GB out. The rounds are in series anyway, so the wait costs
# little.
SIGNOFF_VARIANTS := base eco1 eco2
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_CONFIG_base := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_eco1 := signoff/iapetus_dfe_eco1.toml
SIGNOFF_CONFIG_eco2 := signoff/iapetus_dfe_eco2.toml
SIGNOFF_RESULTS_base = $(FINAL_RESULTS)
SIGNOFF_RESULTS_eco1 = $(call ECO_RESULTS,eco1)
SIGNOFF_RESULTS_eco2 = $(call ECO_RESULTS,eco2)
SIGNOFF_SYNTH_base = $(FLOW_RESULTS)/1_2_yosys.v
SIGNOFF_SYNTH_eco1 = $(call ECO_RESULTS,eco1_synth)/1_2_yosys.v
SIGNOFF_SYNTH_eco2 = $(call ECO_RESULTS,eco2_synth)/1_2_yosys.v
SIGNOFF_VARIANT ?= base
# SIGNOFF_ARGS=--record writes each variant's figures into runs/signoff.csv, after a change that moves them
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS = four-state four-state-final scan-shift $(if $(filter base,$(SIGNOFF_VARIANT)),check-floorplan)
SIGNOFF_OWN_ARGS_four-state = FOUR_STATE_NETLIST=$(SIGNOFF_SYNTH_$(SIGNOFF_VARIANT)) \
    FOUR_STATE_BUILD=build/four_state/$(SIGNOFF_VARIANT)
SIGNOFF_OWN_ARGS_four-state-final = FOUR_STATE_FINAL_NETLIST=$(SIGNOFF_RESULTS_$(SIGNOFF_VARIANT))/6_final.v \
    FOUR_STATE_FINAL_BUILD=build/four_state_final/$(SIGNOFF_VARIANT)
SIGNOFF_OWN_ARGS_scan-shift = SCAN_SHIFT_NETLIST=$(SIGNOFF_RESULTS_$(SIGNOFF_VARIANT))/6_final.v \
    SCAN_SHIFT_WORK=$(SCAN_SHIFT_BUILD)/$(SIGNOFF_VARIANT)
SIGNOFF_VARIANT_LOGS = $(SIGNOFF_LOGS)/$(SIGNOFF_VARIANT)

.PHONY: signoff-variant signoff-summary
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -rf $(SIGNOFF_VARIANTS:%=$(SIGNOFF_LOGS)/%)
	$(MAKE) --no-print-directory repair
	$(MAKE) --no-print-directory $(SCAN_SHIFT_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/memories.v
	@( $(MAKE) --no-print-directory signoff-variant SIGNOFF_VARIANT=base ) & \
	for revision in eco1 eco2; do \
	    mkdir -p $(SIGNOFF_LOGS)/$$revision; \
	    $(MAKE) --no-print-directory $$revision > $(SIGNOFF_LOGS)/$$revision/round.log 2>&1 \
	        || { tail -20 $(SIGNOFF_LOGS)/$$revision/round.log; echo "signoff: the $$revision round failed"; break; }; \
	    echo "signoff: $$revision round done, log in $(SIGNOFF_LOGS)/$$revision/round.log"; \
	    ( $(MAKE) --no-print-directory signoff-variant SIGNOFF_VARIANT=$$revision ) & \
	done; \
	wait
	@$(MAKE) --no-print-directory signoff-summary

# Own checks and the sign-off run of one variant
signoff-variant:
	@mkdir -p $(SIGNOFF_VARIANT_LOGS)
	@start=$$(date +%s); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    case $$check in \
	        four-state) args="$(SIGNOFF_OWN_ARGS_four-state)";; \
	        four-state-final) args="$(SIGNOFF_OWN_ARGS_four-state-final)";; \
	        scan-shift) args="$(SIGNOFF_OWN_ARGS_scan-shift)";; \
	        *) args=;; \
	    esac; \
	    echo "signoff: $(SIGNOFF_VARIANT) $$check started on $$args, log in $(SIGNOFF_VARIANT_LOGS)/$$check.log"; \
	    ( $(MAKE) --no-print-directory $$check $$args > $(SIGNOFF_VARIANT_LOGS)/$$check.log 2>&1; \
	      echo $$? > $(SIGNOFF_VARIANT_LOGS)/$$check.status ) & \
	done; \
	echo "signoff: $(SIGNOFF_VARIANT) sign-off run started, log in $(SIGNOFF_VARIANT_LOGS)/signoff.log"; \
	flock $(SIGNOFF_LOGS)/signoff.lock signoff run $(SIGNOFF_CONFIG_$(SIGNOFF_VARIANT)) $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_VARIANT_LOGS)/signoff.log 2>&1; \
	echo $$? > $(SIGNOFF_VARIANT_LOGS)/signoff.status; \
	wait; \
	echo "signoff_$(SIGNOFF_VARIANT) $$(( $$(date +%s) - start )) s, own checks beside it, ended $$(date -u +%FT%TZ)" \
	    | tee -a $(FLOW_TIMES); \
	tail -1 $(SIGNOFF_VARIANT_LOGS)/signoff.log

# Gather every variant's verdicts
# A variant whose round failed, or whose check left no status, counts as failed.
signoff-summary:
	@failed=; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    checks="four-state four-state-final scan-shift signoff"; \
	    if [ $$variant = base ]; then checks="$$checks check-floorplan"; fi; \
	    for check in $$checks; do \
	        log=$(SIGNOFF_LOGS)/$$variant/$$check.log; \
	        echo "signoff: ---- $$variant $$check"; \
	        tail -3 $$log 2> /dev/null || echo "signoff: no log $$log"; \
	        [ "$$(cat $(SIGNOFF_LOGS)/$$variant/$$check.status 2> /dev/null)" = 0 ] || failed="$$failed $$variant/$$check"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: passed, $(SIGNOFF_VARIANTS)"

# Judge each variant's database against the release bars, one run at a time for the memory
# Three runs side by side ran the machine's 47 GB out at a48a36a (eco2's run was killed), as each timing step
# holds about 2.5 GB a mode and corner beside the run's own 6 to 7 GB.
# The revisions' patched copies are written again first, so that each run judges this commit's RTL and bench.
# RELEASE_ARGS=--record also writes each run's figures into runs/signoff.csv (for a variant that has no row yet);
# SIGNOFF_VARIANTS may name some of the variants.
.PHONY: release
release:
	@mkdir -p $(SIGNOFF_LOGS)/release && rm -f $(SIGNOFF_VARIANTS:%=$(SIGNOFF_LOGS)/release/%.status)
	@for variant in $(filter eco1 eco2,$(SIGNOFF_VARIANTS)); do \
	    $(MAKE) --no-print-directory eco-copy VARIANT=$$variant > $(SIGNOFF_LOGS)/release/$$variant.copy.log 2>&1 \
	        || { cat $(SIGNOFF_LOGS)/release/$$variant.copy.log; echo "release: no patched copy for $$variant"; exit 1; }; \
	done
	@for variant in $(SIGNOFF_VARIANTS); do \
	    case $$variant in base) config=$(SIGNOFF_CONFIG_base);; eco1) config=$(SIGNOFF_CONFIG_eco1);; \
	        eco2) config=$(SIGNOFF_CONFIG_eco2);; esac; \
	    echo "release: $$variant started, log in $(SIGNOFF_LOGS)/release/$$variant.log"; \
	    signoff run $$config --release $(RELEASE_ARGS) --out build/signoff/release_$$variant \
	        > $(SIGNOFF_LOGS)/release/$$variant.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/release/$$variant.status; \
	done; \
	failed=; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    echo "release: $$variant: $$(tail -1 $(SIGNOFF_LOGS)/release/$$variant.log)"; \
	    [ "$$(cat $(SIGNOFF_LOGS)/release/$$variant.status 2> /dev/null)" = 0 ] || failed="$$failed $$variant"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAIL in$$failed"; exit 1; fi; \
	echo "release: passed, $(SIGNOFF_VARIANTS)"
