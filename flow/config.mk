# Iapetus-DFE flow settings

export DESIGN_NAME = iapetus_dfe
export DESIGN_NICKNAME = iapetus_dfe
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C. Both are the kit's fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Constraints
# The flow leaves scan_en and test_mode free, so that shift paths are repaired too.
export SDC_FILE = $(PROJECT_DIR)/constraints/iapetus_dfe.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_TEST_INPUTS_FREE = 1

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA = 1
# Booth multipliers, with the Kogge-Stone carry map kept for the adders: a
# ripple 36-bit add took 7.7 ns at the slow corner and 6.1 ns with the map.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# State machines keep their RTL encoding, and register arrays one name for each entry. The RTL comparison
# pairs registers by name, and recoded states and widened arrays had given RTL names to other bits.
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_prepare.tcl
# Clock gates for registers that load under an enable, eight flip-flops or more a gate. In the workload a
# flip-flop's clock pin takes 38.9 fJ a cycle and a gate 16.2 fJ, and the enables are high 6% of the time
# (scripts/gating_report.py on release 1.0), so eight flip-flops pay for a gate up to a duty of 0.9. The 117
# flip-flops in narrower groups would save under 0.4 mW in 55 more gates.
export CLOCK_GATE_MIN_WIDTH = 8

# Floorplan
# The trial netlist holds 60,020 cells once the ABC buffers are gone. With 12,919 tie cells and scan flip-flops
# it has 1.271 mm2 of cells beside 1.182 mm2 of macros, 2.453 mm2 in all, so 46% asks for a core of 5.333 mm2.
# At 1.5 to 1 that is 1,885.5 um high, which rounds to 499 rows of 3.78 um (1,886.22 um), and 1.5 times that
# rounds to 5,894 sites of 0.48 um (2,829.12 um). The core then holds 5.336 mm2 at 46.0%. Hold cells are
# left out, because the 1,000 delay cells of the budget add at most 0.016 mm2 (0.3 points). Keeping the state
# encodings and array names took the netlist to 59,288 cells and 1.261 mm2, which the same core holds at 45.8%.
export CORE_WIDTH = 2829.12
export CORE_HEIGHT = 1886.22
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export TARGET_UTILIZATION = 46
export UTILIZATION_MIN = 42
export UTILIZATION_MAX = 56
export MACRO_CHANNEL = 40
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_detail_place.tcl
export SCAN_CHAINS = 16
export SPARE_CELL_PERCENT = 1
export SPARE_AREAS = *lane* *regs*

# Clock tree
# The leaves are sg13g2_buf_4: eight flip-flop clock pins (22 fF) and a cluster's wire within 60 um meet the
# 0.5 ns clock slew limit of the constraints, where the kit's default picked sg13g2_buf_16 for every leaf.
# The tree builder picks the trunk's buffers from the same list for its long wires, one every 200 um, so that
# the tree stays 12 to 13 buffers deep across the 2.8 mm core.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -buf_list "$(CTS_BUF_LIST)" -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# The SRAM clock tap's target lead on the registers' mean arrival (flow/scripts/macro_clock_tap.tcl). Release
# 1.0's tree took 0.7 ns to a lead of 0.912 ns at the slow corner and 0.379 ns at the fast one (own clock tree
# report on its sign-off parasitics). The new tree, one level deeper with its gated branches, took 0.7 ns to
# 0.784 and 0.335 ns, so the target rises by the 0.13 ns missing at the slow corner.
export MACRO_CLOCK_LEAD = 0.83
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# Useful skew at the clock gates (flow/scripts/gate_skew.tcl): a gate whose registers miss GATE_SKEW_TARGET ns of
# setup on the built tree, while the paths that they launch keep GATE_SKEW_MARGIN ns, gets a delay cell in front
# of its clock pin; empty leaves the step out, as in release 1.1. 0.45 ns sits 0.05 ns above release 1.0's
# sign-off setup (+0.395 ns) for the difference between placement parasitics and sign-off's; at the tree stage
# of the trial from release 1.1's placement it took the endpoints under 0.4 ns from 463 to 164 for 0.6 mW of
# estimated power (runs/2026-12-26-gate-skew-trial.rst).
export GATE_SKEW_TARGET = 0.45
export GATE_SKEW_MARGIN = 0.45
# Setup margin of the tree stage's repairs (post_cts.tcl), and the target and margin of its per-leaf useful skew
# (useful_skew.tcl). Release 1.1 took 0.05 ns for all three, and its base came out of the tree stage with 463
# endpoints under 0.4 ns; the repair stage after routing can only size cells, which took the worst path of
# fd1520e's routed base from +0.041 to +0.056 ns, so the margin is made here. With 0.45 ns and the gate skew, the
# second trial of runs/2026-12-26-timing-margin.rst left no endpoint under 0.4 ns at this stage (463 in release
# 1.1's). The per-leaf useful skew leaves the registers on port paths on their leaves, and the gate skew moves
# them no further than 0.4 ns after the registers' mean arrival (port_registers.tcl, gate_skew.tcl).
export CTS_SETUP_MARGIN = 0.45
export USEFUL_SKEW_TARGET = 0.45
export USEFUL_SKEW_MARGIN = 0.45

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
