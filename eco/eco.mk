# Functional revisions eco1 and eco2

VARIANT ?= eco1
AGAINST ?= base
ECO_BUILD := build/eco
ECO_COPY := $(ECO_BUILD)/$(VARIANT)
ECO_JOBS ?= 3
ECO_PERIOD_NS := 8.696

# Patches in order; eco2 starts from eco1's result
ECO_PATCHES_eco1 := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO_PATCHES_eco2 := $(ECO_PATCHES_eco1) eco/eco2/rtl.patch eco/eco2/tb.patch

# Runs of the revision's bench that the change alters, and runs of the base bench that it alters
ECO_NEW_RUNS_eco1 := test=modulation test=review test=pairing+seed=1
ECO_NEW_RUNS_eco2 := $(ECO_NEW_RUNS_eco1) test=reset_traffic+seed=1 test=reset_minimum+seed=1 test=reset_minimum+seed=2
ECO_BASE_DIFFER := test=review test=pairing+seed=1

# The same Verilator options as the sign-off bench
ECO_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --build \
	-j $(ECO_JOBS) --top-module iapetus_dfe_tb -o bench --x-initial unique --x-assign unique \
	--output-groups 4 --output-split-cfuncs 1000

.PHONY: eco-copy eco-bench eco-observable eco-base-runs eco-cells eco-check-variant eco-patch-test eco-midpoint-proof

# The ECO patch's ABC prover on an equal and an unequal miter: each must give its verdict
eco-patch-test:
	$(PYTHON) flow/scripts/eco_patch.py --self-test $(ECO_BUILD)/patch_self_test

eco-check-variant:
	@case "$(VARIANT)" in eco1|eco2) ;; *) echo "eco: VARIANT must be eco1 or eco2, not $(VARIANT)"; exit 1;; esac

# Patch a copy of the frozen RTL and testbench and write its design.json
eco-copy: eco-check-variant
	@echo "eco: making $(ECO_COPY) from rtl/ and tb/"
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb && mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES_$(VARIANT)); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	    copy = sys.argv[1]; design = json.load(open("design.json")); \
	    import glob, os; \
	    added = sorted(os.path.relpath(path, copy) for path in glob.glob(copy + "/rtl/*.sv") \
	                   if os.path.relpath(path, copy) not in design["files"]); \
	    design["files"] = [copy + "/" + name for name in added + design["files"]]; \
	    design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(copy + "/design.json", "w"), indent=2); print("eco: wrote " + copy + "/design.json")' $(ECO_COPY)

# Build one bench: $(1) build folder, $(2) RTL folder, $(3) bench file
define eco_build
	@echo "eco: building $(3) on $(2) into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@$(ECO_VERILATOR) --Mdir $(1)/obj $(BENCH_MODELS) $(2)/*.sv $(3) > $(1)/build.log 2>&1 \
	    || { tail -30 $(1)/build.log; echo "eco: build failed, see $(1)/build.log"; exit 1; }
endef

# Run a list of runs: $(1) build folder, $(2) runs, $(3) PASS or FAIL as the verdict each must give
define eco_runs
	@failed=; \
	for run in $(2); do \
	    log=$(1)/$$run.log; \
	    args=$$(echo "+$$run" | sed 's/+/ +/g'); \
	    timeout 600 $(1)/obj/bench +verilator+seed+1 $$args +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    [ -n "$$verdict" ] || verdict="no verdict"; \
	    if grep -q 'BENCH FAIL' $$log; then verdict="BENCH FAIL"; fi; \
	    echo "eco: $$run: $$verdict (expected BENCH $(3))"; \
	    grep -m 2 -E '^BENCH FAIL' $$log | sed 's/^/eco:     /'; \
	    [ "$$verdict" = "BENCH $(3)" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: unexpected verdict in$$failed"; exit 1; fi
endef

# Every run of the revision's bench on the revision's RTL
eco-bench: eco-copy
	$(call eco_build,$(ECO_COPY)/bench,$(ECO_COPY)/rtl,$(ECO_COPY)/tb/iapetus_dfe_tb.sv)
	$(call eco_runs,$(ECO_COPY)/bench,$(BENCH_RUNS),PASS)
	@echo "eco: $(VARIANT) bench PASS"

# The revision's new runs fail on the RTL without the change (AGAINST=base, or eco1 for eco2)
eco-observable: eco-copy
	@[ "$(AGAINST)" = base ] || [ "$(VARIANT)/$(AGAINST)" = eco2/eco1 ] || { echo "eco: AGAINST must be base, or eco1 for eco2"; exit 1; }
	@[ "$(AGAINST)" = base ] || $(MAKE) --no-print-directory eco-copy VARIANT=$(AGAINST)
	$(call eco_build,$(ECO_COPY)/observable_$(AGAINST),$(if $(filter base,$(AGAINST)),rtl,$(ECO_BUILD)/$(AGAINST)/rtl),$(ECO_COPY)/tb/iapetus_dfe_tb.sv)
	$(call eco_runs,$(ECO_COPY)/observable_$(AGAINST),$(if $(filter base,$(AGAINST)),$(ECO_NEW_RUNS_$(VARIANT)),$(filter-out $(ECO_NEW_RUNS_eco1),$(ECO_NEW_RUNS_eco2)) test=review),FAIL)
	@echo "eco: the $(VARIANT) runs that check the change fail on the $(AGAINST) RTL"

# The base bench on the revision's RTL: runs without a two-sweep soft frame or a saturating one still pass
eco-base-runs: eco-copy
	$(call eco_build,$(ECO_COPY)/base_bench,$(ECO_COPY)/rtl,tb/iapetus_dfe_tb.sv)
	$(call eco_runs,$(ECO_COPY)/base_bench,$(filter-out $(ECO_BASE_DIFFER),$(BENCH_RUNS)),PASS)
	$(call eco_runs,$(ECO_COPY)/base_bench,$(ECO_BASE_DIFFER),FAIL)
	@echo "eco: base bench on $(VARIANT) RTL as listed"

# Cell counts of the changed modules, base against revision, and of the added logic alone
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
ECO_CELL_FILES := dfe_lane.sv dfe_regs.sv dfe_sync.sv dfe_clock_gate.sv dfe_sram_1p_512x16.sv

define eco_cells
	@yosys -q -p "read_liberty -lib $(ECO_LIBERTY); read_liberty -lib $(ECO_SRAM_LIBERTY); \
	    read_slang --top $(2) -G LANES=1 $(3); hierarchy -top $(2); synth -flatten -top $(2); \
	    dfflibmap -liberty $(ECO_LIBERTY); abc -liberty $(ECO_LIBERTY); opt_clean -purge; \
	    tee -o $(ECO_BUILD)/cells/$(1).$(2).stat stat" > $(ECO_BUILD)/cells/$(1).$(2).log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/cells/$(1).$(2).log; echo "eco: synthesis of $(2) failed"; exit 1; }
	@echo "eco: $(1) $(2): $$(grep -E '^ +[0-9]+ .*cells$$' $(ECO_BUILD)/cells/$(1).$(2).stat | awk '{print $$1}') cells"
