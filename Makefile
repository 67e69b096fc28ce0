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

# Model self-test and the function checks of sign-off
ci-function: model-test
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

# Rebuild every level to GDS and sign it off
# The own checks run beside the command, each into its own log, and every one runs even when another fails.
SIGNOFF_OWN_CHECKS := four-state four-state-final check-floorplan scan-shift
SIGNOFF_LOGS := build/signoff_logs
signoff: repair
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status
	@start=$$(date +%s); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    echo "signoff: $$check started, log in $(SIGNOFF_LOGS)/$$check.log"; \
	    ( $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/$$check.status ) & \
	done; \
	set -o pipefail; \
	signoff run $(SIGNOFF_CONFIG) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
	echo $$? > $(SIGNOFF_LOGS)/signoff.status; \
	wait; \
	echo "signoff $$(( $$(date +%s) - start )) s, own checks beside it, ended $$(date -u +%FT%TZ)" | tee -a $(FLOW_TIMES); \
	failed=; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    echo "signoff: ---- $$check"; \
	    tail -5 $(SIGNOFF_LOGS)/$$check.log; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2> /dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	[ "$$(cat $(SIGNOFF_LOGS)/signoff.status 2> /dev/null)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: passed"

# Judge the same database against the release bars
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release
