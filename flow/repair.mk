# Settings of the repair stage after the final stage (flow.mk)

# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC: the flow's extraction,
# with the capacitance unit of its SPEF at 1.12 and 0.88 pF. The repair stage reads each extraction so.
REPAIR_SLOW_C_SCALE = 1.12
REPAIR_FAST_C_SCALE = 0.88

# An SRAM output over this share of its 64 fF limit on the stage's extraction gets its buffer moved in front of
# the pin. The extraction read 64.51 fF on one output at a48a36a, as sign-off did, while the resizer's list of
# violators held none; the next outputs read 58.8 and 52.6 fF.
export REPAIR_SRAM_CAP_RATIO = 0.9
# An SRAM input over this share of the slow view's 0.5952 ns slew limit, on a net that an ECO round changed,
# gets its driver sized up in the round (eco_routed.tcl). The eco1 round of a48a36a left one at 0.603 ns.
export REPAIR_SRAM_SLEW_RATIO = 0.9

# Hold margin of the repair stage: 0.05 ns, the tree stage's HOLD_SLACK_MARGIN, in release 1.1. With it the
# stage held scan_in[11] into a_write_data_q[30] at 0.047 ns on its own extraction, and sign-off read 0.032 ns
# at the fast corner (run of record at b9c1ee7): 15 ps lie between the two extractions on the block's shortest
# paths, and sign-off read 82 endpoints under 0.07 ns. The trial of runs/2026-12-26-gate-skew-trial.rst took
# 0.07.
export REPAIR_HOLD_MARGIN = 0.05