endef

eco-cells:
	@$(MAKE) --no-print-directory eco-copy VARIANT=eco2
	@mkdir -p $(ECO_BUILD)/cells
	@echo "eco: Yosys with ABC, slow-corner library, one lane"
	$(call eco_cells,base,dfe_lane,$(ECO_CELL_FILES:%=rtl/%))
	$(call eco_cells,eco1,dfe_lane,$(ECO_CELL_FILES:%=$(ECO_BUILD)/eco2/rtl/%))
	$(call eco_cells,base,dfe_regs,$(ECO_CELL_FILES:%=rtl/%))
	$(call eco_cells,eco2,dfe_regs,$(ECO_CELL_FILES:%=$(ECO_BUILD)/eco2/rtl/%))
	$(call eco_cells,added,dfe_change_half,$(ECO_BUILD)/eco2/rtl/dfe_change_half.sv)
	$(call eco_cells,added,dfe_change_read,$(ECO_BUILD)/eco2/rtl/dfe_change_read.sv)
	$(call eco_cells,added,dfe_midpoint,$(ECO_BUILD)/eco2/rtl/dfe_midpoint.sv)
	$(call eco_cells,added,eco2_detect,eco/eco_delta.sv)
	$(call eco_cells,added,eco2_regs,eco/eco_delta.sv)

# ECO 1's written symbol against the specification's form, proved for every input by Yosys's SAT solver, and
# once more on a copy of dfe_midpoint without the second term of its rounding, which must fail
ECO_MIDPOINT_PROOF = $(ECO_BUILD)/midpoint_proof
eco-midpoint-proof:
	@$(MAKE) --no-print-directory eco-copy VARIANT=eco1 ECO_COPY=$(ECO_MIDPOINT_PROOF)/eco1
	@sed 's/ || ((9.(old) > -limit) \&\& falling)//' $(ECO_MIDPOINT_PROOF)/eco1/rtl/dfe_midpoint.sv \
	    > $(ECO_MIDPOINT_PROOF)/broken_midpoint.sv
	@! cmp -s $(ECO_MIDPOINT_PROOF)/eco1/rtl/dfe_midpoint.sv $(ECO_MIDPOINT_PROOF)/broken_midpoint.sv \
	    || { echo "eco: the broken copy of dfe_midpoint equals the revision's"; exit 1; }
	@for form in $(ECO_MIDPOINT_PROOF)/eco1/rtl/dfe_midpoint.sv $(ECO_MIDPOINT_PROOF)/broken_midpoint.sv; do \
	    yosys -p "read_slang eco/midpoint_proof.sv $$form --top midpoint_proof; hierarchy -top midpoint_proof; \
	        flatten; proc; opt; sat -prove written_reference written_design -show-inputs" \
	        > $$form.proof.log 2>&1; \
	done
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(ECO_MIDPOINT_PROOF)/eco1/rtl/dfe_midpoint.sv.proof.log \
	    || { echo "eco: the written symbol is not proved, see $(ECO_MIDPOINT_PROOF)/eco1/rtl/dfe_midpoint.sv.proof.log"; exit 1; }
	@grep -q 'SAT proof finished - model found: FAIL' $(ECO_MIDPOINT_PROOF)/broken_midpoint.sv.proof.log \
	    || { echo "eco: the broken copy was not refuted, see $(ECO_MIDPOINT_PROOF)/broken_midpoint.sv.proof.log"; exit 1; }
	@echo "eco: written symbol proved equal to the specification's form; the broken copy refuted"
