# Settings of the repair stage after the final stage (flow.mk)

# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC: the flow's extraction,
# with the capacitance unit of its SPEF at 1.12 and 0.88 pF. The repair stage reads each extraction so.
REPAIR_SLOW_C_SCALE = 1.12
REPAIR_FAST_C_SCALE = 0.88
