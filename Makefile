# Iapetus-DFE build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/iapetus_dfe.toml

.PHONY: all ci signoff lock
all: place

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/scripts.mk

# Check the project against the locked limits
lock:
	signoff lock

# Run the landing checks
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early
	$(MAKE) check-floorplan

# Rebuild every level to GDS and sign it off
signoff: final four-state check-floorplan
	signoff run $(SIGNOFF_CONFIG)
