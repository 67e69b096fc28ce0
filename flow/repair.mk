# Settings of the repair stage after the final stage (flow.mk)

# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC: the flow's extraction,
# with the capacitance unit of its SPEF at 1.12 and 0.88 pF. The repair stage reads each extraction so.
REPAIR_SLOW_C_SCALE = 1.12
REPAIR_FAST_C_SCALE = 0.88

# An SRAM output over this share of its 64 fF limit on the stage's extraction gets its buffer moved in front of
# the pin. The extraction read 64.51 fF on one output at a48a36a, as sign-off did, while the resizer's list of
# violators held none; the next outputs read 58.8 and 52.6 fF.
export REPAIR_SRAM_CAP_RATIO = 0.9
